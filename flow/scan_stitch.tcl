# Scan chains stitched by location, one clock domain each
source flow/settings.tcl

open_stage place_global
run_hook scan_stitch

set block [ord::get_db_block]

# Clocks that reach a cell's inputs under the functional case analysis
set clocks_of [dict create]
proc cell_clocks {inst} {
  if {![dict exists $::clocks_of $inst]} {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        foreach clock [get_property [sta::db_to_sta_pin $iterm] clocks] {
          lappend names [get_name $clock]
        }
      }
    }
    dict set ::clocks_of $inst [lsort -unique $names]
  }
  return [dict get $::clocks_of $inst]
}

# Scan flops by domain
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "Scan: [plain_name $inst] must have exactly one clock, not {$clocks}"
  }
  dict set clocks_of $inst $clocks
  dict lappend flops_of [lindex $clocks 0] $inst
}

# Chains per domain
# Each domain first gets the fewest chains that keep it within the limit, and
# each remaining chain goes to the domain whose chains are then the longest.
set scan_in_ports {}
set scan_out_ports {}
while {[$block findBTerm "scan_in\[[llength $scan_in_ports]\]"] ne "NULL"} {
  set index [llength $scan_in_ports]
  lappend scan_in_ports [$block findBTerm "scan_in\[$index\]"]
  lappend scan_out_ports [$block findBTerm "scan_out\[$index\]"]
}
set chain_total [llength $scan_in_ports]
set chains_of [dict create]
dict for {domain flops} $flops_of {
  dict set chains_of $domain [expr {([llength $flops] + $scan_chain_limit - 1) / $scan_chain_limit}]
}
set used [tcl::mathop::+ 0 {*}[dict values $chains_of]]
if {$used > $chain_total} {
  error "Scan: $used chains are needed at $scan_chain_limit flops each, but the design has $chain_total"
}
for {} {$used < $chain_total} {incr used} {
  set longest ""
  set longest_length 0
  dict for {domain count} $chains_of {
    set length [expr {double([llength [dict get $flops_of $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Serpentine bands across the die, cut into chains of near-equal length
set chains {}
dict for {domain flops} $flops_of {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * 1e3))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set count [dict get $chains_of $domain]
  set size [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [list $domain [lrange $ordered [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]]
  }
}

# Chains to ports from west to east, each starting at its end nearer the scan input
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set by_position {}
foreach chain $chains {
  set sum 0
  foreach inst [lindex $chain 1] {
    incr sum [lindex [centre $inst] 0]
  }
  lappend by_position [list [expr {$sum / [llength [lindex $chain 1]]}] $chain]
}
set port_order {}
for {set index 0} {$index < $chain_total} {incr index} {
  lappend port_order [list [lindex [centre [lindex $scan_in_ports $index]] 0] $index]
}
set assigned [dict create]
foreach item [lsort -integer -index 0 $by_position] port [lsort -integer -index 0 $port_order] {
  set index [lindex $port 1]
  lassign [lindex $item 1] domain flops
  set start [centre [lindex $scan_in_ports $index]]
  if {[distance [centre [lindex $flops end]] $start] < [distance [centre [lindex $flops 0]] $start]} {
    set flops [lreverse $flops]
  }
  dict set assigned $index [list $domain $flops]
}

# Synchronizer first stages
# A flop whose data comes, through buffers and inverters alone, from a
# register of another domain or from an asynchronous port is a first stage.
# It must not end a chain, where its output would reach a port as well.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {none ""}
}

proc first_stage {inst domain} {
  lassign [data_source $inst] kind source
  if {$kind eq "port"} {
    return [expr {$source in $::scan_async_ports}]
  }
  if {$kind eq "cell"} {
    set clocks [cell_clocks $source]
    return [expr {[llength $clocks] > 0 && $domain ni $clocks}]
  }
  return 0
}

# Ends that are first stages trade places with the nearest flop before them
# that is not.
dict for {index chain} $assigned {
  lassign $chain domain flops
  if {![first_stage [lindex $flops end] $domain]} {
    continue
  }
  for {set position [expr {[llength $flops] - 2}]} {$position >= 0} {incr position -1} {
    if {![first_stage [lindex $flops $position] $domain]} {
      break
    }
  }
  if {$position < 0} {
    error "Scan: every flop of chain $index is a synchronizer first stage"
  }
  set moved [lindex $flops $position]
  set flops [concat [lreplace $flops $position $position] [list $moved]]
  dict set assigned $index [list $domain $flops]
  puts "Scan: chain $index ends on [plain_name $moved] in place of a first stage"
}

# Stitching
# Each SI joins the QN net of the flop before it. The scan output takes the
# last QN in place of the constant that synthesis left on it, through the
# port buffer that synthesis put there, or through a new one.
set output_buffer [[ord::get_db] findMaster $small_buffer]
dict for {index chain} $assigned {
  lassign $chain domain flops
  set input_port [lindex $scan_in_ports $index]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_port connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set output_port [lindex $scan_out_ports $index]
  set port_net [$output_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $output_port connect $port_net
  }
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# Ties that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        break
      }
    }
  }
}
global_connect

# Chain order for the scan shift simulation, scan input first
set file [open $scan_chain_file w]
puts $file "# chain position domain instance"
dict for {index chain} [lsort -integer -stride 2 -index 0 $assigned] {
  lassign $chain domain flops
  set position 0
  foreach inst $flops {
    puts $file "$index $position $domain [plain_name $inst]"
    incr position
  }
  puts [format "Scan: chain %2d %-9s %4d flops" $index $domain [llength $flops]]
}
close $file

save_stage scan_stitch
