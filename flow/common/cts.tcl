source flow/common/open.tcl
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# clock wires estimated on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# the tree builder trades skew for slack unless its skew is bounded
set skew_bound {}
if {[info exists ::env(CTS_SKEW_OPTION)] && $::env(CTS_SKEW_OPTION) ne ""} {
  set skew_bound [list $::env(CTS_SKEW_OPTION) $clock_skew_limit]
}

# one buffer tree from the clock pin. The macro clock pins stay on it as sinks, because this
# builder balances them with the registers (checked below). A macro that is clocked far from
# its registers fails the stage, and its pins must then be taken off the tree and hung on it
# afterwards.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$skew_bound

# budgets read again, from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
source flow/common/summary.tcl
dict for {corner figures} $arrivals {
  lassign $figures mean earliest latest macro_earliest macro_latest
  if {[llength $figures] > 3 && ($macro_earliest < $earliest - $macro_clock_spread || $macro_latest > $latest + $macro_clock_spread)} {
    error [format "%s: macro clock pins at %.1f to %.1f ps, registers at %.1f to %.1f ps" \
      $corner $macro_earliest $macro_latest $earliest $latest]
  }
}
report_clock_skew > $reports/$::env(STAGE)_skew.rpt

# setup, then hold at both corners with some margin
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
source flow/common/summary.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/$::env(STAGE)_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/$::env(STAGE)_hold.rpt

write_db $::env(STAGE_OUT)
