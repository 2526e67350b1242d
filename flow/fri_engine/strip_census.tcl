# Cells in the edge strips that are neither a port's buffer nor a tap: each one
# hangs a spine net over a lane and back. Reported at each stage that places
# cells; the strips are meant to hold none.

proc strip_census {stage} {
  source $::env(ENGINE_FLOORPLAN_TCL)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south_top [expr {round($floorplan(south_y) * $dbu)}]
  set north_bottom [expr {round(($floorplan(north_y) + $floorplan(lane_height)) * $dbu)}]
  set strays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
      continue
    }
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        set port 1
        break
      }
    }
    if {!$port} {
      lappend strays [$inst getName]
    }
  }
  utl::info FLW 956 "after $stage: [llength $strays] cells in the edge strips besides port buffers and taps [lrange $strays 0 9]"
  return [llength $strays]
}
