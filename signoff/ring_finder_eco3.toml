include = ["signoff/ring_finder.limits.toml", "signoff/ring_finder_common.toml", "signoff/ring_finder_modes.toml"]
design = "build/ring_finder_eco3/design.json"

# Release 1.3: release 1.2's top with the ring wait flag made from its spare cells in metal and vias
# only, on release 1.2's partition. The RTL is release 1.1's with release 1.3's patch, synthesized
# on its own.
[files]
synth = "build/ring_finder_eco3/1_synth.v"
def = "build/ring_finder_eco3/final.def"
gds = "build/ring_finder_eco3/final.gds"

[frozen]
start = "build/ring_finder_eco2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# No cell is added: the change only rewires spare cells. The reroute bound is 1.5 times the count
# of the measured trial, as the ECO's run record derives it.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44

# PARTITION
# Release 1.2's partition, with its spare cells.
[[macro]]
name = "ring_scorer"
lef = "build/ring_scorer_eco2/abstract/ring_scorer.lef"
gds = "build/ring_scorer_eco2/final.gds"

[macro.lib]
slow = "build/ring_scorer_eco2/abstract/ring_scorer_ss.lib"
typical = "build/ring_scorer_eco2/abstract/ring_scorer_tt.lib"
fast = "build/ring_scorer_eco2/abstract/ring_scorer_ff.lib"
