include = ["signoff/ring_scorer_low_power.limits.toml", "signoff/ring_scorer_common.toml", "signoff/ring_scorer_low_power_modes.toml"]
design = "designs/ring_scorer_low_power.json"

[files]
synth = "build/ring_scorer_low_power/1_synth.v"
def = "build/ring_scorer_low_power/final.def"
gds = "build/ring_scorer_low_power/final.gds"

# Release 3.0's partition keeps release 1.0's outline and pins, so that one abstract serves all four
# placements in release 1.3's cluster.
[frozen]
start = "build/ring_scorer/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a drop-in for release 1.3: its partition is built again at 12.5 ns inside release 1.0's outline and pins"
