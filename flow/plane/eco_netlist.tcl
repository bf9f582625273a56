source flow/plane/settings.tcl

read_views
read_db $::env(STAGE_IN)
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

# The top's chains end at the scan inputs of u_part0, which the RTL takes straight
# from the scan ports. Those pins go back to the ports here, which the check holds
# at 0, and the scan outputs are left out of both designs.
foreach iterm [[$block findInst u_part0] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[string match scan_in* $pin]} {
    $iterm disconnect
    $iterm connect [[$block findBTerm $pin] getNet]
  }
}
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    $term disconnect
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
