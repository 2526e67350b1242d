# Flat timing of fri_engine with the lane's netlist under every lane instance, one corner and mode per run

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc worst {path_ends} {
  set found {}
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} continue
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path_end startpoint]] \
                   [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

proc write_slack {out label path_ends} {
  set found [worst $path_ends]
  if {$found eq ""} {
    puts $out "$label none"
  } else {
    lassign $found slack from to
    puts $out [format "%s %.2f ps from %s to %s" $label $slack $from $to]
  }
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set library_dir [setting FLAT_LIB_DIR]
set report [open [setting FLAT_REPORT] w]
fconfigure $report -buffering line
puts $report "flat_timing corner $corner mode $mode"
sta::set_thread_count [setting FLAT_THREADS]

# Liberty of the corner
# The kit's cells come first, so the session's units are theirs (ps and fF);
# the macro's Liberty is in ns and pF.
set kit_groups {AO INVBUF OA SIMPLE SEQ}
foreach threshold {LVT SLVT} {
  foreach group $kit_groups {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $threshold Liberty file at $corner in $library_dir, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_dir/fakeram_256x64.lib
if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_scale_abbreviation capacitance] ne "f"} {
  error "session units are not ps and fF, which the constraints assume"
}

puts "flat_timing: Liberty read at [clock format [clock seconds] -format %T]"

# netlists
read_verilog [setting FLAT_LANE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design fri_engine
set lanes [get_cells -filter "ref_name == fri_lane" *]
puts $report "design instances [llength [get_cells -hierarchical *]] lanes [llength $lanes]"

# parasitics, the top's and one copy of the lane's under each lane instance
read_spef [setting FLAT_TOP_SPEF]
set lane_spef [setting FLAT_LANE_SPEF]
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}
# Drivers without parasitics count only where they drive a load. The clock
# tree's dummy loads and unused input ports have none.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
set names {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend names $name
  }
}
if {[llength $names] != $listed} {
  error "report_parasitic_annotation listed [llength $names] of its $listed unannotated drivers"
}
set unannotated 0
foreach name $names {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    puts "unannotated: $name"
  }
}
puts $report "parasitics lanes [llength $lanes] unannotated_drivers $unannotated of $listed"

puts "flat_timing: parasitics read at [clock format [clock seconds] -format %T]"

# constraints
# The port budgets count from the mean clock arrival, which needs the clocks
# propagated through the built trees while the SDC is read.
set ::clock_tree_built 1

# We cut the helper's register list to the top's own registers as soon as the
# SDC sources it, which gives sign-off's reference. The helper leaves a hardened
# block's registers out of the mean only where a database names the block, and
# none is read here, so the lanes' registers would pull the mean, and every
# port budget, 9 to 17 ps early.
proc top_latencies {args} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies {*}$args] {
    set ::reference_count($clock,top) 0
    set ::reference_count($clock,lane) 0
    dict for {pin corners} $pins {
      if {[string first / [get_full_name [$pin instance]]] < 0} {
        dict set found $clock $pin $corners
        incr ::reference_count($clock,top)
      } else {
        incr ::reference_count($clock,lane)
      }
    }
  }
  return $found
}

proc skip_lane_registers {args} {
  if {[info procs ::clock_arrival::latencies] ne ""} {
    catch {rename ::clock_arrival::all_latencies ""}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    interp alias {} ::clock_arrival::latencies {} top_latencies
  }
}

trace add execution source leave skip_lane_registers
read_sdc [setting FLAT_SDC]
trace remove execution source leave skip_lane_registers
set_propagated_clock [all_clocks]

# reference of the port budgets, as the helper chose it while the SDC was read
# On pass 8's final layouts the check stopped here in shift mode on a Tcl
# domain error, the mean of an arrival that was no number.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists ::reference_count($name,top)]} {
    error "the port budgets of $name were not measured over the top's registers"
  }
  set chosen [array names ::clock_arrival::chosen "$name,*"]
  if {![llength $chosen]} {
    puts $report "reference $name none"
  }
  foreach key $chosen {
    set pin $::clock_arrival::chosen($key)
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      error "the reference of $name, [get_full_name $pin], has no clock arrival ($early, $late)"
    }
    # A clock pin that no clock reaches reads an arrival of 0 ps: with the
    # chosen register's clock pin held at 0, the port budgets counted from
    # 0 ps and the reference line passed. A propagated clock arrives after
    # its tree's insertion delay, so no clock or an arrival of 0 or less
    # fails.
    if {![llength [get_property $pin clocks]] || $early <= 0.0 || $late <= 0.0} {
      error "the reference of $name, [get_full_name $pin], has no clock arrival (clocks '[get_property $pin clocks]', $early, $late)"
    }
    set arrival [expr {($early + $late) / 2.0}]
    puts $report [format "reference %s %.2f ps at %s over %d registers, %d in the lanes left out" \
                    $name $arrival [get_full_name $pin] $::reference_count($name,top) $::reference_count($name,lane)]
  }
}

# The macro has a typical view alone, so its arcs carry twice the derate, as
# in the lane's own constraints. The top's SDC cannot name it.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

puts "flat_timing: constraints read at [clock format [clock seconds] -format %T]"

# worst slack by capturing clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  write_slack $report "setup $name" [find_timing_paths -path_delay max -to $clock]
  write_slack $report "hold $name" [find_timing_paths -path_delay min -to $clock]
}
write_slack $report "setup all" [find_timing_paths -path_delay max]
write_slack $report "hold all" [find_timing_paths -path_delay min]

puts "flat_timing: slack reported at [clock format [clock seconds] -format %T]"

# registers of the top and of the lanes
# Lane instances are hierarchical, so a lane register's name holds a slash.
set top_registers {}
set lane_registers {}
foreach register [all_registers -edge_triggered] {
  set cell [get_lib_cells -of_objects $register]
  if {[get_property $cell is_memory]} continue
  if {[string first / [get_full_name $register]] < 0} {
    lappend top_registers $register
  } else {
    lappend lane_registers $register
  }
}

# exchange paths, through the lanes' data pins
# The pin property is_clock crashes sta on a hierarchical pin, so the lane's
# clock port is left out by name.
set lane_inputs {}
set lane_outputs {}
foreach pin [get_pins -of_objects $lanes] {
  if {[get_property $pin lib_pin_name] eq "clk_core"} continue
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    lappend lane_inputs $pin
  } elseif {$direction eq "output"} {
    lappend lane_outputs $pin
  }
}
puts $report "exchange lane_inputs [llength $lane_inputs] lane_outputs [llength $lane_outputs]"
foreach check {setup hold} delay {max min} {
  write_slack $report "exchange_in $check" \
    [find_timing_paths -path_delay $delay -from $top_registers -through $lane_inputs]
  write_slack $report "exchange_out $check" \
    [find_timing_paths -path_delay $delay -through $lane_outputs -to $top_registers]
}

puts "flat_timing: exchange reported at [clock format [clock seconds] -format %T]"

# clk_core arrival at every core register
# A register's arrival is the mean of its early and late arrival, so the
# derates do not count as skew. A register that the clock's rising edge does
# not reach is counted apart: with a clock gate's SE or ENA held at 1, sta
# passes no rising edge through it.
set clock [get_clocks clk_core]
set count(top) 0
set count(lane) 0
set unclocked {}
set earliest ""
set latest ""
foreach register [concat $top_registers $lane_registers] {
  foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    incr count([expr {[string first / [get_full_name $register]] < 0 ? "top" : "lane"}])
  }
}
if {[llength $unclocked]} {
  puts $report "unclocked clk_core [llength $unclocked] registers, first [lindex $unclocked 0]"
} else {
  puts $report "unclocked clk_core 0 registers"
}
if {$earliest eq ""} {
  error "the rising edge of clk_core reaches no register"
}
puts $report [format "arrival clk_core min %.2f ps at %s" {*}$earliest]
puts $report [format "arrival clk_core max %.2f ps at %s" {*}$latest]
puts $report [format "skew clk_core %.2f ps over %d registers, %d in the top and %d in the lanes" \
                [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
                [expr {$count(top) + $count(lane)}] $count(top) $count(lane)]
puts $report "end"
puts "flat_timing: done at [clock format [clock seconds] -format %T]"
close $report
