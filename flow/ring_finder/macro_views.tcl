# Usage: tclsh macro_views.tcl OUTPUT_DIR
# Each input pin of the LEF copy gets a gate area, which the kit's LEF lacks, so that antenna repair
# sees the nets into the macros. The Liberty copy loses the 0.04 ns limit of the address and mask
# pins, which stops design repair at the slow corner. The inverter beside each pin meets that limit.
set output [lindex $argv 0]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set gate_area 0.06
file mkdir $output

foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set source [open $kit/lef/$master.lef]
  set lines [split [read $source] \n]
  close $source
  set copy [open $output/$master.lef w]
  set inputs 0
  foreach line $lines {
    puts $copy $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      puts $copy "${indent}ANTENNAGATEAREA $gate_area ;"
      incr inputs
    }
  }
  close $copy
  if {$inputs == 0} {
    error "macro_views: no input pin in $master.lef"
  }

  set source [open $kit/lib/${master}_TT_1p8V_25C.lib]
  set lines [split [read $source] \n]
  close $source
  set copy [open $output/${master}_TT_1p8V_25C.lib w]
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr dropped
      continue
    }
    puts $copy $line
  }
  close $copy
  if {$dropped == 0} {
    error "macro_views: no 0.04 ns max_transition in the Liberty view of $master"
  }
  puts "macro_views: $master, $inputs input pins given a gate area, $dropped pin limits dropped"
}
