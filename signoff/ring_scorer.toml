include = ["signoff/ring_scorer.limits.toml", "signoff/ring_scorer_common.toml", "signoff/ring_scorer_modes.toml"]
design = "designs/ring_scorer.json"

[files]
synth = "build/ring_scorer/1_synth.v"
def = "build/ring_scorer/final.def"
gds = "build/ring_scorer/final.gds"
