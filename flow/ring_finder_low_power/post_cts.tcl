# Release 3.0 takes release 1.3's step, which gives each gate's clock input its leaf copy.
source [file join [file dirname [info script]] .. ring_finder post_cts.tcl]

foreach gate $held_gates {
  $gate setDoNotTouch 1
}
