# Coswig-DSP sign-off configuration

include = ["signoff/coswig.limits.toml", "signoff/coswig_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/coswig/1_2_yosys.v"
odb = "build/coswig/final.odb"
gds = "build/coswig/final.gds"
