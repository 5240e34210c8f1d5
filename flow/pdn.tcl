# Power grid of M1 and M2 rails and M5 to M7 straps, with the block pins on M7
source flow/settings.tcl

read_libraries
read_db $place_dir/pins.odb
set_thread_count $thread_count
run_hook pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default M6 to M7 via arrays put cuts 34 nm apart, under the 45 nm
# V6 spacing of the kit's rules, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Macro supply pins are M4 bars. The buffers draw 2.5 mW each through a
# width of 8.36 um, which the core's M5 pitch crosses only once or twice, so
# their grid has M5 straps of its own at a finer pitch, joined to the M6 straps
# that cross their 33.6 um height.
define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid buffers -layer M5 -width $m5_width -spacing $m5_spacing -pitch $buffer_m5_pitch -offset $buffer_m5_offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# The route tables are 6 um tall, too short for a core M6 strap to cross
# them. With only the core's M5 straps over their M4 bars (16 VSS and 24 VDD
# vias), the sign-off drop analysis of the first routed layout put them at
# 3.9% (VSS) and 3.1% (VDD), each table drawing 3.8 mW. Their own grid has M5
# straps at the buffers' pitch and M6 straps across them, which join the
# core's M7 straps right above.
define_pdn_grid -name tables -macro -cells fakeram7_64x28 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid tables -layer M5 -width $m5_width -spacing $m5_spacing -pitch $buffer_m5_pitch -offset $buffer_m5_offset
add_pdn_stripe -grid tables -layer M6 -width $m6_width -spacing $m6_spacing -pitch $table_m6_pitch -offset $table_m6_offset
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen

# Every macro supply pin must reach a strap
set block [ord::get_db_block]
set unconnected {}
foreach net_name {VDD VSS} {
  set pin_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M4"} {
        lappend pin_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set count 0
    foreach via $pin_vias {
      lassign $via x0 y0 x1 y1
      if {$x0 >= [$outline xMin] && $x1 <= [$outline xMax] && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
        incr count
      }
    }
    puts [format "Grid: %-40s %s %d vias" [plain_name $inst] $net_name $count]
    if {$count == 0} {
      lappend unconnected "[plain_name $inst]/$net_name"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "Grid: macro supply pins without a via to the straps: $unconnected"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
