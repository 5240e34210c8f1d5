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

# Insertion delay
# The model above is written without a driving cell, but the mode
# constraints put one on every input, clock pins included, as sign-off
# requires. The clocks are measured with it, so that the mean is the one
# that the hand-off constraints' reference registers were chosen at, 5 to 6
# ps later than from an ideal edge at the pin.
source [file dirname $model_sdc]/boundary.tcl
source /opt/signoff/sdc.tcl
report_clock_latency -digits 1 > $view.latency.rpt

# Each sink counts at the midpoint of its early and late arrival, as in the
# clock-tree check. The tree's flip-flops are those below the controller's
# mux. The controller's own flip-flops ahead of it and the macros' clock pins
# are counted apart, because the port budgets' mean takes them in too.
proc clock_source {pin} {
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return gate
    }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

set lines [list [format "%-10s %8s %10s %10s %8s %12s %10s %10s" \
  clock mean_ps controller macro_pins tree_flops earliest_ps latest_ps skew_ps]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set counts [dict create controller 0 macro 0]
  set every {}
  set tree {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    # Registers behind a closed mux branch are listed too, with another clock
    if {[lmap other [get_property $pin clocks] {get_name $other}] ne [list $name]} {
      continue
    }
    with_output_to_variable arrivals {report_arrival -digits 3 $pin}
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      error "Hand-off: no rising $name arrival at [get_full_name $pin]"
    }
    set midpoint [expr {($early + $late) / 2.0}]
    lappend every $midpoint
    if {[[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      dict incr counts macro
    } elseif {[clock_source $pin] eq "port"} {
      dict incr counts controller
    } else {
      lappend tree $midpoint
    }
  }
  if {[llength $tree] == 0} {
    error "Hand-off: clock $name reaches no flip-flop below its mux"
  }

  # The budgets' mean must be the average of exactly these sinks
  set mean [mean_clock_arrival $name]
  set own [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  if {abs($own - $mean) > 0.05} {
    error [format "Hand-off: %s mean arrival %.2f ps over %d sinks, the port budgets' helper %.2f ps" \
      $name $own [llength $every] $mean]
  }
  set earliest [tcl::mathfunc::min {*}$tree]
  set latest [tcl::mathfunc::max {*}$tree]
  lappend lines [format "%-10s %8.1f %10d %10d %8d %12.1f %10.1f %10.1f" $name $mean \
    [dict get $counts controller] [dict get $counts macro] [llength $tree] $earliest $latest [expr {$latest - $earliest}]]
}
set report [open $view.clocks.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
