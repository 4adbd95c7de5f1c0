# Mollet-CSUM

Mollet-CSUM (level `csum`) is the WCDMA downlink code-channel summer of the
baseband SoC. Each 3.84 Mcps chip period is 30 cycles of a 115.2 MHz core
clock, in which twelve lanes spread, weight and sum up to 288 code channels
onto eight carrier-antenna streams (four cell carriers on two antennas, STTD
on antenna 2), scramble each carrier with its primary scrambling code and
deliver one 16-bit I/Q chip per stream. It is built in IHP SG13G2 from about
59,000 standard cells and 11 SRAM macros, in a die of 2324.64 x 1462.86 um.

![routed layout of release 1.0](runs/release-1.0-layout.png)

The picture is the routed base of release 1.0: the west column with the
queue, pending and active memories and the scheduler's channels, the bus
column, the six context memories around three lane channels, and the east
region with the trees and the output.

## Release 1.0

Release 1.0 is the commit titled for it. Its design and flow are those of
commit 867fa87, on which the release run was made; later commits changed
records, documents and the name of the equivalence target. After the
release, the hand-off SDCs are written with their port delays resolved on
each layout, so that they no longer need sign-off's helper, and the ECO stage
checks the exceptions of the frozen check (run handoff-1). Neither changes a
layout. Release 1.0 ships two revisions. The base revision repeats the last
symbol when a channel's queue underruns. The ECO revision,
for use once the operator approves DTX, writes the zero symbol instead and
keeps a sticky underrun flag for each carrier in the `UNDERRUN` register
(`ID` revision 0x02). It is made by an ECO on the routed base database
(`make eco`), which changed 152 cells, kept every cell and place of the clock
tree (the four new flags joined existing leaves), and left the macros, the
pins and the outline as they were.

One `make signoff` on a fresh clone (run release-1.0) built both revisions
to GDS, ran `signoff run --record` on each and every own check, and ended in
**SIGNOFF PASS** for `csum` and for `csum-eco`. `signoff run --release` then
passed on both configurations. The figures below are those of that run.

| target | specification | base | ECO revision |
|---|---|---|---|
| setup slack, core 8.68 ns and ring 40 ns, both modes, slow corner, 5% OCV | >= 0 | +0.980 ns | +0.908 ns |
| hold slack, 50 ps, slow and fast corners | >= 0 | +0.089 ns | +0.089 ns |
| cycles per chip | 30 | 30 | 30 |
| strobe to output | at most 34 cycles | 33 | 33 |
| symbols per chip per lane pair | at least 1.0 | 1.0 | 1.0 |
| clock insertion delay, slow corner | at most 3.0 ns | 2.43 ns; memories 1.31 ns early | 2.43 ns |
| idle standard-cell power, slow and typical corners | at most 15% of full load | 11.78% and 11.76% | 11.80% and 11.78% |
| static drop, each rail, assumed 100 um TopMetal2 grid | at most 3% | 0.18% (2.11 mV) | 0.18% (2.11 mV) |
| die area (frozen outline) | at most 3,401,000 um2 | 3,400,623 um2 | 3,400,623 um2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 for pin access | same |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean |
| cells | at most 64,000; planned about 32,000, corrected to about 59,000 | 58,895 synthesized | 59,226 synthesized |
| cells changed by the ECO | at most 250 | | 152 (115 added, 37 removed) |
| equivalence | proven | placed and final netlists against the RTL | final netlist against the patched RTL |
| steady-state workload power, typical | | 85.8 mW, 17.3 mW of it in the memories | 85.8 mW |

Closed: timing, DRC, LVS, antennas, drop and power of both revisions; the
frozen outline (die area goal); idle power at the slow and typical corners;
the scheduler at 12 lanes and the 40-channel SF 4 load at every lane count;
the bench under 40 s with the stop-and-resume case inside; the ECO within
250 changed cells and proven equal to the patched RTL.

Open, in `signoff/pending` and the run records:

- At 14 to 20 lanes a burst of four SF 4 channels in every pair with the
  partner lanes taking sets at the same flip misses its refill deadline
  (worst -4.13 chips at 20 lanes); every code-tree-legal load schedules at
  every size, and the built 12 lanes schedule every load (record
  scheduler-lanes).
- The hand-off timing models leave out the clock-gating margins, the bounds
  between the two clocks and scan shift; `doc/integration.rst` says what the
  chip uses instead.
- Four mutants of the sign-off draw survive; `tb/README.rst` gives the reason
  for each.
- Global routing of the base leaves 75 overflowed tracks before detailed
  routing, 20 of them in the context column (run closure-1); detailed routing
  of both revisions ends clean.
- The ECO's edit generator finds its edits from random signatures, so its
  correctness rests on the equivalence check that `make eco` runs after it.

## Use

Tools needed: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD (pictures), Verilator, Yosys,
KLayout and Python 3 with NumPy. Everything builds into `build/`.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs, closing with a pass and fail count |
| `make signoff` | both revisions to GDS, `signoff run --record` on each, every own check, the hand-off views |
| `make synth` | synthesis into `build/synth` (`LANES=12` by default) |
| `make flow` | floorplan, scan, power grid, placement and repair into `build/flow` |
| `make gds` | clock tree, routing, fill and GDS of the base into `build/flow/final` |
| `make eco` | the ECO revision: `eco/rtl.patch` and `eco/tb.patch` on the routed base, into `build/eco`, proven equal to the patched RTL |
| `make handoff` | views of both revisions for chip integration, into `build/handoff` |
| `make flow-check`, `make eco-flow-check` | outline, utilization, keep-outs and scan chains of each revision |
| `make equivalence` | proves a netlist (`EQ_NETLIST`) equal to the RTL |
| `make xcheck`, `make eco-xcheck`, `make metal-xcheck` | four-state simulation: no output unknown after reset |
| `make scan-check`, `make eco-scan-check` | shifts a pattern through every scan chain |
| `make clock-check`, `make eco-clock-check` | insertion delay and skew at every corner and mode |
| `make power-check`, `make eco-power-check` | idle against full-load power at the slow and typical corners |
| `make lanes20` | the 40-channel SF 4 load at 20 lanes, chip by chip against the model |
| `make cell-units` | cells and flops by unit, as the specification's size table |
| `signoff run signoff/csum.toml` | sign-off of the base |
| `signoff run signoff/csum_eco.toml` | sign-off of the ECO revision (after `make eco`) |

`make check` runs the model's self-tests, the four-state checks of both
revisions, the scheduler model, the 20-lane load, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis, the flow through detailed
placement, the floorplan check, the scan shift check, equivalence of the
placed netlist with the RTL, and `signoff run --early` on the placed DEF.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the base, one module per file, listed in `rtl/files.f` |
| `eco/` | the ECO revision's RTL and testbench patches and its design file |
| `tb/` | self-checking testbench, written from the specification |
| `model/` | reference model, scheduler model and case generator (Python) |
| `tests/` | cases generated by the model, four-state, scan, power and lane-count benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout scripts, one per stage, and the ECO stage |
| `scripts/` | landing and sign-off drivers, the ECO's edit generator, helpers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run records, pictures and the recorded sign-off figures |
