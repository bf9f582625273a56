set_thread_count $::env(THREADS)

# physical views, the technology first
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# All three corners are loaded, so that each port budget is referenced to
# the register that lies nearest the mean clock arrival at every corner.
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# The mode's case analysis stays as the SDC sets it, because the written
# file is the mode's constraint set for the chip.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(SDC_OUT)

# The writer names the slow corner's library in every set_driving_cell,
# which no other corner has. The names are taken out, so that the cell is
# found in whichever corner's libraries the reader loads.
set channel [open $::env(SDC_OUT)]
set text [read $channel]
close $channel
set lines {}
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
set text [join $lines \n]
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel
