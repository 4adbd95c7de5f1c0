Order12-netlist: csum16 after the 12-lane order change
======================================================

Commit fcc1a77 made the scheduler serve new refill reads of 4-chip slots
ahead of input words and ring accesses at every lane count, and gave the
12-lane build its identification ties with bits 7:4 of ``ID`` reading 1.
The files are shared with ``csum16``, whose netlists must not change. Its
scheduler already had that order, and its ``ID`` value keeps bits 7:4 at 0.

The RTL change touches four files. The scheduler loses the lane-count
condition of its 4-chip order. ``REVISION`` in the package becomes the 4-bit
revision field, and the register block puts the order field beside it,
computed from ``LANES``, so that the tie values of ``csum16`` are the same
32 bits as before. ``ID_TIES`` is on by default in ``csum`` and the register
block, and the generate block keeps its name ``g_id_ties``, so the tie cells
keep their instance names in both builds.

Comparison
----------

Main at 5b83e7d was exported with ``git archive`` into an empty folder and
synthesized there with ``make TOP=csum16 synth`` and ``make TOP=csum16
eco-synth``. The same targets ran in the working copy at fcc1a77 (base) and
c8ff679 (ECO, after the patches were written again by their scripts). The
netlists were compared with ``cmp``.

.. list-table::
   :header-rows: 1

   * - netlist
     - SHA-256 (first 16 digits), both builds
     - cells
   * - ``build/csum16/synth/csum16.v``
     - 5ad59fd33ee3b4db
     - 73,866
   * - ``build/csum16/eco/synth/csum16.v``
     - 8ecfee7f19d58d0f
     - 73,875

Both pairs are equal byte for byte, so the layouts and sign-off figures of
``csum16`` and ``csum16-eco`` stand. No layout of either was rebuilt.

The 12-lane netlists change, as intended.

.. list-table::
   :header-rows: 1

   * - ``make synth``, 12 lanes
     - 5b83e7d
     - fcc1a77
   * - cells
     - 58,906
     - 59,215
   * - tie cells
     - 19
     - 83 (64 of them for ``ID``)
   * - buffers
     - 2,644
     - 2,785
   * - flops
     - 9,400
     - 9,400
   * - cell area (um2)
     - 927,566.1
     - 929,894.9
   * - estimated setup slack, ideal clocks (ns)
     - -1.201
     - -1.258

Synthesis still reports the 8.68 ns clock as met, with 0.03 ns to spare, by
its estimate of the layout. The 12-lane layouts were not rebuilt in this run.
