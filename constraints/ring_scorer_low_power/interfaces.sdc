# INTERFACES OF RELEASE 3.0
# Release 1.0's shares of the clk period at the partition's pins.
source [file join [file dirname [info script]] .. ring_scorer interfaces.sdc]
