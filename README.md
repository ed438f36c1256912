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

![placed layout](runs/layout.png)

**Status: not signed off.** The chip is routed, filled and streamed with a
seal ring (run r07), and a first full sign-off pass has run. Timing,
electrical rules, the RTL comparison and the locked routing-layer limit
still miss, and DRC and LVS did not finish in that pass. Each miss is in
`signoff/pending`. See *What is open* below.

## Targets and results

Bench figures are from the RTL and the final netlist. The sign-off figures
are from the first full pass on the routed r07 layout.

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.695 ns (115 MHz) | -0.88 ns on 18 endpoints in `func` | r07 sign-off |
| hold, every mode and corner | 0 | -0.19 ns in `func`, -0.67 ns in `shift` | r07 sign-off |
| transform length | at most 5,300 cycles | 5,205 cycles | bench `workload` |
| latency, last sample in to last byte out | at most 6,500 cycles | 6,095 cycles | bench `workload` |
| latency spread | at most 1 cycle | 1 cycle | bench `workload` |
| dropped sweeps at 20 kHz | 0 | 0 | bench `workload` |
| BIST length | at most 6,000 cycles | 5,136 cycles | bench `bist` |
| bench on the final netlist | every run | pass | r07 sign-off `gatesim` |
| RTL coverage | 90% of lines and branches | 99.7% and 98.8% | `make bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 100% | `make bench` |
| utilization of the final layout | 53% | 53.0% | r07 sign-off |
| scan chains | 4, lengths within 5% | 1,387 to 1,388 flops, shift passes bit for bit | r07 final netlist, `scan_shift_sim.py` |
| no output unknown after reset | four-state simulation | pass | r07 final netlist, `xcheck_sim.py` |
| static IR drop | at most 3% per rail | 0.77% (9.2 mV) at 56.1 mW | r07 sign-off |
| DC current density | technology LEF | worst 20% of the limit | r07, `make em` |
| die | west pad row by 53% utilization | 1,976 x 3,046 um | r07 |
| DRC, LVS | clean | not finished | |

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the sign-off
command `signoff`, which the project needs and does not contain.

| command | what it does |
|---|---|
| `make test` | what CI runs: the bench through `signoff`, synthesis through placement, the early sign-off checks and the floorplan check |
| `make place` | synthesis and the project's stages up to the placed database |
| `make signoff` | every stage from a clean checkout, then the full sign-off run |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `python3 model/test_model.py` | the model's self-test |

Build results go to `build/`, which you can make a link to a cache folder.

## Documents

The documents in `doc/` are the *Coswig-DSP specification* (processing,
clocks, buffers, BIST, structure), the *Coswig-DSP interface* (ports, board
timing, SPI, registers, frame, resets), *Unit interfaces*, *Design review*,
*Coswig-DSP verification* (the bench runs), *Coswig-DSP timing constraints*
(by mode) and *Coswig-DSP floorplan* (pad ring, power grid, clocks). Run records and the
table of runs are in `runs/`.

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure. In short:

- Setup misses by 0.88 ns on the ADC FIFO's sample-enable fanout in `func`
  and `bist`, and hold misses by up to 0.19 ns into the sweep macros' data
  pins. The flow repairs timing once, with its own constraints and both
  corners in one session. An ECO round per mode on the routed database is
  the next step.
- Scan-shift hold misses by up to 0.67 ns along the chains, which the flow
  does not repair yet.
- Slew, capacitance and fanout misses, among them the `adc_clk` spine's
  taps driving 16 sinks.
- The locked routing limit counts the pad cells' own TopMetal2 links to
  their bond pads.
- The `rtl` comparison finds 338 registers that differ from the RTL where
  synthesis merged select registers, though `equiv` passes. The cause is
  not found yet.
- DRC and LVS did not finish within this pass.
- The tree stage's macro-clock check allows 0.5 ps of rounding. A run of an
  older tree script left one macro clock 46 ps late.
- The core width is derived from the synthesized area and is not frozen.
  RTL freeze has not been declared.
- The timing-driven mode of global placement aborts inside OpenROAD on this
  netlist (run record r02), so placement is wire-driven, with timing repair
  after legalization.
