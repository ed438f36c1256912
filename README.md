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
e19 built and signed off both from an empty `build/` in one `make signoff`
call at commit `02e3557`: release 1.1 from the frozen RTL (commit
`23bc802`, see the *RTL freeze* section of the specification), then the
ECO stage on its final database, each routed, filled and streamed with a
seal ring on a die of 1,977 x 3,046 um. The calls e18a and e18b at
`859564e` wrote the same DEF after every stage. Both layouts sign off
OPEN: every check passes in all four modes, DRC and LVS included,
except the `routing` check's `top_layer` item. That item counts the
bond-pad ports on TopMetal2, so no chip with a pad ring can pass it, and it stands in `signoff/pending` as a fault of the command,
with `make signal-layers` checking the signal layers in its place. Every
own check passes on both layouts, the stricter antenna check included.
Only SIGNOFF PASS is a full sign-off, and the release bars fail while any
row stands.

## Targets and results

The figures are those of release 1.2. Bench figures are from the patched
RTL and the final netlist. Layout and timing figures are from the
sign-off of release 1.2's layout in run e18c, the sign-off command run
again at commit `810ce15` on the build folder of e18a, one `make signoff`
call from an empty `build/` at flow commit `859564e` (`runs/e18.rst`,
`runs/signoff.csv`). The own checks ran on the same files. Run e19, one
`make signoff` call from an empty `build/` at `02e3557`, wrote the same
DEFs and gave every figure below again (`runs/e19.rst`).

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.695 ns (115 MHz) | +0.129 ns in `func` and `bist` | e18c sign-off |
| hold, every mode at every corner | 0 | +0.070 ns (fast corner) | e18c sign-off |
| scan shift and capture at 20 MHz | 50 ns | +1.003 ns in `shift` and `capture` (the 8.0 ns bound on `rst_n`) | e18c sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | none over; clock pins at most 116.2 ps at typical (limit 150) | e18c sign-off |
| transform length | at most 5,300 cycles | 5,205 cycles | bench `workload` |
| latency, last sample in to last byte out | at most 6,500 cycles | 6,095 cycles | bench `workload` |
| latency spread | at most 1 cycle | 1 cycle | bench `workload` |
| dropped sweeps at 20 kHz | 0 | 0 | bench `workload` |
| BIST length | at most 6,000 cycles | 5,136 cycles | bench `bist` |
| bench on the final netlist | every run | pass, 12 runs on each netlist, with the `test_mode` run and the SRAM pin rules | e18c sign-off (`gatesim`, 24 of 24) |
| RTL coverage | 90% of lines and branches | 99.7% and 98.8% | e18c sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% | e18c sign-off |
| ECO: cells moved and removed | 0 and 0 | 0 and 0; 17 added, 0 resized, 54 nets rerouted | e18c sign-off (`frozen`, `goals`) |
| utilization of the final layout | 53% | 53.7% | e18c, `make utilization` |
| scan chains | 4, lengths within 5% | 1,386 to 1,387 flops, shift passes bit for bit, every flop at its listed position | e18a ECO netlist, `make scan-sim` |
| no output unknown after reset | four-state simulation | pass, `ID` reads 0xC05B | e18a ECO netlist, `make xcheck` |
| static IR drop | at most 3% per rail | 0.79% on VDD (9.4 mV), 0.50% on VSS, at 57.9 mW (estimates: typical corner, `workload` run) | e18c sign-off |
| DC current density | technology LEF | worst 37.2% of the limit (VSS, Metal1) | e18c, `make em` |
| DRC, LVS | clean | DRC clean with density and extra rules; LVS 25 of 25 items | e18c sign-off |
| antenna ratio without credit for late diodes | 200 (kit rule Ant.b) | no gate over | e18a ECO GDS, `make antenna-strict` |
| signal routing layers | Metal1 to Metal5 | every signal and clock net on Metal5 and below, but the 53 bond pad links on TopMetal2 | e18a ECO layout, `make signal-layers` |
| die | west pad row by 53% utilization | 1,977 x 3,046 um | frozen at r07 |

## Releases

### Release 1.2

Release 1.2 complements the frame's check byte and sets `ID` to 0xC05B.
A `res_data` line that is stuck puts one bit value in all 16 bytes, and
the XOR of fifteen equal bits has that same value, so release 1.1's check
byte passed such frames whenever the marker 0xA5 held the stuck value
(eight of the sixteen stuck cases). With the complement every stuck line
fails the check in every frame, and `ID` tells the host which one check
byte to accept (*Coswig-DSP interface*, Check byte).

The change is made as an ECO of release 1.1's layout. `rtl/` and `tb/`
stay as release 1.1 has them, and `eco/rtl.patch` (RTL) and
`eco/bench.patch` (bench, model and cases, written from the changed
interface apart from the RTL change) are applied by `make eco-src` to a
copy in `build/eco`. `scripts/eco_patch.py` derives the netlist change
from the frozen and the patched RTL: the registers whose next state
changes, and for each a difference signal mapped to kit cells. The ECO
stage (`flow/eco_frame_check.tcl` with `flow/eco_patch.tcl`) is one round
on release 1.1's final database. It takes out the fill, puts an XOR of the
old input and the difference in front of each changed register with every
other cell locked, routes the touched nets incrementally, repairs
antennas, fills again and writes the database, and `make eco-gds` streams
it with fill and seal ring. `signoff/coswig_eco.toml` signs it off with
the same locked limits, the patched RTL's synthesis as `files.synth`, a
`[frozen]` table against release 1.1's final database, and goals of zero
moved and removed cells.

Release 1.2 is the layout that e18a's ECO stage wrote, at flow commit
`859564e` with `eco/rtl.patch`; e18b and e19 wrote the same DEF. Its
sign-off in e18a was killed for lack of memory, so e18c ran it again on
e18a's build folder at commit `810ce15` and ended `SIGNOFF OPEN
coswig_eco (not signed off): 30 passed; open: routing`. Run e19, one
`make signoff` call from an empty `build/` at `02e3557`, ended both
sign-offs OPEN on that item alone (`SIGNOFF OPEN coswig (not signed off):
27 passed; open: routing` and `SIGNOFF OPEN coswig_eco (not signed off):
29 passed; open: routing`, with `lock` not applicable outside the
project's folder), passed every own check on both layouts, wrote both
sets of views and exited 0 after 4 h 10 min (`runs/e19.rst`). The
release bars (`signoff run signoff/coswig_eco.toml --release`) ended
`SIGNOFF FAIL coswig_eco (not signed off): 31 passed; failed: routing`,
with `record` 20 of 20, on e18a's files (e18d) and again on e19's
(e19r). On release 1.1's rebuilt layout of e19 they ended `SIGNOFF FAIL
coswig (not signed off): 29 passed; failed: routing`, with `record` 20
of 20. Under the release bars an open
item fails, and the `tool:` row of `top_layer` is the only one, so release
1.2 is not a signed-off release, for that item alone.

| figure | release 1.2 (e18c) |
|---|---|
| setup at the slow corner, `func` and `bist` | +0.129 ns |
| setup at the slow corner, `shift` and `capture` | +1.003 ns |
| hold, worst (fast corner) | +0.070 ns |
| paths through the ECO's cells | +4.04 ns of setup (slow), +0.30 ns of hold (fast) |
| cells added, moved, removed, resized | 17, 0, 0, 0 (9 XOR gates, 8 gates of the two difference signals) |
| nets rerouted | 54 |
| endpoints timed, and under an exception | 58,958 and 6,332 |
| slew, capacitance and fanout | 37 of 37 items pass |
| clock pins, worst slew at typical | 116.2 ps |
| cells after synthesis of the patched RTL, placed cell area | 50,609; 800,974 um2 |
| utilization | 53.7% |
| signal wire | 2,992,609 um |
| power at typical (estimate) | 57.9 mW |
| static IR drop (estimate) | 0.79% on VDD, 0.50% on VSS |
| DRC, LVS | 3 of 3 and 25 of 25 items pass |
| planted fault (byte 15 as a chain of XNORs) | caught by the bench |
| bench figures | transform 5,205 cycles, latency 6,095, spread 1, dropped 0, BIST 5,136 |
| coverage, mutants | 99.7% of lines and 98.8% of branches; 30 of 30 and 20 of 20 caught |

The frozen check leaves filler cells out, so it compares with release
1.1's final database as built; the ECO takes out every filler and fills
again. The worst paths of each mode are in `runs/release-1.2.rst`.

### Release 1.1

Release 1.1 is the frozen RTL of commit `23bc802`. Its layout was first
handed off as that of runs e15b and e16 (flow commit `6b24e44`,
`runs/release-1.1.rst`). That layout can't be built again: the tree stage
ordered each macro's read registers by the memory address of their
handles, so the tree followed the memory layout of the run, and a rebuild
on another host came out with another tree and a failing `record` item
(`runs/e17.rst`). From flow commit `17e25c0` on, the registers are
ordered by name, and a rebuild gives e16's placement with another tree and
routing, the same in every call (`runs/e18.rst`). Release 1.1 as `make`
builds it now, and as release 1.2 starts from it, is e18a's layout. It
signs off OPEN on the `routing` tool row alone, like e16, with setup
+0.129 ns, hold +0.070 ns and every own check passing; e19 built and
signed off the same layout from an empty `build/` at `02e3557`, and the
release bars on it (e19r) fail on that row alone. Release 1.0 was the
layout of run r13 (`runs/r13.rst`).

What is signed off, for both releases, is every check of the command in
the four modes `func`, `bist`, `shift` and `capture` at the slow, typical
and fast corners: the bench on RTL and both netlists, coverage, mutants,
equivalence, crossings, timing, slew and capacitance, clocks, placement,
the power grid, IR drop, the command's antenna check, DRC and LVS, and for
release 1.2 the frozen check and the planted fault. What is not is the
`routing` check's `top_layer` item, a fault of the command for a chip with
a pad ring. The project's `make signal-layers` stands in for it and passes
on both layouts.

The hand-off views are built by `make views` and `make views-eco` (and by
`make signoff`) into `build/views/` (release 1.1) and `build/views_eco/`
(release 1.2) from the final database, its GDS and the sign-off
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
  both layouts of e18a and e19). The item, tried again alone on e18a's
  layout before e19, still counts the same 53 ports.
- The flow repeats exactly, now that the tree stage orders registers by
  name: e18a and e18b, two calls from empty folders at `859564e`, and
  e19 at `02e3557` wrote the same DEF after every stage and the same
  final netlists, for both releases (`runs/e18.rst`, `runs/e19.rst`).
  All three ran on one host, an AMD EPYC without AVX-512. The replays of
  run record e17 found no other stage that depends on the host or the
  memory layout, but a rebuild on an AVX-512 host has not been tried
  since the fix. Only e19 ran at the last commit that changed the make
  files; e18a and e18b ran at `859564e`, with the same stage scripts. Release 1.1's first layout
  (e15b, e16) can't be rebuilt (see *Releases*).
- e19's call ran the strict antenna check of each layout by hand beside
  the sign-off, with the call's own make rule, to save about 50 minutes;
  a call left alone runs it after the sign-off. The release bars ran
  after the call on its files, as run e19r, and fail on both releases on
  the `tool:` row alone.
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
