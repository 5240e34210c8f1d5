# Mux-D scan flops in place of the plain ones
source flow/settings.tcl

read_libraries
read_db $place_dir/pdn.odb
set_thread_count $thread_count
run_hook scan_swap

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "Scan: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# The swap keeps the name, drive and flavour of each flop. SDFH has only QN,
# like DFFHQN, so the functional path keeps its polarity and only the shift
# path inverts at every stage.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
    continue
  }
  set name [plain_name $inst]
  if {[scan_excluded $name] || ![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} $master_name -> flop flavour]
      || ![dict exists $scan_flop_map $flop]} {
    dict incr kept $master_name
    continue
  }
  set scan_name [dict get $scan_flop_map $flop]$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "Scan: no master $scan_name for $name"
  }
  set old_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $old_name]
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  dict incr swapped $scan_name
}
global_connect

dict for {master count} $swapped {
  puts [format "Scan: %6d swapped to %s" $count $master]
}
dict for {master count} $kept {
  puts [format "Scan: %6d kept as %s" $count $master]
}

save_stage scan_swap
