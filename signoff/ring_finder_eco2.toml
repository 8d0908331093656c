include = ["signoff/ring_finder.limits.toml", "signoff/ring_finder_common.toml", "signoff/ring_finder_modes.toml"]
design = "build/ring_finder_eco1/design.json"

# Release 1.2: release 1.1's top with spare-cell clusters, on release 1.2's partition. The RTL is
# release 1.1's, synthesized on its own.
[files]
synth = "build/ring_finder_eco1/1_synth.v"
def = "build/ring_finder_eco2/final.def"
gds = "build/ring_finder_eco2/final.gds"

[frozen]
start = "build/ring_finder_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["spare*"]
reason = "the spare cells are the change: tied off, with open outputs, and each spare flop clocked from an ungated leaf"

# 70 clusters of 16 cells, as the spare-cell map lists them. The frozen check counts no diode and
# no fill as an added cell, so the 1,120 spares count as 980. The reroute bound follows from the
# measured trial, as the ECO's run record derives it.
[[goal]]
figure = "cells_added"
min = 980
max = 980

[[goal]]
figure = "nets_rerouted"
max = 880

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
