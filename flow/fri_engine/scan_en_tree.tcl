# scan_en to every scan enable, as a planned buffer tree
#
# Left to repair, scan_en's net of about 7,900 enables became chains of
# fanout buffers: in pass 8 up to 68 levels, and the far enables saw scan_en
# 5.4 ns after the port, where shift mode leaves 5 ns inside the block. Here
# the buffers behind the spine-edge buffer are taken out, and the enables are
# split by recursive bisection into groups of at most scan_en_fanout, each
# with a buffer at its centre; the buffers are grouped the same way, level by
# level, until the spine-edge buffer drives at most scan_en_fanout of them.
# Repair may still put repeaters on the upper levels' long wires.

# ORFS sources this hook inside a procedure, so what the procedures share is global.
global block scan_en_dbu
set block [ord::get_db_block]
set scan_en_dbu [$block getDbUnitsPerMicron]
set scan_en_fanout 16
set scan_en_masters {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
source [file join $::env(ENGINE_ROOT) flow common bisect.tcl]

proc scan_en_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# root: the net behind the chain of single-load buffers from the port
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 1060 "port scan_en is missing or unconnected"
}
set root [$port getNet]
for {set step 0} {$step < 4} {incr step} {
    set loads [lmap iterm [$root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    set root [scan_en_output [[lindex $loads 0] getInst]]
}

# every buffer behind the root out, with its loads back on the root
set removed 0
set queue [list $root]
set sinks {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend queue [scan_en_output $inst]
            continue
        }
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    # a buffer of the old tree: its whole subtree goes
    set subtree [list $inst]
    set at 0
    while {$at < [llength $subtree]} {
        set output [scan_en_output [lindex $subtree $at]]
        incr at
        if {$output eq "NULL"} {
            continue
        }
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                lappend subtree [$load getInst]
            }
        }
    }
    foreach old $subtree {
        set output [scan_en_output $old]
        odb::dbInst_destroy $old
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
if {![llength $sinks]} {
    utl::error FLW 1061 "scan_en reaches no enable"
}

# levels, from the enables up
set items [lmap iterm $sinks {bisect_pin_item $iterm}]
set level 0
set created 0
while {[llength $items] > $scan_en_fanout} {
    set master_name [lindex $scan_en_masters [expr {min($level, [llength $scan_en_masters] - 1)}]]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1062 "buffer $master_name is not in the libraries"
    }
    set next {}
    set index 0
    foreach group [bisect_groups $items $scan_en_fanout] {
        set name scan_en_tree_${level}_$index
        incr index
        lassign [bisect_centre $group] x y
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 1065 "instance $name is there already, so the scan_en tree was built before"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [$inst findITerm A] $x $y]
        incr created
    }
    utl::info FLW 1063 "scan_en tree level [expr {$level + 1}]: [llength $next] $master_name for [llength $items] loads"
    set items $next
    incr level
}
foreach item $items {
    [lindex $item 0] connect $root
}
utl::info FLW 1064 "scan_en tree: $removed buffers removed, $created placed on $level levels for [llength $sinks] enables, [llength $items] on [$root getName]"
