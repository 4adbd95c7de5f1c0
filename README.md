# Mollet-CSUM

Mollet-CSUM (level `csum`) is the WCDMA downlink code-channel summer of the
baseband SoC. Each 3.84 Mcps chip period is 30 cycles of a 115.2 MHz core
clock, in which twelve lanes spread, weight and sum up to 288 code channels
onto eight carrier-antenna streams (four cell carriers on two antennas, STTD
on antenna 2), scramble each carrier with its primary scrambling code and
deliver one 16-bit I/Q chip per stream. It is built in IHP SG13G2 from about
59,000 standard cells, 750 spare gates and flops and 11 SRAM macros, in a die of
2324.64 x 1462.86 um. The same RTL also builds `csum16`, a 16-lane cell
with the 13 SRAMs that the requirements plan (section *Derivative csum16*).
Release 1.3 ships all five revisions, three of `csum` and two of `csum16`,
from one sign-off run.

![routed base of release 1.3, spare clusters in yellow](runs/release-1.3-layout.png)

The picture is the routed base of release 1.3 (run release-1.3): the west
column with the queue, pending and active memories and the scheduler's
channels, the bus column, the six context memories around three lane
channels, and the east region with the trees and the output. The 55 spare
clusters are drawn in yellow.

## Release 1.3

Release 1.3 is the commit titled for it. Its design and flow are those of
commit 9d618f3, on which the release run release-1.3 was made. One `make
signoff` on a fresh clone beside the working copy, with an empty build
folder and an empty home folder (188 min), built the five revisions to
GDS, ran `signoff run --record` on each, every own check and the hand-off
views, and ended in **SIGNOFF PASS** for `csum`, `csum-eco`, `csum-metal`,
`csum16` and `csum16-eco`, with the lock check passing on each. `signoff run
--release` then passed on all five configurations, with the lock check
passing in each.

The release changes the three 12-lane revisions. Their scheduler now serves
new refill reads of 4-chip slots ahead of input words and ring accesses, as
`csum16` always did, because the order of releases 1.1 and 1.2 misses a
code-tree-legal burst of 4-chip refills while the symbol port runs at full
rate (design review finding 45). The run `sf4_port_packed` then
`sf4_port_spread`, in all three 12-lane sign-off lists, failed at chip 1,280
on release 1.2's RTL (run order12-fail) and passes now. The 12-lane RTL was
frozen again at commit fcc1a77 (specification, *Floorplan*), and the three
layouts were rebuilt in the frozen outline by the same scripts. Their
abstracts keep release 1.1's size, pins and obstructions (runs lef12 and
release-1.3), so the chip keeps its floorplan. `csum16` and `csum16-eco` are
those of release 1.2, byte for byte in synthesis, DEF and netlist (runs
order12-netlist and order12-eco).

The 12-lane revisions share one outline, one pin placement and one clock
tree.

| revision | `ID` | on a queue underrun | made by |
|---|---|---|---|
| base | 0x4353_0C11 | the symbol in use is repeated | the flow, with a designed set of spare cells |
| ECO | 0x4353_0C12 | the zero symbol is sent, and the carrier's sticky flag in `UNDERRUN` is set | `make eco`, an ECO on the routed base |
| metal | 0x4353_0C13 | as the ECO revision, but the flag is set only while the carrier is requested and, from the mask sample to the frame start, sampled | `make metal`, a metal-only change of the ECO revision's layout on spare cells |

`ID` bits 7:4 read 1 in these revisions and 0 in those of release 1.1 and
1.2, so that software can tell the refill orders apart. Each `ID` bit comes
from a tie cell with its opposite beside it. The ECO revision sets its value
by moving tie readers, and the metal revision by moving one tie connection,
with no spare gate. The base carries 750 spare gates and flops in 55 clusters
placed after global placement over the logic regions, denser beside the
register block and the context write paths. The specification's floorplan
section derives the set. The metal revision uses 18 of them and changes no
cell, fill included: only wires and vias on Metal2 to Metal5 differ from the
ECO revision.

The figures below are those of run release-1.3.

| target | specification | base | ECO revision | metal revision |
|---|---|---|---|---|
| setup slack, core 8.68 ns and ring 40 ns, both modes, slow corner, 5% OCV | >= 0 | +0.561 ns | +0.729 ns | +0.196 ns |
| hold slack, 50 ps, slow and fast corners | >= 0 | +0.081 ns | +0.081 ns | +0.081 ns |
| cycles per chip | 30 | 30 | 30 | 30 |
| strobe to output | at most 34 cycles | 33 | 33 | 33 |
| symbols per chip per lane pair | at least 1.0 | 1.0 | 1.0 | 1.0 |
| clock insertion delay, slow corner | at most 3.0 ns | 2.329 ns; memories 1.17 ns early | 2.351 ns | 2.353 ns |
| idle standard-cell power, slow and typical corners | at most 15% of full load | 12.56% and 12.56% | 12.59% and 12.58% | 12.59% and 12.59% |
| static drop, each rail, assumed 100 um TopMetal2 grid | at most 3% | 0.16% (1.94 mV) | 0.16% (1.94 mV) | 0.16% (1.94 mV) |
| die area (frozen outline) | at most 3,401,000 um2 | 3,400,623 um2 | 3,400,623 um2 | 3,400,623 um2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 for pin access | same | same |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean | clean |
| cells | at most 64,000; planned about 32,000, corrected to about 59,000 | 59,204 synthesized | 59,399 synthesized | 63,379 in the synthesis limited to the spares' functions |
| cells changed | ECO at most 250; metal revision none | | 197 (154 added, 43 removed) | 0; 18 spares rewired, 67 nets rerouted |
| base layers, ports, clock tree, pins, outline kept (frozen check) | | | clock tree gains the four flags | every base layer, with no exception |
| equivalence | proven | placed and final netlists against the RTL | final netlist against the patched RTL | final netlist against the twice-patched RTL |
| steady-state workload power, typical | | 87.09 mW, 17.28 mW of it in the memories | 87.14 mW | 87.16 mW |

Closed in release 1.3: the 12-lane refill order, with the burst of 4-chip
refills kept while the symbol port runs at full rate; `ID` from tie cells,
set in the ECO and metal revisions without a spare gate; the three 12-lane
revisions rebuilt, signed off and released in the frozen outline with
release 1.1's abstract; `csum16` released again unchanged. From release 1.1
and 1.2 stay closed: timing, DRC, LVS, antennas, drop and power of every
revision; the underrun ECO within 250 changed cells; the metal revision in
metal only, proven equal to its RTL; self-contained hand-off SDCs for every
revision and mode; the lock check inside the release record.

Open at release 1.3, in `signoff/pending` and the run records (what has closed since is in *After release 1.3* below):

- Bursts of 31 SF 8 or 62 SF 16 codes beside running SF 512 partners, legal
  loads, miss their flip by 1.13 and 9.13 chips in every build while the
  symbol port runs at full rate, because input words still go ahead of
  refills of 8-chip and longer slots (`scheduler_worst_cases`,
  `scheduler_worst_cases16`, record scheduler-review). The RTL of both
  builds fails the same chips with the same late refills, packed and spread
  over all pairs (runs partner-bursts and partner-spread, made after the
  release run). Every legal load keeps its deadline once taken words are at
  least 8 cycles apart, which the interface asks of the coder. The
  arbiter change that would keep every load (one word per 8 cycles while a
  refill waits) is not made, since it would change `csum16`'s netlist and the
  frozen 12-lane RTL.
- Beyond the code trees, four SF 4 channels in every pair with partner takes
  miss their flip from 14 lanes on (`scheduler_all_sizes`).
- The metal revision's rule is wider than first asked for. A carrier
  requested off before the mask sample and on again after it would still
  flag its last underruns, so from the sample to the frame start the flag
  also needs the sampled bit (design review, metal revision). A request
  withdrawn before the sample, or written off after it, leaves a carrier on
  the air whose underruns set no flag; fixing that takes a flop per carrier,
  which a metal-only change cannot add. The interface states both outcomes.
- The rebuilt base's route estimate overflows by 105 tracks, against 5 in
  release 1.1, mostly in the east region. Detailed routing is clean (run
  order12-place). The metal revision's setup slack is +0.196 ns, on paths
  from `bist_en` to the `UNDERRUN` flags, and its change leaves 4 cells of
  the ECO's flag logic without loads, which only a respin can remove (run
  order12-metal).
- The hand-off SDCs carry one reference pin a clock for all corners, where
  sign-off picks one a corner; port slacks differed by up to 0.076 ns in run
  handoff-1. The timing models leave out the clock-gating margins, the
  bounds between the two clocks and scan shift; `doc/integration.rst` says
  what the chip uses instead.
- Mutants 16, 24, 98 and 101 of the 12-lane draws survive, with reasons in
  `tb/README.rst`.
- Test cases that the review of the refill order asks for and that are
  still not written (design review, rows 50 to 57): an arbiter assertion
  that no input or ring grant is given while a 4-chip refill read is
  eligible, which needs a change of the frozen RTL; the refill-late case of
  `csum16` beyond the code trees; a ring access that reaches the core while
  an earlier write still waits; the partner loads at other lane counts and
  the packed SF 4 load at full port rate; the ring at the model's rate of
  one access in 47 cycles, which the bench's ring master cannot reach.
- The edit generators of both changes find their edits from random
  signatures, so their correctness rests on the equivalence checks that
  `make eco` and `make metal` run after them. Both equivalence checks leave
  the unused spare flops, which only scan data pins read, out of their copy
  of the netlist.
- The kit's antenna deck in the stricter form that counts a driver joined
  only on a higher metal, and the density rules, were not run.

## Derivative csum16

`csum16` is the 16-lane build of the same RTL with the 13 memories that the
requirements plan: 8 lane pairs, 384 channel slots, eight context memories,
three queues, the pending and the active memory, in a die of 2538.24 x
1595.16 um. Its top `rtl/csum16.sv` instantiates `csum` with 16 lanes and an
identification word read from pairs of tie cells; `make TOP=csum16 ...` builds
it in `build/csum16`. It ships as a base (`ID` 0x4353_1001) and an ECO
revision (0x4353_1002) made by `make TOP=csum16 eco` on the routed base with
the released underrun patches.

![routed csum16](runs/csum16-layout.png)

| target | specification | csum16 | csum16-eco |
|---|---|---|---|
| setup slack, core 8.68 ns and ring 40 ns, both modes, slow corner, 5% OCV | >= 0 | +0.877 ns | +0.774 ns |
| hold slack, 50 ps, slow and fast corners | >= 0 | +0.069 ns | +0.054 ns |
| cycles per chip | 30 | 30 | 30 |
| strobe to output | at most 34 cycles | 33 | 33 |
| symbols per chip per lane pair | at least 1.0 | 1.0 | 1.0 |
| clock insertion delay, slow corner | at most 3.0 ns | 2.517 ns; memories 1.06 ns early | 2.543 ns |
| idle standard-cell power, slow and typical corners | at most 15% of full load | 10.75% and 10.73% | 10.77% and 10.75% |
| static drop, each rail, assumed 100 um TopMetal2 grid | at most 3% | 0.21% (2.55 mV) | 0.21% (2.55 mV) |
| die area (frozen at RTL freeze) | at most 4,049,000 um2 | 4,048,899 um2 | 4,048,899 um2 |
| starting utilization, aspect | 46%, near 1.6:1 | 45.5% (46.2% with spares), 1.601:1 | same outline |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 for pin access | same |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean |
| cells | at most 148,000; planned about 74,000 | 73,853 synthesized | 73,862 synthesized |
| cells changed | ECO at most 250 | | 166 (120 added, 46 removed), estimated at 166 to 221 |
| equivalence | proven | synthesis and final netlist against the RTL | final netlist against the patched RTL |
| steady-state workload power, typical | | 110.35 mW, 23.39 mW of it in the memories | 110.40 mW |

The figures are those of run release-1.3 (runs/release-1.3.rst), equal to
those of release 1.2 and of run derivative-1, which first built the
derivative. Both sign-offs ended in **SIGNOFF PASS** (29 and 30 checks), the
goal on the die area included, and `signoff run --release` passed on both.

Closed for `csum16`: the specification of the derivative and its review
(findings 39 to 49), the outline frozen at RTL freeze and held to its goal in
the limits, the scheduler guarantee at 16 lanes for the 4-chip bursts with the
symbol port at full rate (refills of 4-chip slots go first), the 16-lane bench
and reference model with the legal worst cases, every spreading factor in
every pair, the phase bit of every context slot re-armed at both phases, BIST
of the 13 memories and the resets at their minimum length, SIGNOFF PASS and
`--release` of both revisions with every own check, the ECO within 250 cells
and proven equal to the patched RTL, the hand-off views of both.

Open for `csum16` at release 1.3:

- The SF 8 and SF 16 partner bursts with the symbol port at full rate miss
  their flips at 16 lanes as at 12 (`scheduler_worst_cases16`, see the open
  items of release 1.3 above).
- Mutants 14, 17 and 99 of the 16-lane draw survive in both revisions, with
  reasons in `tb/README.rst` (none reachable by a short run). The runs
  `rearm_odd` and `rearm_even` move a lane of every context slot to the other
  phase, so the phase bit of any slot held at either value fails them.
- The frame-start pair of runs (`carrier`, `resume`) runs outside the
  sign-off list (`make bench16-sim`), because the list would exceed 40 s.
- Beyond the code trees, four SF 4 channels in every pair with partner takes
  (32 channels) miss their flip by 4 cycles at 16 lanes (`scheduler_all_sizes`).

## After release 1.3: the paced symbol port

Release 1.3 kept every code-tree-legal load only if the coder left 8 cycles
between taken words. With a sender that holds `sym_valid` high, 31 SF 8 or
62 SF 16 codes beside running SF 512 partners missed their flips by 1.13 and
9.13 chips in every build. The commits after the release make the block
pace its own port, and every revision's layout is rebuilt on that RTL. They
are not released yet: release 1.4 needs its release run (below).

![route estimate of the rebuilt 12-lane base, 4 tracks of overflow](runs/paced-base-congestion.png)

The map is the route estimate of the 12-lane base on the paced port (run
paced-base): memories grey, soft blockages blue, the few overflowing gcell
edges yellow. Release 1.3's map (runs/order12-place-congestion.png) showed
105 tracks, most of them east of the middle pair of context memories.

- **RTL** (frozen again at c17ecca). After a taken word `sym_ready` stays
  low so that taken words are at least 8 cycles apart at every lane count;
  the arbiter's priority list is unchanged and `sym_ready` is still a flop
  output. `ID` bits 7:4 read 2 in every build (0x4353_0C21, 0C22, 0C23 and
  0x4353_1021, 1022), and the unused constant `ID` branch is gone.
- **Model** (run scheduler-paced). The scheduler model paces its port as the
  RTL does, and `--lanes 12`, `--lanes 16` and the port sweep keep every
  legal load with the sender at full rate (0.87 chips or more), also at 14,
  18 and 20 lanes. The rows `scheduler_worst_cases` and
  `scheduler_worst_cases16` have left `signoff/pending`. Paced at 7 cycles
  with `sym_valid` held high, the port loses the SF 8 partner loads alone, by
  0.13 chips (`--pacing-sweep`, run pace-seven).
- **Bench** (runs paced-cases, paced-checks, behind-bound). Every full-rate
  partner case, packed and spread, with the new `sf4_partners_full`,
  `sf4_packed_full` and `sf4_spread_full`, passes in the extra lists of all
  five revisions, where release 1.3's RTL fails the SF 8 and SF 16 loads at
  chip 1,536. Three checks guard the arbiter: `port_spacing` at the pins in
  every bench build, and `fitting_refill_hold` and `behind_longer_refill`
  (at most 2 accesses while a 4-chip request waits behind a longer refill,
  the model's count) bound into the scheduler in the simulator's runs; each
  fails on a broken copy of the RTL (`make broken-rtl`). The reset run
  takes the first word after every core reset at edge 517 and the next one 8
  edges later. The SF 8 partner load with a sender 7 cycles apart
  (`sf8_partners_spaced7`) passes in every revision and fails at chip 1,536
  on copies of the RTL paced at 7 and 6 cycles (run pace-seven).
- **Layout** (run paced-base). Release 1.3's route overflow came from wires
  that crossed the full east region without need, not from new cells. The
  flow now routes the refill broadcast through the bus column at 12 lanes,
  gives the registers without a reset tie cells in groups, keeps scan and
  reset trees within memory bands, fences the west memories' capture
  registers at their pins and thins the rail via stacks between the context
  memories. The 12-lane route estimate overflows by 4 tracks (105 in
  release 1.3, 5 in release 1.1), `csum16`'s by 33 (82 on the same RTL with
  release 1.3's flow).
- **Interfaces.** The interface states the port's pacing and figures, the
  integration notes say the coder needs no spacing from release 1.4 on, and
  the sender rule stays for the released `ID` values. The hand-off SDC and
  SPEF of each corner now match sign-off's reference pins and extraction,
  and `make handoff-compare` holds every port slack within 0.001 ns of
  sign-off's (run handoff-2).

The rebuilt revisions pass sign-off's slack and electrical steps, and the
derived ones its frozen check (run paced-signoff, working copy at commit
66b1d7c, not recorded):

| figure | `csum` | `csum-eco` | `csum-metal` | `csum16` | `csum16-eco` |
|---|---|---|---|---|---|
| setup slack, slow corner (ns) | +1.189 | +1.117 | +0.398 | +0.643 | +0.642 |
| hold slack (ns) | +0.057 | +0.050 | +0.050 | +0.089 | +0.089 |
| route estimate overflow (tracks) | 4 | | | 33 | |
| cells changed | | 172 (at most 250) | none, 31 spares | | 155 (at most 250) |
| abstract against the released one | size, pins and obstructions equal | | | size, pins and obstructions equal | |

Full sign-off runs of `csum` and `csum16` (not recorded) passed 28 checks
each, DRC, LVS, drop, power, bench, coverage, mutants and the die-area goal
included, and failed only `record`, which compares the new layouts with
release 1.3's recorded figures (setup +1.189 against +0.561 ns, and +0.643
against +0.877 ns). The release run records them anew. The full run of
`csum-eco` passed 26 checks and was stopped before DRC, mutants, goals and
record ended. Those of `csum-metal` and `csum16-eco` were stopped for lack
of memory after their first checks, and the own clock, power and hand-off checks were not run
on these layouts (run paced-signoff).

Open before release 1.4:

- The release run itself: one `make signoff` of the five revisions on a
  fresh clone, then `signoff run --release` on each, about five hours.
- `csum16`'s route estimate still overflows by 33 tracks, 22 of them in its
  bus column, and the new flow rules cost it 0.39 ns of setup slack against
  the same RTL with release 1.3's flow (+1.031 ns). The 12-lane base's hold
  slack is +0.057 ns, against +0.081 ns in release 1.3.
- `fitting_refill_hold` and `behind_longer_refill` run only in the
  simulator's runs, since sign-off's bench may not reach inside the design.
  In 5 of 19 cases compared, the RTL's schedule departs from the model's at a
  ring access, so there the bound of 2 rests on the model's count alone (run
  behind-bound).
- The ring at one access in 47 cycles and an access that reaches the core
  while a cut write still waits (design review rows 50 and 54).
- `scheduler_all_sizes` stays open for loads beyond the code trees.

## Earlier releases

Release 1.2 is the commit titled for it (design and flow of commit 5b83e7d,
run release-1.2). It shipped the 12-lane revisions of release 1.1 unchanged
and `csum16` and `csum16-eco` as they are now. Release 1.1 is the commit
titled for it (design and flow of commit 0d5d657, run release-1.1). The
12-lane revisions of both read 0 in `ID` bits 7:4 and serve input words
ahead of refills of 4-chip slots, and the interface holds their coder to
taken words at least 10 cycles apart.

## Use

Tools needed: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD (pictures), Verilator, Yosys,
KLayout and Python 3 with NumPy. Everything builds into `build/`.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs, closing with a pass and fail count |
| `make signoff` | all five revisions (`csum`, `csum-eco`, `csum-metal`, `csum16`, `csum16-eco`) to GDS, `signoff run --record` on each, every own check, the hand-off views |
| `make synth` | synthesis into `build/synth` (`LANES=12` by default) |
| `make flow` | floorplan, scan, power grid, placement and repair into `build/flow` |
| `make gds` | clock tree, routing, fill and GDS of the base into `build/flow/final`, with the spare report in `build/flow/reports/spares.txt` |
| `make spares-image` | picture of the routed base with the spare clusters highlighted |
| `make eco` | the ECO revision: `eco/rtl.patch` and `eco/tb.patch` on the routed base, into `build/eco`, proven equal to the patched RTL |
| `make metal` | the metal revision: `eco/metal_rtl.patch` and `eco/metal_tb.patch` on top of the ECO patches, built on spare cells of the ECO revision's layout, into `build/metal`, proven equal to the twice-patched RTL |
| `make handoff`, `make handoff-metal` | views of the base and ECO revisions, and of the metal revision, for chip integration, into `build/handoff` |
| `make flow-check`, `make eco-flow-check`, `make metal-flow-check` | outline, utilization, keep-outs, spare places and scan chains of each revision |
| `make equivalence` | proves a netlist (`EQ_NETLIST`) equal to the RTL |
| `make xcheck`, `make eco-xcheck`, `make metal-xcheck` | four-state simulation: no output unknown after reset |
| `make scan-check`, `make eco-scan-check`, `make metal-scan-check` | shifts a pattern through every scan chain |
| `make clock-check`, `make eco-clock-check`, `make metal-clock-check` | insertion delay and skew at every corner and mode |
| `make power-check`, `make eco-power-check`, `make metal-power-check` | idle against full-load power at the slow and typical corners |
| `make lanes20` | the 40-channel SF 4 load at 20 lanes, chip by chip against the model |
| `make bench16-sim` | the frame-start runs of the bench on `csum16`, the 16-lane build, which its sign-off list leaves out |
| `make bench-extra`, `make bench16-extra`, `make bench-eco-extra`, `make bench-metal-extra`, `make bench16-eco-extra` | the runs beside the sign-off lists (partner loads packed and spread, paced and at full port rate, ring resets during a held write, the ECO's arm lead) of each of the five revisions, from `tb/extra_runs.txt`, `tb/extra_runs16.txt` and `tb/extra_runs_eco.txt` |
| `make bench-checks`, `make bench-eco-checks` | the sign-off lists in the simulator with the arbiter checks bound into the scheduler (`TOP=csum16` for the 16-lane list) |
| `make broken-rtl` | each bench check on a copy of the RTL that breaks it, from `tests/broken/runs.txt`; passes only where the run fails on that check |
| `make handoff-compare`, `make handoff-eco-compare`, `make handoff-metal-compare` | the hand-off views' port slacks against sign-off's reports, at every corner and mode, within `HANDOFF_TOLERANCE` (0.001 ns) |
| `make cell-units` | cells, flops and area by unit, as the specification's size tables |
| `make TOP=csum16 TARGET` | any target above for the 16-lane derivative, in `build/csum16` (`synth`, `flow`, `gds`, `eco`, `handoff`, `flow-check`, `eco-flow-check`, `xcheck`, `eco-xcheck`, `scan-check`, `eco-scan-check`, `clock-check`, `eco-clock-check`, `power-check`, `eco-power-check`) |
| `signoff run signoff/csum.toml` | sign-off of the base |
| `signoff run signoff/csum_eco.toml` | sign-off of the ECO revision (after `make eco`) |
| `signoff run signoff/csum_metal.toml` | sign-off of the metal revision (after `make metal`) |
| `signoff run signoff/csum16.toml`, `signoff/csum16_eco.toml` | sign-off of the derivative and its ECO revision (after `make TOP=csum16 gds` and `make TOP=csum16 eco`) |

`make check` runs the model's self-tests, the four-state checks of the three
revisions, the scheduler model with its comparison of the partner cases at
12 and 16 lanes, the 20-lane load, `signoff run --only
lock,design,bench,coverage,mutants`, the runs beside the sign-off lists of
all five revisions, the sign-off lists with the arbiter checks bound (12 and
16 lanes, ECO revision), the broken-RTL runs, the bench of `csum16`
(`signoff run signoff/csum16.toml --only design,bench` and `make
bench16-sim`), synthesis, the flow through detailed placement, the
floorplan check, the scan shift check, equivalence of the placed netlist
with the RTL, and `signoff run --early` on the placed DEF, then for `csum16`
the four-state check, the flow through detailed placement, the floorplan
check, equivalence of the placed netlist and `signoff run --early`.
`make signoff` also runs the full-rate partner cases at 14, 18 and 20 lanes
and the hand-off comparison of every revision.

A release run is made in a fresh clone beside the working copy, so that
sign-off's lock check finds the locked limits there: `make signoff` in the
clone, then `signoff run signoff/NAME.toml --release` for each configuration,
and the clone's `runs/signoff.csv` is committed. Each release is the commit
titled for it and was built from that commit by its release run. The
12-lane layouts of release 1.2 equal those of release 1.1 (run netlist12),
and those of release 1.3 equal the layouts of runs order12-place,
order12-eco and order12-metal (run release-1.3).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the base, one module per file, listed in `rtl/files.f`, and the 16-lane top listed in `rtl/csum16.f` |
| `designs/` | the design description of `csum16` for sign-off |
| `eco/` | the RTL and testbench patches of the ECO and metal revisions, their generators and design files |
| `tb/` | self-checking testbench, written from the specification |
| `model/` | reference model, scheduler model and case generator (Python) |
| `tests/` | cases generated by the model, four-state, scan, power and lane-count benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout scripts, one per stage, the spare stage, the ECO stage and the metal-only stage |
| `scripts/` | landing and sign-off drivers, the edit generators of the ECO and metal revisions, helpers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run records, pictures and the recorded sign-off figures |
