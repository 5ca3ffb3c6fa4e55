Run 029: the tile's views with derates and slew tables, on run 027's top
=========================================================================

A trial of the tile's timing views (finding C9 of *Portumna-DMSR design
review*) on run 027's files: the tile's final database and SPEF of its ECO
stage, and the top's routed netlist and SPEF. Views were written by
variants of flow/lib/abstract.tcl in a scratch build folder (2 threads a
session) and timed with the view session of scripts/abstract_check.tcl
against run 027's flat tables (``build/checks/abstract/*.flat.tsv``).
Nothing of the tile or the top was built again. Figures that rest on the
SRAMs' typical-only Liberty or on the tile's views are estimates.

Cause
-----

Run 027's views read setup at SS up to 52.8 ps better than flat timing
(largest at ``u_tile_3/rst_n``) and hold at FF up to 17.1 ps better
(``u_tile_3/s_raw_tlast``, the merge registers about 14.8 ps). Run 028 had
shown that the derates of flow/lib/view_derate.tcl leave -9.3 to +15.0 ps
at SS, largest at ``cfg_valid``, ``cfg_addr[11]`` and ``rst_n``.

``write_timing_model`` takes each input check as one number at the input
slew of its session: the tile's constraints drive every data input with
BUFx4_ASAP7_75t_R, and the clock got an ideal edge. Flat timing of run 027
(own probe on the flat session at each corner, the slew at the first load
inside the tile) reads at the tile inputs:

.. list-table::
   :header-rows: 1

   * - pins
     - slew at SS (ps)
     - slew at FF (ps)
   * - all data inputs, largest
     - 110.0 (``u_tile_5/s_raw_tuser``)
     - 66.4 (``u_tile_1/s_raw_tvalid``)
   * - ``rst_n`` over the eight tiles
     - 20.1 to 91.7
     - 10.9 to 48.3
   * - ``cfg_addr[11]`` over the eight tiles
     - 48.7 to 92.7
     - 26.0 to 48.1
   * - tile clock pins, first buffers
     - 24.5 to 55.6
     - 20.7 to 39.5

so one slew per input cannot serve every tile instance.

Variants
--------

Setup at SS, view minus flat on the worst endpoints and tile inputs, by the
rule of scripts/abstract_check.tcl (margin 10 ps either way). Rows a to e
were compared by a short comparison outside the project that applies the
check's rule to the view session's table; rows f and g by
scripts/abstract_check.tcl itself, both sessions.

.. list-table::
   :header-rows: 1

   * - variant
     - setup at SS
     - hold at FF
   * - a: as committed at db6a2cf (no derates, BUFx4 on data inputs)
     - -0.0 to +52.8, 201 over (as run 027)
     -
   * - b: derates, BUFx4 on data inputs (run 028's view)
     - -9.3 to +15.0, 8 over
     -
   * - c: derates, no drive, ideal input edge
     - -0.0 to +25.3, 29 over
     -
   * - d: derates, 30 ps on every data input
     - -10.5 to +13.8, 8 over
     -
   * - e: derates, 60 ps on every data input
     - -20.5 to +4.5, 181 over
     -
   * - f: derates, input checks as tables over 5 input slews, ideal clock
     - -6.1 to +0.0, pass (377 endpoints, 200 at or behind a tile)
     - +0.0 to +7.1, pass (409, 209)
   * - g: derates, checks and clocked outputs as tables over 4 clock
       slews and 5 input slews (commit 8d6ecf3; the insertion also a table
       there, one number at 30 ps of clock slew since the commit after it)
     - -0.0 to +4.9, pass (381, 202)
     - -2.3 to +10.6, fail (419, 219; 11 over)

On the test case of scripts/check_selftest.sh (eight small tiles whose
clock pins share one BUFx4 driver), variant f read +0.1 to +10.4 ps of hold
(4 over) and variant g +0.1 to +1.1 ps. Variant f passed on the design only
because its two errors, the clock's ideal edge (the view's clock earlier)
and the clock pin's load (later), cancel there. Variant g was committed.

Remaining hold difference
-------------------------

The 11 endpoints over the margin are merge registers behind tiles 2, 5 and
6 (``u_merge/gen_tile_block[6].word[89]`` the largest, +10.6 ps), whose
tiles see the slower clock edges. Read on that path at FF::

   view: tile_clock_delay10969/Y (BUFx4_ASAP7_75t_L)   20.65 ps, 12.80 fF   305.25
         u_tile_6/clk                                                        307.20
         u_tile_6/m_blk_data[89] (dmsr_tile)          178.52 ps              485.72
   flat: tile_clock_delay10969/Y (BUFx4_ASAP7_75t_L)   17.45 ps, 11.67 fF   302.05
         u_tile_6/clkbuf_regs_0_clk/A                   8.82 ps wire         310.88
         u_tile_6/output219/Y (BUFx2_ASAP7_75t_L)                            475.16

The view puts the tile's whole clock pin capacitance on the top's driver
(3.2 ps more than flat), and its clocked arc, which holds the wire from the
tile's clock pin to its first buffer, ends 5.4 ps later than the tile's
path does in flat timing. The tile alone, timed with the flow's SPEF and
with the SPEF of scripts/flat_timing.tcl, gives the same 185.62 ps to
``m_blk_data[89]``, so the extraction is not the cause. The flow keeps
20 ps more hold margin than the clock's at those registers for this
(flow/dmsr_top/flow.sdc).

Sign-off on run 027's top with the new views
--------------------------------------------

``signoff run signoff/dmsr_top.toml --only slack,electrical,clocks,corners``
on run 027's top with variant g's views in place of run 027's::

   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      14 of 14 items passed
   PASS  clocks       24 of 24 items passed
   figures: ... setup_slack_ns=0.003369 hold_slack_ns=0.002553

The worst paths are those of the top alone, as in run 027 (setup +3.4 ps at
SS, hold +2.6 ps at FF). The power figure of this partial run is not given,
since the checks that feed its activity were not run.

Cost
----

A view session writes 20 models: 235 to 242 s a corner on 2 threads for the
routed tile, 67 to 114 s for the floorplanned and placed tile that CI
uses, against 26 s for run 027's three sessions. The joined views have 400
check tables, 520 clocked arc tables and 4 combinational arc tables.

Commit 8d6ecf3 also gave the clock's insertion (``min_clock_tree_path``
and ``max_clock_tree_path``) as tables over the clock slew. The top's clock
stage reads it as one number, and release run 032 stopped there after
14 min::

   Error: cts.tcl, 90 /work/rel32/build/dmsr_tile/abstract/dmsr_tile_slow.lib gives no min clock tree path

Since the next commit the insertion stays one number, taken at 30 ps of
clock slew, within the 20 to 55 ps at the top's tile clock pins at SS; the
timing reads the tables, and the insertion steers only the top's tree.
