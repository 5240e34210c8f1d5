# Filler cells in every gap of the rows
source flow/settings.tcl

read_libraries
read_db $route_dir/route_detail.odb
set_thread_count $thread_count
run_hook fill

filler_placement $filler_cells
global_connect
check_placement -verbose

save_route_stage fill
