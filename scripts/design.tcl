if {[llength $argv] != 2} {
  error "usage: design.tcl DESIGN_JSON files|top|clocks"
}
package require json
set source [open [lindex $argv 0]]
set design [json::json2dict [read $source]]
close $source
switch [lindex $argv 1] {
  files { puts [join [dict get $design files]] }
  top { puts [dict get $design top] }
  clocks { puts [join [lmap clock [dict get $design clocks] { dict get $clock port }]] }
  default { error "design.tcl: unknown key [lindex $argv 1]" }
}
