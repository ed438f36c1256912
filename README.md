# Coswig-DSP

Coswig-DSP is a ranging processor for two lasers that sweep in opposite
directions on one beam. It resamples each laser's beat signal at the zero
crossings of its reference interferometer, windows both lasers into one
complex record, transforms it with a 1,024-point FFT, finds each laser's
peak, and combines the up- and down-chirp estimates into one range per
sweep, refined by a phase tracker. Results leave as 16-byte frames on a
double-data-rate port. The chip `coswig` is built flat in IHP SG13G2 at
115 MHz, with nine SRAM macros, memory BIST, four scan chains and a 73-pad
ring.

![routed layout](runs/layout.png)

**Status: SIGNOFF OPEN, not signed off in full.** Release 1.2 changes
the frame's check byte to the complement of the XOR of bytes 0 to 14 and
`ID` to 0xC05B, as an ECO of release 1.1's layout (see *Releases*). Run
e18a built both from an empty `build/` in one `make signoff` call at flow
commit `859564e`: release 1.1 from the frozen RTL (commit `23bc802`, see
the *RTL freeze* section of the specification), then the ECO stage on its
final database, each routed, filled and streamed with a seal ring on a die
of 1,977 x 3,046 um. A second call, e18b, wrote the same DEF after every
stage. Both layouts sign off OPEN: every check passes in all four modes,
DRC and LVS included, except the `routing` check's `top_layer` item. That
item counts the bond-pad ports on TopMetal2, so no chip with a pad ring can
pass it, and it stands in `signoff/pending` as a fault of the command,
with `make signal-layers` checking the signal layers in its place. Every
own check passes on both layouts, the stricter antenna check included.
Only SIGNOFF PASS is a full sign-off, and the release bars fail while any
row stands.

## Targets and results

Bench figures are from the RTL and the final netlist. Layout and timing
figures are from the full sign-off run of e16, one `make signoff` call
from an empty `build/` at flow commit `6b24e44` (`runs/signoff.csv`,
`runs/e16.rst`). Its databases and figures are equal to those of e15b
(`runs/e15.rst`), whose sign-off recorded `runs/signoff.csv`; e16's call
recorded the same file.

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.695 ns (115 MHz) | +0.116 ns in `func` and `bist` | e16 sign-off |
| hold, every mode at every corner | 0 | +0.064 ns (fast corner) | e16 sign-off |
| scan shift and capture at 20 MHz | 50 ns | setup +0.881 ns (`shift`), +0.881 ns (`capture`) | e16 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | none over; clock pins at most 102.0 ps at typical (limit 150) | e16 sign-off |
| transform length | at most 5,300 cycles | 5,205 cycles | bench `workload` |
| latency, last sample in to last byte out | at most 6,500 cycles | 6,095 cycles | bench `workload` |
| latency spread | at most 1 cycle | 1 cycle | bench `workload` |
| dropped sweeps at 20 kHz | 0 | 0 | bench `workload` |
| BIST length | at most 6,000 cycles | 5,136 cycles | bench `bist` |
| bench on the final netlist | every run | pass, 12 runs on each netlist, with the `test_mode` run and the SRAM pin rules | e16 sign-off (`gatesim`, 24 of 24) |
| RTL coverage | 90% of lines and branches | 99.7% and 98.8% | e16 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% | e16 sign-off |
| utilization of the final layout | 53% | 53.7% | e16, `make utilization` |
| scan chains | 4, lengths within 5% | 1,386 to 1,387 flops, shift passes bit for bit, every flop at its listed position | e16 final netlist, `make scan-sim` |
| no output unknown after reset | four-state simulation | pass | e16 final netlist, `make xcheck` |
| static IR drop | at most 3% per rail | 0.85% on VDD (10.2 mV), 0.50% on VSS, at 58.0 mW (estimates: typical corner, `workload` run) | e16 sign-off |
| DC current density | technology LEF | worst 37.4% of the limit (VSS, Metal1) | e16, `make em` |
| DRC, LVS | clean | DRC clean with density and extra rules; LVS 25 of 25 items | e16 sign-off |
| antenna ratio without credit for late diodes | 200 (kit rule Ant.b) | no gate over | e16 GDS, `make antenna-strict` |
| signal routing layers | Metal1 to Metal5 | every signal and clock net on Metal5 and below, but the 53 bond pad links on TopMetal2 | e16 final layout, `make signal-layers` |
| die | west pad row by 53% utilization | 1,977 x 3,046 um | frozen at r07 |

## Releases

Release 1.1 is the layout of run e15b, flow commit `6b24e44`, with the
RTL frozen at `23bc802`. Its sign-off figures were recorded in commit
`d448c4e`. e15b ran `make signoff SIGNOFF_ARGS=--record` on the build
folder of run e15, one `make signoff` call in a fresh clone with an empty
`build/` at `2506546`: `eco_6`, the GDS and everything after it ran
again, every earlier stage kept its key (`runs/e15.rst`). `signoff run
signoff/coswig.toml --release` then applied the release bars to e15b's
database and GDS, in the same clone, with e15b's `runs/signoff.csv`
(2,120 s).

The release bars ended `SIGNOFF FAIL coswig (not signed off): 29 passed;
failed: routing`. Under the release bars an open item fails, and the
`tool:` row of `top_layer` is the only one. Every other check passed,
`record` included (20 of 20 figures within 2% of `runs/signoff.csv`), so
release 1.1 is not a signed-off release, for that one item alone. At
release size the command's DRC ran the kit's main deck and density, and
not its extra rules, which the full sign-off run of e15b ran and passed.

e16, the later call from an empty `build/` at `6b24e44`, wrote the same
final DEF and netlist as e15b (`runs/e16.rst`), so release 1.1 is also
its layout; the release bars did not run on e16's own files.

Release 1.0 was the layout of run r13 (flow commit `2fbe7bc`, figures
recorded in `690092e`), under the same verdict (`runs/r13.rst`). Release
1.1 takes its place.

What is signed off is every check of the command in the four modes `func`,
`bist`, `shift` and `capture` at the slow, typical and fast corners: the
bench on RTL and both netlists, coverage, mutants, equivalence, crossings,
timing, slew and capacitance, clocks, placement, the power grid, IR drop,
the command's antenna check, DRC and LVS. What is not is the `routing`
check's `top_layer` item, a fault of the command for a chip with a pad
ring. The project's `make signal-layers` stands in for it and passes. The
project's stricter antenna check (`make antenna-strict`) passes on e15b's
GDS.

Figures of the release run of release 1.1:

| figure | release run |
|---|---|
| setup at the slow corner, `func` and `bist` | +0.116 ns |
| setup at the slow corner, `shift` and `capture` | +0.881 ns and +0.881 ns |
| hold, worst (fast corner) | +0.064 ns |
| endpoints timed, and under an exception | 58,932 and 6,280 |
| slew, capacitance and fanout | 37 of 37 items pass |
| clock pins, worst slew at typical | 102.0 ps |
| `adc_clk` port registers from their mean, slow | 0.206 ns (limit 0.6) |
| cells after synthesis, placed cell area | 50,593; 801,883 um2 |
| utilization | 53.7% |
| die and core | 6,021,942 um2 (1,977 x 3,046 um); 2,763,654 um2 |
| signal wire | 2,986,821 um |
| power at typical (estimate) | 58.0 mW |
| static IR drop (estimate) | 0.85% on VDD, 0.50% on VSS |
| DRC, LVS | 3 of 3 and 25 of 25 items pass |
| bench figures | transform 5,205 cycles, latency 6,095, spread 1, dropped 0, BIST 5,136 |
| coverage, mutants | 99.7% of lines and 98.8% of branches; 30 of 30 and 20 of 20 caught |

The hand-off views are built by `make views` (and by `make signoff`) into
`build/views/` from the final database, its GDS and the sign-off
extraction. Nothing of them is committed.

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
| `make test` | what CI runs: the bench of both releases through `signoff` (release 1.2's with its planted fault), the ECO patch script's bad input, synthesis through placement, the early sign-off checks and the floorplan and pinout checks |
| `make place` | synthesis and the project's stages up to the placed database |
| `make signoff` | every stage of release 1.1 from a clean checkout to the GDS, then the ECO stage of release 1.2 and its GDS; the full sign-off run of each, the project's own checks and the hand-off views of each, and a digest of every stage's DEF; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco-src`, `make eco`, `make eco-gds` | the patched copy of the sources in `build/eco`, the ECO's database in `build/coswig_eco`, and its GDS |
| `make own-checks-eco`, `make views-eco`, `make pictures-eco` | the own checks, hand-off views (`build/views_eco`) and pictures of release 1.2 |
| `make digest`, `make digest-eco` | the md5 of every stage's DEF and of the final netlist, with the host's processor |
| `make own-checks` | the project's own checks on the final layout: scan shift and chain order (`scan-sim`), unknown outputs after reset (`xcheck`), supply current density (`em`), utilization (`utilization`), signal routing layers (`signal-layers`), antenna ratios without credit for late diodes (`antenna-strict`) and the pinout table (`pinout-check`) |
| `make bad-inputs` | runs each own check on an input that it must reject |
| `make pictures` | the routed layout and a congestion map of the final database |
| `make views` | the hand-off views in `build/views`: GDS, LEF, netlists, SPEF, Liberty and SDC |
| `make pinout PINOUT_RUN=e18a` | `doc/pinout.rst` from the final layout; `make pinout-check` compares them |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `python3 model/test_model.py` | the model's self-test |

Build results go to `build/`, which you can make a link to a cache folder.

## Documents

The documents in `doc/` are the *Coswig-DSP specification* (processing,
clocks, buffers, BIST, structure), the *Coswig-DSP interface* (ports, board
timing, SPI, registers, frame, resets), *Unit interfaces*, *Design review*,
*Coswig-DSP verification* (the bench runs), *Coswig-DSP timing constraints*
(by mode), *Coswig-DSP floorplan* (pad ring, power grid, clocks),
*Coswig-DSP pinout* (every pad in ring order, generated from the layout),
*Coswig-DSP integration notes* (supplies, bring-up, power, hand-off views)
and *Coswig-DSP test description* (scan and memory BIST). Run records and
the table of runs are in `runs/`.

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure. In short:

- The signal layer target rests on the project's own check, not on the
  sign-off command. The `routing` check's `top_layer` item counts port
  pins, and a padded chip's signal ports are its bond pads, which the kit's
  I/O cells join on TopMetal2, so its 53 bonded signal ports fail it on
  any layout. The row in `signoff/pending` is therefore marked as a fault
  of the command. `make signal-layers` reads every wire, via and port pin
  of the final database and allows only the link from each I/O cell's pad
  pin to its own bond pad, one for each signal pad of the pinout (53 on
  e16).
- The flow has not always repeated exactly from an empty `build/`. A
  rebuild at commit `2fbe7bc` (e13, run record r13) matched r12 through
  placement, but its tree stage placed one repeater 37 um apart and added
  one cell, and its routed layout differed from there on. The antenna repair is
  therefore no longer a list of pins from one layout. Every repair runs
  against a cumulative ratio tightened to 60% of the kit's, because
  OpenROAD's check leaves out each SRAM's own metal behind its pins (up
  to 71 of the ratio of 200), and a last ECO round enlarges any gate that
  is still over the kit's rule (`runs/e14.rst`).
- Exact repeats have been seen once, at ten threads: e16 (one call from
  an empty folder at `6b24e44`) wrote the same DEF as e15 and e15b after
  every stage from placement to `final`. The cause of the earlier
  differences was not found. e15, one call at `2506546`, failed sign-off on one
  hold path that the slew round had cut after the last hold repair; the
  last round now repairs hold (`runs/e15.rst`).
- The chip's timing models (`make views`) relate the result port to `clk`,
  not to the forwarded `res_clk`. Their clock-to-output arcs hold the
  latest delay only, as OpenROAD writes them, so they do not serve a hold
  check at the board. Read them with propagated clocks, since with ideal
  clocks the timer takes their clock tree delays off those arcs.
- The specification gives no lead of the 128-lead package for any pad, so
  the pinout lists pads only.
- The timing-driven mode of global placement aborts inside OpenROAD on this
  netlist (run record r02), so placement is wire-driven, with timing repair
  after legalization.
