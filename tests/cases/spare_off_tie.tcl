# The first spare nand2's input A is moved off its tie net onto the output of the first register.
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CASE_DESIGN)
set block [ord::get_db_block]

proc fail {message} {
  puts stderr "spare_off_tie: $message"
  exit 1
}

# SPARE GATE
set spares [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match spare_*_nand* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $spares]} {
  fail "no spare nand2 in $::env(CASE_DESIGN)"
}
set spare [$block findInst [lindex $spares 0]]

# REGISTER OUTPUT
set registers [lsort -dictionary [lmap cell [all_registers -cells] {
  set name [get_full_name $cell]
  expr {[string match spare_* $name] ? [continue] : $name}
}]]
set net NULL
foreach name $registers {
  set pin [[$block findInst $name] findITerm Q]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set net [$pin getNet]
    break
  }
}
if {$net eq "NULL"} {
  fail "no register with its Q on a net in $::env(CASE_DESIGN)"
}

# MOVE
set input [$spare findITerm A]
set tie [$input getNet]
$input disconnect
$input connect $net
puts "spare_off_tie: [$spare getName]/A moved from [expr {$tie eq "NULL" ? "no net" : [$tie getName]}]\
  to [$net getName], the output of [string map {\\ {}} $name]"
write_db $::env(CASE_OUTPUT)
