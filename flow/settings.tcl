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

# Floorplan
set site_name asap7sc7p5t
set aspect_ratio 1.6
set target_utilization 0.53
set utilization_tolerance 0.005
set core_margin 1.08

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
