# Insertion delay and skew of each domain's tree, in every mode and corner
source flow/settings.tcl

set layout_def [setting CHECK_DEF $route_dir/cru.def]
set layout_spef [setting CHECK_SPEF $route_dir/cru.spef]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set session_mode [setting CLOCK_TREE_MODE ""]
set session_corner [setting CLOCK_TREE_CORNER ""]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

# One session a mode and corner
# Each mode and corner is measured by a session of its own, which prints its
# figures, and this one judges them. With both corners in one session the
# fast corner's arrivals came out 7 to 8 ps early.
if {$session_mode eq ""} {
  set figures {}
  foreach mode [dict keys $mode_sdcs] {
    foreach corner {slow fast} {
      set command [list {*}[setting CHECK_OPENROAD "openroad -no_init -threads 4 -exit"] [info script]]
      if {[catch {exec env CLOCK_TREE_MODE=$mode CLOCK_TREE_CORNER=$corner {*}$command 2>@1} output]} {
        fail "$mode $corner: the timing session stopped: [lindex [split [string trim $output] \n] end]"
        continue
      }
      set lines [regexp -all -inline -line {^(?:FIGURE|GROUP|UNCLOCKED|SINKS|GATES|PARASITICS) .*$} $output]
      if {[llength [lsearch -all $lines FIGURE*]] == 0} {
        fail "$mode $corner: the timing session gave no figures"
      }
      if {[llength [lsearch -all $lines "GATES netlist *"]] == 0} {
        fail "$mode $corner: the timing session gave no count of clock gates"
      }
      lappend figures {*}$lines
    }
  }

  puts "Limits: insertion $insertion_limit ps, skew $skew_limit ps. A sink's latency runs from the clock port"
  puts "through the controller, midway between its early and late arrival."
  foreach line [lsort -unique [lsearch -all -inline $figures SINKS*]] {
    puts [string range $line 6 end]
  }

  # Functional gates of each domain
  set gate_count [dict create]
  set netlist_gates 0
  foreach line [lsort -unique [lsearch -all -inline $figures GATES*]] {
    if {[regexp {^GATES netlist (\d+) (\d+)$} $line -> netlist_gates reached]} {
      if {$reached < $netlist_gates} {
        fail "[expr {$netlist_gates - $reached}] of the netlist's $netlist_gates functional clock gates lie in no domain's tree"
      }
      continue
    }
    if {![regexp {^GATES (\S+) (\d+) (\d+) (\d+) (\d+)$} $line -> domain gates gated ungated idle]} {
      fail "unparsed line: $line"
      continue
    }
    dict set gate_count $domain $gates
    puts [format "Domain %-4s %d functional gates, %d sinks behind them and %d not" $domain $gates $gated $ungated]
    if {$gates > 0 && $gated == 0} {
      fail "$domain: $gates functional gates, but no sink behind them"
    }
    if {$idle > 0} {
      fail "$domain: $idle functional gates drive no sink"
    }
  }
  puts "Parasitics [string range [lindex [lsearch -all -inline $figures PARASITICS*] 0] 11 end]"
  puts [format "%-8s %-5s %-6s %-9s %6s %12s %12s %10s" mode corner domain clock sinks earliest_ps insertion_ps skew_ps]
  set worst_insertion 0.0
  set worst_skew 0.0
  foreach line $figures {
    if {[regexp {^UNCLOCKED (\S+) (\S+) (\S+) (\d+)} $line -> mode corner domain count]} {
      fail "$domain: $count sinks have no clock in $mode at the $corner corner"
      continue
    }
    if {![regexp {^FIGURE (\S+) (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)} $line -> mode corner domain clock count low high]} {
      continue
    }
    set skew [expr {$high - $low}]
    set worst_insertion [expr {max($worst_insertion, $high)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    puts [format "%-8s %-5s %-6s %-9s %6d %12.1f %12.1f %10.1f" $mode $corner $domain $clock $count $low $high $skew]
    if {$high > $insertion_limit} {
      fail [format "%s %s %s %s: insertion %.1f ps over %s ps" $mode $corner $domain $clock $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s %s %s %s: skew %.1f ps over %s ps" $mode $corner $domain $clock $skew $skew_limit]
    }
  }

  # Gated and ungated sinks apart
  # The limits above hold for the domain as a whole. These rows show how the
  # tree balances the sinks behind a gate against the others.
  set group_figures [dict create]
  foreach line [lsearch -all -inline $figures GROUP*] {
    if {![regexp {^GROUP (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)$} $line -> mode corner domain clock group count low high]} {
      fail "unparsed line: $line"
      continue
    }
    dict set group_figures [list $mode $corner $domain $clock $group] [list $count $low $high]
  }
  puts [format "%-8s %-5s %-6s %-9s %5s %-8s %6s %12s %12s %10s" mode corner domain clock gates group sinks earliest_ps latest_ps skew_ps]
  foreach line $figures {
    if {![regexp {^FIGURE (\S+) (\S+) (\S+) (\S+) } $line -> mode corner domain clock]} {
      continue
    }
    set gates [expr {[dict exists $gate_count $domain] ? [dict get $gate_count $domain] : 0}]
    foreach group {gated ungated} {
      set key [list $mode $corner $domain $clock $group]
      if {![dict exists $group_figures $key]} {
        puts [format "%-8s %-5s %-6s %-9s %5d %-8s %6d %12s %12s %10s" $mode $corner $domain $clock $gates $group 0 - - -]
        if {$group eq "gated" && $gates > 0} {
          fail "$mode $corner $domain $clock: $gates functional gates, but no gated sink was measured"
        }
        continue
      }
      lassign [dict get $group_figures $key] count low high
      puts [format "%-8s %-5s %-6s %-9s %5d %-8s %6d %12.1f %12.1f %10.1f" $mode $corner $domain $clock $gates $group \
        $count $low $high [expr {$high - $low}]]
    }
  }

  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  puts [format "CHECK clock_tree %s worst insertion %.1f ps (limit %s), worst skew %.1f ps (limit %s), %d faults, %d functional gates" \
    $verdict $worst_insertion $insertion_limit $worst_skew $skew_limit [llength $failures] $netlist_gates]
  exit [expr {[llength $failures] > 0}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $session_corner]} {
  error "no corner '$session_corner', only [dict keys $corner_libs]"
}
foreach lib [concat [dict get $corner_libs $session_corner] $macro_libs] {
  read_liberty $lib
}
read_def $layout_def
set block [ord::get_db_block]

# Roots
# Each domain's root is the controller's mux, the only gate that its
# functional clock port drives, through the buffers ahead of it where there
# are any (the port buffer, or a tree that the tree builder put on the port).
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc root_of {port} {
  set gates {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]
          || [string match ICG* [$master getName]]} {
        continue
      }
      if {[regexp {^(BUF|HB)} [$master getName]] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      } else {
        lappend gates $inst
      }
    }
  }
  if {[llength $gates] != 1} {
    error "$port drives [llength $gates] gates ahead of its tree, expected the controller's mux alone"
  }

  # A mux whose output OR synthesis made two levels (a NAND into a NAND) is
  # followed to its last gate, as the tree stage does
  set gate [lindex $gates 0]
  while {1} {
    set loads {}
    foreach iterm [[output_net $gate] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set master [$load getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [is_repeater $load]} {
      break
    }
    set gate $load
  }
  return [output_net $gate]
}

# Functional clock gates: every ICG outside the controllers
set controller_patterns {u_occ_tree.* u_occ_noc.* u_mux_reg.*}

proc is_functional_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $::controller_patterns {
    if {[string match $pattern [plain_name $inst]]} {
      return 0
    }
  }
  return 1
}

# Sinks of a root: the clock pins of flip-flops and macros that its repeaters
# and functional gates reach, with the inversion on the way and the gate that
# the clock passed, if any
proc tree_sinks {root} {
  set sinks {}
  set pending [list [list $root 0 ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity gate
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $inst]} {
        lappend pending [list [output_net $inst] [expr {$parity ^ [regexp {INV} [$master getName]]}] $gate]
      } elseif {[is_functional_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend ::gates_reached [$inst getName]
        lappend pending [list [output_net $inst] $parity [$inst getName]]
      } elseif {[$master isBlock] || [$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $parity $gate]
        }
      }
    }
  }
  return $sinks
}

set domains {tree clk_tree noc clk_noc reg clk_reg}
set sinks_of [dict create]
set gates_reached {}
foreach {domain port} $domains {
  set root [root_of $port]
  set first_gate [llength $gates_reached]
  set sinks [tree_sinks $root]
  set inverted [llength [lsearch -all -index 1 $sinks 1]]
  puts [format "SINKS Domain %-4s root %s, %d sinks, %d of them inverted" $domain [$root getName] [llength $sinks] $inverted]
  if {[llength $sinks] == 0 || $inverted > 0} {
    error "$domain: [llength $sinks] sinks below [$root getName], $inverted of them behind an odd number of inverters"
  }
  dict set sinks_of $domain $sinks
  set gates [lrange $gates_reached $first_gate end]
  set gated [llength [lsearch -all -not -exact -index 2 $sinks ""]]
  set idle 0
  foreach gate $gates {
    if {[lsearch -exact -index 2 $sinks $gate] < 0} {
      incr idle
    }
  }
  puts "GATES $domain [llength $gates] $gated [expr {[llength $sinks] - $gated}] $idle"
}

# Every functional gate of the netlist must lie in one of the trees
set netlist_gates 0
foreach inst [$block getInsts] {
  if {[is_functional_gate $inst]} {
    incr netlist_gates
  }
}
puts "GATES netlist $netlist_gates [llength [lsort -unique $gates_reached]]"

# The mode at one corner, with the clocks propagated
set mode $session_mode
set_mode $mode
define_scene ${mode}_$session_corner -mode $mode -liberty [concat [dict get $corner_libs $session_corner] $macro_libs]
read_sdc -mode $mode [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# Extracted parasitics, or with CHECK_SPEF=none the placement estimate that
# the tree was built on
if {$layout_spef eq "none"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} elseif {[file exists $layout_spef]} {
  read_spef $layout_spef
  set parasitics "extracted ($layout_spef)"
} else {
  error "no parasitics: $layout_spef is missing"
}
report_worst_slack -max > /dev/null

# Latency of each sink, midway between its early and late arrival of the
# rising clock edge, by scene and clock
proc sink_latencies {pin_name} {
  set found {}
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
        dict lappend found [list $scene $clock] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set latencies {}
  dict for {key values} $found {
    dict set latencies $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $latencies
}

# Count, earliest and latest latency over a group of sinks
proc add_latency {figures_name key latency} {
  upvar $figures_name figures
  if {![dict exists $figures {*}$key]} {
    dict set figures {*}$key [list 0 $latency $latency]
  }
  lassign [dict get $figures {*}$key] count low high
  dict set figures {*}$key [list [incr count] [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
}

puts "PARASITICS $parasitics"
foreach {domain port} $domains {
  set figures [dict create]
  set groups [dict create]
  set unclocked [dict create]
  foreach sink [dict get $sinks_of $domain] {
    set latencies [sink_latencies [lindex $sink 0]]
    set group [expr {[lindex $sink 2] eq "" ? "ungated" : "gated"}]
    foreach corner [list $session_corner] {
      set reached 0
      dict for {key latency} $latencies {
        lassign $key scene clock
        if {$scene ne "${mode}_$corner"} {
          continue
        }
        set reached 1
        add_latency figures [list $corner $clock] $latency
        add_latency groups [list $corner $clock $group] $latency
      }
      if {!$reached} {
        dict incr unclocked $corner
      }
    }
  }
  dict for {corner clocks} $figures {
    dict for {clock figure} $clocks {
      puts [format "FIGURE %s %s %s %s %d %.2f %.2f" $mode $corner $domain $clock {*}$figure]
    }
  }
  dict for {corner clocks} $groups {
    dict for {clock members} $clocks {
      dict for {group figure} $members {
        puts [format "GROUP %s %s %s %s %s %d %.2f %.2f" $mode $corner $domain $clock $group {*}$figure]
      }
    }
  }
  dict for {corner count} $unclocked {
    puts "UNCLOCKED $mode $corner $domain $count"
  }
}
