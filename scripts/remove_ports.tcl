if {[llength $argv] < 4} {
  error "usage: remove_ports.tcl NETLIST COPY TOP PORT..."
}
lassign $argv source_file target_file top
set ports [lrange $argv 3 end]
set source [open $source_file]
set text [read $source]
close $source

set header_start [string first "module $top (" $text]
if {$header_start < 0} {
  error "remove_ports: no module $top in $source_file"
}
set list_start [expr {$header_start + [string length "module $top ("]}]
set list_end [string first ");" $text $list_start]
set names [lmap name [split [string range $text $list_start $list_end-1] ,] { string trim $name }]
set kept [lmap name $names { if {$name in $ports} continue; set name }]
if {[llength $kept] != [llength $names] - [llength $ports]} {
  error "remove_ports: not every port of $ports is a port of $top"
}
set text [string replace $text $list_start $list_end-1 [join $kept ",\n    "]]

set module_end [string first "endmodule" $text $list_start]
set body [string range $text $list_start $module_end]
foreach port $ports {
  if {![regsub -line "^(\\s*)(output|inout)(\\s+(\\\[\[^\]\]*\\\]\\s*)?)$port;" $body "\\1wire\\3$port;" body]} {
    error "remove_ports: no declaration of $port"
  }
}
set text [string replace $text $list_start $module_end $body]

set target [open $target_file w]
puts -nonewline $target $text
close $target
