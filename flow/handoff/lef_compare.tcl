if {[llength $argv] != 2} {
  puts stderr "usage: lef_compare.tcl BASE_LEF LEF"
  exit 2
}
lassign $argv base_lef lef

proc finish {status detail} {
  puts "RESULT $status lef-compare: $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

foreach file [list $base_lef $lef] {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}

# Numbers are compared at the database grid, so 1900 and 1900.000 are one value.
proc normal {words} {
  lmap word $words {
    if {[string is double -strict $word]} {
      format %.3f $word
    } else {
      set word
    }
  }
}

# READER
# The first macro of a LEF as a dict: outline (its own statements), pins (name to a dict of
# attributes, antenna and shapes) and obstructions (layer to rectangles). Any statement that is not
# read stops the comparison, so nothing is passed over unseen.
proc read_macro {path} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set macro ""
  set outline [dict create]
  set pins [dict create]
  set obstructions [dict create]
  set context top
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {[^\s;]+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    set keyword [lindex $words 0]
    set where "$path line $number"
    switch -- $context {
      top {
        if {$keyword eq "MACRO"} {
          if {$macro ne ""} break
          set macro [lindex $words 1]
          set context macro
        }
      }
      macro {
        switch -- $keyword {
          PIN {
            set pin [lindex $words 1]
            dict set pins $pin [dict create attributes {} antenna {} shapes {}]
            set context pin
          }
          OBS {
            set context obstructions
            set layer ""
          }
          END {
            if {[lindex $words 1] ne $macro} {
              error "$where: END [lindex $words 1] in macro $macro"
            }
            set context done
          }
          default {
            dict set outline $keyword [normal [lrange $words 1 end]]
          }
        }
      }
      pin {
        switch -glob -- $keyword {
          DIRECTION - USE - SHAPE {
            dict set pins $pin attributes [dict merge [dict get $pins $pin attributes] [list $keyword [lrange $words 1 end]]]
          }
          ANTENNA* {
            dict with pins $pin {
              lappend antenna [normal $words]
            }
          }
          PORT {
            set context port
            set layer ""
          }
          END {
            if {[lindex $words 1] ne $pin} {
              error "$where: END [lindex $words 1] in pin $pin"
            }
            set context macro
          }
          default {
            error "$where: pin statement not read: [string trim $line]"
          }
        }
      }
      port {
        switch -- $keyword {
          LAYER { set layer [lindex $words 1] }
          RECT - POLYGON {
            dict with pins $pin {
              lappend shapes [list $layer $keyword {*}[normal [lrange $words 1 end]]]
            }
          }
          END { set context pin }
          default {
            error "$where: port statement not read: [string trim $line]"
          }
        }
      }
      obstructions {
        switch -- $keyword {
          LAYER { set layer [lindex $words 1] }
          RECT - POLYGON {
            dict lappend obstructions $layer [list $keyword {*}[normal [lrange $words 1 end]]]
          }
          END { set context macro }
          default {
            error "$where: obstruction statement not read: [string trim $line]"
          }
        }
      }
      done break
    }
  }
  if {$macro eq ""} {
    error "$path has no macro"
  }
  if {$context ne "done"} {
    error "$path ends inside macro $macro"
  }
  dict create name $macro outline $outline pins $pins obstructions $obstructions
}

if {[catch {
  set base [read_macro $base_lef]
  set new [read_macro $lef]
} message]} {
  finish FAIL "not read: $message"
}

# OUTLINE
set failures {}
foreach key {name outline} {
  set base_value [dict get $base $key]
  set new_value [dict get $new $key]
  if {$key eq "outline"} {
    set base_value [lsort -stride 2 $base_value]
    set new_value [lsort -stride 2 $new_value]
  }
  if {$base_value ne $new_value} {
    lappend failures "$key [join $new_value], base [join $base_value]"
  }
}
set size [dict get $new outline SIZE]
puts "lef compare: macro [dict get $new name], [join [lsort -stride 2 [dict get $new outline]]]"

# PINS
# Names, direction, use and shapes must be equal. The antenna figures follow the routes behind the
# pins and are only counted.
set base_pins [dict get $base pins]
set new_pins [dict get $new pins]
foreach name [lsort -dictionary [dict keys $base_pins]] {
  if {![dict exists $new_pins $name]} {
    lappend failures "pin $name missing"
  }
}
set antenna_changes 0
foreach name [lsort -dictionary [dict keys $new_pins]] {
  if {![dict exists $base_pins $name]} {
    lappend failures "pin $name added"
    continue
  }
  set base_pin [dict get $base_pins $name]
  set new_pin [dict get $new_pins $name]
  foreach key {attributes shapes} {
    set base_value [lsort [dict get $base_pin $key]]
    set new_value [lsort [dict get $new_pin $key]]
    if {$base_value ne $new_value} {
      lappend failures "pin $name: $key [join $new_value {, }], base [join $base_value {, }]"
    }
  }
  if {[dict get $base_pin antenna] ne [dict get $new_pin antenna]} {
    incr antenna_changes
  }
}
puts "lef compare: [dict size $new_pins] pins, [dict size $base_pins] in the base, antenna figures differ on $antenna_changes"

# OBSTRUCTIONS
# They may differ. Each layer is reported with its rectangles in both files.
set base_obstructions [dict get $base obstructions]
set new_obstructions [dict get $new obstructions]
set layers [lsort -unique [concat [dict keys $base_obstructions] [dict keys $new_obstructions]]]
set changed_layers {}
foreach layer $layers {
  set base_shapes [expr {[dict exists $base_obstructions $layer] ? [lsort [dict get $base_obstructions $layer]] : {}}]
  set new_shapes [expr {[dict exists $new_obstructions $layer] ? [lsort [dict get $new_obstructions $layer]] : {}}]
  if {$base_shapes eq $new_shapes} continue
  set only_new [llength [lmap shape $new_shapes { expr {$shape in $base_shapes ? [continue] : $shape} }]]
  set only_base [llength [lmap shape $base_shapes { expr {$shape in $new_shapes ? [continue] : $shape} }]]
  lappend changed_layers "$layer ([llength $new_shapes] shapes, $only_new not in the base, $only_base of the base's [llength $base_shapes] gone)"
  puts "lef compare: obstructions on $layer differ: [llength $new_shapes] shapes, [llength $base_shapes] in the base"
}
set obstruction_text [expr {[llength $changed_layers] ? "obstructions differ on [join $changed_layers {, }]" : "obstructions equal"}]

foreach failure $failures {
  puts "lef compare: $failure"
}
if {[llength $failures]} {
  set more [expr {[llength $failures] > 1 ? " and [expr {[llength $failures] - 1}] more" : ""}]
  finish FAIL "[lindex $failures 0]$more, against $base_lef"
}
finish PASS "outline [join $size] and [dict size $new_pins] pins equal to $base_lef, antenna figures differ on $antenna_changes pins, $obstruction_text"
