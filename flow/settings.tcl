# Physical flow settings, by stage

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and files
set design_top cru
set synth_netlist [setting SYNTH_NETLIST build/synth/cru.v]
set func_sdc [setting FUNC_SDC constraints/func.sdc]
set place_dir [setting PLACE_DIR build/place]
set hook_dir [setting FLOW_HOOKS ""]
set thread_count 4

# Kit
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
# SLVT only where synthesis may use it too
set slvt_allowed [setting USE_SLVT 0]
set vt_flavours [expr {$slvt_allowed ? {R L SL} : {R L}}]
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner, where placement judges setup
set slow_libs {}
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tap_master TAPCELL_ASAP7_75t_R
set small_buffer BUFx2_ASAP7_75t_R

# Routing layers
set signal_layers M2-M7
set clock_layers M5-M7
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set routing_adjustment 0.25

# Capacity held back from the global router
# A quarter of each layer is held back for detailed routing. M6 and M7 hold
# back 20%, because a gcell has 8.9 of their tracks, and a quarter rounds that
# down to 6, a third of the layer.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  set_global_routing_layer_adjustment M6-M7 0.20
}

# Floorplan
set site_name asap7sc7p5t
set aspect_ratio 1.6
set target_utilization 0.53
set utilization_tolerance 0.005
set core_margin 1.08
# The outline is fixed: it is the block's contract with the top. It is the
# outline that 53% utilization gave for the RTL of release 1.1.1 at the
# aspect ratio (doc/floorplan.rst, Outline): a core of 2,850 sites by 917
# rows inside the margin. The floorplan check measures the utilization that
# the synthesized netlist gives in this core.
set core_sites 2850
set core_rows 917
set die_width 156.060
set die_height 249.750

# Macros and keep-outs
set macro_halo 1.08
set side_band 15.12
set north_band 12.96
set south_gap 10.8
set link_buffer_pattern {^gen_link\[([0-5])\]\.u_rx\.}
set inject_pattern {^u_inject\.}
set eject_pattern {^u_eject\.}
set route_table_pattern {^u_route\.}
set route_table_gap 10.8
set tap_distance 25
set hold_buffers_per_input 5

# Pins
set pin_edge_margin 2.16
set root_pin_span 21.6

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set buffer_m5_pitch 1.44
set buffer_m5_offset 0.36
set table_m6_pitch 2.88
set table_m6_offset 0.9
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_offset 1.0
set m7_cut_pitch 0.078
set supply_voltage 0.63
set planned_power_mw 100.0
set planned_macro_mw {fakeregfile_128x64 2.5 fakeram7_64x28 0.8}

# Scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_exclude {u_occ_tree.* u_occ_noc.* u_mux_reg.* u_rst_tree.* u_rst_noc.* u_rst_reg.*}
set scan_domains {clk_tree clk_noc clk_reg}
set scan_chain_limit 400
set scan_async_ports {rst_tree_n rst_noc_n rst_reg_n test_mode}
set scan_band 5.4
set scan_chain_file $place_dir/scan_chains.txt

# Placement
set place_density 0.60
set place_seed 1
set max_placed_utilization 0.62

# Shared steps of every stage

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# A constraint that matches nothing stops the flow
proc read_constraints {} {
  with_output_to_variable sdc_log {read_sdc $::func_sdc}
  puts -nonewline $sdc_log
  set misses [regexp -all -line {not found|does nothing|matches nothing} $sdc_log]
  if {$misses > 0} {
    error "Constraints: $misses lines of $::func_sdc match nothing"
  }
}

proc open_stage {stage} {
  read_libraries
  read_db $::place_dir/$stage.odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_thread_count $::thread_count
}

proc save_stage {stage} {
  write_db $::place_dir/$stage.odb
  write_def $::place_dir/$stage.def
}

proc run_hook {stage} {
  if {$::hook_dir ne "" && [file exists $::hook_dir/$stage.tcl]} {
    source $::hook_dir/$stage.tcl
  }
}

# Worst and total negative setup slack of each clock, and the worst of its
# port paths
proc report_clock_slack {stage} {
  set lines [list [format "%-10s %10s %12s %8s %10s %10s" clock wns_ps tns_ps failing inputs_ps outputs_ps]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $worst] == 0} {
      lappend lines [format "%-10s %10s" $name untimed]
      continue
    }
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    set ports {}
    foreach side {-from -to} objects [list [all_inputs -no_clocks] [all_outputs]] {
      set path [find_timing_paths $side $objects -path_group $name -group_path_count 1]
      lappend ports [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    }
    lappend lines [format "%-10s %10.1f %12.1f %8d %10s %10s" $name [get_property [lindex $worst 0] slack] $tns $failing {*}$ports]
  }
  set report [open $::place_dir/$stage.timing.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  report_checks -path_delay max -group_path_count 3 -format end > $::place_dir/$stage.paths.rpt
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Timing from the clock tree on
# Every stage from the tree on times the three modes at the slow and the
# fast corner. The macros have a typical view alone, which both corners share
# under its own derate.
set route_dir [setting ROUTE_DIR build/route]
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set mode_sdcs [dict create \
  func $func_sdc \
  shift [setting SHIFT_SDC constraints/shift.sdc] \
  capture [setting CAPTURE_SDC constraints/capture.sdc]]

proc open_timed_stage {dir stage {spef ""}} {
  foreach lib [concat $::slow_libs $::fast_libs $::macro_libs] {
    read_liberty $lib
  }
  read_db $dir/$stage.odb
  dict for {mode sdc} $::mode_sdcs {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_libs $::macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::fast_libs $::macro_libs]
  }

  # Extracted parasitics go in ahead of the constraints, as in sign-off,
  # so that the port budgets count from the mean of the routed clocks
  if {$spef ne ""} {
    read_spef $spef
  }
  # Each mode's file is read while the modes read before it have their clock
  # ports held low, so that the port budgets' reference registers are chosen
  # from that mode's own clocks alone, as in a session of one mode. With
  # every mode live, capture's scan_clk budgets followed shift's scan_clk,
  # which reaches every domain.
  set clock_ports [get_ports {clk_tree clk_noc clk_reg scan_clk}]
  set read {}
  dict for {mode sdc} $::mode_sdcs {
    foreach earlier $read {
      set_mode $earlier
      set_case_analysis 0 $clock_ports
    }
    set_mode $mode
    with_output_to_variable sdc_log {read_sdc -mode $mode $sdc}
    puts -nonewline $sdc_log
    set misses [regexp -all -line {not found|does nothing|matches nothing} $sdc_log]
    if {$misses > 0} {
      error "Constraints: $misses lines of $sdc match nothing"
    }
    foreach earlier $read {
      set_mode $earlier
      unset_case_analysis $clock_ports
    }
    lappend read $mode
  }

  set_mode func
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_thread_count $::thread_count
}

# The timer takes extracted parasitics only from a SPEF file
proc extract_routed {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::route_dir/$stage.spef
  read_spef $::route_dir/$stage.spef
}

proc save_route_stage {stage} {
  write_db $::route_dir/$stage.odb
}

# Worst and total negative slack, setup and hold, of each clock in each mode
# at both corners, and the worst of every path group
proc report_scene_slack {stage} {
  set lines [list [format "%-8s %-5s %-10s %10s %12s %7s %10s %12s %7s" \
    mode corner group setup_ps setup_tns_ps failing hold_ps hold_tns_ps failing]]
  foreach mode [dict keys $::mode_sdcs] {
    set_mode $mode
    set groups {}
    foreach clock [all_clocks] {
      lappend groups [get_name $clock]
    }
    lappend groups {path delay} asynchronous {gated clock}
    foreach corner {slow fast} {
      foreach group $groups {
        set row [list $mode $corner [string map {" " _} $group]]
        set seen 0
        foreach side {max min} {
          set paths [find_timing_paths -path_delay $side -path_group [list $group] -scenes ${mode}_$corner \
            -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
          set worst [find_timing_paths -path_delay $side -path_group [list $group] -scenes ${mode}_$corner \
            -group_path_count 1 -sort_by_slack]
          if {[llength $worst] == 0} {
            lappend row - - -
            continue
          }
          set seen 1
          set total 0.0
          foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
          }
          lappend row [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $paths]
        }
        if {$seen} {
          lappend lines [format "%-8s %-5s %-10s %10s %12s %7s %10s %12s %7s" {*}$row]
        }
      }
    }
  }
  set_mode func
  set report [open $::route_dir/$stage.slack.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  set scenes {}
  foreach mode [dict keys $::mode_sdcs] {
    lappend scenes ${mode}_slow ${mode}_fast
  }
  report_checks -scenes $scenes -path_delay max -group_path_count 5 -format end > $::route_dir/$stage.setup.rpt
  report_checks -scenes $scenes -path_delay min -group_path_count 5 -format end > $::route_dir/$stage.hold.rpt
  report_checks -scenes $scenes -path_delay max -fields {slew capacitance fanout} >> $::route_dir/$stage.setup.rpt
  report_checks -scenes $scenes -path_delay min -fields {slew capacitance fanout} >> $::route_dir/$stage.hold.rpt
}

# Worst setup slack over the modes at the slow corner
proc worst_setup_slack {} {
  set worst 1e9
  foreach mode [dict keys $::mode_sdcs] {
    set paths [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Macro pin sides for routing
# Where a macro's net runs back over the macro, the router drops its via
# onto the pin from M5, and the via's M4 pad inside the macro breaks spacing
# to the macro's own supply bars 24 nm behind the pins (507 markers at the
# two stream buffers). V4 is closed over every macro while routing, so that
# its pins are left on M4 and lifted outside. It is opened again before the
# database is written, because the grid's own vias onto the macro's supply
# bars lie under it.
proc close_macro_pin_sides {} {
  set block [ord::get_db_block]
  set v4 [[[ord::get_db] getTech] findLayer V4]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $v4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc open_macro_pin_sides {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "V4"} {
      continue
    }
    foreach macro $macros {
      if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
          && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
}

# Fillers of every flavour in use, because a gap takes the implant of the
# cells beside it, and no decap, which can break spacing to routed wires
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
