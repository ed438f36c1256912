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

**Status: SIGNOFF OPEN, not signed off in full.** Release 2.1 is a fix
of the frame-sent flag, made on release 2.0's layout with 21 of its
spare gates and changing only the Metal1 to Metal4 and Via1 to Via3
masks. Its release call rel21a, one `make -j4 signoff` from an empty
`build/` in a fresh clone at `4098309`, built release 2.0's stages,
whose DEFs equal the committed sums of release 2.0's release call e20c,
made the fix and signed it off. A second call beside it, rel21b
(`make digest`), wrote the same DEF after every stage of release 2.0 and
of the fix. The sign-off ended OPEN: every check
passes in all four modes at every corner, DRC, LVS and the frozen
comparison with release 2.0 included, except the `routing` check's
`top_layer` item, which counts the bond-pad ports on TopMetal2, so no
chip with a pad ring can pass it. It stands in `signoff/pending` as a
fault of the command, with `make signal-layers` checking the signal
layers in its place. Every own check passed, the GDS comparison and the
spare check with the used spares included. Release 2.0 and its sign-off, OPEN on the same row,
are built from its own commit `d0890bb`. Only SIGNOFF PASS is a full
sign-off, and the release bars fail while any row stands.

## Targets and results

The figures are those of release 2.1, from its release call rel21a
(`runs/release-2.1.rst`, `runs/signoff.csv`), whose DEFs are those of
run x21b. Release 2.0's stages are those of its release call e20c
(`runs/e20c.rst`, `runs/release-2.0.rst`). Bench figures are from the
patched RTL and the final netlist.

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.695 ns (115 MHz) | +0.098 ns in `func` and `bist` | rel21a sign-off |
| hold, every mode at every corner | 0 | +0.043 ns (fast corner) | rel21a sign-off |
| scan shift and capture at 20 MHz | 50 ns | +0.705 ns in `shift` (the 8.0 ns bound on `rst_n`), +0.304 ns in `capture` | rel21a sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | none over; clock pins at most 105.8 ps at typical (limit 150) | rel21a sign-off |
| transform length | at most 5,300 cycles | 5,205 cycles | bench `workload` |
| latency, last sample in to last byte out | at most 6,500 cycles | 6,095 cycles | bench `workload` |
| latency spread | at most 1 cycle | 1 cycle | bench `workload` |
| dropped sweeps at 20 kHz | 0 | 0 | bench `workload` |
| BIST length | at most 6,000 cycles | 5,136 cycles | bench `bist` |
| bench on the final netlist | every run | pass, 12 runs on each netlist, with the `test_mode` run and the SRAM pin rules | rel21a sign-off (`gatesim`, 24 of 24) |
| RTL coverage | 90% of lines and branches | 99.7% and 98.8% | rel21a sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% | rel21a sign-off |
| planted faults | caught | the check byte fault of release 2.0 (`make bench`) and the frame-sent flag set one step early (`make eco-bench`) | rel21a sign-off (`faults` 1 of 1) |
| fix on the metal masks alone | no cell added, removed, moved or resized; only Metal1 to Metal4 and Via1 to Via3 change | 0 cells changed, 53 nets rerouted (at most 53), `frozen` 13 of 13; GDS differs from release 2.0's on 10 layers, all metal and via 1 to 4 | rel21a sign-off, `make gds-compare` |
| spare cells | at most 6,500 um2, about 33 clusters | 32 clusters, 6,212.5 um2; 21 gates used, the rest held to the plan; every band cell within 174 um of a cluster | rel21a, `make spare-check` |
| utilization of the final layout, with the spares | 52% to 54% | 53.86% (53.64% without the spares) | rel21a, `make utilization` |
| scan chains | 4, lengths within 5% | 1,386 to 1,387 flops, shift passes bit for bit, every flop at its listed position | rel21a, `make scan-sim` |
| no output unknown after reset | four-state simulation | pass, `ID` reads 0xC05C | rel21a, `make xcheck` |
| static IR drop | at most 3% per rail | 0.77% on VDD (9.3 mV), 0.49% on VSS, at 58.4 mW (estimates: typical corner, `workload` run) | rel21a sign-off |
| DC current density | technology LEF | worst 42.1% of the limit (VSS, Metal1) | rel21a, `make em` |
| DRC, LVS | clean | DRC clean with density and extra rules; LVS 25 of 25 items | rel21a sign-off |
| antenna ratio without credit for late diodes | 200 (kit rule Ant.b) | no gate over | rel21a GDS, `make antenna-strict` |
| signal routing layers | Metal1 to Metal5 | every signal and clock net on Metal5 and below, but the 53 bond pad links on TopMetal2 | rel21a, `make signal-layers` |
| die | west pad row by 53% utilization | 1,977 x 3,046 um | frozen at r07 |

## Releases

| release | what it is | layout | commit, command | verdict |
|---|---|---|---|---|
| 1.1 | the frozen RTL of `23bc802`: byte 15 the XOR of bytes 0 to 14, `ID` 0xC05A | e18a's rebuild, equal in e19 (`runs/release-1.1.rst`) | `a5ee393`, `make gds` (or `make signoff`, which also builds 1.2) | OPEN on the `routing` tool row alone (e19); release bars FAIL on that row alone (e19r) |
| 1.2 | an ECO of 1.1's layout: byte 15 complemented, `ID` 0xC05B | e18a's ECO layout, equal in e19 (`runs/release-1.2.rst`) | `a5ee393`, `make eco-gds` (or `make signoff`) | OPEN on the `routing` tool row alone (e18c, e19); release bars FAIL on that row alone (e18d, e19r) |
| 2.0 | 1.2's function as a new base layout with 32 spare clusters | e20c, equal in e20d, e20a and e20b (`runs/release-2.0.rst`) | `d0890bb`, `make signoff` | OPEN on the `routing` tool row alone (e20c); release bars FAIL on that row alone (e20cr) |
| 2.1 | a fix of 2.0's metal masks on its spares: the frame-sent flag for frames that BIST stops in their last three cycles, `ID` 0xC05C | rel21a, equal in rel21b and x21b, on release 2.0's layout (`runs/release-2.1.rst`) | `4098309` (flow of `9234144`), `make -j4 signoff` | OPEN on the `routing` tool row alone (rel21a); release bars FAIL on that row alone (rel21ar) |

A release is built from its own commit in a fresh clone with `build/`
empty. At the commits of releases 1.1 and 1.2, `signoff lock` now reports
`LOCK FAIL` with 3 of 31 locked files changed (`rtl/range_tracker.sv`,
`rtl/register_file.sv`, `tb/coswig_tb.sv`), because the lock holds
release 2.0's RTL and testbench, which carry release 1.2's function in
`rtl/` and `tb/`. Each release record in `runs/` gives the release's
story, figures and worst paths.

The hand-off views of release 2.1 are built by `make views-eco` (and by
`make signoff`) into `build/views_eco/` from the fix's final database,
its GDS and the sign-off extraction; `make views` builds release 2.0's
into `build/views/`. Nothing of them is committed.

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
| `make test` | what CI runs: the bench through `signoff` with coverage, mutants and the planted check byte fault, the release 2.1 bench with its planted flag fault, synthesis through placement, the early sign-off checks, the floorplan, pinout and spare checks, and the spare check's two bad inputs |
| `make place` | synthesis and the project's stages up to the placed database: floorplan, pads, macros, scan, power grid, global placement, spare cells and placement |
| `make signoff` | release 2.0's stages from a clean checkout, the check of their DEFs against `eco/release-2.0.md5`, the release 2.1 fix and its GDS, the sign-off of release 2.1 with the strict antenna check and the GDS comparison beside it (use `make -j4`), the own checks, the hand-off views and a digest of every stage's DEF; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco`, `make eco-gds` | the release 2.1 fix on release 2.0's final database, and its GDS |
| `make eco-bench` | the release 2.1 bench, coverage, mutants and planted fault on the patched sources in `build/eco` |
| `make gds-compare` | the release 2.1 GDS against release 2.0's, layer by layer |
| `make own-checks-eco`, `make views-eco`, `make picture-eco` | the own checks, the hand-off views (`build/views_eco`) and the fix's picture on release 2.1's layout |
| `make own-checks` | the project's own checks on the final layout: scan shift and chain order (`scan-sim`), unknown outputs after reset (`xcheck`), supply current density (`em`), utilization with and without the spares (`utilization`), signal routing layers (`signal-layers`), the spare cells against their plan and their places (`spare-check`), antenna ratios without credit for late diodes (`antenna-strict`) and the pinout table (`pinout-check`) |
| `make bad-inputs` | runs each own check on an input that it must reject; `make spare-bad-inputs` runs only the spare check's; for release 2.1, `make start-digest-bad-input`, `make eco-paths-bad-input`, `make spare-bad-inputs-eco` and `make gds-compare-bad-input` |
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
  pinout (53 on e20a's, x21b's and rel21a's layouts).
- Release 2.1's release call took 19,084 s (5 h 18 min) (rel21a), with release 2.0's
  stages 15,159 s of it, so it must start early in a session.
- The release 2.1 bench sees the frame-sent flag's set edge only through
  `irq`, one cycle later, since no SPI read can land on that edge. The
  flag's edge is checked as the `irq` edge less one.
- The spare grid covers the band, where every cell has a cluster within
  174 um against the plan's "about 160 um". The budget of 6,500 um2 left
  one cluster for each channel between macro rows, so the upper
  channel's east half and the lower channel's west half have none, and
  their read registers lie up to 394 um from a spare.
- The flow repeats exactly at its pinned seven threads: e20a, e20b, e20c,
  e20d, rel21a and rel21b wrote the same DEF after every stage of
  release 2.0, and x21b, x21c, rel21a and rel21b the same DEFs of the
  fix. All ran on one host, an AMD EPYC without AVX-512.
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
