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

**Status: not signed off.** The chip is synthesized at its final `TAPS`
and placed on its floorplan with all nine macros and 73 pads, and the bench
passes with coverage and mutants. The clock tree, routing, the GDS and the
full sign-off run are not finished. See *What is open* below.

## Targets and results

Figures come from the run named beside them. Bench figures are from the
RTL; the placement figures rest on placement parasitics and ideal clocks,
so they are estimates until the routed design is signed off.

| target | limit | result | run |
|---|---|---|---|
| core clock at the slow corner | 8.695 ns (115 MHz) | core-clock WNS -0.37 ns after placement (estimate) | r05 |
| transform length | at most 5,300 cycles | 5,205 cycles | bench `workload` |
| latency, last sample in to last byte out | at most 6,500 cycles | 6,095 cycles | bench `workload` |
| latency spread | at most 1 cycle | 1 cycle | bench `workload` |
| dropped sweeps at 20 kHz | 0 | 0 | bench `workload` |
| BIST length | at most 6,000 cycles | 5,136 cycles | bench `bist` |
| RTL coverage | 90% of lines and branches | 99.7% and 98.8% | `make bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 100% | `make bench` |
| utilization of the final layout | 53% | 51.3% after placement, before the tree | r05 |
| scan chains | 4, lengths within 5% | 4 chains of 1,386 to 1,387 flops | r05 |
| die | west pad row by 53% utilization | 1,976 x 3,046 um | r05 |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, sign-off timing in every mode | clean | not run | |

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

- Clock tree, routing, GDS: the back-end stages (`make cts route finish gds`)
  are drafts. On the r07 placement the tree met setup and hold with
  estimated parasitics, global routing had no overflow, and detailed
  routing did not finish within this pass. The macro-clock check of the
  tree stage fails on `u_core.u_fft.u_buffer3_bank0.u_macro`, whose clock
  arrives 46 ps after its read registers' (the plan allows only early).
- The full `signoff run` (gate-level simulation, equivalence, timing in
  every mode and corner, power, IR drop, DRC, LVS) has not run, so no
  check beyond `lock`, `design`, `bench`, `coverage`, `mutants` and the
  early checks has a result yet.
- The project's own checks (`make scan-sim xcheck em`) ran only on
  placed netlists, not on a final one. On r07 the unknown-output
  simulation passed (no output unknown over 5 us after reset). The
  current-density check read 106% on one Metal1 rail of the r05 layout,
  with the tool's default activity at the typical corner (an estimate,
  not the workload's power).
- The core width is derived from the synthesized area and is not frozen.
  RTL freeze has not been declared.
- The timing-driven mode of global placement aborts inside OpenROAD on
  this netlist (run record r02), so placement is wire-driven with
  timing repair after legalization.
