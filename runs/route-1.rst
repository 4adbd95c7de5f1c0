Route 1: first clock tree, routing and sign-off pass
====================================================

The placement of place-4 was taken through the clock tree, global and
detailed routing, fill and the GDS merge (commit da6e83d), and a full
sign-off run was started on it.

Clock tree
----------

The eleven memory clock gates come off the register tree and get a tree of
their own from the port, and the register tree is delayed at its root by one
``sg13g2_buf_8``, so that the memories lead by about 1.0 ns at the slow
corner. Without ``-distance_between_buffers`` the tree builder reached a
mean insertion of 1.67 ns before the root delay, against 3.05 ns with it.
Hold repair with a margin of 0.1 ns added 302 buffers.

Routing
-------

Global routing left 660 gcell edges over the adjusted capacity by 901
tracks, all with free physical tracks. Detailed routing converged in 11
iterations to no violation (732, 112, 92, 53, 46, 11, 4, 2, 1, 1, 0), in 11 s
on 8 threads. Two antenna diodes were inserted after global routing and two
during detailed routing, and ``check_antennas`` reported none. Routing and
the GDS merge together took about a minute.

Sign-off
--------

The run was stopped after 40 minutes, while two of the DRC deck's extra rule
tables were still running, because the final netlist could not be read::

    ERROR rtl          0 of 1 items passed, 18 s
            error run: yosys exited with 1: .../layout/final.v:69447: ERROR: Cannot add cell
            `\_001756__tree_0_0' because a signal with the same name was already created ...
    FAIL  parasitics   0 of 3 items passed, 245 s
            fail slow_1p08V_125C: 2686 of 69882 loaded nets have no or partial parasitics ...

The reset buffer trees built at placement gave each buffer the name of the
net it drives, and a netlist holds instances and nets in one name space. The
buffers now take a suffix (commit 304f766). Every check that reads the
final netlist (rtl, structure, crossings, equiv, power, ir and the gate-level
simulation of the final netlist) ended in that error. What the run did
judge:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (both modes, three corners)
     - 36 of 36 passed
   * - clocks, electrical, sdc, constrained, exceptions, corners
     - all passed
   * - placement, grid, macros, antenna, routing
     - all passed
   * - lvs
     - 11 of 11 passed
   * - drc
     - main, front-end, well and four of six extra tables clean; two extra
       tables unfinished when stopped
   * - bench, coverage, mutants, size
     - all passed
   * - gatesim
     - 12 of 12 runs passed on the synthesized netlist from random starts
