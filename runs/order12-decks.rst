order12-decks
=============

DRC, LVS and the antenna check of the three rebuilt 12-lane revisions, which
the sign-off runs of records order12-place, order12-eco and order12-metal
left out. ``signoff run signoff/NAME.toml --only drc,lvs,antenna -j 3`` ran on
the layouts of those records (flow scripts of commit f5d4368, whose 12-lane
results the later commits do not change), one run for each revision::

    csum:       PASS antenna, PASS lvs (11 of 11), PASS drc (3 of 3)
    csum-eco:   PASS antenna, PASS lvs (11 of 11), PASS drc (3 of 3)
    csum-metal: PASS antenna, PASS lvs (11 of 11), PASS drc (3 of 3)

The DRC check ran the main and the extra rules, in 47 minutes each, with
the memories read as black boxes, as in every sign-off of the block.

Not run
-------

Density was not checked, and the antenna deck that counts a driver joined
only on a higher metal was not run. These runs and those of the three
records together cover every sign-off check, but they are not one sign-off
run and none was recorded; the release run of 1.3 is still to be made.
