# Read-back of the block's timing views against the routed block
source flow/settings.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set corners [setting HANDOFF_CORNERS {slow fast typical}]
set tolerance [setting HANDOFF_TOLERANCE 5.0]
set failures 0

proc judge {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Figures of the routed block
foreach corner $corners {
  set file [open $handoff_dir/${design_top}_$corner.figures]
  foreach line [split [string trim [read $file]] \n] {
    dict set routed $corner [lindex $line 0] [lindex $line 1]
  }
  close $file
}
set first [lindex $corners 0]
set probe_input [dict get $routed $first input]
set probe_output [dict get $routed $first output]
set period [dict get $routed $first period_ps]

# Views
foreach corner $corners {
  read_liberty $handoff_dir/${design_top}_$corner.lib
}

# Arcs at the probe ports
foreach corner $corners {
  with_output_to_variable cell_report {report_lib_cell ${design_top}_$corner/$design_top}
  foreach {port kinds} [list $probe_input {setup hold} $probe_output {{Reg Clk to Q}}] {
    set found [regexp -all -line -inline "^ clk_tree -> [string map {[ \\[ ] \\]} $port]\n  \[^\n\]+" $cell_report]
    foreach arc $found {
      puts "$corner arc [string trim [string map [list \n " "] $arc]]"
    }
    foreach kind $kinds {
      judge [expr {[string first "\n  $kind" [join $found \n]] >= 0}] "$corner $port has a $kind arc from clk_tree"
    }
  }
}

# Probe netlist
# The model stands alone in a top of its own, with one bus in and one out.
regexp {^(\w+)\[\d+\]$} $probe_input -> input_bus
regexp {^(\w+)\[\d+\]$} $probe_output -> output_bus
set input_width [llength [get_lib_pins ${design_top}_$first/$design_top/${input_bus}\[*\]]]
set output_width [llength [get_lib_pins ${design_top}_$first/$design_top/${output_bus}\[*\]]]
file mkdir $handoff_dir/check
set probe [open $handoff_dir/check/probe.v w]
puts $probe "module ${design_top}_probe (clk_tree, $input_bus, $output_bus);
  input clk_tree;
  input \[[expr {$input_width - 1}]:0\] $input_bus;
  output \[[expr {$output_width - 1}]:0\] $output_bus;
  $design_top u_$design_top (.clk_tree(clk_tree), .$input_bus\($input_bus\), .$output_bus\($output_bus\));
endmodule"
close $probe
read_verilog $handoff_dir/check/probe.v
link_design ${design_top}_probe
foreach corner $corners {
  define_scene $corner -liberty $handoff_dir/${design_top}_$corner.lib
}

# Probe constraints
# The top derates the model's delay arcs by the 5% of the block's own cells.
# Its check arcs already carry the block's derates.
create_clock -name clk_tree -period $period [get_ports clk_tree]
set_input_delay 0 -clock clk_tree [get_ports $probe_input]
set_output_delay 0 -clock clk_tree [get_ports $probe_output]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05

# Model against the routed block
foreach corner $corners {
  foreach {name side objects value} [list \
      output_max_ps max [list -to [get_ports $probe_output]] arrival \
      output_min_ps min [list -to [get_ports $probe_output]] arrival \
      input_setup_slack_ps max [list -from [get_ports $probe_input]] slack \
      input_hold_slack_ps min [list -from [get_ports $probe_input]] slack] {
    set path [find_timing_paths -scenes $corner -path_delay $side {*}$objects -group_path_count 1]
    if {[llength $path] == 0} {
      judge 0 "$corner $name: no path through the model"
      continue
    }
    set model [get_property [lindex $path 0] $value]
    dict set modelled $corner $name $model
    set layout [dict get $routed $corner $name]
    judge [expr {abs($model - $layout) <= $tolerance}] \
      [format "%s %s model %.2f routed %.2f difference %.2f (limit %.1f)" $corner $name $model $layout [expr {$model - $layout}] $tolerance]
  }
}
report_checks -scenes $corners -to [get_ports $probe_output] -path_delay min_max > $handoff_dir/check/probe.paths.rpt
report_checks -scenes $corners -from [get_ports $probe_input] -path_delay min_max >> $handoff_dir/check/probe.paths.rpt

# Corners in order
set order {}
foreach corner {fast typical slow} {
  if {$corner in $corners} {
    lappend order $corner
  }
}
foreach faster [lrange $order 0 end-1] slower [lrange $order 1 end] {
  if {![dict exists $modelled $faster output_max_ps] || ![dict exists $modelled $slower output_max_ps]} {
    judge 0 "$faster and $slower clock-to-output: not timed"
    continue
  }
  set fast_time [dict get $modelled $faster output_max_ps]
  set slow_time [dict get $modelled $slower output_max_ps]
  judge [expr {$fast_time < $slow_time}] [format "%s clock-to-output %.2f below %s %.2f" $faster $fast_time $slower $slow_time]
}
if {[llength $order] < 2} {
  judge 0 "corner order: fewer than two of fast, typical and slow in $corners"
}

puts "CHECK handoff [expr {$failures ? "FAIL" : "PASS"}] corners $corners, $failures faults"
if {$failures > 0} {
  error "Hand-off check: $failures faults"
}
