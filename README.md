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

**Release 1.1 is the head of main with tag `v1.1`.** It replaces release 1.0 (commit de8f75d,
tag `v1.0`) in the chip without a change to the floorplan or the tests: the
outline, ports, pin shapes and pin order are those of 1.0's routed layout,
which sign-off rebuilds from 1.0's commit and compares (`make release-1.0`, the
`frozen` check), and the RTL, testbench and test stimulus are those of 1.0.
**Release 1.1 is not signed off.** Its last full sign-off (run 14,
`make signoff SIGNOFF_OPTIONS="--record -j 14"`) gives SIGNOFF OPEN, with three
targets of this release missed and listed in `tb/pending`:

- logic power on the workload (the specification's goal `logic_power_mw`):
  19.93 mW against at most 16.0 mW (1.0: 19.75 mW). The free-running part of
  the `clk` tree and the 490 free-running flops draw most of what is left, and
  only gating those registers in the RTL removes it (`runs/13_clock_tree.rst`);
- mean `clk` insertion at ss on sign-off's parasitics: 3.59 ns against at most
  3.5 ns (1.0: 5.63 ns);
- `clk` skew over the flops at ss: 0.32 ns against at most 0.30 ns (1.0: 0.56 ns).

Every other check of the sign-off command and every project check passes. The
release run (run 15: `make signoff SIGNOFF_OPTIONS="--release -j 10"` on a
clean checkout of `v1.1`) gives SIGNOFF FAIL on the logic power goal alone,
since the release bars count a pending item as failed.
The picture above is of the 1.1 layout.

What changed from 1.0 to 1.1, all in the layout flow:

- every local group of a clock gate's registers (at most 400 within 500 um) has
  its own copy of the gate at its centre, 232 gates from the RTL's 132;
- the `clk` tree is built of inverters and large buffers with a 0.18 ns leaf
  slew, 1,347 cells and 11 levels against 1,814 and 16;
- the ECO rounds extract the layout as sign-off does and delay the early `clk`
  leaves (180 buffers);
- sign-off's tool time-outs are doubled, so that the RTL proof finishes
  (228 compare points left to random runs, 503 in 1.0);
- `make power-breakdown` splits sign-off's power by class and unit.

The changes are described in section 3.4 of the specification and in runs 13
and 14; the hand-off views and the integration notes are renewed from the 1.1
layout. Setup slack rose from +0.080 to +0.403 ns and hold buffers fell
from 1,572 to 683.

Release 1.0 stays commit de8f75d, whose release run (run 12) gave SIGNOFF PASS
with the release bars. The die is fixed at the RTL freeze outline of
2783.0 x 1862.1 um in both releases.

Closed: the RTL and its review findings (`doc/design_review.rst`), timing
closure at 78 MHz before any ECO round, the hand-off views and their checks,
the integration notes, and the latency table of section 13.1 of the
specification, whose every figure equals the specified one or, for the G3
frame, lies within its derived bound (`make latencies`).

Open points and weaknesses: the three targets above; figures that pass through
the SRAM macros rest on their typical-only timing views and are estimates; the
DRC deck's density rules are not run, and the macros are black boxes to DRC and
LVS; three mutants survive in sign-off (within the bars): an `fe_ready` timing
that the interface leaves free (28), and two that are argued, not proved, to be
unable to change an output (91, 108; the unit bench of the RS decoder catches
108); a G3 frame's latency is specified as a bound, not an exact figure;
`fe_ready` can stay low up to 1,132 cycles (1,056 measured), beyond the 1,044
cycles that the architecture gives for the transform alone; the RTL proof
leaves 228 compare points (products and sums that synthesis rebuilds) to
random simulation, which the `equiv` check and the proof of the placed netlist
settle; the macros' clock pins are not gated by their port selects, which would
lower the macros' modelled power but not the logic power.

## Targets and results

The figures come from run 14 (`make signoff SIGNOFF_OPTIONS="--record -j 14"`
on the release 1.1 layout) unless the last column names another source.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | 12.82 ns (78 MHz) | setup slack +0.403 ns, before any ECO round +0.55 ns | run 14 |
| hclk, 0.6 ns setup uncertainty | 20 ns (50 MHz) | met (worst slack is on clk) | run 14 |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps | >= 0 | +0.336 ns (ss), +0.060 ns (ff) | run 14 |
| Scan shift at 20 MHz | met | setup +20.79 ns, hold +0.060 ns | run 14 |
| Port budgets (5.1/5.8 ns front end and byte stream, 11/10 ns AHB, 10 ns scan) | as specified | sdc, constrained and clocks checks pass; port registers within 0.11 ns of the mean arrival | run 14 |
| clk mean insertion at ss (timing summary, sign-off's parasitics) | <= 3.5 ns | **3.587 ns (missed, pending)**; 1.0: 5.632 ns | run 14 |
| clk skew over the flops at ss | <= 0.30 ns | **0.315 ns (missed, pending)**; 1.0: 0.560 ns | run 14 |
| Logic power on the workload (`logic_power_mw`) | <= 16.0 mW | **19.93 mW (missed, pending)**; 1.0: 19.75 mW | run 14 |
| Static IR drop, each rail | <= 3% | 0.48% (8.6 mV) | run 14 (estimate: SRAMs at 8 mW each) |
| Die area, the freeze outline | 5.17 to 5.19 mm2 | 5.1822 mm2 (2783.0 x 1862.1 um) | run 14 |
| Drop-in for 1.0: ports, pins, pin order, outline | equal to 1.0 | equal (`frozen` check against 1.0 rebuilt from de8f75d) | run 14 |
| Starting utilization | 45% | 45.0% at the freeze, 45.9% of the fixed core now | `make check` |
| Deinterleaver read address to ACS inputs | 5 cycles | 5 | `make latencies` (`deint_path_tb`) |
| 256-point FFT | <= 1,100 cycles, as specified | 1,033 (512-point 2,313) | `make latencies` (`fft_tb`) |
| AHB read and write | as section 11.1 of the specification derives | 8 to 9 `hclk` cycles | `make latencies` (`reset_sweep`) |
| G3 frame, last sample to last byte | 8,988 to 9,052 cycles (section 13.1) | 9,033 | `make latencies` (`workload`) |
| Sample rate, four FCC channels | >= 4.8 MS/s | 11.61 MS/s | bench `workload`, run 14 |
| Size | about 35,000 cells | 38,150 synthesized cells (`ACS_UNITS` = 8) | run 14 |
| Clock gating | throughout | 94.4% of the flops behind a gate | `make gating` |
| No 512x32 instance | none | none in the netlists and DEFs; a planted one fails sign-off | `scripts/check_no_512x32.py`, faults |
| Pins on the south edge in group and bit order | 166 pins | held | `make check`, `make views` |
| Scan | 8 chains, clk chains within 5% | 1266 to 1267 flops on clk, 87 on hclk; all continuous | `make scan` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0 antenna and router violations | run 14 |
| Coverage | 90% lines and branches | 99.2% lines, 96.1% branches | run 14 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | run 14 |

## Hand-off views

`make views` builds every hand-off view from the routed layout into
`build/views`, and checks them (`scripts/check_views.py`, with 17 faulty
copies that it must reject):

| View | File | Committed |
|---|---|---|
| Routed GDS | `plcrx_lane.gds` | no |
| Abstract LEF, pins in the agreed order | `plcrx_lane.lef` | `views/` |
| Liberty, mode `func`, ss_100C_1v60 and ff_n40C_1v95 | `plcrx_lane_func_ss_100C_1v60.lib`, `plcrx_lane_func_ff_n40C_1v95.lib` | `views/` |
| Liberty, mode `shift`, ss_100C_1v60 and ff_n40C_1v95 | `plcrx_lane_shift_ss_100C_1v60.lib`, `plcrx_lane_shift_ff_n40C_1v95.lib` | `views/` |
| Final netlist | `plcrx_lane.v` | no |
| SPEF at maximum and minimum RC | `plcrx_lane_ss_100C_1v60.spef`, `plcrx_lane_ff_n40C_1v95.spef` | no |
| SDC of each mode | `plcrx_lane_func.sdc`, `plcrx_lane_shift.sdc` | no |

Each model is written in a session with its one corner loaded, from the SDC
without driving cells. The committed views are generated files (their headers
and `views/README.rst` name the generator); sign-off holds them equal to a
rebuild, and `make views-commit` renews them after a layout change.
`doc/integration.rst` describes the block as the chip sees it: views, outline
and pins, power hook-up, clocks, resets, scan and the run-time edits to the
SRAM views.

## Documents

- `doc/specification.rst`: the specification (datasheet), with the floorplan, clocking, register map and
  block formats.
- `doc/interface.rst`: what is seen at the ports and registers, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests and runs that cover them.
- `doc/integration.rst`: the integration notes (views, outline and pins, power, clocks, resets, scan).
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
sign-off and the project's own scripts; with
`SIGNOFF_OPTIONS=--release` on a clean checkout it is the release run, and with
`SIGNOFF_OPTIONS=--record` it renews `runs/signoff.csv`. `make views` builds the hand-off views.
Results go to `build/`, which may be a link to a cache folder.

The project needs the machine's `signoff` command (the project's sign-off),
the sky130A kit in `$PDK_ROOT`, Verilator, OpenROAD, KLayout, Python 3 with
numpy and pytest, and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`.
