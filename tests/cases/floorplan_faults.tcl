# Placed design with one planted fault for each floorplan rule, for the
# floorplan check to fail on
source flow/settings.tcl

set fault_dir [setting FAULT_DIR $place_dir/fault]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $place_dir/place_detail.def
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $link_buffer_pattern [plain_name $inst] -> link]} {
    set link_buffer($link) $inst
  }
}

# Link buffer 1 turned to R0, its pins facing the west edge
$link_buffer(1) setPlacementStatus PLACED
$link_buffer(1) setOrient R0
puts "Fault: [plain_name $link_buffer(1)] in R0"

# A buffer moved into the halo in front of link buffer 0's pins
set box [$link_buffer(0) getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 2700}]
    puts "Fault: [plain_name $inst] inside the halo"
    break
  }
}

# A link 0 pin moved to the north edge
set bterm [$block findBTerm {link0_rx_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "Fault: link0_rx_data\[0\] on the north edge"

# The tenth flop of chain 3 cut out of its chain and hung on the scan input
set file [open $scan_chain_file]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "3" && [lindex $line 1] eq "9"} {
    set flop_name [lindex $line 3]
  }
}
close $file
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq $flop_name} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$block findBTerm {scan_in[3]}] getNet]
    puts "Fault: $flop_name moved to the head of chain 3"
  }
}

# The die one site wider than the fixed outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
puts "Fault: die one site wider than the outline"

write_def $fault_dir/faults.def
