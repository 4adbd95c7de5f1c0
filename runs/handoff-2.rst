Hand-off 2: constraints for each corner, parasitics as sign-off extracts them
=============================================================================

The final layouts of release 1.3 and sign-off's reports of the five
revisions were copied into a fresh build folder, and the hand-off views were
written again with commits 9ff8e3f to 0103e45. Nothing in the layouts was
rebuilt. The checkout's RTL is newer than the release's, so make was told
to take the layouts as they were (``-o`` on each final database, DEF,
netlist and GDS). The views of the other revisions were written with the
``HANDOFF_DIR``, ``HANDOFF_FINAL`` and ``HANDOFF_DB`` that ``handoff-eco``
and ``handoff-metal`` pass, and ``TOP=csum16`` for the derivative.

::

    make handoff-base HANDOFF_THREADS=4 -o build/flow/9_final.odb ...
    make handoff-compare HANDOFF_THREADS=4 -o build/flow/9_final.odb ...

Release 1.3's views were held to sign-off's reports by the same script,
``flow/handoff_compare.tcl``, run by hand on the copied views, one session
for each mode and corner.

Cause
-----

The hand-off views timed the ports otherwise than sign-off did, by -0.0645
to +0.1279 ns in release 1.3. Each port path of sign-off's report was timed
again on the views (netlist, SPEF, SDC) in OpenROAD with sign-off's
settings. On sign-off's own inputs (its SPEF and the project's SDC with the
helper) such a session gave sign-off's slack to 0.000002 ns. Four causes
were found.

1. The parasitics. The hand-off SPEF was extracted with the OpenROAD flow
   platform's rules and with the cut resistances of the platform's
   technology LEF, a tenth of the kit's (2 ohms against 20 on ``Via1``).
   Sign-off extracts with the kit's rules and the kit's cut resistances.
   Per net, the hand-off files had a median of 0.16 times sign-off's
   resistance and 1.08 times its capacitance. This was most of the
   difference. The views were up to 0.128 ns optimistic in setup on paths
   from ``bist_en`` and up to 0.074 ns in hold on paths from ``tm_stb``
   (``csum16`` at the fast corner).
2. The reference pin. Sign-off reads the SDC in one session for each
   corner, so the helper picks the register nearest the mean at that
   corner. The hand-off SDC named one pin for all three corners, a
   different one from sign-off's in all 60 cases. In sign-off's own
   timing its clock arrival lay up to 28.1 ps from sign-off's mean
   (``core_clk`` of ``csum16-eco`` at the slow corner, 8.2 ps in the
   base).
3. The cell tables. Sign-off reads the standard cells from the flow
   platform's copy of the kit's Liberty (revision 0.1.3), the hand-off and
   layout sessions from the kit (0.1.4). On sign-off's parasitics, the
   worst setup slack of the base at the slow corner was 0.5612 ns with the
   platform's tables and 0.4005 ns with the kit's.
4. The timer. The router's timer, which wrote and checked the SDCs, read
   the output ports' slack 0.034 to 0.147 ns below sign-off's, in setup and
   hold alike, on identical inputs (platform tables, sign-off's SPEF, the
   project's SDC, base at the slow corner). Its input paths agreed to 0.002
   ns in setup and to 0.041 ns in hold. Its sign-off helper also picked
   another reference pin than sign-off's on those inputs. The cause in the
   router was not examined, and the timing sessions of the views now run in
   OpenROAD, as sign-off does.

Each timing model was already written in a session of its own corner
(``chip_stb`` clock-to-output 0.89 ns in release 1.3's fast model, 2.20 ns
in the slow one), so that part of the flow was kept.

Fix
---

* ``flow/handoff_parasitics.tcl`` extracts in OpenROAD from the final DEF
  with the platform's LEFs, as sign-off reads the layout, with the kit's
  rules and with each cut layer's resistance read from the kit's technology
  LEF. The nominal file equals sign-off's typical SPEF except for its date,
  and the slow and fast files scale the capacitance by 1.12 and 0.88 as
  before, as sign-off does.
* ``flow/handoff_sdc.tcl`` writes one SDC for each mode and corner
  (``csum_func_slow.sdc`` and so on), in an OpenROAD session with that
  corner alone, the hand-off netlist and SPEF, and the platform's cell
  tables. The pin is taken from the helper's own record of what it chose
  while the SDC was read. The read-back check runs in the same way.
* Each timing model is written from its own corner's functional SDC, still
  one corner a session, with the platform's cell tables.
* ``make handoff-compare`` holds the views to sign-off's reports, with a
  tolerance of 0.001 ns.

The reference pins now equal sign-off's in all 60 cases (five revisions,
two modes, three corners, two clocks), each within 1.1 ps of sign-off's
mean as sign-off's own is::

    csum func_slow: reference core_clk g_pair[2].u_pair.period_b[0]$_DFF_P_/CLK, -0.0 ps from sign-off's mean (sign-off's pin g_pair[2].u_pair.period_b[0]$_DFF_P_/CLK, -0.0 ps)
    csum func_slow: reference ring_clk u_ring.wdata[17]$_DFFE_PP_/CLK, -0.2 ps from sign-off's mean (sign-off's pin u_ring.wdata[17]$_DFFE_PP_/CLK, -0.2 ps)
    csum func_slow: largest +0.000006 ns at scan_in[16] to u_ring.wdata[13]$_DFFE_PP_/SCD setup, 1179 paths
    csum func_slow: pass: 1179 port paths within 0.001 ns of sign-off

against release 1.3's views::

    reference core_clk g_pair[1].u_pair.mem_din[6]$_DFFE_PP_/CLK, -8.2 ps from sign-off's mean (sign-off's pin g_pair[2].u_pair.period_b[0]$_DFF_P_/CLK, -0.0 ps)
    largest +0.083905 ns at bist_en to u_regs.rdata[12]$_DFFE_PP_/D setup, 1179 paths
    fail: 1101 of 1179 port paths differ from sign-off by more than 0.001 ns

Results
-------

Largest difference of a port path's slack from sign-off's (ns, views minus
sign-off). A positive difference means the views are optimistic. The first
table also gives the range in brackets.

.. list-table:: Release 1.3's views
   :header-rows: 1

   * - revision, mode
     - slow
     - typ
     - fast
   * - csum, func
     - +0.0839 (-0.0630 to +0.0839)
     - +0.0818 (-0.0493 to +0.0818)
     - +0.0762 (-0.0350 to +0.0762)
   * - csum, shift
     - +0.0839 (-0.0630 to +0.0839)
     - +0.0818 (-0.0493 to +0.0818)
     - +0.0762 (-0.0350 to +0.0762)
   * - csum-eco, func
     - +0.0849 (-0.0611 to +0.0849)
     - +0.0830 (-0.0491 to +0.0830)
     - +0.0777 (-0.0344 to +0.0777)
   * - csum-eco, shift
     - +0.0849 (-0.0611 to +0.0849)
     - +0.0830 (-0.0491 to +0.0830)
     - +0.0777 (-0.0344 to +0.0777)
   * - csum-metal, func
     - +0.0879 (-0.0611 to +0.0879)
     - +0.0871 (-0.0491 to +0.0871)
     - +0.0818 (-0.0343 to +0.0818)
   * - csum-metal, shift
     - +0.0879 (-0.0611 to +0.0879)
     - +0.0871 (-0.0491 to +0.0871)
     - +0.0818 (-0.0343 to +0.0818)
   * - csum16, func
     - +0.1068 (-0.0612 to +0.1068)
     - +0.1228 (-0.0645 to +0.1228)
     - +0.1274 (-0.0527 to +0.1274)
   * - csum16, shift
     - +0.1068 (-0.0641 to +0.1068)
     - +0.1228 (-0.0645 to +0.1228)
     - +0.1274 (-0.0527 to +0.1274)
   * - csum16-eco, func
     - +0.1073 (-0.0606 to +0.1073)
     - +0.1232 (-0.0645 to +0.1232)
     - +0.1279 (-0.0533 to +0.1279)
   * - csum16-eco, shift
     - +0.1073 (-0.0636 to +0.1073)
     - +0.1232 (-0.0645 to +0.1232)
     - +0.1279 (-0.0533 to +0.1279)

.. list-table:: Views of this run
   :header-rows: 1

   * - revision, mode
     - slow
     - typ
     - fast
   * - csum, func
     - +0.000006
     - +0.000003
     - -0.000002
   * - csum, shift
     - -0.000005
     - +0.000002
     - +0.000007
   * - csum-eco, func
     - -0.000005
     - +0.000002
     - -0.000004
   * - csum-eco, shift
     - +0.000011
     - +0.000002
     - +0.000005
   * - csum-metal, func
     - -0.000007
     - +0.000001
     - +0.000005
   * - csum-metal, shift
     - -0.000008
     - +0.000002
     - +0.000005
   * - csum16, func
     - +0.000006
     - +0.000003
     - +0.000006
   * - csum16, shift
     - +0.000011
     - +0.000002
     - +0.000008
   * - csum16-eco, func
     - +0.000006
     - +0.000002
     - +0.000004
   * - csum16-eco, shift
     - +0.000008
     - +0.000002
     - +0.000005

The share of each cause, on the base in functional mode:

.. list-table::
   :header-rows: 1

   * - SDC
     - SPEF
     - slow
     - typ
     - fast
   * - one pin for all corners (release 1.3)
     - platform's rules (release 1.3)
     - +0.0839
     - +0.0818
     - +0.0762
   * - one pin for each corner
     - platform's rules
     - +0.0823
     - +0.0818
     - +0.0763
   * - one pin for all corners (release 1.3)
     - as sign-off
     - +0.0086
     - +0.0061
     - +0.0040
   * - one pin for each corner
     - as sign-off
     - +0.000006
     - +0.000003
     - -0.000002

The remaining few millionths of a nanosecond were not traced. Sign-off's
report gives each slack to 0.000001 ns, and the slow and fast SPEF round
the scaled capacitances to six significant digits.

The timing models changed with the parasitics and the cell tables. Of the
1,995 first-entry values of the base's arcs, the slow model moved by -0.207
ns (minimum period of ``core_clk``, 8.119 ns) to +0.104 ns, and the fast
one by -0.122 to +0.121 ns (the maximum clock tree path of ``core_clk``,
0.899 ns). The models were not timed against sign-off.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``flow/handoff_compare.tcl``, run by hand
     - release 1.3's views of all five revisions
     - ``fail`` in all 30 sessions, for example ``fail: 1101 of 1179 port
       paths differ from sign-off by more than 0.001 ns``
   * - ``make handoff-compare``
     - a copy of ``csum_func_slow.sdc`` with the ``core_clk`` reference
       pin moved to release 1.3's ``g_pair[1].u_pair.mem_din[6]``
     - ``fail: 1083 of 1179 port paths differ from sign-off by more than
       0.001 ns``, largest +0.008627 ns, make error
   * - ``make handoff-compare``
     - ``HANDOFF_SIGNOFF`` naming a folder without reports
     - ``fail: .../sta.tsv is missing or older than the layout``
   * - ``make handoff-compare``
     - sign-off's report without its last 100 lines
     - ``Error: ... sta.tsv is cut short``, make error
   * - ``make handoff-compare``
     - the ECO revision's report against the base's views
     - ``Error: ... sign-off's end point
       u_regs.underrun_flags[2]$_DFFE_PP0P_/D is not in the netlist``
   * - SDC read-back
     - the same moved pin, read back in its corner's session
     - ``fail: 477 of 501 slacks differ from the project's SDC``

Not done
--------

The views were written from release 1.3's layouts, not from layouts of the
checkout's RTL. ``make signoff`` does not yet run ``handoff-compare``,
because its views are written while sign-off still runs. The timing models
were not compared with sign-off, and no top was timed with them. The
hand-off SDCs were not run through sign-off's own timing check.
``flow/parasitics.tcl`` is no longer used by any rule. The targets
``handoff-eco-compare`` and ``handoff-metal-compare`` were not run as such,
because make would have rebuilt the layouts for the checkout's RTL, so
their rule ran with the overrides that they pass. The layout flow still
times with the kit's cell tables, which are slower than sign-off's. The
sessions ran on a machine shared with other work, so their times are not
recorded.
