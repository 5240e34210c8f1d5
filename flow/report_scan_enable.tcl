# Spread of scan_en to the scan flip-flops at the slow corner
source flow/settings.tcl

set design_dir [setting SCAN_ENABLE_DIR $route_dir]
set report_file [setting SCAN_ENABLE_REPORT $route_dir/scan_enable.rpt]

# The first capture pulse comes at the fourth PLL edge after the
# synchronizer takes the falling scan_en, at least three clk_noc periods
# after it reaches the scan enable pins. Setup of the pin and the setup
# uncertainty come off that window.
set budget [setting SCAN_ENABLE_BUDGET [expr {3 * 909 - 30 - 50}]]

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $design_dir/$design_top.odb
read_spef $design_dir/$design_top.spef
set_thread_count $thread_count

# Same derate and port drive as the modes
set constraints constraints
source $constraints/derates.tcl
source $constraints/boundary.tcl

# Latest arrival at a scan enable pin
set enable_pins [get_pins -hierarchical */SE]
if {[llength $enable_pins] == 0} {
  error "Scan enable: no SE pin in the netlist"
}
with_output_to_variable path {
  report_checks -from [get_ports scan_en] -to $enable_pins -unconstrained -path_delay max -digits 1 -fields {slew cap fanout}
}
if {![regexp {(-?[0-9.]+)\s+data arrival time} $path -> arrival]} {
  error "Scan enable: no arrival time in the path report"
}
with_output_to_variable early {
  report_checks -from [get_ports scan_en] -to $enable_pins -unconstrained -path_delay min -digits 1
}
if {![regexp {(-?[0-9.]+)\s+data arrival time} $early -> earliest]} {
  error "Scan enable: no arrival time in the early path report"
}

set file [open $report_file w]
puts $file $path
puts $file [format "scan enable pins %d, earliest %.1f ps, latest %.1f ps, budget %.1f ps" \
  [llength $enable_pins] $earliest $arrival $budget]
close $file
puts $path
puts [format "scan enable pins %d, earliest %.1f ps, latest %.1f ps, budget %.1f ps" \
  [llength $enable_pins] $earliest $arrival $budget]
if {$arrival <= $budget} {
  puts "PASS scan_en reaches every scan enable pin within the capture window"
} else {
  puts "FAIL scan_en reaches a scan enable pin [format %.1f [expr {$arrival - $budget}]] ps after the capture window"
  exit 1
}
