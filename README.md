# plcrx_lane

`plcrx_lane` is one receive lane of a substation data concentrator: the OFDM
demodulator and FEC decoder for G3-PLC (256-point FFT) and PRIME (512-point
FFT) on four coupling channels. Cyclic-prefix-stripped symbols enter from the
front end's timing block, and decoded bytes leave with a status for every
header and payload block. The block is built on sky130 (`sky130_fd_sc_hd`) with
ten SRAM macros of the current memory release (nine 256x32 and one 1024x8; the
withdrawn 512x32 macro is never used) and is closed at 78 MHz at the slow
corner.

![Layout](doc/layout.png)

The full sign-off of the layout of commit 33e35ca (run 07 in `runs/`) gives
**SIGNOFF PASS** in both modes, `func` and `shift`, at every corner, and the
project's own checks pass. The RTL is frozen from that commit on, with a die of
2783.0 x 1862.1 um (core 2762.8 x 1838.7 um) at 45% starting utilization;
after freeze an RTL change needs a reason from a report, a review or a failing
test.

Known weaknesses, not misses: the demapper's path from `sym_mod` to the 8PSK
projection is about 45 cell levels in one stage and closes only through the
routed-database ECO (it needs another pipeline stage at the next RTL change);
figures that pass through the SRAM macros rest on their typical-only timing
views and are estimates; the DRC deck's density rules are not run, and the
macros are black boxes to DRC and LVS.

## Targets and results

The figures come from the full sign-off of run 07 unless the last column names
another source.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | 12.82 ns (78 MHz) | setup slack +0.264 ns | run 07 |
| hclk, 0.6 ns setup uncertainty | 20 ns (50 MHz) | met (worst slack is on clk) | run 07 |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps | >= 0 | +0.414 ns (ss), +0.102 ns (ff) | run 07 |
| Scan shift at 20 MHz | met | setup +21.43 ns, hold +0.102 ns | run 07 |
| Port budgets (5.1/5.8 ns front end and byte stream, 11/10 ns AHB, 10 ns scan) | as specified | sdc, constrained and clocks checks pass; port registers within 0.14 ns of the mean arrival | run 07 |
| Static IR drop, each rail | <= 3% | 0.47% (8.5 mV) | run 07 (estimate: SRAMs at 8 mW each) |
| Starting utilization | 45% | 45.0% (48.5% after routing) | `make check`, run 07 |
| Deinterleaver read address to ACS inputs | 5 cycles | 5 (1, 4 and 6 repetitions) | `make unit` (`deint_path_tb`) |
| 256-point FFT | <= 1,100 cycles, as specified | 1,032 | `make unit` (`fft_tb`) |
| Sample rate, four FCC channels | >= 4.8 MS/s | 11.61 MS/s | bench `workload`, run 07 |
| Size | about 35,000 cells | 36,074 logic cells (`ACS_UNITS` = 8) | run 07 |
| No 512x32 instance | none | none in the netlists and DEFs | `scripts/check_no_512x32.py` |
| Pins on the south edge in group and bit order | 166 pins | held | `make check`, `make views` |
| Scan | 8 chains, clk chains within 5% | 1110 to 1111 flops on clk, 87 on hclk; all continuous | `make scan` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0 antenna and router violations | run 07 |
| Coverage | 90% lines and branches | 99.1% lines, 98.1% branches | run 07 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 85% | run 07 |

## Documents

- `doc/specification.rst`: the specification (datasheet), with the floorplan, clocking, register map and
  block formats.
- `doc/interface.rst`: what is seen at the ports and registers, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests and runs that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Build and test

The test command, which CI runs on a clean clone (`.ci/run`), is

    make ci

It synthesizes the design, takes it through floorplan, scan stitching and
placement, proves the placed netlist equal to the RTL, runs the early sign-off
on the placed DEF, holds the placed design to the floorplan and scan targets,
runs every unit bench, the four-state reset check, the model tests and the
tests of the project's own checks, and finally
`signoff run signoff/plcrx_lane.toml --only lock,design,bench,mutants,coverage`.

`make signoff` rebuilds every stage from the checkout to GDS and runs the whole
sign-off and the project's own scripts. `make views` builds the hand-off views.
Results go to `build/`, which may be a link to a cache folder.

The project needs the machine's `signoff` command (the project's sign-off),
the sky130A kit in `$PDK_ROOT`, Verilator, OpenROAD, KLayout, Python 3 with
numpy and pytest, and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`.
