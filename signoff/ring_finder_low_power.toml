include = ["signoff/ring_finder_low_power.limits.toml", "signoff/ring_finder_common.toml", "signoff/ring_finder_low_power_modes.toml"]
design = "designs/ring_finder_low_power.json"

[files]
synth = "build/ring_finder_low_power/1_synth.v"
def = "build/ring_finder_low_power/final.def"
gds = "build/ring_finder_low_power/final.gds"

# Release 1.3's ports, pins, pin order and outline, so that the chip takes release 3.0 in its place.
[frozen]
start = "build/ring_finder_eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a drop-in for release 1.3: the top is built again at 12.5 ns with its SRAM port clock gates inside release 1.3's die, pins and pin order"

[[macro]]
name = "ring_scorer"
lef = "build/ring_scorer_low_power/abstract/ring_scorer.lef"
gds = "build/ring_scorer_low_power/final.gds"

[macro.lib]
slow = "build/ring_scorer_low_power/abstract/ring_scorer_ss.lib"
typical = "build/ring_scorer_low_power/abstract/ring_scorer_tt.lib"
fast = "build/ring_scorer_low_power/abstract/ring_scorer_ff.lib"
