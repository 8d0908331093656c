proc finish {status detail} {
  puts "RESULT $status $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# DESIGN
foreach file [list $::env(CHECK_DESIGN) $::env(CHECK_SDC) {*}$::env(CHECK_LIBERTY)] {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)

# SRAM OUTPUTS
set outputs [get_pins -quiet -filter "direction == output" -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*"]]
if {[llength $outputs] == 0} {
  finish FAIL "no SRAM output pin in $::env(CHECK_DESIGN)"
}

# Under the mode's case analysis no timed path may leave an SRAM output, so no capture flop and no
# port sees the macros. Paths are searched per pin, one path to each endpoint.
set reached 0
set first ""
foreach pin $outputs {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  incr reached [llength $paths]
  if {$first eq "" && [llength $paths]} {
    set path [lindex $paths 0]
    set first "[get_full_name $pin] to [get_full_name [get_property $path endpoint]]"
  }
}
set conditions "[file tail $::env(CHECK_SDC)], [llength $outputs] SRAM output pins"
if {$reached} {
  finish FAIL "$reached timed paths leave the SRAM outputs, first $first ($conditions)"
}
finish PASS "no timed path leaves the SRAM outputs ($conditions)"
