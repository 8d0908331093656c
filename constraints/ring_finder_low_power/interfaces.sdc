# INTERFACES OF RELEASE 3.0
# Release 1.3's port budgets, scan budget and reset bound.
source [file join [file dirname [info script]] .. ring_finder interfaces.sdc]
