source flow/common/open.tcl
set reports $build/reports
file mkdir $reports

# timing on the parasitics of the routed layout, or of sign-off's extraction where it is given
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
source flow/common/summary.tcl
file rename -force $reports/$::env(STAGE)_summary.txt $reports/$::env(STAGE)_start_summary.txt

# fill comes out so that new cells find room, and goes back in at the end
remove_fillers
global_route -start_incremental

# buffers named in the change list, one line a buffer: cell, then the load pins it drives
if {[info exists ::env(ECO_BUFFERS)] && [file exists $::env(ECO_BUFFERS)]} {
  set channel [open $::env(ECO_BUFFERS)]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set pins [lrange $line 1 end]
    insert_buffer -buffer_cell [lindex $line 0] -load_pins [get_pins $pins] \
      -buffer_name eco_buffer_$count -net_name eco_net_$count
    incr count
  }
  close $channel
}

# repair of what is left, with the stage's margins
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -verbose 1

source flow/common/finish.tcl
