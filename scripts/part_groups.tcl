# worst setup slack of each port group of the partition alone, from its sign-off run, for the rebudget
set run [file normalize $::env(GROUP_PART_RUN)]
set groups {
  inbound {from {ib_*}}
  {slot return} {to {xp_free*}}
  outbound {to {ob_data* ob_hdr* ob_valid* ob_sop* ob_eop*}}
  {egress credit} {from {ob_credit*}}
  {credit limit} {from {cfg_credit_limit*}}
  reset {from {rst_n}}
}

foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
read_verilog $run/layout/final.v
link_design xbar_part
read_spef $run/parasitics/SS.spef

set ::clock_tree_built 1
read_sdc constraints/xbar_part.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(GROUP_OUT) w]
puts $channel "group,partition_setup_slack_ps"
foreach {group rule} $groups {
  lassign $rule side patterns
  set paths [find_timing_paths -$side [get_ports $patterns] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no path for group $group"
  }
  set slack [expr {[sta::time_sta_ui [[lindex $paths 0] slack]]}]
  puts $channel "$group,[format %.1f $slack]"
  puts "$group: [format %.1f $slack] ps"
}
close $channel
