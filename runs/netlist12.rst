Netlist12: the 12-lane revisions after the derivative
=====================================================

The derivative changed files that the 12-lane build shares: ``csum`` and
the register block gained the parameter ``ID_TIES`` (off at 12 lanes), the
scheduler's 4-chip order starts at 16 lanes instead of 20, the file list
holds ``csum_id_ties.sv``, and the flow scripts take the top from ``TOP``.
The 12-lane revisions must stay as released, so their files were rebuilt
on this machine from a clone of the release 1.1 commit and from the working
copy, each in an empty build folder, and compared byte for byte.

The comparison was repeated after each change to a shared flow script
(``make synth eco-synth metal-synth gds eco metal`` in both). It caught one
fault on the way: the option that the derivative's ECO added to the cone
comparison shadowed a method of the metal stage's edit generator, which then
stopped. The option was renamed and the metal revision compared equal.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits), both builds
   * - ``build/synth/csum.v``
     - 0942d8b152c66501
   * - ``build/eco/synth/csum.v``
     - b7e7d6fcc4b9bd40
   * - ``build/metal/synth/csum.v``
     - 6fdda2cf079e8dd6
   * - ``build/flow/final/csum.def``
     - d87577987b20dfbf
   * - ``build/flow/final/csum.v``
     - 0f155bd1bd7bfc90
   * - ``build/eco/flow/final/csum.def``
     - 63edfe9fd2617817
   * - ``build/eco/flow/final/csum.v``
     - f54d97fe9968da2b
   * - ``build/metal/flow/final/csum.def``
     - a5abbe4837249d2c
   * - ``build/metal/flow/final/csum.v``
     - 69b4b6e8fb8d6a3d

The GDS files of the base differ in their header only, whose library record
holds the time of writing. The ECO and metal patches apply to the shared RTL
and bench without change (``patch -p1``, with line offsets). Because the
netlists and layouts are equal, the sign-off figures of release 1.1 hold for
the 12-lane revisions, and ``make signoff`` rebuilds them (record of the
release that follows the derivative).
