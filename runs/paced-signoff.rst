paced-signoff
=============

Sign-off of the revisions rebuilt on the paced symbol port, in a working
copy (``build`` linked to a folder of its own) at the design and flow of
commit 66b1d7c, before any release run. Each layout was made by ``make synth
flow gds final-image``, ``make eco ECO_BASE_SPEF=`` and ``make metal`` (5 or 4
threads), as ``make signoff`` makes them. The runs were not recorded, and
the lock check was not applicable, because the working copy does not lie
beside the locked limits.

Slack, electrical and frozen steps
----------------------------------

``signoff run signoff/NAME.toml --only slack,electrical`` on the bases and
``--only slack,electrical,frozen`` on the derived revisions, each on two
workers, all passing:

.. list-table::
   :header-rows: 1

   * - revision
     - setup (ns)
     - hold (ns)
     - cells changed
   * - ``csum``
     - +1.189
     - +0.057
     -
   * - ``csum-eco``
     - +1.117
     - +0.050
     - 172 (129 added, 43 removed)
   * - ``csum-metal``
     - +0.398
     - +0.050
     - none; 31 spares used, 93 nets rerouted
   * - ``csum16``
     - +0.643
     - +0.089
     -
   * - ``csum16-eco``
     - +0.642
     - +0.089
     - 155 (116 added, 39 removed)

Three earlier rounds of the same layouts failed and led to the last three
flow commits: ``csum16`` read 0.597 to 0.636 ns of slew at a context
memory's ``A_DIN`` pins, driven by a hold-repair delay cell or a
``buf_1``, against 0.595 ns (the routing-stage rule of commit bfb77a7);
``csum-eco`` missed setup by 0.148 ns from ``bist_en`` through two
``o21ai_1`` gates of the ECO that drove 58 and 128 fF (the ECO stage's
buffer rule of commit 37e2490); and ``csum-metal`` read 2.56 ns of slew on a 600 um wire
between two spares, against 2.507 ns (the metal edits' buffer order of
commit 66b1d7c).

Full sign-off
-------------

``signoff run signoff/csum.toml -j 3`` passed 28 checks and failed only
``record``, which compares the figures with release 1.3's recorded ones::

    fail setup_slack_ns: 1.1888, recorded as 0.56125 (within 0.174)
    fail wire_length_um: 4.8981e+06, recorded as 5.0323e+06 (within 1.01e+05)
    SIGNOFF FAIL csum (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The layout is a new one, so its figures are to be recorded by the release
run. Its other figures: 59,187 synthesized cells, 70,301 placed, cell area
1,177,615 um2, 4,898,103 um of wire, setup +1.189 ns and hold +0.057 ns,
clock arrival 2.214 ns at the slow corner, workload power 85.61 mW (17.27 mW
in the memories), static drop 0.40% (4.79 mV), no DRC violation, 98.8% of
lines and 97.8% of branches, mutants 28 of 30 and 18 of 20.

``signoff run signoff/csum16.toml -j 3`` likewise passed 28 checks, the
goals with the die area of 4,048,899 um2 included, and failed only
``record``::

    fail setup_slack_ns: 0.64287, recorded as 0.87703 (within 0.174)
    fail wire_length_um: 6.3294e+06, recorded as 6.501e+06 (within 1.3e+05)
    SIGNOFF FAIL csum16 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Its figures: 73,845 synthesized cells, 88,016 placed, cell area 1,446,984
um2, setup +0.643 ns and hold +0.089 ns, clock arrival 2.115 ns, workload
power 108.71 mW (23.40 mW in the memories), drop 0.44% (5.33 mV), 98.2% of
lines and 97.4% of branches, mutants 28 of 30 and 19 of 20. Its setup slack
is 0.234 ns below release 1.2's layout, on the same RTL with release 1.3's
flow it was +1.031 ns, so the new flow rules cost ``csum16`` slack while
removing most of its overflow (82 to 33 tracks).

``signoff run signoff/csum_eco.toml -j 2`` passed 26 checks (frozen,
equivalence, LVS, slack, power, drop, bench, coverage, gate-level
simulation among them) with none failing, and was stopped before its DRC,
mutant, goal and record checks ended, so that these changes could land.

Not run
-------

The full sign-off of ``csum-metal`` and ``csum16-eco`` was stopped after 7
and 9 passing checks (design, size, structure, antenna, placement, frozen,
crossings, and for ``csum16-eco`` equivalence and grid), because with five
sign-offs side by side the machine's memory fell to 1 GB. The own checks of
sign-off's parasitics (``make clock-check``, ``make power-check``), the
hand-off views and their comparison were not run on these layouts. The
release run makes all of them.

The abstracts keep their size, pins and obstructions:
``scripts/compare_abstracts.py`` passes the base's LEF against release 1.1's
(antenna figures differ on 273 pins) and ``csum16``'s against release 1.2's
(263 pins).
