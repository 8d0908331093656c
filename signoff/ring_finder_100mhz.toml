include = ["signoff/ring_finder_100mhz.limits.toml", "signoff/ring_finder_common.toml", "signoff/ring_finder_100mhz_modes.toml"]
design = "designs/ring_finder_100mhz.json"

[files]
synth = "build/ring_finder_100mhz/1_synth.v"
def = "build/ring_finder_100mhz/final.def"
gds = "build/ring_finder_100mhz/final.gds"

# Release 1.3's ports, pins, pin order and outline, so that the chip takes the grade in its place.
[frozen]
start = "build/ring_finder_eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 100 MHz grade is a drop-in for release 1.3: the top is built again at 10.0 ns inside release 1.3's die, pins and pin order"

[[macro]]
name = "ring_scorer"
lef = "build/ring_scorer_100mhz/abstract/ring_scorer.lef"
gds = "build/ring_scorer_100mhz/final.gds"

[macro.lib]
slow = "build/ring_scorer_100mhz/abstract/ring_scorer_ss.lib"
typical = "build/ring_scorer_100mhz/abstract/ring_scorer_tt.lib"
fast = "build/ring_scorer_100mhz/abstract/ring_scorer_ff.lib"
