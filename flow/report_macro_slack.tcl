# Worst slack of the paths that a memory macro launches or captures, per
# mode and corner, on the routed layout
#
# Each mode and corner is timed in a session of its own, with that corner's
# cell libraries, the macros' typical view and the mode's constraints alone,
# so that constraints/derates.tcl applies that corner's macro factors and not
# the envelope of both. The figures are the ones that the integration notes
# quote in their table of macro slacks. The report fails when a session
# stops, when a line of its output can't be read, or when a mode and corner
# gives no macro path of a kind, since every mode times the macros.
source flow/settings.tcl

set layout_db [setting MACRO_SLACK_DB $route_dir/$design_top.odb]
set spef_file [setting MACRO_SLACK_SPEF $route_dir/$design_top.spef]
set report_file [setting MACRO_SLACK_REPORT $route_dir/macro_slack.rpt]
set macro_pattern [setting MACRO_SLACK_CELLS "fake*"]
set session [setting MACRO_SLACK_SESSION ""]
set corners {slow fast}
set kinds {launched_setup launched_hold captured_setup captured_hold}
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

if {$session eq ""} {
  set timer [setting MACRO_SLACK_TIMER ""]
  if {$timer eq ""} {
    error "Macro slack: MACRO_SLACK_TIMER names no timing command"
  }
  set lines [list "Worst slack in ps of the paths launched or captured by a memory macro," \
    "one mode and corner a session, the flow's extraction of the routed layout ($spef_file)," \
    "the macros' typical view with the corner's factors of constraints/derates.tcl." \
    [format "%-8s %-5s %-15s %9s  %-s" mode corner kind slack_ps "startpoint -> endpoint"]]
  foreach mode [dict keys $mode_sdcs] {
    foreach corner $corners {
      if {[catch {exec env MACRO_SLACK_SESSION=[list $mode $corner] {*}$timer [info script] 2>@1} output]} {
        fail "$mode $corner: the timing session stopped: [lindex [split [string trim $output] \n] end]"
        continue
      }
      foreach kind $kinds {
        set found [regexp -all -inline -line "^MACRO $mode $corner $kind .*\$" $output]
        if {[llength $found] != 1} {
          fail "$mode $corner: [llength $found] lines for $kind, one expected"
          continue
        }
        set line [lindex $found 0]
        if {[regexp {^MACRO \S+ \S+ \S+ NONE$} $line]} {
          fail "$mode $corner: no path of kind $kind"
          continue
        }
        if {![regexp {^MACRO \S+ \S+ \S+ (-?[0-9.]+) (\S+) (\S+)$} $line -> slack from to]} {
          fail "unparsed line: $line"
          continue
        }
        lappend lines [format "%-8s %-5s %-15s %9.1f  %s -> %s" $mode $corner $kind $slack $from $to]
      }
    }
  }
  set file [open $report_file w]
  puts $file [join $lines \n]
  foreach reason $failures {
    puts $file "FAIL $reason"
  }
  close $file
  puts [join $lines \n]
  if {[llength $failures]} {
    puts "REPORT macro_slack FAIL"
    exit 1
  }
  puts "REPORT macro_slack PASS"
  exit 0
}

# Timing session of one mode and corner
lassign $session mode corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_db
read_spef $spef_file
set ::clock_tree_built 1
set sdc [dict get $mode_sdcs $mode]
with_output_to_variable sdc_log {read_sdc $sdc}
puts -nonewline $sdc_log
if {[regexp -all -line {not found|does nothing|matches nothing} $sdc_log] > 0} {
  error "Constraints: lines of $sdc match nothing"
}
set_thread_count $thread_count

set macros [get_cells -quiet -filter "ref_name =~ $macro_pattern" *]
puts "Macro slack: [llength $macros] instances of $macro_pattern"

proc endpoint_name {path side} {
  set pin [get_property $path $side]
  return [get_full_name $pin]
}

foreach {kind delay direction} {
    launched_setup max -from launched_hold min -from
    captured_setup max -to captured_hold min -to} {
  set worst ""
  if {[llength $macros]} {
    set paths [find_timing_paths -path_delay $delay $direction $macros \
      -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [endpoint_name $path startpoint] [endpoint_name $path endpoint]]
      }
    }
  }
  if {$worst eq ""} {
    puts "MACRO $mode $corner $kind NONE"
  } else {
    lassign $worst slack from to
    puts [format "MACRO %s %s %s %.1f %s %s" $mode $corner $kind $slack $from $to]
  }
}
exit 0
