# Netlist of a placed database for the netlist simulations, with NETSIM_DB in and NETSIM_NETLIST out
read_db $::env(NETSIM_DB)

# Well taps, fillers and other cells without signal pins have no simulation model.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETSIM_NETLIST)
