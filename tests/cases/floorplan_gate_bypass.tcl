# One SRAM clock pin (CASE_PIN of CASE_SRAM) is taken off its gate's output and wired to the gate's
# clock input net, and the copy is written.
read_db $::env(CASE_DESIGN)
set block [ord::get_db_block]

proc fail {message} {
  puts stderr "floorplan_gate_bypass: $message"
  exit 1
}

set sram [$block findInst $::env(CASE_SRAM)]
if {$sram eq "NULL"} {
  fail "no instance $::env(CASE_SRAM) in $::env(CASE_DESIGN)"
}
set pin [$sram findITerm $::env(CASE_PIN)]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
  fail "$::env(CASE_SRAM)/$::env(CASE_PIN) is not connected"
}
set gated_net [$pin getNet]
set driver [$gated_net getFirstOutput]
if {$driver eq "NULL"} {
  fail "[$gated_net getName] has no driver"
}
set gate [$driver getInst]
set gate_clock [$gate findITerm CLK]
if {$gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
  fail "[$gate getName] has no connected CLK pin"
}
set clock_net [$gate_clock getNet]

# Don't-touch cells and nets can't be rewired, so they are released first.
foreach object [list $sram $gate $gated_net $clock_net] {
  $object setDoNotTouch 0
}
$pin disconnect
$pin connect $clock_net
puts "floorplan_gate_bypass: [$sram getName]/[[$pin getMTerm] getName] moved from [$gated_net getName] to [$clock_net getName], the input of [$gate getName]"
write_db $::env(CASE_OUTPUT)
