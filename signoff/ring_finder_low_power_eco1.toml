include = ["signoff/ring_finder_low_power.limits.toml", "signoff/ring_finder_common.toml", "signoff/ring_finder_low_power_modes.toml"]
design = "designs/ring_finder_low_power_eco1.json"

# Release 3.1: release 3.0's top with each SRAM port clock gate also open while the core reset is
# held, made from its spare cells in metal and vias only, on release 3.0's partition. The RTL is
# release 3.0's with release 3.1's patch, synthesized on its own.
[files]
synth = "build/ring_finder_low_power_eco1/1_synth.v"
def = "build/ring_finder_low_power_eco1/final.def"
gds = "build/ring_finder_low_power_eco1/final.gds"

[frozen]
start = "build/ring_finder_low_power/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# No cell is added: the change only rewires spare cells. The reroute bound is 1.5 times the count
# of the measured trial, as the ECO's run record derives it.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
max = 88

# PARTITION
# Release 3.0's partition.
[[macro]]
name = "ring_scorer"
lef = "build/ring_scorer_low_power/abstract/ring_scorer.lef"
gds = "build/ring_scorer_low_power/final.gds"

[macro.lib]
slow = "build/ring_scorer_low_power/abstract/ring_scorer_ss.lib"
typical = "build/ring_scorer_low_power/abstract/ring_scorer_tt.lib"
fast = "build/ring_scorer_low_power/abstract/ring_scorer_ff.lib"
