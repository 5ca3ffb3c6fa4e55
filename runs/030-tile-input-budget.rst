Run 030: the tile with a 10 ps input hold budget, stopped in detailed routing
============================================================================

A trial for finding C8 of *Portumna-DMSR design review* (the routed tile at
54.44% utilisation against 53 +/- 0.5%). signoff/pending named the 30 ps
input hold budget of commit 295e2c9 as the cause. In a clone of commit
db6a2cf with one change, ``set input_hold -10`` in flow/dmsr_tile/tile.sdc
(not committed), the tile was built from synthesis on 8 threads in an
empty build folder, ``make tile-eco tile-abstract``.

The clock stage's hold repair, from the flow's log::

   run 027 (input_hold -30): [INFO RSZ-0032] Inserted 5173 hold buffers.
   run 030 (input_hold -10): [INFO RSZ-0032] Inserted 5007 hold buffers.

A budget 20 ps smaller saved 166 of 5,173 hold buffers, about 15 um2 of the
245 um2 that the tile must lose, so the budget is not the cause. The run
was stopped in detailed routing, and the budget stays at 30 ps.

The hold buffers of run 027's routed tile (its final database, read by
script): 4,597 cells named by the repair, all BUFx2_ASAP7_75t_R; the loads
at the end of their chains are scan SI pins for 3,262 of them
(``u_mac_array`` 1,136, ``u_regs`` 695, ``u_feature_buffer`` 569,
``u_weight_store`` 340, ``u_window5`` 224, ``u_tx`` 120, ``u_rx`` 73,
``u_line_buffer`` 59, ``u_sequencer`` 43, ``u_layer2_post`` 3), and data or
other pins for the rest. With the tile's flow constraints at FF, the hold
slack of the 4,390 SI pins peaks at 25 to 30 ps (1,630 pins; 127 at 15 to
20 ps, 895 at 20 to 25, 1,216 at 30 to 35, 367 at 35 to 40, 155 above).
One read chain hop, ``u_feature_buffer/block[1][13]`` to
``block[1][6]``, met hold by 31.0 ps through one hold buffer of 16.6 ps:
without it the hop met hold by about 14 ps, above the clock's 10 ps of
uncertainty, and the flow's margin of 20 ps (``HOLD_SLACK_MARGIN``) asked
for the buffer. Run 031 repairs to a margin of 10 ps.
