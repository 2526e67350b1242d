# Late clock branches in the top's ECO stage
#
# The balancing after the tree puts delay buffers (clkbuf_delay_*) ahead of
# early branches, sized on the placement estimate. On the pass-4 final layout
# the hash stage's stage_valid register came out 58.1 ps after clk_fabric's
# mean at SS (the port skew limit is 50), behind such a chain, and a gated
# egress branch of clk_core 607 ps against a mean near 550.
#
# eco_clock reads each clock's register arrivals on the routed database's
# extracted parasitics. For every register more than late_ps after its
# clock's mean, it looks up the clock path for the nearest delay buffer whose
# output drives one pin (clkbuf_delay_* of the balancing, or delaybuf_* that
# the tree builder puts ahead of a gated branch), and takes that buffer out when every
# register below it is more than keep_ps after the mean, so that none of them
# comes out early. It repeats until no register is that late or no such
# buffer is left. Buffers that feed a lane's clock pin are never taken out,
# since they set the lanes' clock against the top's (the trunk).
#
# The tree builder's own delaybuf_* joined the list after pass 6: at FF the
# lanes' exchange outputs missed hold into u_egress.g_entry[6].g_slot[1] by
# 27.0 ps, captured 418.5 ps after the clock port behind three delaybuf_*
# ahead of the slot's leaf buffer and clock gate (about 67 ps at FF), while
# the registers of the lanes stand near 310 ps.

set ::eco_clock_late_ps 40.0
set ::eco_clock_keep_ps 25.0
# every removed buffer as {buffer A Y input_net output_net}, in order, for
# spef_bypass.py: the routed parasitics no longer describe the input net
set ::eco_clock_touched {}

# the register and macro clock pins below a clock net, as iterms
proc eco_clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc eco_clock_find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# {inst_name arrival_ps} of the registers of a clock, and their mean
proc eco_clock_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        dict set arrivals $inst_name $arrival
    }
    return $arrivals
}

proc eco_clock_bypass {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    lappend ::eco_clock_touched [list [$inst getName] A Y [$in_net getName] [$out_net getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set wire [$in_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc eco_clock {} {
    set block [ord::get_db_block]
    set removed 0
    foreach clock {clk_core clk_axi clk_fabric} {
        for {set round 1} {$round <= 4} {incr round} {
            set arrivals [eco_clock_arrivals [get_clocks $clock]]
            if {![dict size $arrivals]} {
                break
            }
            set sum 0.0
            foreach value [dict values $arrivals] {
                set sum [expr {$sum + $value}]
            }
            set mean [expr {$sum / [dict size $arrivals]}]
            set late {}
            dict for {name arrival} $arrivals {
                if {$arrival > $mean + $::eco_clock_late_ps} {
                    lappend late [list $name $arrival]
                }
            }
            utl::info FLW 970 [format "eco_clock %s round %d: %d registers, mean %.1f ps, %d more than %.0f ps after it" \
                $clock $round [dict size $arrivals] $mean [llength $late] $::eco_clock_late_ps]
            set bypassed {}
            foreach entry [lsort -real -decreasing -index 1 $late] {
                lassign $entry name arrival
                set inst [eco_clock_find_inst $block $name]
                if {$inst eq "NULL"} {
                    utl::error FLW 971 "eco_clock: no instance $name"
                }
                set net [[$inst findITerm CLK] getNet]
                set chosen ""
                for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} {
                        break
                    }
                    set up [$driver getInst]
                    if {([string match clkbuf_delay_* [$up getName]] || [string match delaybuf_* [$up getName]])
                        && [llength [$net getITerms]] == 2} {
                        set chosen $up
                        break
                    }
                    set input [$up findITerm A]
                    if {$input eq "NULL"} {
                        set input [$up findITerm CLK]
                    }
                    if {$input eq "NULL"} {
                        break
                    }
                    set net [$input getNet]
                }
                if {$chosen eq "" || [dict exists $bypassed [$chosen getName]]} {
                    continue
                }
                set safe 1
                foreach sink [eco_clock_sinks [[$chosen findITerm Y] getNet]] {
                    set sink_name [[$sink getInst] getName]
                    regsub -all {\\} $sink_name {} sink_name
                    if {![dict exists $arrivals $sink_name]
                        || [dict get $arrivals $sink_name] <= $mean + $::eco_clock_keep_ps} {
                        set safe 0
                        break
                    }
                }
                if {!$safe} {
                    continue
                }
                utl::info FLW 972 [format "eco_clock: %s taken out ahead of %s (%.1f ps, mean %.1f)" \
                    [$chosen getName] $name $arrival $mean]
                dict set bypassed [$chosen getName] 1
                eco_clock_bypass $chosen
                incr removed
            }
            if {![dict size $bypassed]} {
                break
            }
        }
    }
    return $removed
}
