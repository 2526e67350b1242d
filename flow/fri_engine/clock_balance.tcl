# After the tree: early leaves of the top's clk_core tree delayed to the late ones

# Across the 700 um spine the tree builder left the registers' arrivals
# spread over about 100 ps at SS, the clock gates' branches apart from the
# free ones, which is the whole of the core skew that the hierarchy allows.
# Each net that drives registers gets buffers ahead of its driver (or after
# a clock gate) until its registers' mean arrival comes within half a buffer
# of the ENGINE_BALANCE_PERCENTILE of all the leaves' means.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# {net {sum count}} of clk_core register arrivals at SS, in ps
proc leaf_arrivals {} {
    estimate_parasitics -placement
    set leaves {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $all clk_core] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set time [sta::time_sta_ui [dict get $corners slow]]
        if {[dict exists $leaves $net]} {
            lassign [dict get $leaves $net] sum count
            dict set leaves $net [list [expr {$sum + $time}] [expr {$count + 1}]]
        } else {
            dict set leaves $net [list $time 1]
        }
    }
    return $leaves
}

proc leaf_means {leaves} {
    set means {}
    dict for {net entry} $leaves {
        lassign $entry sum count
        dict set means $net [expr {$sum / $count}]
    }
    return $means
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# the clock gate above a net through buffers and inverters, or NULL
proc gate_above {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set step $::env(ENGINE_BALANCE_STEP_PS)
set cell $::env(ENGINE_BALANCE_BUFFER)
set leaves [leaf_arrivals]
set means [leaf_means $leaves]
set target [percentile [dict values $means] $::env(ENGINE_BALANCE_PERCENTILE)]
utl::info FLW 990 [format "%d clk_core leaves from %.1f to %.1f ps (SS), target %.1f" [dict size $means] \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]

# Clock gates first: the delay goes ahead of a gate by its earliest leaf, so
# that the gate's clock stays as late as its registers allow. The gate's
# enable is checked against that clock.
set gated {}
dict for {net entry} $leaves {
    set gate [gate_above $net]
    if {$gate ne "NULL"} {
        dict lappend gated $gate [dict get $means $net]
    }
}
set buffers 0
dict for {gate leaf_means} $gated {
    set count [expr {int(floor(($target - [tcl::mathfunc::max {*}$leaf_means]) / $step + 0.5))}]
    if {$count <= 0} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    insert_delay [$clock_pin getNet] [list $clock_pin] $count $x [expr {$y + $dbu}] $cell
    incr buffers $count
}
utl::info FLW 992 "[dict size $gated] clock gates, $buffers buffers ahead of them"

# then every leaf on its own
proc delay_leaves {target step cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set means [leaf_means [leaf_arrivals]]
    set delayed 0
    set buffers 0
    dict for {net mean} $means {
        set count [expr {int(round(($target - $mean) / $step))}]
        if {$count <= 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        lassign [$driver_inst getLocation] x y
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            # after a clock gate: every sink of its output
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend sinks $iterm
                }
            }
            set output [odb::dbNet_create $block clknet_gated_$::engine_clock_buffers]
            $output setSigType CLOCK
            $driver disconnect
            $driver connect $output
            insert_delay $output $sinks $count $x [expr {$y + $dbu}] $cell
            odb::dbNet_destroy $net
        } else {
            # ahead of a buffer: its input
            set input [$driver_inst findITerm A]
            insert_delay [$input getNet] [list $input] $count $x [expr {$y + $dbu}] $cell
        }
        incr delayed
        incr buffers $count
    }
    set means [leaf_means [leaf_arrivals]]
    utl::info FLW 991 [format "%d leaves delayed by %d buffers, now from %.1f to %.1f ps (SS)" $delayed $buffers \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# Legalizing the new buffers moves some of them, so the leaves are measured
# and delayed once more after it.
delay_leaves $target $step $cell
detailed_placement {*}$::env(ENGINE_LEGALIZE_ARGS)
delay_leaves $target $step $cell
detailed_placement {*}$::env(ENGINE_LEGALIZE_ARGS)
