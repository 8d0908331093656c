# Don't-touch cells (master, place, orientation) and nets (every pin on them), one line each.
proc protected_lines {block} {
  set lines {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    lappend lines [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend lines [list net [$net getName] {*}[lsort $pins]]
  }
  lsort $lines
}

proc write_protected {block path} {
  set lines [protected_lines $block]
  if {![llength $lines]} {
    error "protected: no don't-touch cell or net to record"
  }
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  puts "protected: [llength $lines] cells and nets recorded"
}

# Every recorded line must be found as it was. Cells and nets marked later are not compared.
proc check_protected {block path stage} {
  if {![file exists $path]} {
    error "protected: no record $path"
  }
  set file [open $path]
  set recorded [split [string trim [read $file]] \n]
  close $file
  if {![llength $recorded]} {
    error "protected: empty record $path"
  }
  set now [dict create]
  foreach line [protected_lines $block] {
    dict set now [lrange $line 0 1] $line
  }
  set changed {}
  foreach line $recorded {
    set key [lrange $line 0 1]
    if {![dict exists $now $key]} {
      lappend changed "$key no longer kept"
    } elseif {[dict get $now $key] ne $line} {
      lappend changed "$key was {$line}, now {[dict get $now $key]}"
    }
  }
  if {[llength $changed]} {
    foreach entry [lrange $changed 0 19] {
      puts "protected: $entry"
    }
    error "protected: [llength $changed] of [llength $recorded] don't-touch cells and nets changed by $stage"
  }
  puts "protected: [llength $recorded] don't-touch cells and nets as recorded at $stage"
}
