Run 028: the top's ECO on run 025's routed top, its detailed route in sessions of its own
=========================================================================================

A trial of commit 96f92ba (finding C13 of *Portumna-DMSR design review*) on
run 025's files: a copy of that run's build folder (tile, tile views and
the top's routed base variant), with the top's ECO stage run again by
``make -o top-final top-eco`` in a clone of 96f92ba, on 12 threads at low
priority beside run 027's flow. Nothing else was built again. Figures
that rest on the tile's views or on the SRAMs' typical-only Liberty are
estimates.

Change
------

Up to run 025 the ECO called the detailed router again in the same session
after a DRT-1231 stop. In run 025's log that second call went straight to
pin access, with no "Reading design" line, so the router worked on the
design that it had kept from the stopped call; it reached 1,557 markers
after its second pass (against 822 in the first call) and stayed at 736
for 30 passes. Commit 96f92ba writes the database after the incremental
global route (``6_0_eco_grt.odb``) and runs the detailed route in sessions
of its own (flow/lib/eco_route.tcl, driven by flow/lib/eco_route.sh). A
session that DRT-1231 stops writes the nets of the pins without access to
``6_0_eco_stranded_N.txt`` and fails; the next session reads the same
database, removes those nets' wires as well, and routes. The stage fails
after 4 sessions. Antenna check, fill and supply connections follow in the
last session as before.

Result
------

The repair gave the same edits as in run 025 (837 new or resized cells,
5,471 nets to route again) and the same estimate (setup -24.2 ps, hold
+10.0 ps). The first session stopped on the same pin as run 025's route::

   [INFO DRT-0199]   Number of violations = 7150.
   [INFO DRT-0199]   Number of violations = 822.
   [ERROR DRT-1231] Pin u_station_5/u_parser/address\[4\]$_DFF_P_/SI does not have access point
   eco_route: round 1 stopped; pins without access on 1 nets that kept their wires: net16668

and the second session routed to 0 markers in 31 minutes::

   eco_route: round 2, 5471 nets of the edit and 1 stranded nets to route
   [INFO DRT-0199]   Number of violations = 7150.
   [INFO DRT-0199]   Number of violations = 822.
   [INFO DRT-0199]   Number of violations = 645.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The stage took 1 h 14 min at low priority beside run 027 (run 025's:
4,590 s).

Sign-off, in part
-----------------

``signoff run signoff/dmsr_top.toml --only routing,antenna,slack,electrical,clocks -j 4``
on the result, with run 025's tile::

   PASS  electrical   19 of 19 items passed, 193 s
   PASS  slack        60 of 60 items passed, 193 s
   FAIL  routing      6 of 7 items passed, 350 s
           fail pending/rules/Short/M6: nothing fails under the pending row dmsr_top:routing:rules/Short/M6: remove the row
   PASS  clocks       24 of 24 items passed, 448 s
   figures: wire_length_um=4.4517e+05 period_ns=1 setup_slack_ns=0.003369 hold_slack_ns=0.002553

The routing check's only failing item is the pending row of run 025's
short, under which nothing fails now; the row was taken out of
signoff/pending. Setup (+3.4 ps at SS) and hold (+2.6 ps at FF) are run
025's. DRC, LVS, IR, power, gate simulation and the other checks were not
run on this result; the release run 027 runs them on the same flow.

Tile views against flat timing on this top
------------------------------------------

scripts/abstract_check.tcl of commit 68f1bbd, which also compares the
worst endpoints at a tile input or behind a tile, was run on this result
with run 025's tile (the same files as runs 017 to 023), on 3 threads a
session beside run 027:

- with the tile's views as built (no derate)::

     abstract_check fast: FAIL (hold, 407 endpoints, 207 of them at a tile input or behind a tile, view minus flat +0.0 to +17.1 ps, margin 10.0 ps, 202 over, the largest at u_tile_3/s_raw_tlast)
     abstract_check slow: FAIL (setup, 391 endpoints, 201 of them at a tile input or behind a tile, view minus flat -0.0 to +52.8 ps, margin 10.0 ps, 201 over, the largest at u_tile_3/rst_n)

  The merge registers behind the tiles read hold about 14.8 ps better in
  the views than flat, inside the 20 ps that the flow adds there (commit
  52a3cea); flat timing on the same files passes (run 025's figures).

- with run 026's derated views (flow/lib/view_derate.tcl on the same
  tile)::

     abstract_check fast: PASS (hold, 411 endpoints, 211 of them at a tile input or behind a tile, view minus flat -3.7 to +7.1 ps, margin 10.0 ps, estimate: the SRAM views are typical only)
     abstract_check slow: FAIL (setup, 379 endpoints, 202 of them at a tile input or behind a tile, view minus flat -9.3 to +15.0 ps, margin 10.0 ps, 8 over, the largest at u_tile_3/cfg_valid)

  The eight over the margin are the tiles' ``cfg_valid``, ``cfg_addr[11]``
  and ``rst_n`` inputs, as in run 026 (finding C9).
