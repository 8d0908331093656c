if {[llength $argv] < 2} {
  puts stderr "usage: check_result.tcl NAME \[LABEL=\]LOG..."
  exit 2
}
set name [lindex $argv 0]

# Each run's log ends with the line "exit N" that make appends. A run passes only with exit 0, a
# RESULT PASS line and no RESULT FAIL line, so a crash or a time-out can't pass.
proc judge_log {label log} {
  if {![file exists $log]} {
    return [list FAIL "${label}missing log $log" {}]
  }
  set source [open $log]
  set lines [split [string trimright [read $source]] "\n"]
  close $source

  set status ""
  set exit_code ""
  set passes {}
  set detail ""
  set notes {}
  set last_text ""
  foreach line $lines {
    if {[regexp {(?:^|: )RESULT (PASS|FAIL) (.*)$} $line -> result text]} {
      if {$result eq "PASS"} {
        lappend passes $text
      } elseif {$status ne "FAIL"} {
        set detail $text
      }
      if {$status ne "FAIL"} {
        set status $result
      }
    } elseif {[regexp {^NOTE (.*)$} $line -> text]} {
      lappend notes $text
    } elseif {[regexp {^exit ([0-9]+)$} $line -> code]} {
      set exit_code $code
    } elseif {[regexp -nocase {error|fatal|cannot|can't|not found} $line]} {
      set last_text [string trim $line]
    }
  }

  if {$exit_code eq ""} {
    return [list FAIL "${label}no exit status in $log" $notes]
  }
  if {$exit_code == 124} {
    return [list FAIL "${label}time-out" $notes]
  }
  if {$status eq ""} {
    if {$last_text eq ""} {
      set last_text [lindex $lines end-1]
    }
    return [list FAIL "${label}exit $exit_code without a result: $last_text" $notes]
  }
  if {$status eq "PASS"} {
    set detail [join $passes {, }]
    if {$exit_code != 0} {
      return [list FAIL "${label}exit $exit_code after $detail" $notes]
    }
  }
  return [list $status "$label$detail" $notes]
}

set failures {}
set details {}
set notes {}
foreach argument [lrange $argv 1 end] {
  if {[regexp {^([^=]+)=(.+)$} $argument -> label log]} {
    set label "$label: "
  } else {
    set label ""
    set log $argument
  }
  lassign [judge_log $label $log] status detail log_notes
  if {$status eq "PASS"} {
    lappend details $detail
  } else {
    lappend failures $detail
  }
  foreach note $log_notes {
    if {$note ni $notes} {
      lappend notes $note
    }
  }
}

set tail [expr {[llength $notes] ? " ([join $notes {, }])" : ""}]
if {[llength $failures]} {
  set more [expr {[llength $failures] > 1 ? " and [expr {[llength $failures] - 1}] more" : ""}]
  puts "CHECK $name FAIL [lindex $failures 0]$more$tail"
  exit 1
}
puts "CHECK $name PASS [join $details {; }]$tail"
