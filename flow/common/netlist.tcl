source flow/common/open.tcl
set block [ord::get_db_block]

# cells without signal pins (taps, fill) have no logic to compare
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# the same netlist without the scan outputs, for the equivalence check
foreach port $scan_outputs {
  set term [$block findBTerm $port]
  $term disconnect
  odb::dbBTerm_destroy $term
}
write_verilog -remove_cells $physical $::env(NETLIST_NO_SCAN_OUT)
