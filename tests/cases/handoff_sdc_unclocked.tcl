# A shift hand-off SDC that holds both shift gates shut, as the other modes
# do, for the read-back check to fail on. The tree and stream domains are
# then left without a clock.
lassign $argv source_sdc fault_sdc

set file [open $source_sdc]
set text [read $file]
close $file

if {![regexp {set_case_analysis 1 \[get_pins[^\n]*/SE\}} $text]} {
  error "$source_sdc holds no scan enable pin at 1"
}
append text "set_case_analysis 0 \[get_pins {u_occ_tree.u_shift_gate.u_icg/GCLK u_occ_noc.u_shift_gate.u_icg/GCLK}\]\n"

set file [open $fault_sdc w]
puts -nonewline $file $text
close $file
puts "[file tail $fault_sdc]: both shift gates held shut"
