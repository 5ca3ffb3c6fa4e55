Run 012: the top's overflow traced to its scan links
=====================================================

Run 009's database after the tree (commit 8e91fa0, run 007's tile views)
was read again in OpenROAD on 4 threads: one global route with a single
extra iteration and the same layer adjustment (0.25), and a census of its
nets by driver. Global routing used 71% of M2 and under 2% of M7, and the
report put half of the overflow on gcells over the tiles, where only M7 is
free, because the margins were full.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1047113        747236           71.36%            22 /  1 / 273223
   M4             1023019        559604           54.70%            14 /  2 / 144558
   M7              604405         10760            1.78%             1 /  5 / 1608
   [INFO GRT-0018] Total wirelength: 1242867 um

The census found 13,372 ``wire*`` repeaters from repair_design, with
539,002 um of half-perimeter wire, almost all of it horizontal, and traced
them to scan links. Walking back from every scan input through its
repeaters gave 16,284 buffers and 647,069 um, about half of the top's
wire. The procedure that orders a chain (``scan_order`` in
``flow/lib/scan.tcl``) sorted by stripe and then sorted the result again by
height, so the second sort decided: each chain visited its flops row by
row across the whole width of its part of the die. In a tile, with its 80
um halves, this cost little; at the top, where the ring_clk chain spans
both margins over 700 um, links ran hundreds of um along the margins.

Fix. ``scan_order`` sorts by height first and by stripe last, so stripes
decide and heights only order a stripe. The top's chains follow one path
through its three strips (north margin west to east, south margin east to
west, middle channel west to east) in 4 um stripes; the tile's two chains
follow 5 um stripes from west to east.

Before and after, with run 007's tile views, in a checkout with only these
changes on 4 threads (the global routes are the same scratch command, with
one extra iteration before and five after):

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 012, stock tree
     - run 012, strong clock buffers
   * - hold endpoints found after the tree
     - 3,043
     - 4,994
     - 4,682
   * - hold left after repair
     - -9.7 ps (6,123 buffers)
     - -40.6 ps, stopped by RSZ-0060 (6,462 buffers)
     - -89.0 ps, 331 endpoints
   * - global route wirelength
     - 1,242,867 um
     -
     - 474,665 um
   * - global route overflow
     - 543,722
     -
     - 5,752 (M3 and M5, over the tiles)

The tool's own lines::

   [INFO RSZ-0046] Found 4994 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6462 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis of the hold figures. The long scan links had carried their own
repeater delay, which hid the skew between neighbouring flops. With short
links, shift paths between flops of different leaves of the top's register
tree miss hold by up to 85 ps, and the input stages beside the tiles miss
by up to 50 ps. The top's register tree, with arrivals spread over more
than 100 ps (run 010), is now what stops the top.

Clock tree trials. The same placement was given to ``clock_tree_synthesis``
in scratch sessions with five sets of options, each followed by detailed
placement and a count of the hold endpoints before any repair (placement
estimate, both corners loaded, so the arrivals below are the early ones).

.. list-table::
   :header-rows: 1

   * - options beyond the flow's
     - register arrivals, vertical channels
     - tile clock pins
     - hold endpoints
   * - none
     - 391 to 513 ps
     - 306 to 320 ps
     - 2,633
   * - ``-obstruction_aware -balance_levels``
     - 391 to 513 ps
     - 306 to 320 ps
     - 2,633
   * - clusters of 30 sinks within 40 um, ``-balance_levels``
     - 375 to 510 ps
     - 292 to 307 ps
     - 2,387
   * - BUFx12f and BUFx16f, BUFx24 root
     - 362 to 485 ps
     - 283 to 298 ps
     - 2,052
   * - the same with clusters of 20 within 30 um
     - 357 to 519 ps
     - 283 to 298 ps
     - 2,056
   * - the same with buffers every 60 um
     - 399 to 514 ps
     - 310 to 315 ps
     - 2,413

The strong buffers went into the top's flow (``CTS_ARGS``), with the hold
repair allowed up to 40% of the cells in buffers.

A further trial split the register clock into three nets, one a strip (north
margin, south margin, middle channel with the vertical channels joining the
nearest), each behind a BUFx24 root, and gave every clock net its own tree
(``-clk_nets``). The strips' own spreads fell to 63 to 75 ps, but the
vertical channels' input stages spread over 158 ps and the hold endpoints
only fell from 2,052 to 1,899, and six tile clock pins lost their clock in
that session. It was not kept: the hold misses that the flow leaves are
repaired on the routed top instead (``flow/dmsr_top/eco.tcl``).
