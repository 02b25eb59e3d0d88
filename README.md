# plcrx_lane

| Release | Commit | Sign-off run | Verdict | Logic power | Setup slack at ss | Cell area |
|---|---|---|---|---|---|---|
| 1.0 | de8f75d | run 12 | SIGNOFF PASS | 19.75 mW | +0.080 ns | 602,204 um2 |
| 1.1 | a95e304 | run 14 | not signed off (power goal, insertion and skew missed) | 19.93 mW | +0.403 ns | 615,918 um2 |
| 1.2 | e2082d5 | run 17 | SIGNOFF PASS | 14.72 mW | +0.613 ns | 603,440 um2 |
| 1.3 | b2675e0 | run 24 | SIGNOFF PASS | 14.72 mW | +0.612 ns | 610,952 um2 |
| base layout, not a release | 8436528 | run 31 | SIGNOFF FAIL (logic power goal) | 16.51 mW | +0.172 ns | 633,972 um2 |
| 1.4 | 0dfdf20 | run 34 | SIGNOFF PASS | 13.62 mW | +0.160 ns | 582,456 um2 |
| 1.4, checks renewed (same layout) | e5ebc91 | run 37 | SIGNOFF PASS | 13.62 mW | +0.160 ns | 582,456 um2 |

`plcrx_lane` is one receive lane of a substation data concentrator: the OFDM
demodulator and FEC decoder for G3-PLC (256-point FFT) and PRIME (512-point
FFT) on four coupling channels. Cyclic-prefix-stripped symbols enter from the
front end's timing block, and decoded bytes leave with a status for every
header and payload block. The block is built on sky130 (`sky130_fd_sc_hd`) with
ten SRAM macros of the current memory release (nine 256x32 and one 1024x8; the
withdrawn 512x32 macro is never used) and is closed at 78 MHz at the slow
corner.

![Layout](doc/layout.png)

**Release 1.4** is a power and area release of the block that replaces
release 1.3 in the chip: the same ports, pins, pin order, outline and
function, with `REVISION` (`PARAMS[15:8]`) at 0x14, so `PARAMS` reads
0x00001408. **Release 1.4 is commit 0dfdf20** and is signed off: its release run on a
clean checkout (run 34, `runs/34_release.rst`, `make signoff
SIGNOFF_OPTIONS="--release -j 10"`, 52 minutes) gave SIGNOFF PASS, 33 checks
with the release bars and the record equal to run 33's, and every project
part of the target passed, `make release-1.3` and `make release-1.3-proof`
among them. The later commits hold records and documents, and move the
layout tool's own repair options into `tools/layout_hooks.tcl`, which gives
the same final DEF. Its figures come from the layout of commit
a936f67, which the later commits leave unchanged (run 33,
`runs/33_release_1_4_layout.rst`, `signoff run --record` on a clean clone).
Against the base layout of the RTL (runs 29 to 31) and release 1.3:

- logic power on the workload 13.62 mW against the goal of at most 14.0 mW
  (base layout 16.51 mW, release 1.3 14.72 mW), cell area 582,456 um2
  against at most 615,000 um2, spare groups included (633,972 um2), and
  setup slack +0.160 ns against at least 0.15 ns (+0.172 ns);
- the `clk` tree is built by the plan of section 3.4 of the specification:
  the branches behind the 165 clock gates first, each padded right behind its
  gate to the deepest branch of its clock, then the free-running part to
  gates of equal depth, the macros' clock pins on delay cells from the
  nearest gate, and an ECO balance by pads behind whole early branches. The
  free-running parts draw 2.12 mW (base layout 4.09 mW, release 1.2
  2.78 mW) and the balance 0.03 mW (1.06 and 0.23 mW);
- the timing repair changes only the cells of failing paths, the placer
  keeps none of its own repair buffers, and hold is padded only where it
  misses: 9,101 layout buffers (16,797), of which 2,731 no limit needs
  (7,905), and 169 hold buffers (2,168);
- the RTL no longer forms the 40 gates that it kept by attribute without a
  reader (section 18.6), and `make check` fails on any cell that drives
  nothing;
- 201 spare groups of 14 cells, every register within 77.1 um of one;
- `make release-1.3-proof` proves the RTL with release 1.3's number
  (`PLCRX_REVISION` at 8'h13) equal to release 1.3's final netlist, so
  release 1.4 changes no function but the number.

The run records: run 32 (`runs/32_clock_tree_trials.rst`) measured the
base tree's causes, tried remedies at the tree stage and on four trial
layouts and then wrote the plan of section 3.4 of the specification, run 33 laid out
release 1.4 and renewed `runs/signoff.csv`, and run 34
(`runs/34_release.rst`) is its release run on a clean checkout.

Commit e5ebc91 renews two checks of release 1.4 without changing its layout,
and its release run on a clean checkout (run 37, `runs/37_release.rst`)
gave SIGNOFF PASS with every project part passed and the same final DEF
(MD5 3197ba51). `make signoff` now runs the scan shift simulation through
every chain of the final database, which is handed off, and not of the
placed one; copies of the final netlist with a chain cut, bypassed or
inverted fail it. The timing summary holds the SRAM address and mask pins
to 0.10 ns, which they meet at 62 to 74 ps at ss (run 35). The run before
it (run 36, on afe8fd2) failed only on sign-off's faults check, whose patch
of the 512x32 fault no longer applied to the sign-off configuration.

Open in release 1.4, listed in `tb/pending`:

- `clk` mean insertion at ss on sign-off's parasitics: 4.312 ns against at
  most 3.5 ns (base layout 4.608 ns, release 1.2 3.853 ns). The deepest
  gated branch, behind the demapper's pipeline gate (2,228 flops over 1.8 by
  0.7 mm), sets the depth of all, and the free part needs about 1.8 ns to
  reach the gates from the south pin. Copies of the widest gates and a
  single pass without the builder's balance were measured and did not
  help (runs 32 and 33). The skew, 0.279 ns, meets 0.30 ns.
- `hclk` mean insertion at ss: 1.664 ns against at most 1.65 ns (base
  layout 2.196 ns), since the bridge's port registers stand at their pins
  and its deepest branches need two levels; larger clusters and shorter pads
  did not lower it (run 33). The skew, 0.116 ns, meets 0.21 ns.
- `tool:` the SRAM address and mask pins, which no cell brings under their
  view's 40 ps, are listed for sign-off, which then holds them to the SDC's
  limit. The timer's `set_max_transition` takes no pins (STA-0100), so that
  limit can only be the design-wide 0.5 ns, and a drift of these pins up to
  0.5 ns would pass sign-off. `make timing-summary`, which `make signoff`
  runs, holds them to 0.10 ns in its place.

Other weaknesses: the setup slack lies 10 ps over its goal, on a scan
input path through a hold delay cell; sign-off's mutant draw has a new
survivor (4) in the rewritten ACS compare, which `make survivor-tests` now
catches with a bench of its own; the macro chains and pads are aimed on
placement estimates, and the hold margin at ff is the flow's 0.05 ns.

**Release 1.3 is commit b2675e0.** Its release run (run 24,
`runs/24_release.rst`, on a clean checkout) gave SIGNOFF PASS for release
1.2's configuration and for the ECO's. It added the `REVISION` field from
one tie cell a bit and 45 groups of 14 spare cells as an ECO on release
1.2's routed database (the patches in `eco/revision`, `make eco-revision`
and `signoff/plcrx_lane_eco.toml`, all at b2675e0). The head keeps the ECO
stage and its scripts for the next change (`ECO_NAME=NAME`, section 18.1 of
the specification). `make release-1.3` rebuilds release 1.3 from its commit
(release 1.2's layout by its own flow, then the ECO) and checks its ECO DEF
against run 23's SHA-256. The stronger tests of run 25 were signed off with
its layout at commit e20e632 (run 27). Its views stand in
`views/release-1.3`, and its picture is `doc/layout_release_1_3.png`.

**Release 1.2 is commit e2082d5** (run 17, SIGNOFF PASS). It replaced
release 1.0 without a change to the floorplan, the function or the tests,
put every register but eight synchronizer flops behind a clock gate of its
own enable, and built each gate as one cell at the centre of its registers.
Release 1.1 (commit a95e304) rebuilt the `clk` tree of 1.0 and is not
signed off. Release 1.0 is commit de8f75d (run 12, SIGNOFF PASS). The die is
fixed at the RTL freeze outline of 2783.0 x 1862.1 um in every release.

Closed in earlier releases and kept: the RTL and its review findings
(`doc/design_review.rst`), the hand-off views and their checks, the
integration notes, and the latency table of section 13.1 of the
specification, whose every figure equals the specified one or, for the G3
frame, lies within its derived bound (`make latencies`).

Older open points, unchanged: the top-level testbench has no case with a
6-repetition header on channel 0 or 3, a short header block or a blanked
sample that starts a cut symbol, and the cases' decoding margin hides one
wrong soft value in eight; sign-off's survivors 6, 31 and 91 are answered by
arguments and unit benches (`make mutant-tests`); a change of the minor
number moves three tie nets; figures that pass through the SRAM macros rest
on their typical-only timing views and are estimates; the DRC deck's
density rules are not run, and the macros are black boxes to DRC and LVS;
the RTL proof leaves 224 compare points to random simulation, which the
`equiv` check and the proof of the placed netlist settle; `fe_ready` can
stay low up to 1,132 cycles, beyond the 1,044 cycles that the architecture
gives for the transform alone, and longer while the sequencer stalls
(section 8 of the specification); the bench takes 53 to 58 s on a loaded
machine against a note at 40 s. The run table is `runs/runs.rst`.

## Targets and results

The figures are those of release 1.4's layout (run 33, `signoff run
signoff/plcrx_lane.toml --record` on a clean clone of a936f67) unless the
last column names another source. The base layout's figures (run 30) stand
in parentheses.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | 12.82 ns (78 MHz) | met | run 33 |
| Setup slack at ss (`setup_slack_ns`) | >= 0.15 ns | +0.160 ns (+0.172 ns; 1.2: +0.613 ns) | run 33 |
| hclk, 0.6 ns setup uncertainty | 20 ns (50 MHz) | met (worst slack is on clk) | run 33 |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps | >= 0 | +0.051 ns at the worst corner (+0.096 ns) | run 33 |
| Port budgets (5.1/5.8 ns front end and byte stream, 11/10 ns AHB, 10 ns scan) | as specified | sdc, constrained and clocks checks pass; clk port registers within 0.148 ns of each other | run 33 |
| Logic power on the workload (`logic_power_mw`) | <= 14.0 mW | 13.62 mW (16.51 mW; 1.2 and 1.3: 14.72 mW, 1.0: 19.75 mW) | run 33 |
| Cell area with the spare groups (`cell_area_um2`) | <= 615,000 um2 | 582,456 um2 (633,972 um2) | run 33 |
| clk mean insertion at ss (timing summary, sign-off's parasitics) | <= 3.5 ns | **4.312 ns (missed, pending)** (4.608 ns; 1.2: 3.853 ns) | run 33 |
| clk skew over the flops at ss | <= 0.30 ns | 0.279 ns (0.282 ns) | run 33 |
| hclk mean insertion and skew at ss | <= 1.65 ns, <= 0.21 ns | **1.664 ns (missed, pending)**, 0.116 ns (2.196 ns, 0.130 ns) | run 33 |
| Clock tree power on the free clock and in the balance | at most release 1.2's (2.78 mW, 0.23 mW) | 2.12 mW, 0.03 mW (4.09 mW, 1.06 mW) | run 33 |
| Hold buffers | <= 1,130 | 169 (2,168) | run 33 |
| Static IR drop, each rail | <= 3% | VPWR 0.46% (8.26 mV), VGND 0.47% (8.50 mV) | run 37 (estimate: SRAMs at 8 mW each) |
| Die area, the freeze outline | 5.17 to 5.19 mm2 | 5.1822 mm2 (2783.0 x 1862.1 um) | run 33 |
| Drop-in for 1.0: ports, pins, pin order, outline | equal to 1.0 | checked by `frozen` against 1.0 rebuilt from de8f75d | run 34 |
| Deinterleaver read address to ACS inputs | 5 cycles | 5 | `make latencies` (`deint_path_tb`) |
| 256-point FFT | <= 1,100 cycles, as specified | 1,033 (512-point 2,313) | `make latencies` (`fft_tb`) |
| AHB read and write | as section 11.1 of the specification derives | 8 to 9 `hclk` cycles | `make latencies` (`reset_sweep`) |
| G3 frame, last sample to last byte | 8,988 to 9,052 cycles (section 13.1) | 9,033 | `make latencies` (`workload`) |
| Sample rate, four FCC channels | >= 4.8 MS/s | 11.61 MS/s | bench `workload`, run 33 |
| Size | about 35,000 cells | 37,956 synthesized cells (`ACS_UNITS` = 8) | run 33 |
| Clock gating | throughout | 99.9% of the flops behind a gate (all but 8 synchronizer flops) | `make gating` |
| Clock gate enables low without work | every gate | 0 of 165 high in seven idle stretches | `gate_idle_tb` (`make unit`) |
| No 512x32 instance | none | none in the netlists and DEFs; a planted one fails sign-off | `scripts/check_no_512x32.py`, faults |
| Pins on the south edge in group and bit order | 166 pins | held | `make check`, `make views` |
| Scan | 8 chains, clk chains within 5% | 1266 to 1267 flops on clk, 87 on hclk, in the final netlist; all continuous and none inverts, and copies with a chain cut, bypassed or inverted fail | `make scan-inverted` in `make signoff`, run 37 |
| SRAM address and mask pin slew at ss | 40 ps in the view, which no cell meets; held to 0.10 ns | 62 to 74 ps at the 172 driven pins (28 to 33 ps at ff) | timing summary, run 37 |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0 antenna and router violations | run 33 |
| Coverage | 90% lines and branches | coverage check passes | run 33 |
| Mutants | 85% of 30, 70% of 20 in control | mutants check passes; survivors 4, 6, 31 and 91 (4 caught by `make survivor-tests`) | run 33 |
| `PARAMS[15:8]` | the release number of the design's define, 0x14 | 0x14 in the top-level testbench and `ahb_bridge_tb`; unequal defines fail both, and a design left at 0x13 fails sign-off's bench (fault) | `make revision-tests`, run 33 |
| Revision cells | one tie cell a bit, kept | 8 cells give 0x14 in the synthesized netlist, placement, final netlist and DEF | `scripts/check_revision.py` |
| RTL with release 1.3's number equal to release 1.3 | every compare point decided | 1,094 of 1,094 proved (spare cells and 40 unloaded kept gates of release 1.3 set aside by name) | `make release-1.3-proof` |
| Release 1.3 rebuilt | run 23's ECO DEF | equal SHA-256, and release 1.2's DEF equal to run 17's | `make release-1.3` |
| Cells that drive nothing | none | none in the synthesized netlist (42 before) | `make check` (`scripts/unloaded_cells.py`) |
| Spare groups | every register within 100 um (x1 taps) | 201 groups of 14 cells, farthest register 77.1 um, mean 41.6 um | `make spare-check`, run 33 |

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
without driving cells. `views/` holds release 1.4's views, which
sign-off holds to a rebuild, and `views/release-1.3` and `views/release-1.2`
those of the releases, as their release runs signed them off. The committed views are generated files (their headers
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
placement, places the spare groups and shows their check failing on four bad
copies, proves the placed netlist equal to the RTL, runs the early sign-off
on the placed DEF, holds the placed design to the floorplan, scan and
revision targets and to no cell that drives nothing, runs every unit bench
with the bad cases of the idle and revision checks, the ACS compare bench on
the RTL and on sign-off's surviving mutant 4 (`make survivor-tests`), the
four-state reset check, the model tests and the tests of the project's own
checks, then
`signoff run signoff/plcrx_lane.toml --only lock,design,bench,mutants,coverage`.
A clean clone took 20.8 minutes in all on this machine (commit 7bb36c0, with
an empty HOME), and the bench's twelve runs took 47 s there, over the 40 s
at which sign-off writes a note. An
ECO named by `ECO_NAME` adds its own lock, design and bench checks.

`make signoff` rebuilds every stage from the checkout to GDS and runs the whole
sign-off and the project's own scripts, the scan shift simulation through
every chain of the final database, `make mutant-tests` and `make
survivor-tests` among them (each surviving mutant as a patch that its run
must fail, with the run passing on the RTL as it is), then rebuilds release
1.3 and proves the RTL with release 1.3's number against it;
with `SIGNOFF_OPTIONS=--release` on a clean checkout it is the release run.
`signoff run signoff/plcrx_lane.toml --record` renews `runs/signoff.csv`, in a
run of its own, since a release run compares with the record. Release 1.0 is
rebuilt by `make release-1.0` and release 1.3 (with release 1.2 on the way) by
`make release-1.3`, each from its own commit in `build/`. `make views` builds the hand-off views.
Results go to `build/`, which may be a link to a cache folder.

The project needs the machine's `signoff` command (the project's sign-off),
the sky130A kit in `$PDK_ROOT`, Verilator, OpenROAD, KLayout, Python 3 with
numpy, pandas and pytest, and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`.
