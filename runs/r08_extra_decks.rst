R08: the kit's extra DRC decks on the frozen block
==================================================

The whole sign-off run leaves the kit's extra rule decks out, as a release does over 10,000
cells. They were run once to completion on the frozen block's GDS, with the sign-off command
and a second configuration that differs from the release one only in ``[decks] extra_rules =
true`` and a patience of 20, in a folder of its own and beside other work:

.. code-block:: text

   signoff run signoff/valance_irt_extra.toml --only drc -j 6 -D layout=<frozen block>

The GDS came from a build of commit 058264f's sources, whose routed DEF equals R07's byte for
byte. The run took 2 h 47 min of wall time and 8.4 GB at most.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10048 s
   SIGNOFF PARTIAL valance_irt_extra (not signed off): 1 passed

.. list-table:: Decks and their times
   :header-rows: 1

   * - Deck
     - Rules
     - Time (s)
     - Markers
   * - main deck, front end, tiled
     - every main rule of the front end
     - 769
     - 0
   * - main deck, back end, tiled
     - every main rule of the metal stack
     - 686
     - 0
   * - main deck, wells
     - well rules
     - 738
     - 0
   * - extra 0
     - Act, Gat, Cnt, CntB, NW, NBL, MIM, LBE, EXTB and the Activ and gate-poly filler rules
     - 8,904
     - 0
   * - extra 1
     - LU.a
     - 1,119
     - 0
   * - extra 2
     - LU.d
     - 1,607
     - 0
   * - extra 3
     - LU.d1
     - 1,465
     - 0
   * - extra 4
     - LU.c, LU.c1
     - 9,609
     - 0
   * - extra 5
     - metal and via extra rules (M1.c to M5.d, V1.b1 to V4.c1), metal and TopMetal filler rules, slits
     - 789
     - 0

Every deck gave a verdict and none found a marker, so the latch-up rules LU.c and LU.c1 and
the filler rules, unchecked in R07, are now checked clean. The two SRAMs are the kit's black
boxes and were not checked inside. The kit's density rules were not run; they belong to the
top's fill.
