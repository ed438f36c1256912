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

**Status: not signed off.** The frozen RTL (commit `23bc802`, see the
*RTL freeze* section of the specification) is routed, filled and streamed
with a seal ring on a die of 1,977 x 3,046 um. The last full sign-off run,
r11, ran the flow from an empty `build/` and passes DRC, LVS, every
functional check and setup in `func`, `bist` and `shift` with margin, but
misses two items: setup in `capture` by 0.128 ns on `scan_en`, and one
buffer 7.6% over its capacitance limit. Both stand in `signoff/pending`
with their causes. A third item, the `routing` check's `top_layer`, counts
the bond-pad ports on TopMetal2 and cannot pass on a chip with a pad ring,
so it stands there as a fault of the command, and `make signal-layers`
checks the signal layers in its place. See *What is open* below.

## Targets and results

Bench figures are from the RTL and the final netlist. Layout and timing
figures are from the full sign-off run on the final r11 layout, commit
`7edaae4` for the flow (`runs/signoff.csv`, `runs/r11.rst`).

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.695 ns (115 MHz) | +0.142 ns in `func` and `bist` | r11 sign-off |
| hold, every mode at every corner | 0 | +0.060 ns (`capture` and `shift`, fast) | r11 sign-off |
| scan shift and capture at 20 MHz | 50 ns | setup +1.05 ns (`shift`), **-0.128 ns** (`capture`, `scan_en`) | r11 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | **one pin over**: `fanout10348/X` 322.8 fF against 300 fF; clock pins at most 110.8 ps at typical (limit 150) | r11 sign-off |
| transform length | at most 5,300 cycles | 5,205 cycles | bench `workload` |
| latency, last sample in to last byte out | at most 6,500 cycles | 6,095 cycles | bench `workload` |
| latency spread | at most 1 cycle | 1 cycle | bench `workload` |
| dropped sweeps at 20 kHz | 0 | 0 | bench `workload` |
| BIST length | at most 6,000 cycles | 5,136 cycles | bench `bist` |
| bench on the final netlist | every run | pass, 12 runs on each netlist, with the `test_mode` run and the SRAM pin rules | r11 sign-off (`gatesim`, 24 of 24) |
| RTL coverage | 90% of lines and branches | 99.7% and 98.8% | `make bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% | `signoff --only mutants` |
| utilization of the final layout | 53% | 53.4% | r11, `make utilization` |
| scan chains | 4, lengths within 5% | 1,386 to 1,387 flops, shift passes bit for bit, every flop at its listed position | r11 final netlist, `make scan-sim` |
| no output unknown after reset | four-state simulation | pass | r11 final netlist, `make xcheck` |
| static IR drop | at most 3% per rail | 0.78% on VDD (9.4 mV), 0.50% on VSS, at 57.9 mW (estimates: typical corner, `workload` run) | r11 sign-off |
| DC current density | technology LEF | worst 35.5% of the limit (VDD, Metal1) | r11, `make em` |
| DRC, LVS | clean | DRC clean with density and extra rules; LVS 25 of 25 items | r11 sign-off |
| signal routing layers | Metal1 to Metal5 | every signal and clock net on Metal5 and below, but the 53 bond pad links on TopMetal2 | r11 final layout, `make signal-layers` |
| die | west pad row by 53% utilization | 1,977 x 3,046 um | frozen at r07 |

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the sign-off
command `signoff`, which the project needs and does not contain.

| command | what it does |
|---|---|
| `make test` | what CI runs: the bench through `signoff`, synthesis through placement, the early sign-off checks and the floorplan and pinout checks |
| `make place` | synthesis and the project's stages up to the placed database |
| `make signoff` | every stage from a clean checkout to the GDS, the full sign-off run, then the project's own checks and the hand-off views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | the project's own checks on the final layout: scan shift and chain order (`scan-sim`), unknown outputs after reset (`xcheck`), supply current density (`em`), utilization (`utilization`), signal routing layers (`signal-layers`) and the pinout table (`pinout-check`) |
| `make bad-inputs` | runs each own check on an input that it must reject |
| `make pictures` | the routed layout and a congestion map of the final database |
| `make views` | the hand-off views in `build/views`: GDS, LEF, netlists, SPEF, Liberty and SDC |
| `make pinout PINOUT_RUN=r09` | `doc/pinout.rst` from the final layout; `make pinout-check` compares them |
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
  r11).
- Setup in `capture` misses by 0.128 ns at the slow corner, from `scan_en`
  to the falling-edge register `port_clock_q`. The scan hold stage repairs
  this path with 0.2 ns of margin on placement estimates, and no ECO round
  times `scan_en`, which is constant in the flow's constraints.
- One buffer, `fanout10348`, drives 322.8 fF against 300 fF. The last ECO
  round's setup sizing enlarged its loads after the round's slew and
  capacitance repair had passed it, so the sizing must come first.
- The stricter antenna deck of the kit was not run, and neither were the
  release bars, which fail while any row stands in `signoff/pending`.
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
