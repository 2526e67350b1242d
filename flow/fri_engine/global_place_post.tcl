# After global placement: the top's scan chains, the port buffers moved into
# the edge strips, supplies for the cells added since the grid was built, and
# a first legalization in two steps.

source [file join $::env(ENGINE_ROOT) flow common scan_stitch.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine port_strips.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine strip_census.tcl]
global_connect

set block [ord::get_db_block]
set strip_cells [dict create]
foreach inst $::port_strip_cells {
  dict set strip_cells [$inst getId] 1
}

# The strips' keep-outs that macros.tcl set for global placement
set strip_keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom} {
    lappend strip_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $strip_keepouts] != 2} {
  utl::error FLW 950 "found [llength $strip_keepouts] strip keep-outs, expected 2"
}

# Step 1, strips open: only the port buffers and their spine-edge buffers
# move, to the rows nearest their places; every other cell is held where
# global placement left it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $strip_cells [$inst getId]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
utl::info FLW 955 "legalizing [dict size $strip_cells] port and spine-edge buffers, [llength $held] cells held"
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Step 2, strips closed: the rest goes to the spine, never to a strip or to
# the gaps at the west and east ends, where its nets would run over a lane
# and back. Global placement leaves some cells over the lanes and in the
# strips, pulled toward the port buffers; the legalizer would take them to
# the nearest rows, so they are first moved straight to the spine's edge.
# With the strips' keep-outs lifted, the blockages left are the lanes'
# keep-outs, each a lane with its halo, and the spine lies between them.
foreach inst $::port_strip_cells {
  $inst setPlacementStatus FIRM
}
set middle [expr {round(($floorplan(spine_low) + $floorplan(spine_high)) / 2 * $dbu)}]
set spine_bottom 0
set spine_top [$die yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] < $middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $spine_bottom} {
    $inst setLocation [$box xMin] [expr {$spine_bottom + round(0.27 * $dbu)}]
    incr lifted
  } elseif {[$box yMax] > $spine_top} {
    $inst setLocation [$box xMin] [expr {$spine_top - round(0.54 * $dbu)}]
    incr lifted
  }
}
utl::info FLW 957 "$lifted cells outside the spine moved to its edge"
foreach box $strip_keepouts {
  odb::dbBlockage_create $block {*}$box
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# Later stages work with the strips open, so that the port buffers can be
# resized; cells added by repair stand near their nets, which are spine nets.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst $::port_strip_cells {
  $inst setPlacementStatus PLACED
}
strip_census "global placement"

# out_ready's tree, planned rather than left to repair
source [file join $::env(ENGINE_ROOT) flow fri_engine ready_tree.tcl]

# scan_en's tree, planned rather than left to repair
source [file join $::env(ENGINE_ROOT) flow fri_engine scan_en_tree.tcl]
