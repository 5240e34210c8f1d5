# Spread of scan_en to the scan flip-flops and clock gates at the slow corner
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

# Test enables of the functional clock gates, every ICG outside the
# controllers, whose pulse gates keep theirs tied low
set controller_patterns {u_occ_tree.* u_occ_noc.* u_mux_reg.*}
set gate_pins {}
set gate_count 0
foreach cell [get_cells -quiet -filter "ref_name=~ICG*" *] {
  set name [get_full_name $cell]
  set controller 0
  foreach pattern $controller_patterns {
    if {[string match $pattern $name]} {
      set controller 1
    }
  }
  if {$controller} {
    continue
  }
  incr gate_count
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend gate_pins $pin
    }
  }
}

# Latest arrival at a scan enable pin, the gates' test enables among them
set enable_pins [get_pins -hierarchical */SE]
foreach pin $gate_pins {
  if {[lsearch -exact $enable_pins $pin] < 0} {
    lappend enable_pins $pin
  }
}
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

# Gates whose test enable scan_en reaches, and the latest of them
set gates_read 0
set gate_line "scan enable pins of functional clock gates 0 of $gate_count read"
if {[llength $gate_pins] > 0} {
  set gates_read [llength [find_timing_paths -from [get_ports scan_en] -to $gate_pins -unconstrained \
    -path_delay max -group_path_count [llength $gate_pins] -endpoint_path_count 1]]
  with_output_to_variable gate_path {
    report_checks -from [get_ports scan_en] -to $gate_pins -unconstrained -path_delay max -digits 1
  }
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $gate_path -> gate_arrival]} {
    error "Scan enable: no arrival time in the path report of the clock gates"
  }
  set gate_line [format "scan enable pins of functional clock gates %d of %d read, latest %.1f ps" \
    $gates_read $gate_count $gate_arrival]
}

set file [open $report_file w]
puts $file $path
puts $file [format "scan enable pins %d, earliest %.1f ps, latest %.1f ps, budget %.1f ps" \
  [llength $enable_pins] $earliest $arrival $budget]
puts $file $gate_line
close $file
puts $path
puts [format "scan enable pins %d, earliest %.1f ps, latest %.1f ps, budget %.1f ps" \
  [llength $enable_pins] $earliest $arrival $budget]
puts $gate_line
set failed 0
if {$gates_read < $gate_count} {
  puts "FAIL scan_en reaches the test enable of $gates_read of the $gate_count functional clock gates"
  set failed 1
}
if {$arrival > $budget} {
  puts "FAIL scan_en reaches a scan enable pin [format %.1f [expr {$arrival - $budget}]] ps after the capture window"
  set failed 1
}
if {!$failed} {
  puts "PASS scan_en reaches every scan enable pin within the capture window"
}
exit $failed
