strict-decks
============

Two of the kit's KLayout decks that sign-off does not run, on the GDS files
of run release-1.4 (the base's GDS from the working copy of run
paced-signoff, whose final DEF is byte for byte the release run's). Both ran
outside sign-off, by hand, and neither is a check of the project.

Antennas, driver joined on a higher metal
-----------------------------------------

The kit's antenna deck (``antenna.drc`` of the KLayout rule decks) counts a
gate as protected where any diode joins its net, also one that only a
higher metal reaches. The run used a copy of the deck, written to a scratch
folder and not kept, with two changes: no net counts as protected as a
whole, and the cumulative ratio of each metal layer is 0 only where the
net, as joined up to that layer, holds more than 0.16 um2 of diode. Each
layout took 26 to 32 minutes and 3.7 to 4.4 GB.

.. list-table::
   :header-rows: 1

   * - layout
     - polygons
     - markers
   * - ``csum``
     - 60,436,861
     - 0
   * - ``csum-eco``
     - 60,447,261
     - 0
   * - ``csum-metal``
     - 60,449,810
     - 0
   * - ``csum16``
     - 65,830,400
     - 0
   * - ``csum16-eco``
     - 65,839,544
     - 0

A layout of five shapes (a 0.13 by 1 um gate, its poly landing and contact,
and a 50 by 50 um Metal1 plate on the contact) gave 7 markers with the same
copy, one for each of ``Ant.b_Metal1`` to ``Ant.b_TopMetal2``, so the copy
reports a ratio above 200 where it finds one.

Density
-------

The kit's ``density.drc``, two threads, 16 minutes on ``csum``:

::

    Activ      Density % = 34.06%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.18%  [Min = 15.00%]
    Metal1     Density % = 29.83%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 17.96%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 21.05%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 22.35%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 12.99%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 10.34%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

It gave 59 markers: the global minimums of Activ (``AFil.g``), Metal1 to
Metal5 (``M1.j`` to ``M5.j``), TopMetal1 and TopMetal2 (``TM1.c``,
``TM2.c``), and 51 windows under the local minimum of Metal2 to Metal5
(``M2Fil.h`` to ``M5Fil.h``). The block carries no fill on any layer, and
TopMetal2 is left to the chip. No density maximum was exceeded.

A first run on ``csum16`` was stopped while the record runs of run
release-1.4 needed the memory. Run again after them (four threads, 17
minutes), it gave 73 markers of the same rules, with 2 windows of
``M1Fil.h`` besides, and these global densities::

    Activ      Density % = 34.20%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 29.53%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 16.96%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 20.69%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 21.86%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 13.59%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 10.41%  [Min = 25.00%,  Max = 70.00%]

The block meets the density rules only once the chip's fill covers it, so
the chip's fill step must run over the block's area on every layer. Fill
inside the block, which would change the parasitics that sign-off reads,
was not made.
