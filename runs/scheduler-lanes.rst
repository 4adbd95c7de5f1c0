Scheduler at 12 to 20 lanes
===========================

The scheduler model of the frozen RTL (commit d42b9a0) scheduled four SF 4
channels per pair with 0.87 chips of slack at 12 and 16 lanes and missed by
4 cycles at 20 lanes (-0.13 chips, 325 refills late). This record covers the
cause, the change of the grant order (RTL commit 6bae2b8, model commit
397040e) and what still misses.

Cause
-----

The four SF 4 channels of a pair sit in slots 20 to 23, so their requests
are raised in cycles 24 to 27 of chip ``c``, all for the flip at ``c + 4``.
Every refill must reach its pair's buffer by the last read of the write
window of chip ``c + 3`` (cycle 26), so the burst has about 84 cycles between
the first grant and the last. The binding resource is the active parameter
SRAM. A running lane reads and writes its active word, so each refill takes
two of its cycles, and an input word blocks it for two more. At 20 lanes,
sf4_full keeps the active SRAM busy in 57 of the 60 cycles of chips 773 and
774 of the frozen RTL.

The order then decides who is last. The frozen grant took the smallest
class, then the lowest pair. Pair 0 took all four of its refills first and
pair 9 last, so pair 9 received its four refills after the write window of
chip ``c + 2``, while the window of chip ``c + 3`` writes only three per
pair. In the 85 cycles from cycle 24 of chip 772 of the frozen RTL at 20
lanes (sf4_full) the active SRAM did 33 refill reads, 33 refill writes and
3 accesses and stood idle for 16 cycles. Ten of them came at the end, in
cycles 8 to 18 of chip 775, while pairs 8 and 9 still had requests waiting
and had used their three buffer credits. The bench reported::

    ERROR at 847389.3 ns, core edge 97614: chip mismatch at chip 776, stream 0: expected I 43 Q 1, seen I 52 Q 28
    BENCH FAIL

The refill-late flag stays clear there because the block ignores it in the
first 1,024 chips after a start. The RTL trace showed the refill of pair 8,
slot 23 granted in cycle 1 of chip 776, after its flip.

The model had been optimistic. It let a request start in the cycle after its
slot read (the RTL needs 7 cycles), put input words behind every refill (the
RTL puts them first) and gave an idle lane's take an active read (the RTL
reads the pointer copy in the pending word). With the RTL's latencies and
arbiter (model commit 9721b10) the frozen order misses four SF 4 channels
per pair from 16 lanes on, as the RTL does, and also misses at the built 12
lanes when lane B of slots 20 to 23 takes a set at the same flip (case
sf4_takes, chip 1,280 wrong in the RTL).

Fix
---

Three changes were tried in the model and the RTL.

1. Smallest class, then lowest slot, then lowest pair. Within a class all
   waiting requests share their flip, so this is the nearest deadline first,
   and it hands every pair one refill of the burst before any pair gets its
   second. It fixes sf4_takes at 12 lanes and four SF 4 channels per pair up
   to 18 lanes. At 20 lanes that load still missed (384 refills late in the
   model, chip 324 in the RTL), because the three input words of a burst
   took six of its active cycles.
2. From 20 lanes on, refills of 4-chip slots also go ahead of the input unit
   and ring accesses. Four SF 4 channels per pair then keep 0.83 chips at 20
   lanes. A word waits at most for one burst, about three chips, inside the
   32 chips of its deadline. Below 20 lanes words keep going first, so the
   symbol port of the built block keeps its promise of one word every 30
   cycles.
3. Keeping the last buffer entry of a pair for refills of 4-chip and 8-chip
   slots changed no slack and no late count of any case at any size, in the
   model or the RTL, and was not kept.

Changes 1 and 2 are in the RTL. The lane pairs and the refill pipeline are
unchanged, and the grant unit has one new output (``op_urgent``).

Results
-------

Worst slack in chips of the model (``python3 model/scheduler.py
--all-sizes`` at commit 397040e, frozen order from its variants table), late
refills in parentheses:

.. list-table::
   :header-rows: 1

   * - lanes
     - sf4_pairs before
     - sf4_pairs after
     - sf4_takes before
     - sf4_takes after
     - sf4_full before
     - sf4_full after
   * - 12
     - 0.87
     - 0.87
     - -0.13 (1)
     - 0.80
     - 0.87
     - 0.87
   * - 14
     - 0.80
     - 0.87
     - -0.20 (4)
     - -0.13 (4)
     - 0.80
     - 0.87
   * - 16
     - -0.13 (4)
     - 0.87
     - -3.20 (14)
     - -0.13 (8)
     - -0.13 (1)
     - 0.83
   * - 18
     - -0.13 (324)
     - 0.83
     - -4.13 (335)
     - -1.13 (12)
     - -0.13 (105)
     - -0.13 (1)
   * - 20
     - -0.13 (648)
     - 0.83
     - -4.20 (665)
     - -4.13 (19)
     - -3.20 (490)
     - -0.13 (4)

Running swaps keep more than 107 chips at every size, and sf4_takes in pairs
0 to 3, the 16 SF 4 codes that the code trees hold, keeps 0.87 chips at every
size, with either order. Every 12-lane scenario of the model's list passes,
the least slack being 0.80 chips (sf4_takes).

The RTL, with each case generated for its lane count (``make lanes-sim
LANES_RUN=N LANES_CASE=NAME``), gives the same verdicts. The chip named is
the first wrong one.

.. list-table::
   :header-rows: 1

   * - lanes
     - sf4_pairs before
     - sf4_pairs after
     - sf4_takes before
     - sf4_takes after
     - sf4_full before
     - sf4_full after
   * - 12
     - pass
     - pass
     - chip 1,280
     - pass
     - pass
     - pass
   * - 14
     - pass
     - pass
     - chip 1,280
     - chip 1,280
     - pass
     - pass
   * - 16
     - chip 328
     - pass
     - chip 328
     - chip 1,280
     - refill-late flag
     - pass
   * - 18
     - chip 260
     - pass
     - chip 260
     - chip 1,280
     - chip 776
     - chip 1,280
   * - 20
     - chip 260
     - pass
     - chip 260
     - chip 1,280
     - chip 776
     - chip 1,280

``make lanes20`` after the change::

    lanes-sim: sf4_pairs at 20 lanes
    [104027] 1536 chips compared, 920 words taken, 3630 cycles with a word held back, 287 ring accesses
    BENCH PASS

At 12 lanes the sign-off bench passes all 16 items (chip_cycles 30,
latency_cycles 33, pair_symbol_rate 1), and the four-state check and the
model's own tests pass.

Synthesis (``make synth``, ``make lanes20-synth``), cells without buffers and
ties, slack with ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - 12 lanes before
     - 12 lanes after
     - 20 lanes before
     - 20 lanes after
   * - cells without buffers and ties
     - 56,258
     - 56,243
     - 85,359
     - 85,732
   * - all cells
     - 58,905
     - 58,906
     - 89,067
     - 89,637
   * - standard-cell area (um2)
     - 926,474
     - 927,566
     - 1,367,624
     - 1,375,772
   * - flops
     - 9,400
     - 9,400
     - 13,487
     - 13,487
   * - macros (64x64, 512x64)
     - 11 (6, 5)
     - 11 (6, 5)
     - 16 (10, 6)
     - 16 (10, 6)
   * - worst setup slack, ideal clocks (ns)
     - -1.119
     - -1.201
     - -1.491
     - -1.444

The worst 12-lane endpoint moved from a lane pair's candidate register to the
output rounding, which the change does not touch. The grant unit has no
endpoint among the 20 worst. The synthesis estimate of the layout meets the
clock by 0.03 ns at 12 lanes (0.01 ns before) and by 0.04 ns at 20 lanes
(0.02 ns before).

Open and unchecked
------------------

* A full 4-chip burst with takes on the partner lanes misses from 14 lanes on
  (sf4_takes), and sf4_full from 18 lanes. Each slot of that burst needs
  three active cycles (two for the running lane, one for the take), which
  is the least the parameter word layout allows, so ``6 * LANES`` cycles must
  fit in about 84. No grant order fixes it. Only the built 12 lanes schedule
  every load within the per-pair limit. It stays in ``signoff/pending``.
* At 20 lanes the symbol port can hold a word for up to about three chips
  during a 4-chip burst. The longest hold measured in sf4_pairs was 20 cycles.
  The worst case was derived, not simulated.
* sf4_pairs and sf4_takes are not among the sign-off bench runs. They run
  through ``make lanes-sim``, on the four-state simulator rather than the
  sign-off bench's.
* The model still takes buffer entries in arrival order, where the RTL
  takes the lowest free entry, and its figures are estimates of the RTL's
  cycles. Its verdicts matched the RTL's in all 30 above.
* No layout was run at 20 lanes, and the 12-lane layout was not rebuilt
  after the change.
