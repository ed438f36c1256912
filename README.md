# Coswig-DSP

Coswig-DSP is a ranging processor for two lasers that sweep in opposite
directions on one beam. It resamples each laser's beat signal at the zero
crossings of its reference interferometer, windows both lasers into one
complex record, transforms it with a 1,024-point FFT, finds each laser's
peak, and combines the up- and down-chirp estimates into one range per
sweep, refined by a phase tracker. Results leave as 16-byte frames on a
double-data-rate port. The chip `coswig` is built flat in IHP SG13G2 at
115 MHz, with nine SRAM macros, memory BIST, four scan chains, 32
clusters of spare cells and a 73-pad ring.

![routed layout](runs/layout.png)

**Status: SIGNOFF OPEN, not signed off in full.** Release 2.2 makes a
`BIST_CMD` write close the sweep in progress and number every accepted
start alike in `SWEEPS` and in the frame. It is made on release 2.1's
layout with five more spare gates, so it changes only the Metal1 to
Metal4 and Via1 to Via3 masks of release 2.0's base. Run x22, one
`make -j4 signoff` from an empty `build/`, built release 2.0's stages,
whose DEFs equal the committed sums of release 2.0's release call e20c,
and made release 2.1's fix, whose DEFs equal those of its release call
rel21a. Its run x22c made the release 2.2 fix and signed it off. The sign-off ended
OPEN: every check passes in all four modes at every corner, DRC, LVS and
the frozen comparison with release 2.1 included, except the `routing`
check's `top_layer` item, which counts the bond-pad ports on TopMetal2,
so no chip with a pad ring can pass it. It stands in `signoff/pending`
as a fault of the command, with `make signal-layers` checking the signal
layers in its place. Every own check passed, the GDS comparison with
release 2.0 and the spare check with the used spares included. Releases
2.0 and 2.1, OPEN on the same row, are built from their own commits. Only
SIGNOFF PASS is a full sign-off, and the release bars fail while any row
stands.

## Targets and results

The figures are those of release 2.2, from run x22c
(`runs/release-2.2.rst`, `runs/signoff.csv`). Release 2.0's stages and
release 2.1's fix are those of their release calls e20c and rel21a, whose
DEFs x22 rebuilt equal. Bench figures are from the patched RTL and the
final netlist.

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.695 ns (115 MHz) | +0.098 ns in `func` and `bist` | x22c sign-off |
| hold, every mode at every corner | 0 | +0.043 ns (fast corner), on a path that ends on an SRAM macro pin, where it rests on the kit's only fast view of the macros (1.32 V, -55 C) | x22c sign-off |
| scan shift and capture at 20 MHz | 50 ns | +0.705 ns in `shift` (the 8.0 ns bound on `rst_n`), +0.304 ns in `capture` | x22c sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | none over; clock pins at most 105.8 ps at typical (limit 150) | x22c sign-off |
| transform length | at most 5,300 cycles | 5,205 cycles | bench `workload` |
| latency, last sample in to last byte out | at most 6,500 cycles | 6,095 cycles | bench `workload` |
| latency spread | at most 1 cycle | 1 cycle | bench `workload` |
| dropped sweeps at 20 kHz | 0 | 0 | bench `workload` |
| BIST length | at most 6,000 cycles | 5,136 cycles | bench `bist` |
| bench on the final netlist | every run | pass, 12 runs on each netlist, with the `test_mode` run and the SRAM pin rules | x22c sign-off (`gatesim`, 24 of 24) |
| RTL coverage | 90% of lines and branches | 99.7% and 98.8% | x22c sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% | x22c sign-off |
| planted faults | caught | the check byte fault of release 2.0 (`make bench`); the frame-sent flag set one step early, the sweep kept open through BIST and the starts numbered only while BIST is idle (`make eco22-bench`) | x22c sign-off (`faults` 3 of 3) |
| fix on the metal masks alone | no cell added, removed, moved or resized; only Metal1 to Metal4 and Via1 to Via3 change | 0 cells changed, 12 nets rerouted against release 2.1 (at most 12), `frozen` 13 of 13; GDS differs from release 2.0's on 10 layers, all metal and via 1 to 4 | x22c sign-off, `make gds-compare-eco22` |
| spare cells | at most 6,500 um2, about 33 clusters | 32 clusters, 6,212.5 um2; 26 gates used (21 by release 2.1, 5 by 2.2), the rest held to the plan; every band cell within 174 um of a cluster | x22c, `make spare-check` |
| utilization of the final layout, with the spares | 52% to 54% | 53.86% (53.64% without the spares) | x22c, `make utilization` |
| scan chains | 4, lengths within 5% | 1,386 to 1,387 flops, shift passes bit for bit, every flop at its listed position | x22c, `make scan-sim` |
| no output unknown after reset | four-state simulation | pass, `ID` reads 0xC05C | x22c, `make xcheck` |
| static IR drop | at most 3% per rail | 0.77% on VDD (9.3 mV), 0.49% on VSS, at 58.4 mW (estimates: typical corner, `workload` run) | x22c sign-off |
| DC current density | technology LEF | worst 42.1% of the limit (VSS, Metal1) | x22c, `make em` |
| DRC, LVS | clean | DRC clean with density and extra rules (863 rules); LVS 25 of 25 items | x22c sign-off |
| antenna ratio without credit for late diodes | 200 (kit rule Ant.b) | no gate over | x22c GDS, `make antenna-strict` |
| signal routing layers | Metal1 to Metal5 | every signal and clock net on Metal5 and below, but the 53 bond pad links on TopMetal2 | x22c, `make signal-layers` |
| die | west pad row by 53% utilization | 1,977 x 3,046 um | frozen at r07 |

## Releases

| release | what it is | layout | commit, command | verdict |
|---|---|---|---|---|
| 1.1 | the frozen RTL of `23bc802`: byte 15 the XOR of bytes 0 to 14, `ID` 0xC05A | e18a's rebuild, equal in e19 (`runs/release-1.1.rst`) | `a5ee393`, `make gds` (or `make signoff`, which also builds 1.2) | OPEN on the `routing` tool row alone (e19); release bars FAIL on that row alone (e19r) |
| 1.2 | an ECO of 1.1's layout: byte 15 complemented, `ID` 0xC05B | e18a's ECO layout, equal in e19 (`runs/release-1.2.rst`) | `a5ee393`, `make eco-gds` (or `make signoff`) | OPEN on the `routing` tool row alone (e18c, e19); release bars FAIL on that row alone (e18d, e19r) |
| 2.0 | 1.2's function as a new base layout with 32 spare clusters | e20c, equal in e20d, e20a and e20b (`runs/release-2.0.rst`) | `d0890bb`, `make signoff` | OPEN on the `routing` tool row alone (e20c); release bars FAIL on that row alone (e20cr) |
| 2.1 | a fix of 2.0's metal masks on its spares: the frame-sent flag for frames that BIST stops in their last three cycles, `ID` 0xC05C | rel21a, equal in rel21b and x21b, on release 2.0's layout (`runs/release-2.1.rst`) | `4098309` (flow of `9234144`), `make -j4 signoff` | OPEN on the `routing` tool row alone (rel21a); release bars FAIL on that row alone (rel21ar) |
| 2.2 | a fix of 2.1's metal masks on more spares: BIST closes the sweep in progress, and `SWEEPS` and byte 1 count the same starts, `ID` 0xC05C | x22c, on release 2.1's layout, equal to rel21a's (`runs/release-2.2.rst`) | flow of `a581173`, `make -j4 signoff` | OPEN on the `routing` tool row alone (x22c); no release call, no release bars |

A release is built from its own commit in a fresh clone with `build/`
empty. At the commits of releases 1.1 and 1.2, `signoff lock` now reports
`LOCK FAIL` with 3 of 31 locked files changed (`rtl/range_tracker.sv`,
`rtl/register_file.sv`, `tb/coswig_tb.sv`), because the lock holds
release 2.0's RTL and testbench, which carry release 1.2's function in
`rtl/` and `tb/`. Each release record in `runs/` gives the release's
story, figures and worst paths.

The hand-off views of release 2.2 are built by `make views-eco22` (and
by `make signoff`) into `build/views_eco22/` from the fix's final
database, its GDS and the sign-off extraction. `make views-eco` builds
release 2.1's into `build/views_eco/` and `make views` release 2.0's into
`build/views/`. Nothing of them is committed.

| view | files |
|---|---|
| GDS with fill and seal ring | `gds/coswig.gds` |
| LEF abstract | `lef/coswig.lef` |
| Liberty timing models in `func` | `lib/coswig_func_slow_1p08V_125C.lib`, `lib/coswig_func_typ_1p20V_25C.lib`, `lib/coswig_func_fast_1p32V_m40C.lib` |
| netlists | `verilog/coswig.v`, `verilog/coswig_supply.v` (with supply pins) |
| SPEF | `spef/coswig_slow_1p08V_125C.spef`, `spef/coswig_typ_1p20V_25C.spef`, `spef/coswig_fast_1p32V_m40C.spef` |
| SDC of each mode | `sdc/coswig_func.sdc`, `sdc/coswig_bist.sdc`, `sdc/coswig_shift.sdc`, `sdc/coswig_capture.sdc`, as written by the timing tool, and the committed files in `sdc/committed/` |

The *Coswig-DSP integration notes* give the corner and mode of each view.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the sign-off
command `signoff`, which the project needs and does not contain.

| command | what it does |
|---|---|
| `make test` | what CI runs: the bench through `signoff` with coverage, mutants and the planted check byte fault, the release 2.2 bench with its three planted faults, synthesis through placement, the early sign-off checks, the floorplan, pinout and spare checks, and the spare check's two bad inputs |
| `make place` | synthesis and the project's stages up to the placed database: floorplan, pads, macros, scan, power grid, global placement, spare cells and placement |
| `make signoff` | release 2.0's stages from a clean checkout, the check of their DEFs against `eco/release-2.0.md5`, the release 2.1 fix, the check of its DEFs against `eco/2.2/release-2.1.md5`, the release 2.2 fix and its GDS, the sign-off of release 2.2 with the strict antenna check and the GDS comparison with release 2.0 beside it (use `make -j4`), the own checks, the hand-off views and a digest of every stage's DEF; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco22`, `make eco22-gds` | the release 2.2 fix on release 2.1's final database, and its GDS |
| `make eco22-bench` | the release 2.2 bench, coverage, mutants and planted faults on the patched sources in `build/eco22` |
| `make gds-compare-eco22` | the release 2.2 GDS against release 2.0's, layer by layer |
| `make own-checks-eco22`, `make views-eco22`, `make picture-eco22` | the own checks, the hand-off views (`build/views_eco22`) and the fix's picture on release 2.2's layout |
| `make eco`, `make eco-gds`, `make eco-bench`, `make gds-compare`, `make own-checks-eco`, `make views-eco` | the same for release 2.1 on release 2.0's layout |
| `make own-checks` | the project's own checks on the final layout: scan shift and chain order (`scan-sim`), unknown outputs after reset (`xcheck`), supply current density (`em`), utilization with and without the spares (`utilization`), signal routing layers (`signal-layers`), the spare cells against their plan and their places (`spare-check`), antenna ratios without credit for late diodes (`antenna-strict`) and the pinout table (`pinout-check`) |
| `make bad-inputs` | runs each own check on an input that it must reject; `make spare-bad-inputs` runs only the spare check's; for the fixes, `make start-digest-bad-input`, `make eco-paths-bad-input`, `make spare-bad-inputs-eco`, `make spare-bad-inputs-eco22` and `make gds-compare-bad-input` |
| `make digest` | the md5 of every stage's DEF and of the final netlist, with the host's processor |
| `make pictures` | the routed layout, the layout with the spare cells marked, and a congestion map of the final database |
| `make views` | the hand-off views in `build/views`: GDS, LEF, netlists, SPEF, Liberty and SDC |
| `make pinout PINOUT_RUN=x21b PINOUT_RELEASE=2.1` | `doc/pinout.rst` from the final layout; `make pinout-check` compares them |
| `make bench` | the bench, coverage, mutants and planted fault through `signoff` |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `python3 model/test_model.py` | the model's self-test |

Build results go to `build/`, which you can make a link to a cache folder.
The back end runs at seven threads, so two builds fit the machine side by
side.

## Documents

The documents in `doc/` are the *Coswig-DSP specification* (processing,
clocks, buffers, BIST, structure), the *Coswig-DSP interface* (ports, board
timing, SPI, registers, frame, resets), *Unit interfaces*, *Design review*,
*Coswig-DSP verification* (the bench runs), *Coswig-DSP timing constraints*
(by mode), *Coswig-DSP floorplan* (pad ring, power grid, clocks, spare
cells), *Coswig-DSP pinout* (every pad in ring order, generated from the
layout), *Coswig-DSP integration notes* (supplies, bring-up, power,
hand-off views) and *Coswig-DSP test description* (scan and memory BIST).
Run records, the release records and the table of runs are in `runs/`.

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure. In short:

- The signal layer target rests on the project's own check, not on the
  sign-off command. The `routing` check's `top_layer` item counts port
  pins, and a padded chip's signal ports are its bond pads, which the
  kit's I/O cells join on TopMetal2, so its 53 bonded signal ports fail
  it on any layout. The row in `signoff/pending` is therefore marked as a
  fault of the command. `make signal-layers` reads every wire, via and
  port pin of the final database and allows only the link from each I/O
  cell's pad pin to its own bond pad, one for each signal pad of the
  pinout (53 on e20a's, x21b's, rel21a's and x22c's layouts).
- Release 2.2 has no release call of its own from a fresh clone that ran
  to its end. Its sign-off is run x22's, in the working build from an
  empty `build/`, whose release 2.0 and 2.1 DEFs equal those of their
  release calls. Release 2.0's stages took 13,741 s in x22, and the fixes,
  the sign-off command, the own checks and the views 5,080 s more in
  x22c, so a call must start early in a session. No release bars were
  run on release 2.2.
- `ID` reads 0xC05C in releases 2.1 and 2.2, so a host cannot tell them
  apart.
- A sweep that ends on its own in the first cycle of BIST, or earlier,
  still ends with its short flag, and a start accepted just before
  `adc_clk` stops begins after BIST if `adc_clk` runs again only then.
  The interface and the integration notes state both, and the design
  review's table (B1, B2) gives why the fix leaves them.
- `equiv` proves a fix only against the frozen synthesis of the patched
  RTL. For release 2.2 the first writing of the counter synthesized
  without four constant peak-unit registers that release 2.0's netlist
  keeps, and `equiv` left them undecided. The counter is written as an
  add, whose synthesis keeps them (`runs/release-2.2.rst`). A later
  change may meet the same limit.
- The `test_mode` bench run still checks the frames of empty sweeps in
  test mode, which the interface no longer defines. It passes.
- The release 2.1 and 2.2 benches see the frame-sent flag's set edge only
  through `irq`, one cycle later, since no SPI read can land on that
  edge. The flag's edge is checked as the `irq` edge less one.
- The spare grid covers the band, where every cell has a cluster within
  174 um against the plan's "about 160 um". The budget of 6,500 um2 left
  one cluster for each channel between macro rows, so the upper
  channel's east half and the lower channel's west half have none, and
  their read registers lie up to 394 um from a spare.
- The flow repeats exactly at its pinned seven threads: e20a, e20b, e20c,
  e20d, rel21a and rel21b on an AMD EPYC host without AVX-512, and x22
  and rel22a (a fresh clone beside it) on an Intel Xeon host with
  AVX-512, wrote the same DEF after every stage of release 2.0, and
  x21b, x21c, rel21a, rel21b, x22, x22c and rel22a the same DEFs of
  release 2.1's fix. Release 2.2's fix has been made in one call only,
  x22c. Two host types have been tried.
- The chip's timing models (`make views`) relate the result port to
  `clk`, not to the forwarded `res_clk`. Their clock-to-output arcs hold
  the latest delay only, as OpenROAD writes them, so they do not serve a
  hold check at the board. Read them with propagated clocks, since with
  ideal clocks the timer takes their clock tree delays off those arcs.
- The specification gives no lead of the 128-lead package for any pad,
  so the pinout lists pads only.
- The timing-driven mode of global placement aborts inside OpenROAD on
  this netlist (run record r02), so placement is wire-driven, with timing
  repair after legalization.
