include = ["signoff/ring_scorer.limits.toml", "signoff/ring_scorer_common.toml", "signoff/ring_scorer_modes.toml"]
design = "designs/ring_scorer.json"

# Trial metal-only fix on a copy of release 1.2's partition. The RTL is release 1.0's.
[files]
synth = "build/ring_scorer/1_synth.v"
def = "build/ring_scorer_trial/final.def"
gds = "build/ring_scorer_trial/final.gds"

[frozen]
start = "build/ring_scorer_eco2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a fix after release 1.2 may change metal and vias only: spare pins are rewired, and every cell, fill included, stays as release 1.2 placed it"
