include = ["signoff/ring_scorer_100mhz.limits.toml", "signoff/ring_scorer_common.toml", "signoff/ring_scorer_100mhz_modes.toml"]
design = "designs/ring_scorer_100mhz.json"

[files]
synth = "build/ring_scorer_100mhz/1_synth.v"
def = "build/ring_scorer_100mhz/final.def"
gds = "build/ring_scorer_100mhz/final.gds"

# The grade's partition keeps release 1.0's outline and pins, so that one abstract serves all four
# placements in release 1.3's cluster.
[frozen]
start = "build/ring_scorer/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 100 MHz grade is a drop-in for release 1.3: its partition is built again at 10.0 ns inside release 1.0's outline and pins"
