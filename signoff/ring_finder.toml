include = ["signoff/ring_finder.limits.toml", "signoff/ring_finder_common.toml"]
design = "design.json"

[files]
synth = "build/ring_finder/1_synth.v"
def = "build/ring_finder/final.def"
gds = "build/ring_finder/final.gds"
