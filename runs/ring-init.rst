Ring-init: the flags run's 120 cycles come from the testbench
=============================================================

In run release-1.4 the ``flags`` run of ``csum16-eco`` asserted its core
reset in underruns 120 cycles later from registers started at ones than from
zero, and a copy of the bench found the 300 ring accesses of
``clears_in_underruns`` drifting by -175 to +115 cycles. The record took this
for a register of the block without a reset. It is not one. The difference
comes from the testbench, and the block gives the same ports, flags and ring
answers from every start state.

The RTL is that of commit 3081ac2, the same as in release 1.4, and the bench
has the handshake check of commit 7361d8c. The bench was built with Verilator
5.046 as sign-off builds it, with ``--x-initial unique --x-assign unique``,
the kit's SRAM models and a local model of the clock gate, and run with
``+verilator+rand+reset+0`` (zero), ``+1`` (ones) and ``+2`` with
``+verilator+seed+1`` to ``3``. These options fill the bench's
variables as well as the block's, as sign-off's gate-level runs do. The
command lines of sign-off's own gate-level runs were not read. A probe module
bound into a copy of the bench outside the repository logged the ring and
core ports, the ring node, the register block, the access unit, the grant
stage, the timing counters, the input unit, four clock-gate latches and the
outputs, and the time of every ring access.

Reproduction
------------

The RTL runs repeat sign-off's figures, the later core reset from ones and
seed 2 and the earlier one from seed 3::

    zero:   [173455] core reset in underruns
    ones:   [173575] core reset in underruns
    seed 2: [173575] core reset in underruns
    seed 3: [173455] core reset in underruns

At every 50th clearing write of the loop the ones run stood 0, +55, -120,
-175, -152, +65 and +115 cycles from the zero run, the figures of run
release-1.4. The 12-lane ECO revision ``csum-eco`` shows the same drift with
other values (-166 to +23 cycles, the core reset 179 cycles earlier from
ones and seeds 1 and 2). Of the sign-off lists, only ``flags`` and ``resets
+seed=5`` end at another edge, in every revision that runs them. In 47 of
the 168 passing runs from ones and seeds 1 to 3 some ring access took place
at another edge than in the zero run.

Cause
-----

``csum_tb`` declared ``core_clk`` and ``ring_clk`` without a start value.
Started at ones, ``ring_clk`` is 1 when the clock process sets it to 0 at time
0, which is a falling edge. The ring master drives a random idle byte at
every falling edge of ``ring_clk`` while it has nothing to send, so it drew
one byte more. Verilator keeps one random stream for all processes, so every
later draw of the run moved by one: the idle bytes, the phases of the ring
resets and the 300 waits of ``$urandom_range(59)`` between the clearing
writes. The first idle bytes show the shift::

    zero: R 0 in 0 00   R 1 in 0 80   R 2 in 0 68   R 3 in 0 fb
    ones: R 0 in 0 80   R 1 in 0 68   R 2 in 0 fb   R 3 in 0 45

The first difference outside the idle bytes is the ring reset of the flag
checks before the loop, whose phase is drawn. At ring edge 9,184 (core edge
42,315) it is asserted in the zero run while the ones run still passes a
packet::

    zero: R 9184 42315 in 0 out 0 req 0 acks 0 pos 0 rst 0
    ones: R 9184 42315 in 0 out 1 req 1 acks 0 pos 9 rst 1

The loop starts at chip 2,320 in both runs, and its waits then differ. The
accesses themselves did not. From the register block's start to its
acknowledge, 632 accesses took 2 core cycles, 65 took 8 and 5 took 9 in both
runs, and every access of the loop took 3 ring cycles from acceptance to
completion. Only 5 of the 25 writes of the constant traffic's sets after the
core reset took 5 ring cycles from ones against 4 from zero, because the
ones run makes them 120 cycles later and so at another phase of the two
clocks.

Seed 2 starts ``ring_clk`` at 1 and seed 3 at 0, as their first idle bytes
show (80 after the shift, and 73 as its start value followed by 80), so they
follow the ones run and the zero run.

Registers without a reset in the block
--------------------------------------

With start values for its clocks (commit 838eb77, below), the bench gave
the same probe trace from zero, ones and seeds 2 and 3 over the whole
``flags`` run of ``csum16-eco`` (203,723 core edges), every output and every
ring byte included. Apart from the values before the first edge of each
clock, the only differences lie in held data without a reset before its
first load.

.. list-table::
   :header-rows: 1

   * - register
     - differs until
     - is read
   * - ``u_ring.frame_before``
     - ring edge 1
     - within a packet, after the first ring edge
   * - ``u_ring.address``, ``wdata``, ``write``, ``result_data``
     - the end of the first access (ring edge 128)
     - while ``req`` is high, or in a fetch after an access has ended
   * - ``u_sched.u_access.pr_status``, ``pr_rdata``
     - the first parameter access (core edge 1,406)
     - with ``pr_done``
   * - ``u_sched.u_grant.refill_pair``, ``refill_slot``
     - the first core edge
     - while ``refill_valid`` is set
   * - clock-gate latches of the register block, scheduler, input buffer
       and active memory
     - none seen at any core edge
     - through the gated clock

No port value, flag, refill deadline or step of the ring protocol therefore
depends on the start state. The time of a ring access depends only on the
phase of the two clocks and on the parameter arbiter's traffic, and the
interface bounds it already (16 ring cycles with the arbiter quiet). The
specification and the interface need no new sentence, and no bench case was
written, since nothing that they state can differ.

Bench changes
-------------

Commit 838eb77 gives both clocks their start value in the declaration in
``tb/csum_tb.sv``. With it, every run from ones and seeds 2 and 3 plays the
stimulus of the run from zero. From seed 1 every run at 16 lanes still
failed at the first ring edge, before and after that change::

    ERROR at 27.4 ns, core edge 0: ring_out_frame high during ring reset

The ring reset synchronizer starts with its output at 0 there, so the ring
node's flops see no falling edge of their asynchronous reset and keep their
start values until the first ring edge, the edge at which the ring master
samples ``ring_out_frame``. At 1 ps the probe read::

    PROBE at 1 ps: ring_rst_n 0, ring reset sync out 0, node req 1, ring_out_frame 1

With a seed that starts the bench's ``ring_rst_n`` low, the synchronizer
itself sees no falling edge either (seed 9). Seeds 1, 9, 10, 11 and 16 of 20
failed so in ``resets +seed=5`` at 16 lanes. A reset in the silicon is a
level, so only the simulation is affected. Commit fd3d1fc leaves the first
ring edge out of the check, and every later edge of a ring reset is still
checked. ``make broken-rtl`` gained a copy of the RTL whose ring node passes
``ring_in_frame`` in a reset, and the check fails it at core edge 37,398 of
``resets +seed=5`` at 12 and 16 lanes::

    pass: ring_frame_reset:ring_out_frame (csum16, +test=resets +seed=5): the run failed on ring_out_frame, simulator exit 0, 2.0 s
      ERROR at 324707.4 ns, core edge 37398: ring_out_frame high during ring reset

The figures below are core edges of the ``flags`` runs' core reset and of
the end of ``resets +seed=5``, before both commits and after them.

.. list-table::
   :header-rows: 1

   * - run
     - zero
     - ones
     - seed 1
     - seed 2
     - seed 3
   * - ``flags``, ``csum16-eco``, before
     - 173,455
     - 173,575
     - fails at 27.4 ns
     - 173,575
     - 173,455
   * - the same, after
     - 173,455
     - 173,455
     - 173,455
     - 173,455
     - 173,455
   * - ``flags``, ``csum-eco``, before
     - 173,607
     - 173,428
     - 173,428
     - 173,428
     - 173,607
   * - the same, after
     - 173,607
     - 173,607
     - 173,607
     - 173,607
     - 173,607
   * - ``resets +seed=5``, ``csum16`` and ``csum16-eco``, before
     - 328,718
     - 329,096
     - fails at 27.4 ns
     - 329,096
     - 328,718
   * - the same, after
     - 328,718
     - 328,718
     - 328,718
     - 328,718
     - 328,718
   * - ``resets +seed=5``, ``csum`` and ``csum-eco``, before
     - 325,944
     - 325,865
     - 325,865
     - 325,865
     - 325,944
   * - the same, after
     - 325,944
     - 325,944
     - 325,944
     - 325,944
     - 325,944

Over the sign-off lists of ``csum``, ``csum-eco``, ``csum16`` and
``csum16-eco`` (48 runs from each start), the 48 runs from zero gave the same
log and the same access times as before, byte for byte, after each commit.
After both, all 240 runs pass, and all 192 runs from ones and seeds 1 to 3
give the access times of the zero run (121 of 168 passing runs before). Seeds
1 to 20 of ``resets +seed=5`` at 16 lanes and of ``flags`` in both ECO
revisions reach the same core reset as the run from zero.

The simulator that the project runs its own lists with keeps a random stream
for each process, and in its ``flags`` run of ``csum16-eco`` the first commit
moved only the idle bytes. Its two-state trial of the block, which failed
``flags`` at the first ring edge from ones and from random seed 5, passes
from both after the second, with the core reset at the edge of its
four-state run (175,064).

After both commits the simulator's runs of the sign-off lists with the
arbiter checks (``make bench-checks`` and ``make bench-eco-checks``, also
with ``TOP=csum16``) passed 12 of 12 runs in each revision, in 92 s for
``csum``, 82 for ``csum16``, 58 for ``csum-eco`` and 78 for ``csum16-eco``.
The extra lists passed 17 of 17 runs in ``csum16-eco``, ``csum-eco`` and
``csum-metal`` (64, 55 and 56 s) and 16 of 16 in ``csum`` and ``csum16`` (52
and 60 s), with the words taken, gaps and fewest words of the testbench
notes.

Sign-off's function checks of the bench (``signoff run --only design,bench
-j 2``) passed on ``csum`` and ``csum16`` after both commits::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  bench        16 of 16 items passed, 75 s

Not run
-------

Sign-off's gate-level runs were not repeated with the changed bench, and no
netlist was simulated here. The configurations of the ECO revisions read the
frozen list of the layout ECO, which this working copy has not built, so
their sign-off bench checks ended in a configuration error and did not run.
The metal revision ran only its extra list.
