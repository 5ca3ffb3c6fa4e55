Run 026: tile views with the tile's derates (trial, not built into a top)
==========================================================================

A trial of flow/lib/view_derate.tcl on the routed tile of run 023 (the same
tile as run 024's), compared with flat timing
on run 024's routed top by scripts/abstract_check.tcl. No level was built
again and nothing here is signed off; the generator is committed switched
off (``set view_derate 0`` in flow/lib/abstract.tcl) until a top has been
built and signed off with such views. Figures rest on the SRAMs'
typical-only Liberty and are estimates. The sessions ran on 2 threads each
beside run 025's tile flow.

Cause (finding C9)
------------------

The views of the tile come from OpenROAD's ``write_timing_model``, which
sets the derates of the constraints aside while it builds a model (the
timer's model builder moves the derating factors out of the constraints and
back after). A tile view therefore holds:

- at each input, setup and hold checks from the tile's nominal delays, while
  the tile's sign-off and flat timing derate the same paths by 5% (late
  1.05, early 0.95, SRAM arcs 1.10 and 0.90);
- at each clocked output, one delay table from the late arrival, which the
  top's hold check also reads as the output's earliest change.

Hence the views read run 024's top better than flat timing by up to 48.0 ps
of setup at SS (at ``u_tile_7/cfg_addr[11]``) and 15.3 ps of hold at FF
(at the merge registers behind tiles 5 and 6).

Generator
---------

flow/lib/view_derate.tcl runs in the session that has just written a view,
with the tile's constraints, SPEF and propagated clocks loaded:

- for each data input and each input edge, the worst setup and hold slack
  of the paths from the pin with the constraints' derates and again with
  every derate at 1; the view's check grows by the difference. The inputs
  are launched from the ideal clock edge for this measurement, since the
  constraints launch them at the clock's mean arrival inside the tile,
  which the model does not count;
- in the fast view only, each clocked output arc is lowered by the spread
  between the output's late and early arrival without derates, so that the
  view gives the early arrival; the top derates the arc as it derates every
  cell.

It writes a table of the shifts beside each view (``*.lib.derate.tsv``) and
stops on any line of the view that it cannot read.

Measured
--------

``scripts/abstract_check.tcl`` with ``ABSTRACT_VIEW`` set to the trial
views, on run 024's final top and run 023's final tile (200 worst paths of
each model, 10 ps margin):

.. list-table::
   :header-rows: 1

   * - views
     - setup at SS, view minus flat
     - over 10 ps
     - hold at FF, view minus flat
     - over 10 ps
   * - plain (run 024)
     - -0.1 to +48.0 ps
     - 21 (FAIL)
     - +0.0 to +15.3 ps
     - 95 (FAIL)
   * - derated, inputs launched at the mean arrival (first trial)
     - -19.3 to +3.0 ps
     - 19 (FAIL)
     - -7.8 to +7.0 ps
     - 0 (PASS)
   * - derated, inputs launched from the ideal edge (committed)
     - -9.1 to +13.1 ps
     - 4 (FAIL)
     - -1.4 to +7.0 ps
     - 0 (PASS)

The first trial counted the derate on the tile's clock latency that the
constraints add to each input's launch (213.1 ps at SS at
``cfg_wdata[13]``, whose setup check then grew by 32.5 ps against 21.4 ps
without it), so the views read up to 19.3 ps worse than flat.

The committed version leaves four tile inputs over the margin at SS:
``cfg_addr[11]`` of tiles 7, 2 and 1 (13.1, 12.6 and 10.8 ps) and
``cfg_valid`` of tile 2 (10.5 ps). Their setup checks grew by 29.5 to 34.9 ps; the
view's checks are scalars and take no account of the slower input slew that
the top's long configuration wires give these pins, which is the likely
rest (not yet measured). Examples of the shifts (ps, setup rise / hold
rise):

.. list-table::
   :header-rows: 1

   * - input
     - slow view
     - fast view
   * - ``cfg_addr[11]``
     - +34.9 / +20.3
     - +19.7 / +11.9
   * - ``cfg_wdata[13]``
     - +21.4 / +21.6
     - +12.2 / +12.4
   * - ``scan_in[0]``
     - +19.0 / +19.3
     - +11.1 / +11.3
   * - ``rst_n``
     - +39.8 / -0.8
     - -2.4 / -2.2

The fast view's 260 output arc tables (130 outputs, rise and fall) moved
down by 2.1 to 11.3 ps (``m_blk_first`` by 8.5 ps).

Not done
--------

- No top was built or signed off with the derated views; the flow's extra
  margins at the tile pins (flow/dmsr_top/flow.sdc) would be revised with
  them.
- The slew dependence of the input checks is not modelled.
- The generator has no test of its own beyond these two sessions.
