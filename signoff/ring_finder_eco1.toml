include = ["signoff/ring_finder.limits.toml", "signoff/ring_finder_common.toml", "signoff/ring_finder_modes.toml"]
design = "build/ring_finder_eco1/design.json"

# Release 1.1: the patched RTL as synthesized on its own, and release 1.0's final top layout after
# the ECO. The partition is release 1.0's, as ring_finder_common.toml names it.
[files]
synth = "build/ring_finder_eco1/1_synth.v"
def = "build/ring_finder_eco1/final.def"
gds = "build/ring_finder_eco1/final.gds"

[frozen]
start = "build/ring_finder/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The bounds follow from the size of the change, as the ECO's run record derives them.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 400

# PARTITION
# Release 1.0's partition.
[[macro]]
name = "ring_scorer"
lef = "build/ring_scorer/abstract/ring_scorer.lef"
gds = "build/ring_scorer/final.gds"

[macro.lib]
slow = "build/ring_scorer/abstract/ring_scorer_ss.lib"
typical = "build/ring_scorer/abstract/ring_scorer_tt.lib"
fast = "build/ring_scorer/abstract/ring_scorer_ff.lib"
