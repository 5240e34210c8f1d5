# Timing-driven global placement at the real clock
source flow/settings.tcl

open_stage scan_swap
run_hook place_global

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_clock_slack place_global

save_stage place_global
