# Die and rows at the fixed outline
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design_top
set_thread_count $thread_count
run_hook floorplan

# Areas of the netlist
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set swap_growth 0.0
set swap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} [$master getName] -> flop flavour]} {
    continue
  }
  if {[scan_excluded [plain_name $inst]] || ![dict exists $scan_flop_map $flop]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $flop]$flavour]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
  set swap_growth [expr {$swap_growth + $scan_area - $area}]
  incr swap_count
}

# Fixed outline (settings): the core fills the die inside the margin
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / 1e3}]
set row_height [expr {[$site getHeight] / 1e3}]
set fixed_area [expr {$cell_area + $swap_growth + $macro_area}]

# Outline that this netlist gives at the target utilization and aspect
# With the die at the aspect ratio, the core is as tall as the aspect times
# its width plus twice the margin times the aspect less one. The search near
# that width keeps the rows within 0.2% of the aspect and the utilization
# nearest the target. The fixed outline of the settings was taken from it.
set core_target [expr {$fixed_area / $target_utilization}]
set width_estimate [expr {(-2 * $core_margin * ($aspect_ratio - 1) \
  + sqrt(pow(2 * $core_margin * ($aspect_ratio - 1), 2) + 4 * $aspect_ratio * $core_target)) / (2 * $aspect_ratio)}]
set best_error 1e9
set derived_sites 0
set derived_rows 0
for {set sites [expr {int($width_estimate / $site_width) - 20}]} {$sites <= int($width_estimate / $site_width) + 20} {incr sites} {
  set width [expr {$sites * $site_width}]
  set rows [expr {round(($aspect_ratio * ($width + 2 * $core_margin) - 2 * $core_margin) / $row_height)}]
  set height [expr {$rows * $row_height}]
  set aspect_error [expr {abs(($height + 2 * $core_margin) / ($width + 2 * $core_margin) / $aspect_ratio - 1)}]
  set utilization_error [expr {abs($fixed_area / ($width * $height) - $target_utilization)}]
  if {$aspect_error < 0.002 && $utilization_error < $best_error} {
    set best_error $utilization_error
    set derived_sites $sites
    set derived_rows $rows
  }
}
puts [format "Floorplan: derived outline %d sites by %d rows, die %.3f x %.3f um, utilization %.4f" \
  $derived_sites $derived_rows [expr {$derived_sites * $site_width + 2 * $core_margin}] \
  [expr {$derived_rows * $row_height + 2 * $core_margin}] \
  [expr {$fixed_area / ($derived_sites * $site_width * $derived_rows * $row_height)}]]

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6
    || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
  error [format "Floorplan: core %.3f x %.3f um and margin %.3f um do not fill the die %.3f x %.3f um" \
    $core_width $core_height $core_margin $die_width $die_height]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $swap_growth $swap_count $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, aspect %.4f" \
  $core_width $core_height $core_rows $core_sites $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "Floorplan: utilization %.4f of the core" [expr {$fixed_area / ($core_width * $core_height)}]]

save_stage floorplan
