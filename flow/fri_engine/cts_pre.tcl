# Before the tree: clock wire parasitics, and the lanes taken off the clock

# The platform estimates clock wires at 51 ohm/um, and the tree routes
# mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would put the lanes on a macro tree of their own. They get
# feeds of ours once the tree is built (clock_feeds.tcl), and the top's
# registers are then delayed to the lanes' own insertion delay.
set ::engine_lane_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fri_lane"} {
        continue
    }
    set clock_pin [$inst findITerm clk_core]
    if {[$clock_pin getNet] eq "NULL"} {
        utl::error FLW 980 "lane [$inst getName] has no clock"
    }
    lappend ::engine_lane_clocks [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
}
utl::info FLW 981 "[llength $::engine_lane_clocks] lane clock pins taken off for the tree"

# The out_ready tree (ready_tree.tcl) is kept from repair through placement
# only. Repair after the tree clones its leaves onto the taps' nets and swaps
# the pop gates' pins, which dont_touch would stop with an error.
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
    if {[string match out_ready_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                incr freed
            }
        }
    }
}
utl::info FLW 987 "$freed cells and nets of the out_ready tree freed for repair"

# nets of many loads split into groups, each behind a buffer of its own
source [file join $::env(ENGINE_ROOT) flow fri_engine fanout_split.tcl]
