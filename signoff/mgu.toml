include = ["signoff/mgu.limits.toml", "signoff/mgu_common.toml"]
design = "design.json"

[files]
synth = "build/synth/mgu.v"
odb = "build/final/mgu.odb"
gds = "build/final/mgu.gds"
