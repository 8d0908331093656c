package require json

if {[llength $argv] == 0 || [llength $argv] % 3} {
  puts stderr "usage: ir_split.tcl LEVEL SHARE_PCT REPORT..."
  exit 2
}

# Each level's static drop is taken from its sign-off report, per supply net, and held to that
# level's share of the drop allowed per rail, since the drops of the two levels add.
set failures 0
foreach {level share report} $argv {
  if {![file exists $report]} {
    puts "RESULT FAIL $level: no sign-off report ($report)"
    incr failures
    continue
  }
  set source [open $report]
  if {[catch {json::json2dict [read $source]} content]} {
    close $source
    puts "RESULT FAIL $level: unreadable sign-off report $report"
    incr failures
    continue
  }
  close $source

  set ir {}
  if {[dict exists $content checks ir]} {
    set ir [dict get $content checks ir]
  }
  set drops {}
  set unmeasured {}
  if {[dict exists $ir items]} {
    foreach item [dict get $ir items] {
      if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
      if {[regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
        dict set drops $net $value
      } else {
        lappend unmeasured $net
      }
    }
  }
  if {[llength $unmeasured]} {
    puts "RESULT FAIL $level: no drop measured on [join $unmeasured {, }] in $report"
    incr failures
    continue
  }
  if {![dict size $drops] || ![dict exists $content figures ir_drop_pct]} {
    puts "RESULT FAIL $level: no IR drop figures in $report (ir [expr {[dict exists $ir status] ? [dict get $ir status] : {not run}}])"
    incr failures
    continue
  }

  set over {}
  dict for {net value} $drops {
    puts "ir-split: $level $net [format %.3f $value]% of the supply, share $share%"
    if {$value > $share} {
      lappend over "$net [format %.2f $value]%"
    }
  }
  set worst [dict get $content figures ir_drop_pct]
  if {[llength $over]} {
    puts "RESULT FAIL $level: [join $over {, }] over its $share% share"
    incr failures
  } else {
    puts "RESULT PASS $level: [format %.2f $worst]% within its $share% share"
  }
}
exit [expr {$failures > 0}]
