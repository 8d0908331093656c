include = ["signoff/ring_scorer.limits.toml", "signoff/ring_scorer_common.toml", "signoff/ring_scorer_modes.toml"]
design = "designs/ring_scorer.json"

# Release 1.2: release 1.0's partition with spare-cell clusters. The RTL is release 1.0's.
[files]
synth = "build/ring_scorer/1_synth.v"
def = "build/ring_scorer_eco2/final.def"
gds = "build/ring_scorer_eco2/final.gds"

[frozen]
start = "build/ring_scorer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["spare*"]
reason = "the spare cells are the change: tied off, with open outputs, and each spare flop clocked from an ungated leaf"

# 18 clusters of 16 cells, as the spare-cell map lists them. The frozen check counts no diode and
# no fill as an added cell, so the 288 spares count as 252. The reroute bound follows from the
# measured trial, as the ECO's run record derives it.
[[goal]]
figure = "cells_added"
min = 252
max = 252

[[goal]]
figure = "nets_rerouted"
max = 180
