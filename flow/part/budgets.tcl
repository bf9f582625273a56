# stand-in budgets until the top floorplan gives its own: 40% of the period on every group, in either mode
set share 0.4
set groups {
  input  {ib_data* ib_hdr* ib_dest* ib_valid* ib_sop* ib_eop* ib_good*}
  output {xp_free*}
  output {ob_data* ob_hdr* ob_valid* ob_sop* ob_eop*}
  input  {ob_credit*}
  input  {cfg_credit_limit*}
  input  {rst_n}
}

set out [open [lindex $argv 0] w]
foreach {direction ports} $groups {
  puts $out "set_${direction}_delay {*}\$outside \[expr {$share * \$period}\] \[get_ports {$ports}\]"
}
close $out
