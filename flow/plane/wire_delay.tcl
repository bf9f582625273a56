source flow/plane/settings.tcl

read_views
read_db $build/4_place.odb
read_timing
estimate_parasitics -placement

# inbound paths from the launch registers in the strip to every partition pin
set reports $build/reports
set pins [get_pins u_part*/ib_*]
set count [llength $pins]
report_checks -to $pins -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
  -format json > $reports/inbound_slow.json
report_checks -to $pins -path_delay min -scenes fast -group_path_count $count -endpoint_path_count 1 \
  -format json > $reports/inbound_fast.json
