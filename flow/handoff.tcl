# Timing model and parasitics of the routed block at one corner
source flow/settings.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set corner [setting HANDOFF_CORNER slow]
set model_sdc [setting MODEL_SDC constraints/model.sdc]
set view $handoff_dir/${design_top}_$corner

# Libraries of the corner
# Each view is written in a session with its own corner alone, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# macros have a typical view only, which every corner shares.
set corner_libs [dict create \
  slow $slow_libs \
  fast $fast_libs \
  typical [string map {_SS_ _TT_} $slow_libs]]
if {![dict exists $corner_libs $corner]} {
  error "Hand-off: no corner $corner, only [dict keys $corner_libs]"
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  if {![file exists $lib]} {
    error "Hand-off: $lib is not in the kit"
  }
  read_liberty $lib
}
read_db $route_dir/$design_top.odb
set_thread_count $thread_count

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view.spef
read_spef $view.spef

# Constraints
set ::clock_tree_built 1
with_output_to_variable sdc_log {read_sdc $model_sdc}
puts -nonewline $sdc_log
set misses [regexp -all -line {not found|does nothing|matches nothing} $sdc_log]
if {$misses > 0} {
  error "Hand-off: $misses lines of $model_sdc match nothing"
}

write_timing_model -library_name ${design_top}_$corner $view.lib

# Insertion delay
# report_clock_latency gives the extremes over every sink, the controllers'
# own flip-flops beside the clock pins among them, so the mean over the
# domain's flip-flops is added.
report_clock_latency -digits 1 > $view.latency.rpt
set lines [list [format "%-10s %8s %10s %10s %10s" clock flops earliest_ps mean_ps latest_ps]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  set total 0.0
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    # Registers behind a closed mux branch are listed too, with another clock
    if {[lmap other [get_property $pin clocks] {get_name $other}] ne [list $name]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    incr count
  }
  if {$count == 0} {
    error "Hand-off: clock $name reaches no flip-flop"
  }
  lappend lines [format "%-10s %8d %10.1f %10.1f %10.1f" $name $count $earliest [expr {$total / $count}] $latest]
}
set report [open $view.clocks.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Port timing for the read-back check
# One link input and one link output are timed against clk_tree at its pin,
# with no budget and no uncertainty, so that the same paths can be timed
# through the model alone.
set probe_input {link0_rx_data[0]}
set probe_output {link0_tx_data[0]}
set_clock_uncertainty 0 [get_clocks clk_tree]
set_input_delay 0 -clock clk_tree [get_ports $probe_input]
set_output_delay 0 -clock clk_tree [get_ports $probe_output]
set figures [list "input $probe_input" "output $probe_output" \
  [format "period_ps %.2f" [get_property [get_clocks clk_tree] period]]]
foreach {name side objects value} [list \
    output_max_ps max [list -to [get_ports $probe_output]] arrival \
    output_min_ps min [list -to [get_ports $probe_output]] arrival \
    input_setup_slack_ps max [list -from [get_ports $probe_input]] slack \
    input_hold_slack_ps min [list -from [get_ports $probe_input]] slack] {
  set path [find_timing_paths -path_delay $side {*}$objects -group_path_count 1]
  if {[llength $path] == 0} {
    error "Hand-off: no $side path at the probe ports of the routed block"
  }
  lappend figures [format "%s %.2f" $name [get_property [lindex $path 0] $value]]
}
set report [open $view.figures w]
puts $report [join $figures \n]
close $report
puts [join $figures \n]
report_checks -to [get_ports $probe_output] -path_delay min_max -format full_clock_expanded > $view.paths.rpt
report_checks -from [get_ports $probe_input] -path_delay min_max -format full_clock_expanded >> $view.paths.rpt
