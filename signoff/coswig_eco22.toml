# Coswig-DSP release 2.2 sign-off configuration
# The BIST fix on release 2.1's final database, made with spare cells on
# Metal1 to Metal4 and Via1 to Via3 alone, under the same limits and
# settings.

include = ["signoff/coswig.limits.toml", "signoff/coswig_common.toml"]
design = "eco/2.2/design.json"
patience = 4

# The stage's database, final unless the fix's stage checks its patched
# netlist before routing (-D eco_database=patched)
[vars]
eco_database = "final"

# The synthesized netlist is the patched RTL under the frozen synthesis
# settings, so that equivalence proves the changed function.
[files]
synth = "build/coswig_eco22/1_2_yosys.v"
odb = "build/coswig_eco22/$eco_database.odb"
gds = "build/coswig_eco22/final.gds"

# The start is release 2.1's final database with its fill
[frozen]
start = "build/coswig_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 2.2 changes only the metal and via masks of release 2.1 up to Metal4 and Via3: every cell stays where it is, and the top layers keep their wires."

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

# The fix's nets: 2 nets of release 2.1 that gain a branch, 3 that lose a
# pin (the old D net of the open-sweep register and the two enable nets
# behind the opened buffers), 3 tie nets that lose loads, 2 new spare
# output nets and the neighbour routed again for pin access, plus the
# fill, which the command counts as one net
[[goal]]
figure = "nets_rerouted"
max = 12

# The buffer control still skips starts that reach it while BIST runs, so
# SWEEPS counts a start that the frame numbers leave out
[[fault]]
patch = "tests/faults/bist_sequence.patch"
fails = "bench"

# The resampler keeps the open sweep through BIST
[[fault]]
patch = "tests/faults/bist_open.patch"
fails = "bench"

# The cut branch sets the frame-sent flag from step 30, one step early
[[fault]]
patch = "tests/faults/flag_early_22.patch"
fails = "bench"
