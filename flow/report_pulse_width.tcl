# Narrowest clock phases at the controllers' outputs and at their domains' sinks
source flow/settings.tcl

set layout_db [setting PULSE_WIDTH_DB $route_dir/$design_top.odb]
set spef_files [dict create \
  slow [setting PULSE_WIDTH_SLOW_SPEF $route_dir/$design_top.spef] \
  fast [setting PULSE_WIDTH_FAST_SPEF $route_dir/$design_top.spef]]
set report_file [setting PULSE_WIDTH_REPORT $route_dir/pulse_width.rpt]
set limit_pct [setting PULSE_WIDTH_LIMIT 45]
set fault [setting PULSE_WIDTH_FAULT ""]
set session [setting PULSE_WIDTH_SESSION ""]
set controllers {u_occ_tree u_occ_noc}
set corners {slow fast}
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

# One session a mode and corner
# Each session loads one corner's libraries and parasitics, as the sign-off
# does, and prints its figures. This one judges them.
if {$session eq ""} {
  set timer [setting PULSE_WIDTH_TIMER ""]
  if {$timer eq ""} {
    error "Pulse width: PULSE_WIDTH_TIMER names no timing command"
  }
  set figures {}
  foreach mode [dict keys $mode_sdcs] {
    foreach corner $corners {
      if {[catch {exec env PULSE_WIDTH_SESSION=[list $mode $corner] {*}$timer [info script] 2>@1} output]} {
        fail "$mode $corner: the timing session stopped: [lindex [split [string trim $output] \n] end]"
        continue
      }
      foreach line [regexp -all -inline -line {^(?:PHASE|MISSING|FAULT|GATES) .*$} $output] {
        lappend figures $line
      }
    }
  }

  set lines [list "Phases in ps and % of the period, each edge pair taken early with early and late with late," \
    "5% derates on cells and nets as in the modes, no library minimum subtracted. Limit $limit_pct% at the controller outputs" \
    "and at the flip-flops behind a functional clock gate (gated)."]
  lappend lines [format "%-8s %-5s %-11s %-8s %-9s %7s %8s %6s %8s %6s %6s %s" \
    mode corner controller place clock pins high_ps high_% low_ps low_% result narrowest]
  foreach text [lsort -unique [regexp -all -inline -line {^FAULT .*$} [join $figures \n]]] {
    lappend lines "Planted fault: [string range $text 6 end]"
  }

  # Functional gates below each controller, against the netlist's
  set netlist_gates [dict create]
  set gate_count [dict create]
  set gate_summaries {}
  foreach line [lsearch -all -inline $figures "GATES *"] {
    if {[regexp {^GATES (\S+) (\S+) netlist (\d+)$} $line -> mode corner count]} {
      dict set netlist_gates $mode $corner $count
    } elseif {[regexp {^GATES (\S+) (\S+) (\S+) (\d+) (\d+)$} $line -> mode corner controller gates gated]} {
      dict set gate_count $mode $corner $controller $gates
    } else {
      fail "unparsed line: $line"
    }
  }
  foreach mode [dict keys $mode_sdcs] {
    foreach corner $corners {
      if {![dict exists $netlist_gates $mode $corner]} {
        fail "$mode $corner: no count of functional clock gates"
        continue
      }
      set below 0
      set total [dict get $netlist_gates $mode $corner]
      set summary "Functional clock gates: $total in the netlist"
      foreach controller $controllers {
        if {[dict exists $gate_count $mode $corner $controller]} {
          incr below [dict get $gate_count $mode $corner $controller]
          append summary ", [dict get $gate_count $mode $corner $controller] below $controller"
        }
      }
      lappend gate_summaries $summary
      if {$below < $total} {
        fail "$mode $corner: [expr {$total - $below}] of the netlist's $total functional clock gates lie below no controller"
      }
    }
  }

  foreach line $figures {
    if {[string match "FAULT *" $line] || [string match "GATES * netlist *" $line]} {
      continue
    }
    if {[regexp {^GATES (\S+) (\S+) (\S+) 0 } $line -> mode corner controller]} {
      lappend lines [format "%-8s %-5s %-11s %-8s %-9s %7d %8s %6s %8s %6s %6s %s" \
        $mode $corner $controller gated - 0 - - - - none "no functional gate"]
      continue
    }
    if {[string match "GATES *" $line]} {
      continue
    }
    if {[regexp {^MISSING (\S+) (\S+) (\S+) (.*)$} $line -> mode corner controller text]} {
      fail "$mode $corner $controller: $text"
      continue
    }
    if {![regexp {^PHASE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> \
      mode corner controller place clock period count high low high_pin low_pin]} {
      fail "unparsed line: $line"
      continue
    }
    set high_pct [expr {100.0 * $high / $period}]
    set low_pct [expr {100.0 * $low / $period}]
    set narrowest [expr {$high <= $low ? "high $high_pin" : "low $low_pin"}]
    set result info
    if {$place in {output gated}} {
      set result pass
      if {min($high_pct, $low_pct) < $limit_pct} {
        set result FAIL
        fail [format "%s %s %s: the %s phase at %s is %.1f%% of %s%s" $mode $corner $controller \
          [lindex $narrowest 0] [lindex $narrowest 1] [expr {min($high_pct, $low_pct)}] $clock \
          [expr {$place eq "gated" ? " behind a functional gate" : ""}]]
      }
    }
    dict set seen $mode $corner $controller $place 1
    lappend lines [format "%-8s %-5s %-11s %-8s %-9s %7d %8.1f %6.1f %8.1f %6.1f %6s %s" \
      $mode $corner $controller $place $clock $count $high $high_pct $low $low_pct $result $narrowest]
  }

  lappend lines {*}[lsort -unique $gate_summaries]

  # Every controller output and domain must have been measured, and the
  # gated sinks wherever a controller's tree holds functional gates
  foreach mode [dict keys $mode_sdcs] {
    foreach corner $corners {
      foreach controller $controllers {
        set places {output mux sinks}
        set gates 0
        if {[dict exists $gate_count $mode $corner $controller]} {
          set gates [dict get $gate_count $mode $corner $controller]
        }
        if {$gates > 0} {
          lappend places gated
        }
        foreach place $places {
          if {![info exists seen] || ![dict exists $seen $mode $corner $controller $place]} {
            fail "$mode $corner $controller: no phase at the $place"
          }
        }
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
    puts "CHECK pulse_width FAIL"
    exit 1
  }
  puts "CHECK pulse_width PASS"
  exit 0
}

# Timing session of one mode and corner
lassign $session mode corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_db
read_spef [dict get $spef_files $corner]
set ::clock_tree_built 1
set sdc [dict get $mode_sdcs $mode]
with_output_to_variable sdc_log {read_sdc $sdc}
puts -nonewline $sdc_log
if {[regexp -all -line {not found|does nothing|matches nothing} $sdc_log] > 0} {
  error "Constraints: lines of $sdc match nothing"
}
set_thread_count $thread_count

proc is_logic_gate {cell} {
  expr {![regexp {^(BUF|INV|HB|DFF|SDF|DLL|DHL|ICG|TIE|fake)} [get_property $cell ref_name]]}
}

proc is_register {cell} {
  regexp {^(DFF|SDF|DLL|DHL|fake)} [get_property $cell ref_name]
}

proc input_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction==input"
}

# Gates of a controller from its pulse gate to its output: the OR of the
# test clocks, then the mux, which end on the root of the domain's tree
proc controller_gates {controller} {
  set pin [get_pins -quiet $controller.u_capture_gate.u_icg/GCLK]
  set chain {}
  if {$pin eq ""} {
    return {}
  }
  for {set step 0} {$step < 6} {incr step} {
    set gates {}
    foreach load [input_loads $pin] {
      set cell [get_cells -of_objects $load]
      if {[is_logic_gate $cell]} {
        lappend gates $cell
      }
    }
    if {[llength $gates] == 0} {
      return $chain
    }
    if {[llength $gates] > 1} {
      return {}
    }
    lappend chain [lindex $gates 0]
    set pin [get_pins -of_objects [lindex $gates 0] -filter "direction==output"]
  }
  return {}
}

# Functional clock gates: every ICG outside the controllers
set controller_patterns {u_occ_tree.* u_occ_noc.* u_mux_reg.*}

proc is_functional_gate {cell} {
  if {![regexp {^ICG} [get_property $cell ref_name]]} {
    return 0
  }
  foreach pattern $::controller_patterns {
    if {[string match $pattern [get_full_name $cell]]} {
      return 0
    }
  }
  return 1
}

# Register clock pins below a pin, through buffers, inverters and clock
# gates, and apart the ones behind a functional gate and the gates passed
proc sinks_below {pin} {
  set found [dict create sinks {} gated {} gates {}]
  set queue [list [list $pin 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item pin gated
    foreach load [input_loads $pin] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[is_register $cell]} {
        dict lappend found sinks $load
        if {$gated} {
          dict lappend found gated $load
        }
      } elseif {[regexp {^(BUF|INV|HB)} $ref]} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend queue [list $output $gated]
        }
      } elseif {[regexp {^ICG} $ref] && [get_property $load lib_pin_name] eq "CLK"} {
        set functional [is_functional_gate $cell]
        if {$functional} {
          dict lappend found gates $cell
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend queue [list $output [expr {$gated || $functional}]]
        }
      }
    }
  }
  return $found
}

# Absolute clock arrivals of one transition at a pin, one side of the derates
proc clock_arrivals {pin transition side} {
  set found {}
  set vertex [lindex [$pin vertices] end]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
      lappend found $clock [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# Narrowest high and low phase at a pin, with both edges on the same side
# of the derates, as the sign-off's own pulse-width items take them
proc pin_phases {pin} {
  set phases {}
  foreach side {min max} {
    set rises [clock_arrivals $pin rise $side]
    set falls [clock_arrivals $pin fall $side]
    foreach {clock rise} $rises {
      set period [expr {[[sta::find_clock $clock] period] * 1e12}]
      foreach {other fall} $falls {
        if {$other ne $clock} {
          continue
        }
        set high [expr {fmod(fmod($fall - $rise, $period) + $period, $period)}]
        set low [expr {$period - $high}]
        if {![dict exists $phases $clock]} {
          dict set phases $clock [list $period $high $low]
        } else {
          lassign [dict get $phases $clock] period old_high old_low
          dict set phases $clock [list $period [expr {min($high, $old_high)}] [expr {min($low, $old_low)}]]
        }
      }
    }
  }
  return $phases
}

# Narrowest phases over a group of pins, printed for the judging session
proc report_group {controller place pins} {
  set worst {}
  foreach pin $pins {
    dict for {clock values} [pin_phases $pin] {
      lassign $values period high low
      if {![dict exists $worst $clock]} {
        dict set worst $clock [list $period 0 $high $pin $low $pin]
      }
      lassign [dict get $worst $clock] period count worst_high high_pin worst_low low_pin
      if {$high < $worst_high} {
        set worst_high $high
        set high_pin $pin
      }
      if {$low < $worst_low} {
        set worst_low $low
        set low_pin $pin
      }
      dict set worst $clock [list $period [incr count] $worst_high $high_pin $worst_low $low_pin]
    }
  }
  if {[dict size $worst] == 0} {
    puts "MISSING $::mode $::corner $controller no clock edge pair at the $place ([llength $pins] pins)"
    return
  }
  dict for {clock values} $worst {
    lassign $values period count high high_pin low low_pin
    puts [format "PHASE %s %s %s %s %s %.1f %d %.1f %.1f %s %s" $::mode $::corner $controller $place $clock \
      $period $count $high $low [get_full_name $high_pin] [get_full_name $low_pin]]
  }
}

set outputs {}
set chains {}
foreach controller $controllers {
  set gates [controller_gates $controller]
  if {[llength $gates] == 0} {
    puts "MISSING $mode $corner $controller no single chain of gates after the pulse gate"
    continue
  }
  dict set chains $controller $gates
  dict set outputs $controller [get_pins -of_objects [lindex $gates end] -filter "direction==output"]
}

# Planted fault: one gate of a controller, counted from the pulse gate,
# swapped for another cell
if {$fault ne ""} {
  lassign $fault controller stage master load
  if {![dict exists $chains $controller] || $stage < 1 || $stage > [llength [dict get $chains $controller]]} {
    error "Pulse width fault: $controller has no gate $stage"
  }
  set cell [lindex [dict get $chains $controller] [expr {$stage - 1}]]
  set before [get_property $cell ref_name]
  replace_cell $cell $master
  if {[get_property $cell ref_name] ne $master} {
    error "Pulse width fault: [get_full_name $cell] is still $before"
  }
  puts "FAULT [get_full_name $cell] $before replaced by $master"
  if {$load ne ""} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    set_load $load $net
    puts "FAULT [get_full_name $net] loaded with $load fF more"
  }
}

# Functional gates of the netlist, each of which must lie below a controller
set netlist_gates 0
foreach cell [get_cells -quiet -filter "ref_name=~ICG*" *] {
  incr netlist_gates [is_functional_gate $cell]
}
puts "GATES $mode $corner netlist $netlist_gates"

sta::worst_slack_cmd max
dict for {controller output} $outputs {
  report_group $controller output [list $output]
  set mux_pins {}
  foreach pin [get_pins -quiet $controller.u_mux.*/CLK] {
    lappend mux_pins $pin
  }
  report_group $controller mux $mux_pins
  set below [sinks_below $output]
  set sinks [dict get $below sinks]
  set gated [dict get $below gated]
  set gates [llength [dict get $below gates]]
  if {[llength $sinks] == 0} {
    puts "MISSING $mode $corner $controller no register below the output"
  } else {
    report_group $controller sinks $sinks
  }
  puts "GATES $mode $corner $controller $gates [llength $gated]"
  if {$gates > 0} {
    if {[llength $gated] == 0} {
      puts "MISSING $mode $corner $controller no register behind its $gates functional gates"
      continue
    }
    report_group $controller gated $gated
  }
}
