# Read-back of one mode's hand-off constraints into the routed block
source flow/settings.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set mode [setting HANDOFF_MODE func]
set corner [setting HANDOFF_CORNER slow]
set handoff_sdc [setting HANDOFF_SDC $handoff_dir/${design_top}_$mode.sdc]
set spef $handoff_dir/${design_top}_$corner.spef
set final_report $route_dir/final.slack.rpt
set readback_dir [setting READBACK_DIR $handoff_dir/readback]
file mkdir $readback_dir
set failures 0

# Limits
# Each clock's and path group's worst slack must match the final stage's
# figure to within 1 ps. The final stage read the same constraints with the
# same reference registers, so only the 0.1 ps rounding of its report and
# its own extraction should part them, while a constraint that the file
# changes moves a figure by far more. Each reference register must lie
# within 1 ps of its clock's mean arrival at this corner, or at most 1 ps
# farther from it than the register that the flow's constraints take here.
set tolerance [setting READBACK_TOLERANCE 1.0]

proc judge {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $text"
  if {!$passed} {
    incr ::failures
  }
}

proc verdict {} {
  puts "CHECK readback $::mode $::corner [expr {$::failures ? "FAIL" : "PASS"}], $::failures faults"
  if {$::failures > 0} {
    error "Read-back of $::handoff_sdc at $::corner: $::failures faults"
  }
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.2f $value]
}

# Inputs
if {![dict exists $mode_sdcs $mode]} {
  error "Read-back: no mode $mode, only [dict keys $mode_sdcs]"
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "Read-back: no corner $corner, only [dict keys $corner_libs]"
}
foreach file [list $handoff_sdc $spef $route_dir/$design_top.odb] {
  judge [file exists $file] "input $file"
}
if {$failures > 0} {
  verdict
}

# Routed block at one corner
# The flow's own constraints and the hand-off file go into two modes of one
# session, each with one scene of the same libraries and parasitics.
set libs [concat [dict get $corner_libs $corner] $macro_libs]
foreach lib $libs {
  read_liberty $lib
}
read_db $route_dir/$design_top.odb
set_thread_count $thread_count
set_mode reference
define_scene reference -mode reference -liberty $libs
set_mode handoff
define_scene handoff -mode handoff -liberty $libs
read_spef $spef

# Reference from the flow's constraints
# They are read first, while the hand-off mode has no clock, so that the
# choice of reference registers sees this corner alone.
set ::clock_tree_built 1
set flow_sdc [dict get $mode_sdcs $mode]
with_output_to_variable sdc_log {read_sdc -mode reference $flow_sdc}
puts -nonewline $sdc_log
set misses [regexp -all -line {not found|does nothing|matches nothing} $sdc_log]
judge [expr {$misses == 0}] "flow constraints $flow_sdc: $misses lines match nothing"

# Reference registers
# The hand-off file ties each port budget to the register that was nearest
# its clock's mean arrival when the file was written. Each must still be
# reached by that clock and lie near this corner's mean, measured in the
# reference mode before the hand-off mode has clocks of its own.
set file [open $handoff_sdc]
set anchors {}
foreach {- clock name} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
  dict set anchors [list $clock $name] 1
}
close $file
judge [expr {[dict size $anchors] > 0}] "hand-off constraints tie budgets to [dict size $anchors] reference registers"
set_mode reference
foreach anchor [dict keys $anchors] {
  lassign $anchor clock name
  if {[get_clocks -quiet $clock] eq ""} {
    judge 0 "reference register $name: the flow's constraints have no clock $clock"
    continue
  }
  set mean [mean_clock_arrival $clock reference]
  set choice [at_mean_arrival $clock]
  set flow_pin [expr {[dict exists $choice -reference_pin] ? [dict get $choice -reference_pin] : ""}]
  set offsets {}
  foreach pin [list [get_pins -quiet $name] $flow_pin] {
    set arrivals ""
    if {$pin ne ""} {
      with_output_to_variable arrivals {report_arrival -scene reference -digits 3 $pin}
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      lappend offsets ""
      continue
    }
    lappend offsets [expr {($early + $late) / 2.0 - $mean}]
  }
  lassign $offsets offset flow_offset
  set flow_name [expr {$flow_pin eq "" ? "-" : [get_full_name $flow_pin]}]
  if {$offset eq ""} {
    judge 0 [format "%s reference register %s: not reached by %s in this mode" $clock $name $clock]
    continue
  }
  set limit [expr {$flow_offset eq "" ? $tolerance : abs($flow_offset) + $tolerance}]
  judge [expr {abs($offset) <= $limit}] \
    [format "%s reference register %s %.2f ps from the mean arrival %.2f ps (limit %.2f), the flow's register %s %s ps" \
      $clock $name $offset $mean $limit $flow_name \
      [figure $flow_offset]]
}

# Hand-off constraints
# Any warning or error while they are read counts as a fault, since a plain
# SDC written from this layout must match every object in it. The reader
# stops at an error, so its message is kept with the warnings before it.
with_output_to_variable sdc_log {
  set stopped [catch {read_sdc -mode handoff $handoff_sdc} read_error]
}
puts -nonewline $sdc_log
set complaints [regexp -all -line -inline {^.*(?:\[WARNING|\[ERROR|Warning:|Error:|not found|does nothing|matches nothing).*$} $sdc_log]
if {$stopped} {
  lappend complaints "read_sdc stopped: $read_error"
}
foreach line $complaints {
  judge 0 "hand-off constraints: [string trim $line]"
}
judge [expr {[llength $complaints] == 0}] \
  "hand-off constraints $handoff_sdc read with [llength $complaints] warnings or errors"

# Clocks of both modes
set clocks {}
foreach scene {reference handoff} {
  set_mode $scene
  dict set clocks $scene [lsort [lmap clock [all_clocks] {get_name $clock}]]
}
judge [expr {[dict get $clocks reference] eq [dict get $clocks handoff]}] \
  "clocks: flow [join [dict get $clocks reference] ,], hand-off [join [dict get $clocks handoff] ,]"

# Unclocked registers
# A mode file that leaves a register's clock pin without its active edge
# passes every slack figure in silence, so each mode must bring a clock's
# rising transition to every rising-edge register and a falling one to every
# falling-edge register, in both readings.
proc unreached {scene pins transition} {
  set missed 0
  foreach pin $pins {
    with_output_to_variable arrivals {report_arrival -scene $scene $pin}
    if {![regexp "\[)0-9-\] $transition -?\[0-9\]\[0-9.\]*:" $arrivals]} {
      incr missed
    }
  }
  return $missed
}

foreach scene {reference handoff} {
  set_mode $scene
  set register_pins [all_registers -clock_pins]
  set rising [all_registers -clock_pins -rise_clock [all_clocks]]
  set falling [all_registers -clock_pins -fall_clock [all_clocks]]
  set unclocked [expr {[llength $register_pins] - [llength $rising] - [llength $falling]
    + [unreached $scene $rising r] + [unreached $scene $falling f]}]
  judge [expr {[llength $register_pins] > 0 && $unclocked == 0}] \
    "$scene constraints: $unclocked of [llength $register_pins] register clock pins reached by no clock"
}

# Final stage's figures
# The final stage times every mode and both corners in one session with the
# flow's constraints, each mode's file read with the other modes' clocks
# held off, so every mode's figures are judged against it.
set final {}
if {[file exists $final_report]} {
  set file [open $final_report]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign $line row_mode row_corner group setup - - hold
    dict set final $row_mode $row_corner $group [list $setup $hold]
  }
  close $file
}
judge [dict exists $final $mode $corner] "final stage's figures for $mode $corner in $final_report"

# Worst slack of each clock and path group, setup and hold, and of each
# clock's port paths
# A figure timed in one reading and not in the other is a fault, as is one
# that can't be read. The port paths are shown beside the flow's, and not
# judged: two registers at the same mean arrival can differ by several ps in
# their early and late arrivals and in the common clock path that they share
# with the port registers, so the port slacks move with the choice of
# register although both choices meet the budget's definition.
proc worst_slack {scene side group ports} {
  set_mode $scene
  set objects {}
  if {$ports eq "inputs"} {
    set objects [list -from [all_inputs -no_clocks]]
  } elseif {$ports eq "outputs"} {
    set objects [list -to [all_outputs]]
  }
  set path [find_timing_paths -path_delay $side -path_group [list $group] -scenes $scene \
    {*}$objects -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} {
    return ""
  }
  set slack [get_property [lindex $path 0] slack]
  if {![string is double -strict $slack]} {
    judge 0 "$group $ports $side: unreadable $scene slack '$slack'"
    return ""
  }
  return $slack
}

set figures {}
foreach group [dict get $clocks reference] {
  lappend figures [list $group all] [list $group inputs] [list $group outputs]
}
foreach group {{path delay} asynchronous {gated clock}} {
  lappend figures [list $group all]
}
set format "%-22s %-5s %10s %10s %10s %10s %8s"
set lines [list [format $format figure check handoff_ps final_ps flow_ps judged_by diff_ps]]
foreach figure $figures {
  lassign $figure group ports
  set label [string map {" " _} $group]
  if {$ports ne "all"} {
    append label " $ports"
  }
  foreach side {max min} check {setup hold} {
    set given [worst_slack handoff $side $group $ports]
    set flow [worst_slack reference $side $group $ports]
    set final_figure ""
    if {$ports eq "all" && [dict exists $final $mode $corner $label]} {
      set final_figure [lindex [dict get $final $mode $corner $label] [expr {$check eq "setup" ? 0 : 1}]]
      if {$final_figure eq "-"} {
        set final_figure ""
      }
    }
    if {$ports ne "all"} {
      set difference -
      if {$given ne "" && $flow ne ""} {
        set difference [figure [expr {$given - $flow}]]
      }
      lappend lines [format $format $label $check [figure $given] - [figure $flow] shown $difference]
      puts "INFO $mode $corner $label $check slack hand-off [figure $given] flow [figure $flow] difference $difference"
      continue
    }
    set base $final_figure
    set base_name final
    if {$given eq "" && $base eq ""} {
      continue
    }
    if {$given eq "" || $base eq ""} {
      judge 0 "$label $check: timed in one reading only (hand-off '$given', $base_name '$base')"
      continue
    }
    if {![string is double -strict $base]} {
      judge 0 "$label $check: unreadable $base_name figure '$base'"
      continue
    }
    set difference [expr {$given - $base}]
    lappend lines [format $format $label $check [figure $given] \
      [expr {$final_figure eq "" ? "-" : $final_figure}] [figure $flow] $base_name [figure $difference]]
    judge [expr {abs($difference) <= $tolerance}] \
      [format "%s %s slack hand-off %.2f %s %.2f difference %.2f (limit %.1f)" \
        $label $check $given $base_name $base $difference $tolerance]
  }
}
set report [open $readback_dir/${mode}_$corner.slack.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[regexp -all -line { (final|flow) +-?[0-9.]+$} [join $lines \n]] < 2} {
  judge 0 "fewer than two figures compared"
}

# Paths that decide each clock's figures, for a look by hand
foreach scene {reference handoff} {
  set_mode $scene
  report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end \
    > $readback_dir/${mode}_${corner}_$scene.paths.rpt
}

verdict
