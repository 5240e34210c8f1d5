# Clock trees from the controllers' mux outputs
source flow/settings.tcl

set ::clock_tree_built 0
open_timed_stage $place_dir place_detail
run_hook cts

set block [ord::get_db_block]
set db [ord::get_db]

# Clock cells in the fastest flavour that the flow may use
set clock_flavour [expr {$slvt_allowed ? "SL" : "L"}]

# Clock port buffers
# Each clock port gets a buffer of its own, as the other ports have. The
# PLL-side nets, which reach only the controllers' own flops and the mux, are
# then each a tree of one buffer.
foreach port {clk_tree clk_noc clk_reg scan_clk} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx8_ASAP7_75t_$clock_flavour \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Tree roots
# The mux output of each controller is the only gate that the buffered net of
# its functional clock port drives.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffered_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [output_net [$iterm getInst]]
    }
  }
  return $net
}

proc root_gate {port} {
  set gates {}
  foreach iterm [[buffered_net $port] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![$master isSequential]
        && ![string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 1} {
    error "Clock tree: $port drives [llength $gates] gates, expected the controller's mux alone"
  }

  # Synthesis may map the mux's output OR as two levels (a NAND into a
  # NAND), so a gate whose output feeds one other gate alone is followed to
  # that gate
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
    set master [[lindex $loads 0] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
        || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      break
    }
    set gate [lindex $loads 0]
  }
  return $gate
}

set controllers {tree {clk_tree u_occ_tree} noc {clk_noc u_occ_noc} reg {clk_reg u_mux_reg}}
set roots {}
dict for {domain controller} $controllers {
  lassign $controller port prefix
  set net [output_net [root_gate $port]]
  dict set roots $domain $net
  puts "Clock tree: $domain root [$net getName], [llength [$net getITerms]] pins"
}

# Controllers beside their clock pins
# The placer pulls each controller toward the test pins on the north edge,
# which leaves the stream controller 260 um from clk_noc and from its own
# domain. Each controller's flops and gates, its mux and every gate that
# serves them alone are put beside the buffer of its functional clock pin
# before the tree is built.
proc serves_only {inst cells} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $cells [$load getInst]] == 0} {
        return 0
      }
    }
  }
  return 1
}

proc controller_cells {prefix gate} {
  set cells [dict create $gate 1]
  foreach inst [$::block getInsts] {
    if {[string match $prefix.* [plain_name $inst]]} {
      dict set cells $inst 1
    }
  }
  set pending [dict keys $cells]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$driver isOutputSignal] && ![dict exists $cells $source] && ![$master isSequential]
            && ![$master isBlock] && ![string match ICG* [$master getName]] && [serves_only $source $cells]} {
          dict set cells $source 1
          lappend pending $source
        }
      }
    }
  }
  return [dict keys $cells]
}

set controller_of [dict create]
dict for {domain controller} $controllers {
  lassign $controller port prefix
  set cells [controller_cells $prefix [root_gate $port]]
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  lassign [$buffer getLocation] x y
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Clock tree: %d cells of %s moved beside %s at %.1f %.1f" [llength $cells] $prefix $port [expr {$x / 1e3}] [expr {$y / 1e3}]]
  dict set controller_of $domain $cells
}

# Controller clock paths
# The gates between the clock ports and the roots come from synthesis at
# the smallest drive in RVT, and each of them counts in the insertion delay
# of every sink. They get at least twice that drive in the clock flavour.
proc clock_path_cells {ports cells} {
  set found {}
  set pending {}
  foreach port $ports {
    lappend pending [buffered_net $port]
  }
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || $inst ni $cells
          || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      if {$inst ni $found} {
        lappend found $inst
      }
      set output [output_net $inst]
      if {$output ne "NULL" && [lsearch -exact [dict values $::roots] $output] < 0} {
        lappend pending $output
      }
    }
  }
  return $found
}

proc faster_master {master} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive suffix flavour]} {
    return $master
  }
  foreach size [list [expr {max($drive, 2)}] $drive] {
    set faster [[ord::get_db] findMaster ${base}x$size${suffix}_ASAP7_75t_$::clock_flavour]
    if {$faster ne "NULL"} {
      return $faster
    }
  }
  return $master
}

set resized 0
dict for {domain controller} $controllers {
  lassign $controller port prefix
  foreach inst [clock_path_cells [list $port scan_clk] [dict get $controller_of $domain]] {
    set faster [faster_master [$inst getMaster]]
    if {$faster ne [$inst getMaster]} {
      puts "Clock tree: [plain_name $inst] [[$inst getMaster] getName] to [$faster getName]"
      $inst swapMaster $faster
      incr resized
    }
  }
}
puts "Clock tree: $resized cells on the controllers' clock paths resized"

# Far clock loads
# scan_clk enters on the north edge and must cross the die to the stream
# controller's shift gate. A load that far from its port buffer gets a chain
# of strong buffers on the straight way to it, because a plain wire of
# 260 um there takes over 100 ps.
set repeater [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set repeater_step 60000
foreach port {clk_tree clk_noc clk_reg scan_clk} {
  set net [buffered_net $port]
  set source [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  lassign [$source getLocation] source_x source_y
  set chain 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set steps [expr {int($distance / $repeater_step)}]
    if {$steps < 1} {
      continue
    }
    $iterm disconnect
    set feed $net
    for {set step 1} {$step <= $steps} {incr step} {
      set name "${port}_repeater_${chain}_$step"
      set buffer [odb::dbInst_create $block $repeater $name]
      set output [odb::dbNet_create $block "${name}_out"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      set share [expr {double($step) / ($steps + 1)}]
      $buffer setLocation [expr {round($source_x + $share * ($x - $source_x))}] [expr {round($source_y + $share * ($y - $source_y))}]
      $buffer setPlacementStatus PLACED
      set feed $output
    }
    $iterm connect $feed
    puts [format "Clock tree: %s/%s %.1f um from %s, %d repeaters" [plain_name [$iterm getInst]] \
      [[$iterm getMTerm] getName] [expr {$distance / 1e3}] $port $steps]
    incr chain
  }
}

# Functional clock gate copies
# A store slot's flip-flops lie along its FIFO's bit columns, about 90 um
# from end to end, so one gate would need a tree of its own behind it and
# would add a level to its flops' clock. Each functional gate is copied so
# that every copy drives one compact cluster of its flip-flops, placed in
# the middle of them, and the copy takes the place of the leaf buffer.
set gate_cluster_size [setting CTS_GATE_CLUSTER_SIZE 17]
set gate_cluster_span [expr {[setting CTS_GATE_CLUSTER_SPAN 40] * 1000}]
set gate_master [$db findMaster ICGx5_ASAP7_75t_$clock_flavour]
proc functional_gate {inst} {
  set name [plain_name $inst]
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match u_occ_* $name] && ![string match u_mux_* $name]}
}
set functional_gates {}
foreach inst [$block getInsts] {
  if {[functional_gate $inst]} {
    lappend functional_gates $inst
  }
}
set copies 0
foreach gate $functional_gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }

  # Clusters by halving along the longer side until each holds at most the
  # cluster size and spans at most the cluster span (half perimeter). k-means
  # left clusters of up to 30 flip-flops, and halving by count alone left
  # some of 16 over 80 um, whose clock slew at typical came near the
  # sign-off's 60 ps.
  set members {}
  set pending [list $sinks]
  while {[llength $pending] > 0} {
    set pending [lassign $pending group]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $gate_cluster_size
        && ($width + $height <= $gate_cluster_span || [llength $group] <= 4)} {
      lappend members $group
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set ordered [lsort -integer -index $axis $group]
    set parts [expr {max(2, int(ceil(double([llength $group]) / $gate_cluster_size)))}]
    set half [expr {int(ceil(double($parts) / 2)) * [llength $group] / $parts}]
    lappend pending [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]
  }
  set count [llength $members]
  set centres {}
  foreach group $members {
    set sx 0.0
    set sy 0.0
    foreach sink $group {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }

  # The gate keeps the first cluster and each copy takes another
  $gate swapMaster $gate_master
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set group [lindex $members $cluster]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $centres $cluster] cx cy
    if {$cluster == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_copy$cluster"]
      set net [odb::dbNet_create $block "[$output getName]_copy$cluster"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$driver findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $driver setLocation [expr {round($cx)}] [expr {round($cy)}]
    $driver setPlacementStatus PLACED
  }
}
puts "Clock tree: [llength $functional_gates] functional gates, $copies copies, at most $gate_cluster_size flip-flops and [expr {$gate_cluster_span / 1000}] um a gate"

global_connect
detailed_placement

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, and hold repair would then pay for the difference. Their
# clock pins are taken off before the tree and hung on the register tree
# after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins taken off"

# Tree
# Clock wires are estimated on M5, where the trunks will be routed, in place
# of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set clock_buffers {}
foreach size {4 6f 8 12f 16f} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_$clock_flavour
}
set cluster_size [setting CTS_CLUSTER_SIZE 32]
set cluster_diameter [setting CTS_CLUSTER_DIAMETER 50]
set root_nets {}
dict for {domain net} $roots {
  lappend root_nets [$net getName]
}
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$clock_flavour \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter

# Long clock wires ahead of the roots, which no tree covers
repair_clock_nets

# Leaf nets below a root, each with its inversion from the root
proc tree_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [list [$out getNet] [expr {$parity ^ [regexp {INV} $master]}]]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $parity]
    }
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {0 0 0}
}

# Macro clock pins on the register tree
# A macro clock pin loads 25 fF, as much as a whole leaf of flops, so each
# macro gets a buffer of its own beside the nearest upright leaf buffer of its
# tree, driven from the same net. Its clock then arrives with the flops'.
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set macro_groups [dict create]
foreach item $macro_clocks {
  lassign $item iterm net_name
  dict lappend macro_groups [list [$iterm getInst] $net_name] $iterm
}
set index 0
dict for {key iterms} $macro_groups {
  lassign $key macro net_name
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign $leaf net parity
    if {$parity != 0} {
      continue
    }
    lassign [driver_place $net] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock tree: no upright leaf below $net_name for [plain_name $macro]"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on its own buffer beside %s, %.1f um away" [plain_name $macro] \
    [$leaf_buffer getName] [expr {$best_distance / 1e3}]]
  incr index
}
global_connect

detailed_placement
check_placement -verbose

# Tree figures
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $route_dir/cts.tree.rpt

save_route_stage cts
write_def $route_dir/cts.def
