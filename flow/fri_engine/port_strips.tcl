# Port buffers of the south and north edges, moved to their pins in the strips,
# and a buffer for each at the spine's edge across the lane. The strips' keep-outs
# stay up here; global_place_post.tcl legalizes these cells first and the rest
# with the strips closed. ::port_strip_cells lists the cells placed here.

source $::env(ENGINE_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set south_top [expr {round($floorplan(south_y) * $dbu)}]
set north_bottom [expr {round(($floorplan(north_y) + $floorplan(lane_height)) * $dbu)}]

# The buffer of an input port is the one cell its net drives, that of an
# output port the cell that drives it. Clock ports and the lanes' own scan
# ports have none.
set rows_in [expr {round(0.54 * $dbu)}]
set moved 0
set skipped {}
set crossings {}
set ::port_strip_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    utl::error FLW 951 "port [$bterm getName] is not placed"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[$box yMin] == [$die yMin] ? [$die yMin] : [$box yMax]}]
  if {$pin_y == [$die yMin]} {
    set y [expr {[$die yMin] + 2 * $rows_in}]
  } elseif {$pin_y == [$die yMax]} {
    set y [expr {[$die yMax] - 3 * $rows_in}]
  } else {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    lappend skipped [$bterm getName]
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    lappend skipped [$bterm getName]
    continue
  }
  $inst setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::port_strip_cells $inst
  incr moved
  lappend crossings $bterm $inst $pin_x [expr {$pin_y == [$die yMin]}]
}
utl::info FLW 952 "$moved port buffers moved into the edge strips"
if {[llength $skipped]} {
  utl::info FLW 953 "[llength $skipped] edge ports without a single buffer left alone: [lrange $skipped 0 9]"
}

# A second buffer at the spine's edge, straight across the lane from each
# port's buffer, so that the wire over the lane runs on M7 between the two
# and the run along the spine gets a driver of its own. The crossing's net is
# kept from repair, which would put buffers over the lane that legalization
# moves far off the line, so its driver is sized here. out_ready's crossing
# belongs to its planned tree (ready_tree.tcl).
set cross_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set drive_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set spine_south [expr {round(($floorplan(spine_low) + 1.62) * $dbu)}]
set spine_north [expr {round(($floorplan(spine_high) - 1.89) * $dbu)}]
set index 0
foreach {bterm strip_buffer pin_x south} $crossings {
  if {[$bterm getName] eq "out_ready"} {
    continue
  }
  set cross [odb::dbInst_create $block $cross_master "port_cross_$index"]
  set cross_net [odb::dbNet_create $block "port_cross_net_$index"]
  incr index
  set cross_in [$cross findITerm A]
  set cross_out [$cross findITerm Y]
  if {[$bterm getIoType] eq "INPUT"} {
    # port, strip buffer, crossing, spine buffer, loads
    set strip_out [$strip_buffer findITerm Y]
    set net [$strip_out getNet]
    $strip_out disconnect
    $strip_out connect $cross_net
    $cross_in connect $cross_net
    $cross_out connect $net
    $strip_buffer swapMaster $drive_master
  } else {
    # driver, spine buffer, crossing, strip buffer, port
    set strip_in [$strip_buffer findITerm A]
    set net [$strip_in getNet]
    $strip_in disconnect
    $strip_in connect $cross_net
    $cross_in connect $net
    $cross_out connect $cross_net
    $cross swapMaster $drive_master
  }
  $cross_net setDoNotTouch 1
  $cross setLocation [expr {$pin_x - [$cross_master getWidth] / 2}] [expr {$south ? $spine_south : $spine_north}]
  $cross setPlacementStatus PLACED
  lappend ::port_strip_cells $cross
}
utl::info FLW 954 "$index port nets given a buffer at the spine's edge across the lane"
