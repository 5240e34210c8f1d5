# Detailed route, antenna check and the routed timing
source flow/settings.tcl

set ::clock_tree_built 1
open_timed_stage $route_dir route_global
run_hook route_detail

# The router may take more threads than the other stages where memory allows
set_thread_count [setting ROUTE_THREADS $thread_count]
set route_seed 1
detailed_route -output_drc $route_dir/route_detail.drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "Route: $violations violations left"

# Antennas
# The kit's technology LEF has no antenna rules, so the check must find
# nothing. A rule that came with a new LEF would stop the flow here.
set antennas [check_antennas -report_file $route_dir/route_detail.antenna.rpt]
puts "Route: $antennas antenna violations"

# The database is saved before extraction, which drops the router's patches,
# and before the verdict, so that a failed route can be looked at
open_macro_pin_sides
save_route_stage route_detail
write_def $route_dir/route_detail.def
set report [open $route_dir/route_detail.route.rpt w]
puts $report "violations $violations"
puts $report "antennas $antennas"
close $report
if {$violations > 0 || $antennas > 0} {
  error "Route: $violations violations and $antennas antenna violations left"
}

extract_routed route_detail
report_scene_slack route_detail
