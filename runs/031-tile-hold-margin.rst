Run 031: the tile with a 10 ps hold margin, utilisation within its target
=========================================================================

A trial for finding C8 of *Portumna-DMSR design review*. In a clone of
commit db6a2cf with one change, ``HOLD_SLACK_MARGIN = 10`` in
flow/dmsr_tile/config.mk (20 since run 015), the tile was built from
synthesis to its final files on 8 threads in an empty build folder,
``make tile-eco tile-abstract``, in 39 min 27 s; the flow of commit
8d6ecf3 is the same up to the ECO stage (its views differ, and this run's
views were not used). It was then checked with ``make check-floorplan``
and ``signoff run signoff/dmsr_tile.toml -j 6`` on its own output folder.

Flow
----

::

   [INFO RSZ-0032] Inserted 2127 hold buffers.      (clock stage; run 027: 5173)
   Design area 9090 um^2 53% utilization.           (final report)
   [INFO RSZ-0032] Inserted 3 hold buffers.         (ECO)
   worst slack max 26.75                            (final report, ps)

check_floorplan::

   ok   utilisation            53.13% of 17110 um2 (37547 cells and taps, target 53 +/- 0.5)
   ok   aspect                 1.592:1, 165.02 x 103.68 um, long side east-west
   ok   scan chain 1           2195 flops, ends at scan_out[1]
   ok   scan coverage          4390 of 4390 scan flops chained, 0 flops without scan
   check_floorplan: all passed

Sign-off
--------

::

   SIGNOFF FAIL dmsr_tile (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           fail cell_area_um2: 4801.2, recorded as 5025.3 (within 101)
   figures: ... cell_area_um2=4801.2 wire_length_um=1.8789e+05 power_mw=40.452 period_ns=1 setup_slack_ns=0.027111 hold_slack_ns=0.006782 ...

Every check of the tile passes but ``record``, which fails because the
cell area fell by 224 um2 from runs/signoff.csv, as the change intends; a
run with ``--record`` renews the row. Setup is +27.1 ps at SS (run 027:
+8.8 ps) and hold +6.8 ps at FF (run 027: +15.4 ps), power 40.45 mW (run
027: 40.71 mW). The tile's own hold paths in place, with the top's clock
tree, are timed by flat timing in run 032.
The tile of the release run 032 is built by the same flow on the same
thread count.
