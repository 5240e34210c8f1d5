# Setup and hold repair on the built tree
source flow/settings.tcl

# Port budgets follow the tree from here on
set ::clock_tree_built 1
open_timed_stage $route_dir cts
run_hook repair_post_cts

set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_scene_slack cts

# Slew and load first, then setup at the slow corner and hold at both
# The macro inputs need about 50 ps of hold at every corner, and the wires
# to come add some more, so hold is repaired 10 ps past the limit.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack repair_post_cts
report_design_area

save_route_stage repair_post_cts
