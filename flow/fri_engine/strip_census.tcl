# Cells outside the spine that are neither a port's buffer nor a tap: each
# one hangs a spine net over a lane and back. The edge strips and the gaps at
# the west and east ends are meant to hold port buffers alone.

proc strip_census {stage} {
  source $::env(ENGINE_FLOORPLAN_TCL)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_bottom [expr {round($floorplan(spine_low) * $dbu)}]
  set spine_top [expr {round($floorplan(spine_high) * $dbu)}]
  set strays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
      continue
    }
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
        set port 1
        break
      }
    }
    if {!$port} {
      lappend strays [$inst getName]
    }
  }
  utl::info FLW 956 "after $stage: [llength $strays] cells outside the spine besides port buffers and taps [lrange $strays 0 9]"
  return [llength $strays]
}
