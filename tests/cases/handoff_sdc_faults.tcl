# Two faulty copies of a hand-off SDC, for the read-back check to fail on
lassign $argv source_sdc fault_dir

set file [open $source_sdc]
set text [read $file]
close $file

proc write_copy {name text} {
  set file [open $::fault_dir/$name w]
  puts -nonewline $file $text
  close $file
}

proc reference_register {clock} {
  set pattern [format {set_input_delay [0-9.]+ -clock \[get_clocks \{%s\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)/CLK\}\]} $clock]
  if {![regexp $pattern $::text -> register]} {
    error "$::source_sdc has no input delay of $clock with a reference register"
  }
  return $register
}

# Link reference register renamed, as a later layout can rename it
set link_register [reference_register clk_tree]
set renamed [string map [list "{$link_register/" "{${link_register}_renamed/"] $::text]
write_copy renamed.sdc $renamed
puts "renamed.sdc: $link_register renamed to ${link_register}_renamed"

# Link budgets tied to the stream reference register, which exists but is
# not on the link clock's tree
set stream_register [reference_register clk_noc]
set moved [string map [list "{$link_register/" "{$stream_register/"] $::text]
write_copy moved.sdc $moved
puts "moved.sdc: $link_register replaced by $stream_register"
