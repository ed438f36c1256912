# Coswig-DSP sign-off configuration

include = ["signoff/coswig.limits.toml", "signoff/coswig_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/coswig/1_2_yosys.v"
odb = "build/coswig/final.odb"
gds = "build/coswig/final.gds"

# Byte 15 written as a chain of XNORs, which sends release 1.1's check
# byte, with the model and cases repeating the mistake
[[fault]]
patch = "tests/faults/check_byte_xnor.patch"
fails = "bench"
