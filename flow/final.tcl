# Hand-off files of the routed block and its last figures
source flow/settings.tcl

set ::clock_tree_built 1
open_timed_stage $route_dir eco $route_dir/eco.spef
run_hook final

# Layout, written before extraction, which drops the router's patches
set block [ord::get_db_block]
write_db $route_dir/$design_top.odb
write_def $route_dir/$design_top.def
set physical_cells [concat [list $tap_master] $filler_cells]
write_verilog -remove_cells $physical_cells $route_dir/$design_top.v

# Placement, wiring and antennas
check_placement -verbose
drt::check_drc -output_file $route_dir/final.drc.rpt
set drc_file [open $route_dir/final.drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antennas [check_antennas -report_file $route_dir/final.antenna.rpt]

# Cells by flavour
# Taps and fillers count for area but not as logic, so they are left out of
# the share of SLVT cells.
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master in $physical_cells} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}

extract_routed $design_top
report_scene_slack final
report_design_area

set report [open $route_dir/final.summary.rpt w]
puts $report "cells $cells"
dict for {flavour count} $counts {
  puts $report [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $report "router_markers $markers"
puts $report "antenna_violations $antennas"
close $report
puts [exec cat $route_dir/final.summary.rpt]
if {$markers > 0 || $antennas > 0} {
  error "Final: $markers router markers and $antennas antenna violations"
}
