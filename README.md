# Mollet-CSUM

Mollet-CSUM (level `csum`) is the WCDMA downlink code-channel summer of the
baseband SoC. Each 3.84 Mcps chip period is 30 cycles of a 115.2 MHz core
clock, in which twelve lanes spread, weight and sum up to 288 code channels
onto eight carrier-antenna streams (four cell carriers on two antennas, STTD
on antenna 2), scramble each carrier with its primary scrambling code and
deliver one 16-bit I/Q chip per stream. It is built in IHP SG13G2 from about
59,000 standard cells, 765 spare gates and flops and 11 SRAM macros, in a die of
2324.64 x 1462.86 um. The same RTL also builds `csum16`, a 16-lane cell
with the 13 SRAMs that the requirements plan (section *Derivative csum16*).
Release 1.4.1 is the last release and ships all five revisions, the three
of `csum` and the two of `csum16`, signed off and released from one
sign-off run. Main mends two faults of its RTL, and its five layouts, built
again in their frozen outlines, are signed off but not released (section
*Main after release 1.4.1*).

![routed base of run mends-signoff, spare clusters in yellow](runs/mends-signoff-layout.png)

The picture is the routed base of main (run mends-signoff): the west
column with the queue, pending and active memories and the scheduler's
channels, the bus column, the six context memories around three lane
channels, and the east region with the trees and the output. The 55 spare
clusters are drawn in yellow.

## Release 1.4.1

Release 1.4.1 is the commit titled for it. Its design and flow are those of
commit 3081ac2, on which the release run release-1.4.1 was made. One `make
signoff` on a fresh clone beside the working copy, with an empty build
folder and an empty home folder (228 min), built the five revisions to
GDS, ran `signoff run --record` on each, every own check and the hand-off
views. It ended in **SIGNOFF PASS** for `csum`, `csum-eco`, `csum-metal`,
`csum16` and `csum16-eco`, with the lock check passing on each, and `signoff
run --release` then passed on all five, with the lock check passing in
each. The layouts, the hand-off views and every figure are those of release
1.4, byte for byte apart from the time stamps in the GDS and SPEF files. The
one difference from release 1.4 is in the testbench: its handshake check lets
the sender withdraw a waiting word while `core_rst_n` is low (commit
7361d8c), which the interface allows. The old check had failed `csum16-eco`
in release 1.4's sign-off, so release 1.4.1 adds that revision to the four
that release 1.4 shipped.

### Release 1.4

Release 1.4 is the commit titled for it. Its design and flow are those of
commit 2bb352e, on which the release run release-1.4 was made. One `make
signoff` on a fresh clone beside the working copy, with an empty build
folder and an empty home folder (250 min), built the five revisions to
GDS, ran `signoff run --record` on each, every own check and the hand-off
views. It ended in **SIGNOFF PASS** for `csum`, `csum-eco`, `csum-metal` and
`csum16`, with the lock check passing on each, and `signoff run --release`
then passed on these four configurations, with the lock check passing in
each. `csum16-eco` ended in SIGNOFF FAIL and is not part of the release: 29
checks passed, and its gate-level runs failed run `flags` in the
testbench's handshake check (see *Derivative csum16*).

The release paces the symbol port in the block. Release 1.3 kept every
code-tree-legal load only if the coder left 8 cycles between taken words:
with a sender that held `sym_valid` high, 31 SF 8 or 62 SF 16 codes beside
running SF 512 partners missed their flips by 1.13 and 9.13 chips in every
build. Now `sym_ready` stays low after each taken word, so that taken words
are at least 8 cycles apart at every lane count, and a coder may hold
`sym_valid` high. `sym_ready` is still a flop output and the arbiter's
priority list is unchanged. The RTL of every build was frozen again at
commit c17ecca (specification, *Floorplan*), and all five layouts were
rebuilt in their frozen outlines by the same scripts. The abstracts keep
the size, pins and obstructions of release 1.1 at 12 lanes and release 1.2
at 16 (run release-1.4), so the chip keeps its floorplan.

| symbol port, sender holding `sym_valid` high | 12 lanes | 16 lanes |
|---|---|---|
| least spacing of taken words | 8 cycles | 8 cycles |
| longest wait of an offered word | 53 cycles (60 with the ring at full rate) | 53 cycles (60) |
| fewest words taken in any 120 cycles | 9 (8 with the ring at full rate) | 9 (8) |
| fill of every queue after a core reset | 324.2 chips | 426.6 chips |

The port figures come from the scheduler model paced as the RTL is (run
scheduler-paced), and those with the ring at full rate from the model whose
ring accesses fall on the RTL's edges, as the worst of 16 phases of the ring
clock (run ring-timing, after release 1.4.1, which raised the wait from 57
to 60 cycles). The interface gives them under *Symbol port*.

The 12-lane revisions share one outline, one pin placement and one clock
tree.

| revision | `ID` | on a queue underrun | made by |
|---|---|---|---|
| base | 0x4353_0C21 | the symbol in use is repeated | the flow, with a designed set of spare cells |
| ECO | 0x4353_0C22 | the zero symbol is sent, and the carrier's sticky flag in `UNDERRUN` is set | `make eco`, an ECO on the routed base |
| metal | 0x4353_0C23 | as the ECO revision, but the flag is set only while the carrier is requested and, from the mask sample to the frame start, sampled | `make metal`, a metal-only change of the ECO revision's layout on spare cells |

`ID` bits 7:4 read 2 in every revision of release 1.4, 1 in the 12-lane
revisions of release 1.3 and 0 before, so that software can tell the port
pacing and refill orders apart. Each `ID` bit comes from a tie cell with its
opposite beside it. The ECO revision sets its value by moving tie readers,
and the metal revision by moving one tie connection, with no spare gate.
The base carries 738 spare gates and flops in 53 clusters placed after
global placement over the logic regions, denser beside the register block
and the context write paths. The specification's floorplan section derives
the set. The metal revision uses 31 of them and changes no cell, fill
included: only wires and vias on Metal2 to Metal5 differ from the ECO
revision.

The figures below are those of run release-1.4, which run release-1.4.1
gave again figure for figure.

| target | specification | base | ECO revision | metal revision |
|---|---|---|---|---|
| setup slack, core 8.68 ns and ring 40 ns, both modes, slow corner, 5% OCV | >= 0 | +1.189 ns | +1.117 ns | +0.398 ns |
| hold slack, 50 ps, slow and fast corners | >= 0 | +0.057 ns | +0.050 ns | +0.050 ns |
| cycles per chip | 30 | 30 | 30 | 30 |
| strobe to output | at most 34 cycles | 33 | 33 | 33 |
| symbols per chip per lane pair | at least 1.0 | 1.0 | 1.0 | 1.0 |
| every code-tree-legal load, sender holding `sym_valid` high | kept | kept (model 0.87 chips; bench, every full-rate case) | kept | kept |
| clock insertion delay, slow corner | at most 3.0 ns | 2.502 ns; memories 1.19 ns early | 2.501 ns | 2.502 ns |
| idle standard-cell power, slow and typical corners | at most 15% of full load | 12.63% and 12.62% | 12.65% and 12.65% | 12.65% and 12.65% |
| static drop, each rail, assumed 100 um TopMetal2 grid | at most 3% | 0.40% (4.79 mV) | 0.40% (4.79 mV) | 0.40% (4.79 mV) |
| die area (frozen outline) | at most 3,401,000 um2 | 3,400,623 um2 | 3,400,623 um2 | 3,400,623 um2 |
| route estimate overflow | none planned | 4 tracks | | |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 for pin access | same | same |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean | clean |
| cells | at most 64,000; planned about 32,000, corrected to about 59,000 | 59,187 synthesized | 59,412 synthesized | 63,395 in the synthesis limited to the spares' functions |
| cells changed | ECO at most 250; metal revision none | | 172 (129 added, 43 removed) | 0; 31 spares used, 112 nets rerouted |
| base layers, ports, clock tree, pins, outline kept (frozen check) | | | clock tree gains the four flags | every base layer, with no exception |
| equivalence | proven | placed netlist against the RTL (own check), final netlist against the synthesized one (sign-off) | final netlist against the patched RTL | final netlist against the twice-patched RTL |
| steady-state workload power, typical | | 85.61 mW, 17.27 mW of it in the memories | 85.65 mW | 85.69 mW |

Closed in release 1.4: every code-tree-legal load with the sender holding
`sym_valid` high, in the model at 12 to 20 lanes and in every revision's
bench (the pending rows `scheduler_worst_cases` and
`scheduler_worst_cases16` are gone); the port's pacing stated in the
interface; `ID` bits 7:4 reading 2 in every build; the five revisions
rebuilt in their frozen outlines with their released abstracts, four of
them signed off and released; the 12-lane route estimate down from 105 tracks of
overflow to 4 (release 1.1: 5); hand-off views with sign-off's reference
pin and extraction at each corner. From earlier releases stay closed:
timing, DRC, LVS, antennas, drop and power of every revision; the underrun
ECO within 250 changed cells; the metal revision in metal only, proven
equal to its RTL; self-contained hand-off SDCs; the lock check inside the
release record.

- **Model** (run scheduler-paced). The scheduler model paces its port as the
  RTL does. `--lanes 12`, `--lanes 16` and the port sweep keep every legal
  load with the sender at full rate (0.87 chips or more), also at 14, 18 and
  20 lanes. `--unpaced` gives release 1.3's misses again.
- **Bench** (runs paced-cases, paced-checks, behind-bound). Every full-rate
  partner case, packed and spread, with the new `sf4_partners_full`,
  `sf4_packed_full` and `sf4_spread_full`, passes in the extra lists of all
  five revisions (`make check`, `make signoff`), where release 1.3's RTL
  fails the SF 8 and SF 16 loads at chip 1,536. Three checks guard the
  arbiter: `port_spacing` at the pins in every bench build, and
  `fitting_refill_hold` and `behind_longer_refill` (at most 2 accesses while
  a 4-chip request waits behind a longer refill, the model's count) bound
  into the scheduler in the simulator's runs. Each fails on a broken copy of
  the RTL (`make broken-rtl`). The first word after every core reset is
  taken at edge 517 and the next one 8 edges later.
- **Layout** (runs paced-base and release-1.4). Release 1.3's route
  overflow came from wires that crossed the full east region without need,
  not from new cells. The flow now routes the refill broadcast through the
  bus column at 12 lanes, gives the registers without a reset tie cells in
  groups, keeps scan and reset trees within memory bands, fences the west
  memories' capture registers at their pins and thins the rail via stacks
  between the context memories. Memory pins driven by delay cells or small
  buffers after hold repair get a `buf_4` beside the pin. The ECO buffers
  the long nets of its weak new gates and its far taps at both lane counts,
  and the metal edits give spare-driven wires the first spare buffers.
- **Views** (runs handoff-2 and release-1.4). Each corner's SDC and SPEF
  match sign-off's reference pins and extraction, and `make handoff-compare`
  held every port slack of all five revisions within 0.001 ns of sign-off's
  in the release run.

Open at release 1.4.1, in `signoff/pending` and the run records:

- Beyond the code trees, four SF 4 channels in every pair with partner takes
  miss their flip from 14 lanes on, and the SF 4 load at full rate from 18
  (`scheduler_all_sizes`). `csum16` flags its refill-late case there
  (`sf4_takes_full`).
- `fitting_refill_hold` and `behind_longer_refill` run only in the
  simulator's runs, since sign-off's bench may not reach inside the design.
  The scheduler model now places ring accesses on the RTL's edges, and its
  counted accesses fall on the bench's edges in all 72 runs compared, the 19
  of run behind-bound among them (run ring-timing). That holds at the
  bench's phase of the ring clock and from the block's default initial
  state; the model's worst cases ran at 16 phases, and no bench case holds a
  read after a cut behind its write.
- Test cases of the design review still open: a load case that the model
  misses with a 7-cycle pacing (row 66, written since, *After release
  1.4*) and an access that reaches the core while a cut write still waits,
  which no legal load holds the arbiter long enough to make (row 54). The
  ring at one access in 47 cycles (row 50) cannot occur, because the node
  takes at most one access in 92 cycles, and the bench's ring stream gets
  one in 95 (run ring-timing).
- `csum16`'s route estimate overflows by 33 tracks, 22 of them in its bus
  column, and the new flow rules cost it 0.23 ns of setup slack against
  release 1.3 (+0.643 against +0.877 ns). The 12-lane base's hold slack is
  +0.057 ns (release 1.3: +0.081).
- The metal revision's rule is wider than first asked for. A carrier
  requested off before the mask sample and on again after it would still
  flag its last underruns, so from the sample to the frame start the flag
  also needs the sampled bit (design review, metal revision). A request
  withdrawn before the sample, or written off after it, leaves a carrier on
  the air whose underruns set no flag; fixing that takes a flop per carrier,
  which a metal-only change cannot add. The interface states both outcomes.
  Its change leaves 28 cells of the ECO's flag logic without loads (14 of
  them the ECO's drive buffers), which only a respin can remove, and its
  setup slack is +0.398 ns on the paths from `bist_en` to the `UNDERRUN`
  flags.
- Equivalence of each base rests on two proofs that meet at no common
  netlist: the project's check proves the placed netlist equal to the RTL,
  and sign-off proves the final netlist equal to the synthesized one.
  Sign-off's own comparison of the synthesized netlist with the RTL proves
  every output and 9,188 of 9,414 register next states of `csum`, and the
  other 226, partial sums of the trees, rest on 64 random runs of 20,000
  cycles (448 of about 37,860 compare points in `csum16`). The project's
  check of `csum`'s final netlist against the RTL found no register
  relation within its 3,600 s budget and ended INCONCLUSIVE, which is not a
  pass, on 2 threads and again on 6 (run release-1.4.1).
- The timing models leave out the clock-gating margins, the bounds between
  the two clocks and scan shift; `doc/integration.rst` says what the chip
  uses instead.
- Mutants 16, 24, 97 and 100 of the 12-lane draws and 14, 17 and 99 of the
  16-lane draws survive, with reasons in `tb/README.rst`.
- The edit generators of both changes find their edits from random
  signatures, so their correctness rests on the equivalence checks that
  `make eco` and `make metal` run after them. Both equivalence checks leave
  the unused spare flops, which only scan data pins read, out of their copy
  of the netlist.
- The block carries no metal or Activ fill. The kit's density deck, run on
  both bases (run strict-decks), finds the global densities of Metal1 to
  Metal5 at 13 to 30% and Activ at 34.1 and 34.2% against minimums of 35%,
  so the chip's fill must cover the block. Sign-off does not check density. The
  kit's antenna deck in a stricter form, which counts only diodes joined at
  or below each metal, found nothing on any of the five layouts (run
  strict-decks).

## Derivative csum16

`csum16` is the 16-lane build of the same RTL with the 13 memories that the
requirements plan: 8 lane pairs, 384 channel slots, eight context memories,
three queues, the pending and the active memory, in a die of 2538.24 x
1595.16 um. Its top `rtl/csum16.sv` instantiates `csum` with 16 lanes and an
identification word read from pairs of tie cells; `make TOP=csum16 ...` builds
it in `build/csum16`. It is built as a base (`ID` 0x4353_1021) and an ECO
revision (0x4353_1022) made by `make TOP=csum16 eco` on the routed base with
the released underrun patches. Release 1.4 rebuilt both on the paced port
and shipped the base, since the ECO revision's sign-off failed the gate-level
runs of `flags` on a wrong check of the testbench. Release 1.4.1 ships both,
signed off and released in run release-1.4.1.

![routed csum16 of release 1.4](runs/release-1.4-csum16-layout.png)

| target | specification | csum16 | csum16-eco |
|---|---|---|---|
| setup slack, core 8.68 ns and ring 40 ns, both modes, slow corner, 5% OCV | >= 0 | +0.643 ns | +0.642 ns |
| hold slack, 50 ps, slow and fast corners | >= 0 | +0.089 ns | +0.089 ns |
| cycles per chip | 30 | 30 | 30 |
| strobe to output | at most 34 cycles | 33 | 33 |
| symbols per chip per lane pair | at least 1.0 | 1.0 | 1.0 |
| every code-tree-legal load, sender holding `sym_valid` high | kept | kept (model 0.87 chips; bench, every full-rate case) | kept |
| clock insertion delay, slow corner | at most 3.0 ns | 2.371 ns; memories 1.12 ns early | 2.372 ns |
| idle standard-cell power, slow and typical corners | at most 15% of full load | 10.60% and 10.58% | 10.62% and 10.60% |
| static drop, each rail, assumed 100 um TopMetal2 grid | at most 3% | 0.44% (5.33 mV) | 0.44% (5.33 mV) |
| die area (frozen at RTL freeze) | at most 4,049,000 um2 | 4,048,899 um2 | 4,048,899 um2 |
| starting utilization, aspect | 46%, near 1.6:1 | 45.5% (46.2% with spares), 1.601:1 | same outline |
| route estimate overflow | none planned | 33 tracks, 22 of them in the bus column | |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 for pin access | same |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean |
| cells | at most 148,000; planned about 74,000 | 73,845 synthesized | 74,027 synthesized |
| cells changed | ECO at most 250 | | 155 (116 added, 39 removed), 454 nets rerouted |
| equivalence | proven | placed netlist against the RTL (own check), final netlist against the synthesized one (sign-off) | final netlist against the patched RTL |
| steady-state workload power, typical | | 108.71 mW, 23.40 mW of it in the memories | 108.76 mW |

The figures are those of run release-1.4 (runs/release-1.4.rst), which run
release-1.4.1 gave again. In run release-1.4.1 the sign-off of `csum16`
ended in **SIGNOFF PASS** (29 checks) and that of `csum16-eco` in **SIGNOFF
PASS** (30 checks), the goal on the die area included in both, and `signoff
run --release` passed on both. In run release-1.4 that of `csum16-eco`
passed 29 checks, the die-area goal among them, and failed `gatesim`. In the gate-level runs of `flags` started at ones and at two of the three
random seeds, the run's core reset came 120 cycles later than in the RTL run
and met a word that waited on the symbol port. The 120 cycles came from the
testbench's own clock variable, which fell at time 0 from ones and moved
every later random draw of the run (run ring-init). The testbench's sender withdraws its offer when the core
reset is asserted, and the testbench's handshake check took that for a
protocol error. The RTL run, started at ones or at a random seed, fails in
the same way, so the netlist is not at fault. The
check is wrong, because the block takes no word in reset. Commit 7361d8c,
after release 1.4, fixes it and lets the interface allow a waiting word to be
withdrawn when `core_rst_n` is asserted; with it, `flags` passes on the
16-lane ECO RTL from zero, ones and random initial states.

Closed for `csum16`: the specification of the derivative and its review
(findings 39 to 49), the outline frozen at RTL freeze and held to its goal in
the limits, the scheduler guarantee at 16 lanes for every code-tree-legal
load with the sender holding `sym_valid` high, the 16-lane bench and
reference model with the legal worst cases, every spreading factor in every
pair, the phase bit of every context slot re-armed at both phases, BIST of
the 13 memories and the resets at their minimum length, SIGNOFF PASS and
`--release` of both revisions with every own check, the ECO within 250 cells and
proven equal to the patched RTL, the hand-off views of both.

Open for `csum16` at release 1.4.1:

- The route estimate overflows by 33 tracks, 22 of them in the bus column
  (82 on the same RTL with release 1.3's flow, 120 in release 1.3), and
  the new flow rules cost 0.39 ns of setup slack against the same RTL with
  release 1.3's flow (+1.031 ns, run paced-base). Detailed routing is clean.
- Mutants 14, 17 and 99 of the 16-lane draw survive in both revisions, with
  reasons in `tb/README.rst` (none reachable by a short run).
- The frame-start pair of runs (`carrier`, `resume`) runs outside the
  sign-off list (`make bench16-sim`), because the list would exceed 40 s.
- Beyond the code trees, four SF 4 channels in every pair with partner takes
  (32 channels) miss their flip by 4 cycles at 16 lanes, and the bench's
  `sf4_takes_full` expects the refill-late flag there (`scheduler_all_sizes`).

## Main after release 1.4.1

Main mends two faults of release 1.4.1's RTL, in every revision of both
cells (commit 1e246e7, design review findings 71 and 72). Its five
layouts were built again from that RTL in their frozen outlines by the
same scripts, the ECO and metal revisions derived from them by `make eco`
and `make metal` with the same patches, and all five were signed off in
run mends-signoff. They are not released.

- **Short BIST requests** (run bist-short). A `bist_en` request shorter
  than the BIST entry could enter and leave BIST between two chip starts.
  The carriers then stayed applied after the exit sweep (`CARRIER` read
  0xF0), and the strobe of the chip in flight carried its data after the
  sampling edge. The register block now holds the carriers' force-off
  until a chip start has cleared the applied mask, and the output unit
  clears the carriers of the chip in flight while it blanks. The run
  `+test=bist +bist_short` of the extra lists makes 30 requests of 1 to 22
  cycles in traffic, at every phase of a chip period and every length, and
  checks zero chips after the sampling edge (`bist_zero_chips`) and
  `CARRIER` bits 7:4 at zero after the exit sweep (`bist_carriers_off`). On
  release 1.4.1's RTL 11 of the 30 requests leak a chip and 8 leave the
  carriers on, and `+bist_product` (all 660 pairs of phase and length)
  finds 282 and 216. Each half of the mend, undone alone, fails its own
  check (`make broken-rtl`).
- **Core reset at the ring node** (run bist-short). `core_rst_n` cleared
  the ring node's core-ready synchronizer asynchronously, and its output
  decided the request, the result code and the status byte at one ring
  edge, so the three flops could resolve differently. Only the ring reset
  clears that synchronizer now, so each reset reaches only its own reset
  synchronizer and the reset crossing entries of sign-off say so. An access
  accepted in the two ring cycles after a core reset asserts is answered
  0x01 and failed by the core, and its fetch returns 0x03. The check
  `ready_sync_edge`, bound into the ring node in the simulator's runs,
  fails when the node's ready flag changes between rising ring edges; it
  fails at the first core reset of `resets` on release 1.4.1's RTL. The
  bench's reads at a core reset accept 0x03, or 0x01 followed by a fetch
  of 0x03.
- **Documents.** The specification and interface correct eight statements:
  the words of a new channel that may be sent after its arm, the period
  `P` of the deadline, when `sym_ready` rises after a core reset, the
  context words that the sweep clears, the chips after a realignment, the
  word taken at the BIST sampling edge, the `STATUS` flags through BIST,
  and a realignment between the mask sample and the frame start.
- **CI trial.** `.ci/run` on a fresh clone of commit 32c3d37 with an empty
  home folder passed 31 steps and failed none, in 1,236 s.

| figure (run mends-signoff) | csum | csum-eco | csum-metal | csum16 | csum16-eco |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks | PASS, 30 | PASS, 30 | PASS, 29 | PASS, 30 |
| setup slack, both modes, slow corner | +1.095 ns | +1.079 ns | +1.078 ns | +0.806 ns | +0.289 ns |
| hold slack, slow and fast corners | +0.061 ns | +0.061 ns | +0.061 ns | +0.094 ns | +0.094 ns |
| clock insertion delay, slow corner | 2.485 ns | 2.491 ns | 2.491 ns | 2.309 ns | 2.309 ns |
| idle standard-cell power, slow and typical | 12.84% and 12.82% | 12.86% and 12.84% | 12.86% and 12.84% | 10.86% and 10.86% | 10.87% and 10.87% |
| static drop | 0.39% (4.70 mV) | 0.39% (4.70 mV) | 0.39% (4.70 mV) | 0.47% (5.68 mV) | 0.47% (5.69 mV) |
| steady-state workload power, typical | 86.05 mW | 86.10 mW | 86.11 mW | 110.19 mW | 110.23 mW |
| cells synthesized | 59,255 | 59,235 | 63,138 (spares' functions) | 73,741 | 74,037 |
| cells changed | | 236 (179 added, 57 removed) | 0; 15 spares, 57 nets rerouted | | 186 (139 added, 47 removed) |
| route estimate overflow | 21 tracks | | | 57 tracks, 28 in the bus column | |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |

![routed csum16 of run mends-signoff](runs/mends-signoff-csum16-layout.png)

The die areas, cycles per chip (30), strobe-to-output latency (33 cycles),
`ID` values and the abstracts' size, pins and obstructions are those of
release 1.4.1, and every port slack of the hand-off views is within 0.001
ns of sign-off's. In `csum16-eco` the worst setup path runs from `bist_en`
to the ECO's `UNDERRUN` flag of carrier 3. Run mends-signoff has the
details. The lock check passed in all five, and `runs/signoff.csv` holds
their figures.

Open on main, beside the list open at release 1.4.1 (section *Release
1.4*), whose items other than its figures still hold:

- Main is not released. A release run (a fresh clone, `make signoff`, then
  `signoff run --release` on each revision) was not made.
- The route estimate overflows by 21 tracks at 12 lanes and 57 at 16 (4 and
  33 in release 1.4.1) with unchanged flow rules. Detailed routing is
  clean, and the cause was not traced.
- The ECO changes 236 cells at 12 lanes, against 172 before and a limit of
  250.
- The ring node answers 0x01 to an access in the two ring cycles after a
  core reset asserts and the core fails it, while the requirements ask
  that no port accepts a transfer while the logic behind it is in reset.
  Any refusal that takes effect at once needs `core_rst_n` in the ring
  domain's decision, which was the fault; the access is never executed.
- Not checked by a run: a waiting 4-chip refill near its flip may set the
  refill-late flag at BIST entry, since the lane pairs read until the
  memories are held and their late term is not gated by BIST.
- `bist_short` runs only in the extra lists and has no gate-level,
  coverage or mutant run, and `ready_sync_edge` only in the simulator's
  runs. Its two checks are not applied to requests of 23 cycles or more.
- Mutant 19 of the 16-lane draw (`pair_run` never reset) survives, with
  its reason in run mends-signoff and `tb/README.rst`.
- The project's check of a final base netlist against the RTL did not run
  on these layouts.

### Bench and model after release 1.4.1

- **Start state of the bench** (run ring-init). The 120 cycles by which
  `flags` moved from ones came from the testbench and not from a register of
  the block. The bench's `ring_clk`, started at 1, fell at time 0, and the
  ring master's extra random draw moved every later draw of the run. The
  bench's clocks now take their start value in their declarations, and the
  ring master no longer checks `ring_out_frame` at the first ring edge,
  where a simulation that starts the ring node's reset net low has not yet
  reset the node (every 16-lane run from Verilator's seed 1 failed there).
  All 240 runs of the four sign-off lists from zero, ones and seeds 1 to 3
  now pass with the ring access times of the runs from zero, whose output is
  unchanged. On commit 7ac3213, in the clone of run release-1.4.1 with its
  layouts, `signoff run --only gatesim` passed 24 of 24 gate-level runs on
  each of the five revisions, and `--only design,bench` 16 of 16 on the
  ECO, metal and 16-lane ECO revisions (`csum` and `csum16` in run
  ring-init). These runs are not part of a release.
- **Ring accesses in the scheduler model** (run ring-timing). The model
  now plays the bench's ring master and the block's ring node on the
  bench's two clocks, so that every ring access starts on the RTL's edge.
  In 72 runs at 12 to 20 lanes every access start and every access counted
  behind a longer refill fell on the bench's edge, the 5 cases of run
  behind-bound that had parted included. The node takes at most one access
  in 92 cycles, so the ring of one access in 47 cycles (design review row
  50) cannot occur. At 16 phases of the ring clock no legal load misses
  (0.87 chips at least), at most 2 accesses are counted behind a longer
  refill, and the longest word wait and gap grow from 65 and 58 to 68 and 61
  cycles. The interface's port table now gives 60 and 61 cycles with the
  ring at full rate, where it gave 57 and 60. Two cases were written again
  and every list passes. In case `resume` the model's order of the first
  refills after the resume still differs from the RTL's for 47 chips, with
  no ring access involved, and the cause is not traced. The scenario of
  running swaps arms 576 ring writes at once, which at the node's rate run
  past the next 3,840-chip boundary, so that software could not make it.
- **CI trial.** `.ci/run` on a fresh clone of commit e7aa64d (the code of
  both items) with an empty home folder passed 31 steps and failed none, in
  1,947 s beside the release runs.

## Between releases 1.4 and 1.4.1

- **Handshake check.** The testbench lets the sender withdraw a waiting
  word while `core_rst_n` is low, and the interface allows it (commit
  7361d8c). The check had failed `csum16-eco`'s gate-level runs of `flags`
  in run release-1.4.
- **csum16-eco.** On a second fresh clone at commit ee4e4cc (the fixed
  check, the case below and the recorded figures of run release-1.4, with
  the code of the commits that follow the release), `make TOP=csum16 synth
  flow gds final-image` and `make TOP=csum16 eco ECO_BASE_SPEF=` rebuilt the
  same `csum16-eco` layout byte for byte, and `signoff run
  signoff/csum16_eco.toml --release` ended in **SIGNOFF PASS** (31 checks,
  the lock check, the gate-level runs of `flags` from every initial state
  and the record of run release-1.4 included). This is not part of release
  1.4, whose `make signoff` failed the revision.
- **7-cycle pacing** (run pace-seven, design review row 66). Held valid at
  7 cycles, the scheduler model loses only the SF 8 partner loads, by 0.13
  chips (`scheduler.py --pacing-sweep`), and keeps every legal load at 6
  cycles with the ring idle. The new case `sf8_partners_spaced7`, the SF 8
  partner load with a sender that leaves 7 cycles between words, passes in
  the extra lists of all five revisions and fails at chip 1,536 on copies
  of the RTL paced at 7 and at 6 cycles (`make broken-rtl`).
- **CI trial.** `make check` on a fresh clone with an empty home folder
  passed 31 steps and failed none, on commit 7361d8c in 1,532 s and on
  commit 13d5130 in 1,309 s.

## Earlier releases

Release 1.3 is the commit titled for it (design and flow of commit 9d618f3,
run release-1.3). Its 12-lane revisions read 1 in `ID` bits 7:4 and serve
refills of 4-chip slots ahead of input words, and `csum16` and `csum16-eco`
are those of release 1.2, whose `csum16-eco` (`ID` 0x4353_1002) was the
16-lane ECO revision released last until release 1.4.1. In every revision of release 1.3 the
coder must
keep taken words at least 8 cycles apart: with a sender that holds
`sym_valid` high, the SF 8 and SF 16 partner loads miss their flips (runs
partner-bursts and partner-spread). Release 1.3's 12-lane route estimate
overflowed by 105 tracks (run order12-place).

Release 1.2 is the commit titled for it (design and flow of commit 5b83e7d,
run release-1.2). It shipped the 12-lane revisions of release 1.1 unchanged
and the first `csum16` and `csum16-eco`. Release 1.1 is the commit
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
those of release 1.3 equal the layouts of runs order12-place, order12-eco
and order12-metal (run release-1.3), and the base layouts of release 1.4
equal those of the working copy of run paced-signoff (run release-1.4).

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
| `scripts/` | landing and sign-off drivers, the edit generators of the ECO and metal revisions, utilities |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run records, pictures and the recorded sign-off figures |
