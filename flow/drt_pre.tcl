# Timing repair ahead of detailed routing
# The clock-slew repair on the global route (flow/grt_post.tcl) copies leaf buffers, and with
# them the arrival at their registers moves. Its own session cannot repair timing after those
# edits (EST-0104), so this fresh session does it on the global route's parasitics, with the
# flow's margins, and routes the changed nets again. On the k2-signoff4 tree the copies took
# hold at the fast corner from +8.0 to -0.9 ps and setup from +8.6 to +19.5 ps (k2-grt-s2).
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
puts "Worst slack before the repair ahead of detailed routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_detail_route.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts "Worst slack after the repair ahead of detailed routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
