# Coswig-DSP release 2.1 sign-off configuration
# The frame-sent fix on release 2.0's final database, made with its spare
# cells on Metal1 to Metal4 and Via1 to Via3 alone, under the same limits
# and settings.

include = ["signoff/coswig.limits.toml", "signoff/coswig_common.toml"]
design = "eco/design.json"
patience = 4

# The stage's database, final unless the fix's stage checks its patched
# netlist before routing (-D eco_database=patched)
[vars]
eco_database = "final"

# The synthesized netlist is the patched RTL under the frozen synthesis
# settings, so that equivalence proves the changed function.
[files]
synth = "build/coswig_eco/1_2_yosys.v"
odb = "build/coswig_eco/$eco_database.odb"
gds = "build/coswig_eco/final.gds"

# The start is release 2.0's final database with its fill
[frozen]
start = "build/coswig/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 2.1 changes only the metal and via masks of release 2.0 up to Metal4 and Via3: every cell stays where it is, and the top layers keep their wires."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The fix's nets: 20 nets of release 2.0 that the table names, 11 tie
# nets that lose loads and 21 new spare output nets, plus the fill, which
# the command counts as one net
[[goal]]
figure = "nets_rerouted"
max = 53

# The cut branch sets the frame-sent flag from step 30, one step early, so
# a frame that BIST cuts in cycle 30, with byte 15 a copy of byte 14, is flagged
[[fault]]
patch = "tests/faults/flag_early.patch"
fails = "bench"
