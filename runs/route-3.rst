Route 3: sign-off pass
======================

The layout of route-2 was signed off again (``signoff run signoff/csum.toml
--record``, 12 jobs, 32 minutes) with the register crossing listed (commit
fc27858), the drop fed from an assumed TopMetal2 grid and power taken over
the workload's steady state (commit 6d2c001). The figures went to
``runs/signoff.csv``::

    PASS  crossings    6 of 6 items passed, 118 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  power        4 of 4 items passed, 646 s
    PASS  lvs          11 of 11 items passed, 772 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  mutants      2 of 2 items passed, 1245 s
    PASS  gatesim      24 of 24 items passed, 1555 s
    PASS  drc          3 of 3 items passed, 1920 s
    figures: ... power_mw=84.962 period_ns=8.68 setup_slack_ns=0.86504 hold_slack_ns=0.10268 ...
    SIGNOFF PASS csum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of route-2 (clock insertion, idle power, scan shift, four-state
outputs) were made on this same layout. ``model/scheduler.py --all-sizes``
still misses at 20 lanes, which is not the built size, and stands in
``signoff/pending``.
