# Floorplan and scan rules on the placed design and the flow's settings
source flow/settings.tcl

set placed_def [setting CHECK_DEF $place_dir/place_detail.def]
set chain_file [setting CHECK_CHAINS $scan_chain_file]
set failures 0

proc report {rule ok detail} {
  puts [format "%-4s %-13s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {$value / 1e3}
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Outline
set aspect [expr {double([$die dy]) / [$die dx]}]
report outline [expr {abs($aspect / $aspect_ratio - 1) <= 0.002}] \
  [format "die %.3f x %.3f um, height over width %.4f, target %.2f" [um [$die dx]] [um [$die dy]] $aspect $aspect_ratio]
report outline [expr {[$die xMin] == 0 && [$die yMin] == 0
  && abs([um [$die dx]] - $die_width) < 1e-6 && abs([um [$die dy]] - $die_height) < 1e-6}] \
  [format "die %.3f x %.3f um, fixed outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
set on_grid [expr {[$core xMin] % $site_width == 0 && [$core yMin] % $row_height == 0
  && [$core dx] % $site_width == 0 && [$core dy] % $row_height == 0}]
report outline $on_grid [format "core at %.3f %.3f, %.3f x %.3f um, on the %.3f x %.3f um site grid" \
  [um [$core xMin]] [um [$core yMin]] [um [$core dx]] [um [$core dy]] [um $site_width] [um $row_height]]

# Utilization as sized, from the synthesized netlist and the scan swap
set sized_area 0.0
set netlist [open $synth_netlist]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master_name name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  set sized_area [expr {$sized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} $master_name -> flop flavour] || ![dict exists $scan_flop_map $flop]} {
    continue
  }
  if {![scan_excluded $name]} {
    set scan_master [$db findMaster [dict get $scan_flop_map $flop]$flavour]
    set sized_area [expr {$sized_area + ([$scan_master getWidth] - [$master getWidth]) * [um [$master getHeight]] / 1e3}]
  }
}
close $netlist
set sized [expr {$sized_area / $core_area}]
report utilization [expr {abs($sized - $target_utilization) <= $utilization_tolerance}] \
  [format "synthesized cells with the scan swap and macros: %.4f of the core, target %.2f" $sized $target_utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
report utilization [expr {$placed <= $max_placed_utilization}] \
  [format "placed cells, taps and macros: %.4f of the core, at most %.2f" $placed $max_placed_utilization]

# Macros by query
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp $link_buffer_pattern $name -> link]} {
    set role($inst) link$link
    set link_buffer($link) $inst
  } elseif {[regexp $inject_pattern $name]} {
    set role($inst) inject
  } elseif {[regexp $eject_pattern $name]} {
    set role($inst) eject
  } elseif {[regexp $route_table_pattern $name]} {
    set role($inst) route_table
  } else {
    set role($inst) unknown
  }
}
set link_count [llength [array names link_buffer]]
report macros [expr {[llength $macros] == 10 && $link_count == 6}] \
  "[llength $macros] macros, $link_count link buffers"

# Orientations, none turned by 90 degrees and the link pins toward the centre
set expected_orientation {link0 MY link1 MY link2 MY link3 R0 link4 R0 link5 R0 inject R0 eject MY}
foreach inst $macros {
  set orientation [$inst getOrient]
  set ok [expr {$orientation in {R0 MX MY R180}}]
  if {[dict exists $expected_orientation $role($inst)]} {
    set ok [expr {$ok && $orientation eq [dict get $expected_orientation $role($inst)]}]
  }
  report orientation $ok [format "%-12s %-40s %s" $role($inst) [plain_name $inst] $orientation]
}

# Link columns from north to south
if {$link_count == 6} {
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set ordered 1
  foreach {upper lower} {0 1 1 2 3 4 4 5} {
    if {[[$link_buffer($upper) getBBox] yMin] <= [[$link_buffer($lower) getBBox] yMax]} {
      set ordered 0
    }
  }
  foreach link {0 1 2} {
    if {[[$link_buffer($link) getBBox] xMax] >= $centre_x} {
      set ordered 0
    }
  }
  foreach link {3 4 5} {
    if {[[$link_buffer($link) getBBox] xMin] <= $centre_x} {
      set ordered 0
    }
  }
  report columns $ordered "links 0 to 2 in the west column and 3 to 5 in the east, each from north to south"
}

# Keep-outs, and room for hold buffers in front of the pins
set halo [expr {round($macro_halo * 1e3)}]
set hold_buffer [$db findMaster $small_buffer]
set hold_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach cell $cell_boxes {
    lassign $cell cx0 cy0 cx1 cy1 other
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      lappend intruders [plain_name $other]
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] - $halo < $x1 && [$other_box xMax] + $halo > $x0
        && [$other_box yMin] - $halo < $y1 && [$other_box yMax] + $halo > $y0} {
      lappend intruders [plain_name $other]
    }
  }
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr rows_inside
    }
  }
  report keep-out [expr {[llength $intruders] == 0 && $rows_inside == 0}] \
    [format "%-40s halo %.3f um: %d cells, %d rows inside%s" [plain_name $inst] $macro_halo \
      [llength $intruders] $rows_inside [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]

  # The pin edge is the left edge of the master, on the right once mirrored in y
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set depth [expr {$inputs * $hold_buffers_per_input * $hold_area / $place_density / [um [$box getDY]]}]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set free [expr {$pins_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$pins_east && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax] - $halo)}]
    } elseif {!$pins_east && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax] - $halo)}]
    }
  }
  set needed [expr {$macro_halo + $depth}]
  report hold-room [expr {[um $free] >= $needed}] \
    [format "%-40s %.2f um free before its pins, %.2f needed for %d inputs" [plain_name $inst] [um $free] $needed $inputs]
}

# Pin sides and layers
if {$link_count == 6} {
  foreach column {{0 1 2} {3 4 5}} {
    foreach link $column {
      set box [$link_buffer($link) getBBox]
      set high [$core yMax]
      set low [$core yMin]
      if {$link - 1 in $column} {
        set high [expr {([[$link_buffer([expr {$link - 1}]) getBBox] yMin] + [$box yMax]) / 2}]
      }
      if {$link + 1 in $column} {
        set low [expr {([$box yMin] + [[$link_buffer([expr {$link + 1}]) getBBox] yMax]) / 2}]
      }
      set slot($link) [list $low $high]
    }
  }
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set link ""
  if {[regexp {^link([0-5])_} $name -> link]} {
    set edge [expr {$link < 3 ? "west" : "east"}]
  } elseif {[string match axis_* $name] || $name in {clk_noc rst_noc_n}} {
    set edge south
  } else {
    set edge north
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        west { set ok [expr {[$box xMin] == [$die xMin] && $layer in $horizontal_pin_layers}] }
        east { set ok [expr {[$box xMax] == [$die xMax] && $layer in $horizontal_pin_layers}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $layer in $vertical_pin_layers}] }
        north { set ok [expr {[$box yMax] == [$die yMax] && $layer in $vertical_pin_layers}] }
      }
      if {$link ne "" && [info exists slot($link)]} {
        lassign $slot($link) low high
        set ok [expr {$ok && $y >= $low && $y <= $high}]
      }
      if {!$ok} {
        lappend misplaced "$name ($edge, $layer at [format %.3f [um $x]] [format %.3f [um $y]])"
      }
    }
  }
}
report pins [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count pins on their edge and layer, links beside their buffers[expr {[llength $misplaced] ? "; first off: [lindex $misplaced 0]" : ""}]"

# Routing layers of the settings, the pins and the grid
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    if {$layer ni $allowed_layers} {
      set layers_ok 0
    }
  }
}
set grid_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set layers_ok 0
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} {
          lappend grid_layers $layer
        }
        if {$layer ni $allowed_layers} {
          set layers_ok 0
        }
      }
    }
  }
}
report layers $layers_ok "signal $signal_layers, clock $clock_layers, grid on [lsort $grid_layers], within [lindex $allowed_layers 0] to [lindex $allowed_layers end]"

set supply_pins {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  lappend supply_pins $net_name [lsort -unique $layers]
}
report layers [expr {[dict get $supply_pins VDD] eq "M7" && [dict get $supply_pins VSS] eq "M7"}] \
  "block supply pins: VDD on [dict get $supply_pins VDD], VSS on [dict get $supply_pins VSS]"

# Scan chains
# Domains are found here from the netlist alone, as the functional clock port
# in the cone of logic behind each clock pin, up to the outputs of registers.
# The stitching took them from the constraints instead.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set net_domain [dict create]
proc clock_domain {inst} {
  set start [[$inst findITerm CLK] getNet]
  if {$start eq "NULL"} {
    return none
  }
  if {[dict exists $::net_domain $start]} {
    return [dict get $::net_domain $start]
  }
  set ports {}
  set visited [dict create $start 1]
  set pending [list $start]
  while {[llength $pending] > 0 && [dict size $visited] < 5000} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::scan_domains && [$bterm getName] ni $ports} {
        lappend ports [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[regexp {^(DFF|SDF|DLL|DHL)} [[$source getMaster] getName]] || [[$source getMaster] isBlock]} {
      continue
    }
    foreach iterm [$source getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $visited $input]} {
        dict set visited $input 1
        lappend pending $input
      }
    }
  }
  set domain [expr {[llength $ports] == 1 ? [lindex $ports 0] : "none"}]
  dict set ::net_domain $start $domain
  return $domain
}

# Scan inputs and the given output port reached from a net through buffers
# and inverters
proc scan_loads {net out_port} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] $inversions
      } elseif {[regexp {^INV} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $out_port} {
        lappend found [list $bterm $inversions]
      }
    }
  }
  return $found
}

proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
      return [list cell $source]
    }
    set net [[$source findITerm A] getNet]
  }
  return {none ""}
}

set listed [dict create]
if {[file exists $chain_file]} {
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position domain name
    dict lappend listed $chain $name
  }
  close $file
}
report chains [expr {[dict size $listed] > 0}] "[dict size $listed] chains listed in $chain_file"

set domain_of [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    dict set domain_of $inst [clock_domain $inst]
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    dict set domain_of $inst [clock_domain $inst]
  }
}

set chained [dict create]
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set problems {}
  set flops {}
  set inversions 0
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet] $out_port]
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] load stage_inversions
    incr inversions $stage_inversions
    if {$load eq $out_port} {
      break
    }
    if {[dict exists $chained $load]} {
      lappend problems "loops back to [plain_name $load]"
      break
    }
    dict set chained $load $index
    lappend flops $load
    set loads [scan_loads [[$load findITerm QN] getNet] $out_port]
  }
  set domains [lsort -unique [lmap inst $flops {dict get $domain_of $inst}]]
  if {[llength $flops] > $scan_chain_limit} {
    lappend problems "[llength $flops] flops, over $scan_chain_limit"
  }
  if {[llength $domains] != 1 || "none" in $domains} {
    lappend problems "domains {$domains}"
  }
  if {$inversions % 2} {
    lappend problems "an odd number of inverters between stages"
  }
  set names [lmap inst $flops {plain_name $inst}]
  if {$names ne [dict get [dict merge [dict create $index {}] $listed] $index]} {
    lappend problems "order differs from the chain file"
  }
  foreach inst $flops {
    if {[scan_excluded [plain_name $inst]]} {
      lappend problems "holds excluded [plain_name $inst]"
    }
  }
  if {[llength $flops] > 0} {
    lassign [data_source [lindex $flops end]] kind source
    set domain [lindex $domains 0]
    if {($kind eq "port" && $source in $scan_async_ports)
        || ($kind eq "cell" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain)} {
      lappend problems "ends on the synchronizer first stage [plain_name [lindex $flops end]]"
    }
  }
  report chains [expr {[llength $problems] == 0}] \
    [format "chain %2d: %4d flops in %s%s" $index [llength $flops] [join $domains ,] \
      [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
  incr index
}
set loose [expr {[llength $scan_flops] - [dict size $chained]}]
report chains [expr {$index > 0 && $loose == 0}] \
  "$index chains hold [dict size $chained] of [llength $scan_flops] scan flops"

puts "Floorplan check: $failures failures"
exit [expr {$failures > 0}]
