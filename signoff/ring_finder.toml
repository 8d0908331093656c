include = ["signoff/ring_finder.limits.toml", "signoff/ring_finder_common.toml", "signoff/ring_finder_modes.toml"]
design = "design.json"

[files]
synth = "build/ring_finder/1_synth.v"
def = "build/ring_finder/final.def"
gds = "build/ring_finder/final.gds"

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
