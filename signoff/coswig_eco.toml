# Coswig-DSP release 1.2 sign-off configuration
# The frame check ECO on the final database of release 1.1, with the
# same limits and settings.

include = ["signoff/coswig.limits.toml", "signoff/coswig_common.toml"]
design = "eco/design.json"
patience = 4

# The synthesized netlist is the patched RTL under the frozen synthesis
# settings, so that equivalence proves the changed function.
[files]
synth = "build/coswig_eco/1_2_yosys.v"
odb = "build/coswig_eco/final.odb"
gds = "build/coswig_eco/final.gds"

# The start is release 1.1's final database with its fill. The frozen
# check and its figures leave filler cells out: the ECO stage takes every
# filler out and fills again, and a trial on e16's database read 0
# placement changes, with 88,436 filler cells in the start and 88,432 after
# the ECO.
[frozen]
start = "build/coswig/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Release 1.2 is an ECO of the release 1.1 layout: every cell of the start database stays where it is."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Byte 15 as a chain of XNORs, repeated by the model and the cases
# Byte 15 written as a chain of XNORs, which sends release 1.1's check
# byte, with the model and cases repeating the mistake
[[fault]]
patch = "tests/faults/check_byte_xnor.patch"
fails = "bench"
