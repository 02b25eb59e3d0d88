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

**The head is the base layout of the next release, not a release.** The RTL
and the testbench hold release 1.3's change: `REVISION` (`PARAMS[15:8]`,
0x14 for release 1.4, so `PARAMS` reads 0x00001408) is a top-level
parameter set by the define `PLCRX_REVISION` of `design.json`, from one tie
cell a bit (`rtl/revision_tie.sv`), and the testbenches check it against
their own define `PLCRX_EXPECTED_REVISION` (`make revision-tests` shows both
failing when the two differ). A later release changes the two defines and no file
of `tb/`. `make release-1.3` rebuilds release 1.3 from its commit (release
1.2's layout by its own flow, then the ECO) and checks its ECO DEF against
run 23's SHA-256, and `make release-1.3-proof` proves the RTL equal to
release 1.3's final netlist with the equivalence checker: all 1,094 compare
points decided, with test mode off and the 630 spare cells and the 40 gates
kept by attribute that drive nothing set aside by name (run 28,
`runs/28_revision_in_rtl.rst`). The layout is made with release 1.2's flow
and floorplan plus one stage, which plans 221 groups of 14 spare cells on the
placement and places them, fixed, before the clock tree, so that every
register lies within 100 um of a group (79.1 um at most), the reach that a
metal fix at an x1 register output needs (section 18.3 of the
specification). The spare flops stay off the clock tree and the scan chains,
which would cost about 3.2 mW on the free-running clock. The antenna stage
now puts its diodes at the violating pin, since diodes at a macro's origin
broke the slew limit on an SRAM data pin (run 29,
`runs/29_base_layout.rst`).

The base layout misses the logic power goal: 16.51 mW against at most
16.0 mW (releases 1.2 and 1.3: 14.72 mW), listed in `tb/pending`. The rise
is all in the `clk` tree. In the new placement the tree reaches the
demapper's pipeline gate (2,228 flops) 0.69 ns later than in release 1.2,
the tree builder delays every other gate to it with 88 more buffers on the
clock that never stops, and the ECO balance puts 445 clkbuf_16 on early
leaves against 219. Two changes of the balance were measured and gained at
most 0.11 mW, so the flow keeps release 1.2's. The power and area release
that follows lays the block out anew and must take the tree in hand. The
release run on a clean checkout of commit 8436528 (run 31,
`runs/31_release.rst`, `make signoff SIGNOFF_OPTIONS="--release -j 10"`, 53
minutes) failed on that goal alone: 32 checks of the sign-off command passed,
among them DRC, LVS, equiv, frozen and record, and every project part of the
target passed, `make release-1.3` and `make release-1.3-proof` among them.
The base layout is therefore not signed off. Its figures are the baseline of the next release (runs 29 and 30, setup
+0.172 ns, hold +0.096 ns, `clk` mean insertion 4.608 ns with 0.282 ns of
skew). `runs/signoff.csv` holds them, written by `signoff run --record` in a
run of its own (run 30), since a release run compares with the record.
The hand-off views in `views/` are the base layout's, release 1.3's are in
`views/release-1.3` and release 1.2's in `views/release-1.2`; the picture
above is of the base layout, and release 1.3's is `doc/layout_release_1_3.png`.

**Release 1.3 is commit b2675e0** and stays the released layout. It is signed off: its release run (run
24, `runs/24_release.rst`, `make signoff SIGNOFF_OPTIONS="--release -j 10"`
on a clean checkout, 90 minutes) gave SIGNOFF PASS for release 1.2's
configuration and for the ECO's (33 checks passed each), and every project
check of the target passed. The earlier candidates 4805719 (run 20) and
ed56426 (run 22) failed their release runs on the `equiv` item alone.
Release 1.3 added the `REVISION` field from one tie cell a bit, and 45
groups of 14 spare cells for later metal-only fixes, as an ECO on release
1.2's routed database: the patches in `eco/revision`, `make eco-revision`,
and the configuration `signoff/plcrx_lane_eco.toml`, all at b2675e0. The
head keeps the ECO stage and its scripts for the next change
(`ECO_NAME=NAME`, section 18.1), without those patches.
Section 18 of the specification describes the change, the revision cells,
the spare groups and the reach of a fix through them. The ECO keeps the old
logic of each changed register input and ORs the new term onto it (18
cells), and it carries one register input whose values are unchanged,
`u_rs_decoder.stage2_omega1[3]`'s, to the resynthesis's own gates (154
cells), since the `equiv` check could not decide release 1.2's gates of it
against the resynthesis's at its SAT conflict limit. With that, run 23
(`runs/23_carried_register.rst`) passed `equiv` and every other check of the
ECO configuration, the views once they had been rebuilt from its layout.
Setup is +0.612 ns and hold +0.064 ns (1.2: +0.613 and +0.063), with 959
cells added (630 of them spares), none moved or removed, and 735 nets
rerouted, and the clock trees keep release 1.2's arrivals.

The tests of release 1.3 were strengthened afterwards with its layout
unchanged (run 25, `runs/25_stronger_tests.rst`). The case `queue_order`
holds three complete blocks of other channels in the decoder queue while a
long payload is decoded, twice, and the testbench checks every block's first
byte against the order of section 10.1 of the specification, which now states
the block that each take picks. It catches the ECO's surviving mutant 109 and
the same change in release 1.2's draw. The twelve survivors of two more draws
(seeds 2 and 3) are answered in `make mutant-tests`, ten by unit testbenches
that fail on a patch that mirrors them and two by written arguments in
`tb/mutants.mk` (seed 2's 103, proved unobservable, and seed 3's 104, argued
from the reset minimum). `gate_idle_tb` builds its fault hooks only for its
bad cases again, and simulates in 13 to 17 s beside other runs (34 s with its
build in run 27), of its 120 s time-out. **The stronger tests are signed off at commit
e20e632**: its release run, run 27 (`runs/27_release.rst`, `make signoff
SIGNOFF_OPTIONS="--release -j 10"` on a clean checkout, 67 minutes), gave
SIGNOFF PASS for both configurations with release 1.3's layout (its final
DEFs equal those of run 24), and every project check of the target passed,
`make mutant-tests` and `make gate-idle-tests` among them. Run 26 had given
the same on ccc6ec0, whose target did not yet run `make gate-idle-tests`.
Release 1.3 is still b2675e0's layout.

**Release 1.2 is commit e2082d5** and replaces release 1.0 (commit de8f75d)
in the chip without a change to the floorplan, the function or the tests: the
outline, ports, pin shapes and pin order are those of 1.0's routed layout,
which sign-off rebuilds from 1.0's commit and compares (`make release-1.0`,
the `frozen` check), and the locked testbench and its latencies are unchanged.
Its release run (run 17, `make signoff SIGNOFF_OPTIONS="--release -j 10"` on a
clean checkout of e2082d5) gave SIGNOFF PASS with the release bars, and every
project check of the target passed. The layout draws 14.72 mW of logic power
on the workload against the goal of at most 16.0 mW (release 1.0: 19.75 mW,
release 1.1: 19.93 mW).

One target of this release that the sign-off command does not judge is
missed and listed in `tb/pending`:

- mean `clk` insertion at ss on sign-off's parasitics: 3.85 ns against at most
  3.5 ns (1.1: 3.59 ns, 1.0: 5.63 ns). Each clock gate stays one cell at the
  centre of its registers, since copies at the register groups put the tree
  between them on the free-running clock and cost 1.5 mW, and the tree behind
  the largest gate (2,228 flops) sets the depth to which the others are
  balanced. The skew over the `clk` flops, 0.281 ns, meets its 0.30 ns.

The figures below are those of release 1.2 (run 16, whose layout run 17
rebuilt byte for byte) unless they name a later run.

What changed from 1.1 to 1.2:

- every register but the eight synchronizer flops is behind a clock gate whose
  enable is high only while the register's value can change (8,946 of 8,954
  flops, 165 gates in the RTL against 132), and the input stage's and the
  Viterbi decoder's loosest enables were tightened (section 3.3 and 17 of the
  specification);
- the unit testbench `gate_idle_tb` holds every gate's enable low in idle
  stretches, its share of the workload's cycles under a ceiling and its test
  enable equal to `scan_en` (`make gate-idle-tests` shows it failing on six
  bad cases);
- each clock gate is one cell at the centre of its registers, and the ECO
  balance measures against the latest arrival and can move a late gate to an
  earlier net (section 3.4);
- the timing-driven placer's buffers on nets with over 1 ns of setup slack are
  removed, and `make layout-buffers` splits the layout's buffers by step and
  reason (13,565 cells and 2.65 mW against 17,980 and 3.16 mW);
- the hand-off views and the integration notes are renewed from the 1.2
  layout.

Release 1.1 (commit a95e304) rebuilt the `clk` tree of 1.0 and is not signed
off: it missed the logic power goal (19.93 mW), the mean insertion (3.59 ns)
and the skew (0.315 ns) targets. Release 1.0 stays commit de8f75d, whose
release run (run 12) gave SIGNOFF PASS with the release bars. The die is fixed
at the RTL freeze outline of 2783.0 x 1862.1 um in every release.

Closed: the RTL and its review findings (`doc/design_review.rst`), timing
closure at 78 MHz before any ECO round, the hand-off views and their checks,
the integration notes, and the latency table of section 13.1 of the
specification, whose every figure equals the specified one or, for the G3
frame, lies within its derived bound (`make latencies`).

Open points and weaknesses: the target above; the `hclk` flops arrive
0.03 ns later on the mean than in 1.1 (1.632 ns against 1.602 ns) and spread
over 0.205 ns against 0.102 ns, because the bridge's write data gate is no
longer copied; hold buffers rose from 683 to 1,130 (0.04 mW), and their nets
were not analysed; 7,179 layout buffers that no limit needs on their own are
left, since they are judged one at a time; branch coverage fell from 96.1% to
92.6%, because the false arm of a load condition inside a block that its own
gate clocks is reached only with the test enable; figures that pass through
the SRAM macros rest on their typical-only timing views and are estimates; the
DRC deck's density rules are not run, and the macros are black boxes to DRC and
LVS; three mutants survive in sign-off (within the bars): an `fe_ready` timing
of a dropped symbol's end that the interface leaves free (6), a constant bound
of the FFT's saturation that gives the same value at 32,767 (31), and
`hp_done` without reset, loaded from a flop that the reset clears while its
gate is open during reset (91), the last two argued, not proved; a G3 frame's
latency is specified as a bound, not an exact figure; `fe_ready` can stay low
up to 1,132 cycles (1,056 measured), beyond the 1,044 cycles that the
architecture gives for the transform alone; the RTL proof leaves 224 compare
points (products and sums that synthesis rebuilds) to random simulation, which
the `equiv` check and the proof of the placed netlist settle; the macros'
clock pins are not gated by their port selects, which would lower the macros'
modelled power but not the logic power. `flow/timing_summary.tcl` read the SDC before
the parasitics until run 21, so that its port paths took their reference
arrival from the unextracted clock tree; it now reads the parasitics first
and its worst paths equal sign-off's.

Open points of release 1.3: a fix through a spare
group that taps an x1 output needs the group within 100 um, which 44.2% of the
registers have (section 18.4 of the specification, 250 um holds for taps of x2
or stronger); a change of the minor number from 3 to 4 moves three tie nets;
40 gates that the RTL kept by attribute (16 of the input stage's prefix
adders and 24 of the Viterbi decoder's ACS adders, not 41 of the input stage
as written before run 28) drive nothing in both layouts, and the RTL of
release 1.4 no longer forms them (section 18.6 of the specification, `make
check` fails on a cell that drives nothing); the carried register input leaves one old gate without a
load. The top-level testbench has no case with a 6-repetition header on
channel 0 or 3, a short header block or a blanked sample that starts a cut
symbol, and the cases' decoding margin hides one wrong soft value in eight and
one-step metric or twiddle errors, so the survivors of the extra draws that
these show are caught by unit testbenches only; the queue order is not checked
in the runs with long byte-stream stalls; the twelve runs take 34 to 40 s of
the 40 s that the sign-off command asks (39.7 s in run 25, 34.2 s in run 27),
and more beside other work (43 to 56 s in CI). The ECO keeps the old logic of each changed register input and ORs the
new term onto it (18 cells), so its layout keeps release 1.2's clock figures
(`clk` mean 3.853 ns, skew 0.281 ns, runs 21 and 23); the first cone of 329
cells (run 19) had moved clock nets and made them 3.857 ns and 0.306 ns.

## Targets and results

The figures are those of the base layout (run 30, `signoff run
signoff/plcrx_lane.toml --record` on a clean clone) unless the last column
names another source. Release 1.2's figures (run 16) stand in parentheses.

| Target | Required | Measured | Source |
|---|---|---|---|
| clk at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | 12.82 ns (78 MHz) | setup slack +0.172 ns (1.2: +0.613 ns) | run 30 |
| hclk, 0.6 ns setup uncertainty | 20 ns (50 MHz) | met (worst slack is on clk) | run 30 |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps | >= 0 | +0.096 ns at the worst corner (1.2: +0.063 ns) | run 30 |
| Port budgets (5.1/5.8 ns front end and byte stream, 11/10 ns AHB, 10 ns scan) | as specified | sdc, constrained and clocks checks pass; clk port registers within 0.187 ns of the mean arrival | run 30 |
| Logic power on the workload (`logic_power_mw`) | <= 16.0 mW | **16.51 mW (missed, pending)**; 1.2 and 1.3: 14.72 mW, 1.1: 19.93 mW, 1.0: 19.75 mW | run 30 |
| clk mean insertion at ss (timing summary, sign-off's parasitics) | <= 3.5 ns | **4.608 ns (missed, pending)**; 1.2: 3.853 ns, 1.1: 3.587 ns, 1.0: 5.632 ns | run 30 |
| clk skew over the flops at ss | <= 0.30 ns | 0.282 ns (1.2: 0.281 ns) | run 30 |
| hclk insertion at ss, mean and skew | as in 1.1 (1.602 ns, 0.102 ns) | **2.196 ns, 0.130 ns (missed)**; 1.2: 1.632 ns, 0.205 ns | run 30 |
| Static IR drop, each rail | <= 3% | 0.47% (8.5 mV) | run 30 (estimate: SRAMs at 8 mW each) |
| Die area, the freeze outline | 5.17 to 5.19 mm2 | 5.1822 mm2 (2783.0 x 1862.1 um) | run 30 |
| Drop-in for 1.0: ports, pins, pin order, outline | equal to 1.0 | equal (`frozen` check against 1.0 rebuilt from de8f75d) | run 30 |
| Starting utilization | 45% | 45.0% at the freeze, 45.8% of the fixed core now | `make check` |
| Deinterleaver read address to ACS inputs | 5 cycles | 5 | `make latencies` (`deint_path_tb`) |
| 256-point FFT | <= 1,100 cycles, as specified | 1,033 (512-point 2,313) | `make latencies` (`fft_tb`) |
| AHB read and write | as section 11.1 of the specification derives | 8 to 9 `hclk` cycles | `make latencies` (`reset_sweep`) |
| G3 frame, last sample to last byte | 8,988 to 9,052 cycles (section 13.1) | 9,033 | `make latencies` (`workload`) |
| Sample rate, four FCC channels | >= 4.8 MS/s | 11.61 MS/s | bench `workload`, run 30 |
| Size | about 35,000 cells | 37,740 synthesized cells (`ACS_UNITS` = 8) | run 30 |
| Clock gating | throughout | 99.9% of the flops behind a gate (all but 8 synchronizer flops) | `make gating` |
| Clock gate enables low without work | every gate | 0 of 165 high in seven idle stretches | `gate_idle_tb` (`make unit`) |
| No 512x32 instance | none | none in the netlists and DEFs; a planted one fails sign-off | `scripts/check_no_512x32.py`, faults |
| Pins on the south edge in group and bit order | 166 pins | held | `make check`, `make views` |
| Scan | 8 chains, clk chains within 5% | 1266 to 1267 flops on clk, 87 on hclk; all continuous | `make scan` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0 antenna and router violations | run 30 |
| Coverage | 90% lines and branches | 99.2% lines, 92.7% branches | run 30 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95%, survivors 6, 31 and 91 (seeds 2 and 3 of release 1.3: every survivor answered in `make mutant-tests`) | run 30, run 25 |
| Decoder queue: the waiting header first, else completion order (section 10.1) | as specified | 14 blocks of `queue_order` in order; mutant 109 caught | run 25, `make mutant-tests` |
| `PARAMS[15:8]` | the release number of the design's define, 0x13 | 0x13 in every read of the top-level testbench and `ahb_bridge_tb`; unequal defines fail both, and a design at 0x14 fails sign-off's bench (fault) | `make revision-tests`, run 30 |
| Revision cells | one tie cell a bit, kept | 8 cells give 0x13 in the synthesized netlist, placement, final netlist and DEF | `scripts/check_revision.py` |
| RTL equal to release 1.3 | every compare point decided | 1,094 of 1,094 proved (spare cells and 40 unloaded kept gates set aside by name) | `make release-1.3-proof`, run 28 |
| Release 1.3 rebuilt | run 23's ECO DEF | equal SHA-256, and release 1.2's DEF equal to run 17's | `make release-1.3`, run 28 |
| Spare groups | every register within 100 um (x1 taps) | 221 groups of 14 cells, farthest register 79.1 um, mean 41.5 um | `make spare-check`, run 30 |
| ECO of release 1.3: no start cell moved, removed or resized | none | none; 959 cells added, 735 nets rerouted | run 23 |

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
without driving cells. `views/` holds the base layout's views, which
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
revision targets, runs every unit bench with the bad cases of the idle and
revision checks, the four-state reset check, the model tests and the tests of
the project's own checks, then
`signoff run signoff/plcrx_lane.toml --only lock,design,bench,mutants,coverage`.
A clean clone took 13.9 minutes in all on this machine (commit 626ec20, with
an empty HOME), and the bench's twelve runs gave no time note there. An
ECO named by `ECO_NAME` adds its own lock, design and bench checks.

`make signoff` rebuilds every stage from the checkout to GDS and runs the whole
sign-off and the project's own scripts, `make mutant-tests` among them (each
surviving mutant as a patch that its run must fail, with the run passing on
the RTL as it is), then rebuilds release 1.3 and proves the RTL against it;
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
