# Delay buffers on the clock, shared by the balancing and the lanes' feeds

set ::engine_clock_buffers 0

# count buffers in series between net and the sinks, at x y; returns the last one's output net
proc insert_delay {net sinks count x y {cell BUFx12f_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    for {set i 0} {$i < $count} {incr i} {
        set name clkbuf_delay_$::engine_clock_buffers
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block clknet_delay_$::engine_clock_buffers]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x)}] [expr {round($y) + $i * 270}]
        $buffer setPlacementStatus PLACED
        incr ::engine_clock_buffers
        set net $output
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    return $net
}
