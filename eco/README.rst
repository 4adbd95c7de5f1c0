ECO revision
============

The ECO revision sends the zero symbol on an underrun and sets a sticky flag
for the carrier, as the *Mollet-CSUM specification* states under *Underrun in
the ECO revision*. ``rtl/`` and ``tb/`` hold the base revision and stay as
they are. The ECO revision is the base with two patches applied to a copy of
both folders, from the top of the copy with ``patch -p1``. The ECO flow makes
that copy in ``build/eco/src/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the merge at each context SRAM clears the map bit of an underrun
       record, the scheduler's underrun bit also covers a set taken with too
       few symbols, the register block sets, reads and clears the four
       ``UNDERRUN`` flags and asserts the same-edge and read rules, and
       ``ID`` reads revision 2
   * - ``tb.patch``
     - the ``ID`` value, the case folder ``tests/cases/eco/`` where the ECO
       revision has its own files, and the ``flags`` run
       (``tb/csum_flag_test.sv``)
   * - ``design.json``
     - the design file of the ECO revision, naming the patched copy and the
       bench runs of the ECO revision
   * - ``make_patches.sh``
     - writes both patches

The patches are generated and never edited by hand. The edits themselves are
commits on the branch ``eco-revision``, which sits on top of the branch that
holds this folder and is never merged. When ``rtl/`` or ``tb/`` change, the
branch is rebased and the patches are written again::

    git rebase main eco-revision
    eco/make_patches.sh eco-revision

The script stops when ``rtl/`` or ``tb/`` of the checkout differ from the
point where the branch left it, and checks that both patches apply. The RTL
patch holds only the change that the specification lists, so that synthesis
of the copy keeps the base structure wherever nothing changes.

Metal revision
--------------

The metal revision is the ECO revision with one rule changed: an underrun
sets the flag of its carrier only while the carrier's bit of the requested
mask is 1, as the *Mollet-CSUM specification* states under *Underrun in the
metal revision*. ``ID`` reads revision 3. The zero symbol goes out as in
the ECO revision. The revision is built in metal alone, from the spare cells
of the routed ECO revision.

Its RTL and bench are the ECO revision's copy with two more patches applied
on top of the underrun patches. The metal flow makes that copy in
``build/metal/src/`` (``make metal-src``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``metal_rtl.patch``
     - the register block sets flag ``c`` only where the underrun of carrier
       ``c`` and bit ``c`` of the requested mask are both 1 at the edge, and
       asserts that rule, ``ID`` reads revision 3
   * - ``metal_tb.patch``
     - the ``ID`` value, the case folder ``tests/cases/metal/``, the
       ``requests`` run (``tb/csum_request_test.sv``) and the metal
       revision's list of runs
   * - ``metal_design.json``
     - the design file of the metal revision, naming its copy and its bench
       runs
   * - ``make_metal_patches.sh``
     - writes both metal patches

The edits are commits on the branch ``metal-revision``, which sits on top of
``eco-revision`` and is never merged either. After a change of ``rtl/`` or
``tb/`` both branches are rebased and all four patches written again::

    git rebase main eco-revision
    git rebase eco-revision metal-revision
    eco/make_patches.sh eco-revision
    eco/make_metal_patches.sh metal-revision eco-revision

The script stops when ``metal-revision`` does not sit on ``eco-revision``,
or when the underrun patches differ from what ``eco-revision`` holds, and
checks that all four patches apply in order.
