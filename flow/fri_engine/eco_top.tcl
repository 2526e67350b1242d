# The top's ECO stage: the common ECO (flow/common/eco.tcl) without buffer removal in setup repair
#
# On the pass-4 routed top, repair_timing -setup crashed (signal 11) inside
# its buffer-removal move (rsz::UnbufferMove, in stitchTrees while it
# estimated slews after removing a buffer), after many "makeBufferedNet
# failed" warnings. The top's setup repair here runs without that move;
# sizing, buffering, swaps and cloning stay. The lane's ECO stage is unchanged.
rename ::repair_timing ::eco_top_repair_timing
proc ::repair_timing {args} {
    if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
        lappend args -skip_buffer_removal
    }
    utl::info FLW 937 "repair_timing $args"
    ::eco_top_repair_timing {*}$args
}
source [file join $::env(ENGINE_ROOT) flow common eco.tcl]
