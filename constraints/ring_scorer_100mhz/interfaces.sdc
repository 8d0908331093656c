# INTERFACES OF THE 100 MHZ GRADE
# The top's shares of the clk period at the partition's pins. The wires across the cluster and the
# top's broadcast and boundary registers do not shrink with the period, so the top keeps release
# 1.0's 6.0 ns each way and the partition has 3.6 ns of the 10.0 ns period inside, after the 0.4 ns
# uncertainty. The specification derives these from release 1.3's measured arrivals.
set top_input_share 6.0
set top_output_share 6.0
source [file join [file dirname [info script]] .. ring_scorer interfaces.sdc]

# The settings hold for this read alone, so a release's constraints read later take their own.
unset top_input_share top_output_share
