set results $::env(RESULTS_DIR)
set abstract_lef $::env(HANDOFF_ABSTRACT)
set lef $::env(HANDOFF_LEF)

read_db $results/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
write_abstract_lef -bloat_occupied_layers $abstract_lef

# KEEP-OUT
# The floorplan blocks the keep-out with one routing obstruction on each layer below met4, reaching
# out to the die edge. Those obstructions give the rectangle, and their highest layer the last layer
# that is cut.
set keepout {}
set top_layer ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $rect
  } elseif {$rect ne $keepout} {
    error "handoff lef: routing obstructions differ, $keepout and $rect on [$layer getName]"
  }
  if {$top_layer eq "" || [$layer getNumber] > [$top_layer getNumber]} {
    set top_layer $layer
  }
}
if {$keepout eq ""} {
  error "handoff lef: no routing obstruction in $results/final.odb"
}
set die [$block getDieArea]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
if {$keepout_x1 != [$die xMax] || $keepout_y1 != [$die yMax]} {
  error "handoff lef: the obstruction $keepout does not reach the north-east corner of the die"
}
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] <= [$top_layer getNumber]} {
    lappend cut_layers [$layer getName]
  }
}
set dbu [$tech getDbUnitsPerMicron]
puts [format "handoff lef: keep-out %.3f %.3f %.3f %.3f um, cut on %s" \
  {*}[lmap value $keepout { expr {double($value) / $dbu} }] [join $cut_layers {, }]]

# Parts of a rectangle outside the keep-out, in database units
proc outside_keepout {rect} {
  lassign $rect x0 y0 x1 y1
  lassign $::keepout kx0 ky0 kx1 ky1
  if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} {
    return [list $rect]
  }
  set parts {}
  if {$x0 < $kx0} { lappend parts [list $x0 $y0 $kx0 $y1] }
  if {$x1 > $kx1} { lappend parts [list $kx1 $y0 $x1 $y1] }
  set middle_x0 [expr {max($x0, $kx0)}]
  set middle_x1 [expr {min($x1, $kx1)}]
  if {$y0 < $ky0} { lappend parts [list $middle_x0 $y0 $middle_x1 $ky0] }
  if {$y1 > $ky1} { lappend parts [list $middle_x0 $ky1 $middle_x1 $y1] }
  return $parts
}

# OBSTRUCTIONS
# Only the obstruction section is rewritten. It holds LAYER and RECT statements alone, and any other
# statement there stops the script.
set source [open $abstract_lef]
set lines [split [read $source] \n]
close $source
set output {}
set in_obstructions 0
set layer ""
set cut_count 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {!$in_obstructions} {
    lappend output $line
    if {[lindex $words 0] eq "OBS"} {
      set in_obstructions 1
    }
    continue
  }
  switch -- [lindex $words 0] {
    LAYER {
      set layer [string trimright [lindex $words 1] ";"]
      lappend output $line
    }
    RECT {
      if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
        error "handoff lef: obstruction not read: $line"
      }
      if {$layer ni $cut_layers} {
        lappend output $line
        continue
      }
      set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
      set parts [outside_keepout $rect]
      if {$parts ne [list $rect]} {
        incr cut_count
      }
      foreach part $parts {
        lappend output [format "     RECT  %s ;" [join [lmap value $part { format %.3f [expr {double($value) / $dbu}] }]]]
      }
    }
    END {
      set in_obstructions 0
      lappend output $line
    }
    default {
      error "handoff lef: statement not read in the obstructions: $line"
    }
  }
}
if {$cut_count == 0} {
  error "handoff lef: no obstruction of $abstract_lef overlaps the keep-out"
}
set sink [open $lef w]
puts -nonewline $sink [join $output \n]
close $sink
puts "handoff lef: keep-out cut from $cut_count obstructions, written $lef"
