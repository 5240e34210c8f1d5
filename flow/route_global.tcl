# Global route, with repair on its wires
source flow/settings.tcl

set ::clock_tree_built 1
open_timed_stage $route_dir repair_post_cts
run_hook route_global

# Macro pin edges, closed for routing until detailed routing ends
close_macro_pin_sides

# Capacity
# The same shares of the layers are held back as in the congestion estimate
# of the placement stage. Overflow left against those shares is reported, and
# the detailed router, which has the full tracks, must end without a marker.
set_routing_adjustments
set congestion_report $route_dir/route_global.congestion.rpt
with_output_to_variable route_log {
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
}
puts -nonewline $route_log

estimate_parasitics -global_routing
report_scene_slack route_global_first

# Repair on the routed wires
# Nets that the repairs touch are routed again as they go, so that they are
# timed on routes too. A last full route then gives the guides for detailed
# routing and the final congestion.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
global_route -end_incremental
with_output_to_variable route_log {
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
}
puts -nonewline $route_log

# Overflow and wire length
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> horizontal vertical overflow]} {
  error "Route: the global route printed no congestion table"
}
regexp {Total wirelength: (\d+) um} $route_log -> wire_length
set report [open $route_dir/route_global.route.rpt w]
puts $report "overflow $overflow (horizontal $horizontal, vertical $vertical)"
puts $report "wire_length_um $wire_length"
puts $report [join [regexp -all -inline -line {^(?:Layer|M[0-9]|Total)\s.*$} $route_log] \n]
close $report

estimate_parasitics -global_routing
report_scene_slack route_global
report_design_area
check_placement -verbose

save_route_stage route_global

# Detailed routing starts only near closure. The routed block came out 8 ps
# worse than its global route on this kit, and the ECO closes a few tens of
# ends, not a clock that misses.
set route_start_slack [setting ROUTE_START_SLACK -20]
set worst_setup [worst_setup_slack]
puts [format "Route: worst setup at the global route %.1f ps" $worst_setup]
if {$worst_setup < $route_start_slack} {
  error [format "Route: setup misses by %.1f ps at the global route, more than the %s ps to start detailed routing" \
    [expr {-$worst_setup}] [expr {-$route_start_slack}]]
}
