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

# Step 2, strips closed: the rest, of which global placement left some over
# the lanes, goes to the spine and the channels, never to a strip, where its
# nets would run over a lane and back.
foreach inst $::port_strip_cells {
  $inst setPlacementStatus FIRM
}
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
