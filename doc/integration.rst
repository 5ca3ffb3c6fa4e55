Portumna-DMSR integration
=========================

The engine is placed in the chip as one hard block, ``dmsr_top``, of
737.376 x 251.928 um. The block holds the eight hardened tiles
(``dmsr_tile``, instances ``u_tile_0`` to ``u_tile_7``) and the always-on
logic around them. It runs from two supplies at 0.70 V and a common ground.
The always-on rail ``VDD`` feeds the top's own logic and stays up while the
chip runs. The tile rail ``VDD_TILE`` is switched off the die by the PMIC at
the engine's request. What the engine does at its ports and registers is
given in *Portumna-DMSR interface*, and its design in *Portumna-DMSR
specification*.

This manual describes the hand-off of release 1.0 (commit 68f1bbd, run
027), whose tile is that of run 017 (see Sign-off status). Figures below
name the run that made them (runs/), and a top figure of a run before run
025 is of an earlier layout of the top. Power, supply current and IR drop
rest on the typical-only Liberty of the SRAM macros, and top figures at the
tile pins rest on the tile's views, so both are estimates.

Placement and pins
------------------

The block is placed with its west edge toward the ISP front end and its
east edge toward the colour pipeline, because the raw lanes enter on the
west edge and the RGB stream leaves on the east edge. ``clk`` and ``rst_n``
are on the west edge beside the lanes. The ring, PMIC, interrupt and scan
pins are on the north and south edges. The places of every pin group are
given in the specification (section Floorplan, Top). Signal pins are on M4
on the west and east edges and on M5 on the north and south edges.

Signals inside the block use M2 to M7, and M7 also carries supply straps.
The top's signals cross the tiles on M7, which the tile's abstract leaves
free. The chip routes no signal over the block, because the supply mesh on M8 and
M9 covers the whole die and the bumps land on it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func and tiles_off
     - period in shift
     - relation
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - core clock of the top and, through one clock gate, of the tiles
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

Both clocks are timed with 30 ps of setup and 10 ps of hold uncertainty,
which must cover the jitter of the chip's clocks at the ports, and with 5%
on-chip variation. No clock leaves the block and none is divided inside it.

Every port budget counts from the mean arrival of the port's clock at the
engine's registers. The chip's clock tree must therefore reach the clock
port early by that mean arrival, so that the engine's registers and the
neighbouring registers are clocked together. On release 1.0's top
scripts/clock_report.tcl gives a mean arrival of 682.5 ps for ``clk`` at SS
and 443.5 ps at FF, with 133.0 ps and 97.1 ps of skew, and of 638.8 ps for
``ring_clk`` at SS and 410.8 ps at FF, with 234.3 ps and 155.7 ps of skew
(run 027). The table gives the figures of run 022's top.

.. list-table:: Clock insertion of the top (scripts/clock_report.tcl, run 022)
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the top's registers (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 601.9
     - 147.2
   * - ``clk``
     - FF
     - 410.1
     - 116.8
   * - ``ring_clk``
     - SS
     - 540.6
     - 202.3

Run 027 recorded no figure at TT. Sign-off's port skew check (farthest
port register from the mean, at most 50 ps for ``clk`` and 500 ps for
``ring_clk``) passes at every corner on release 1.0's top (run 027).

Port timing
-----------

The table gives the budget outside the engine for every synchronous port.
The minimum delay is 0 on every port. Inputs from the chip must therefore
hold until the mean clock arrival, and the outputs of the engine hold until
then as well.
Every input is timed as driven by BUFx4_ASAP7_75t_R and every output as
loaded with 4 fF. The SDC of each mode is in flow/dmsr_top/ (func.sdc,
tiles_off.sdc and shift.sdc, each reading top.sdc), and sign-off holds it
to the budgets of signoff/dmsr_top.toml and its locked limits.

.. list-table:: Port budgets outside the engine
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func and tiles_off
     - shift
   * - ``s_raw_tvalid``, ``s_raw_tdata``, ``s_raw_tlast``, ``s_raw_tuser``
     - in
     - clk
     - 450 ps
     - 450 ps
   * - ``s_raw_tready``
     - out
     - clk
     - 450 ps
     - 450 ps
   * - ``m_rgb_tready``
     - in
     - clk
     - 500 ps
     - 500 ps
   * - ``m_rgb_tvalid``, ``m_rgb_tdata``, ``m_rgb_tid``, ``m_rgb_tlast``,
       ``m_rgb_tuser``
     - out
     - clk
     - 500 ps
     - 500 ps
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - in
     - ring_clk
     - 5 ns
     - 5 ns
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_first``,
       ``ring_out_data``
     - out
     - ring_clk
     - 5 ns
     - 5 ns
   * - ``tile_pwr_req``, ``irq``
     - out
     - clk
     - 500 ps
     - 500 ps
   * - ``scan_in[18:0]``
     - in
     - clk
     - 500 ps
     - 5 ns
   * - ``scan_out[18:0]``
     - out
     - clk
     - 300 ps
     - 3 ns
   * - ``scan_in[19]``
     - in
     - ring_clk
     - 5 ns
     - 5 ns
   * - ``scan_out[19]``
     - out
     - ring_clk
     - 3 ns
     - 3 ns
   * - ``scan_en``
     - in
     - clk
     - held at 0
     - 5 ns

``scan_mode`` is held at 0 in func and tiles_off and at 1 in shift. The
budget of ``tile_pwr_req`` applies in the functional modes only, because
the output is held high in shift.

``rst_n``, ``ring_rst_n`` and ``tile_pwr_ok`` are asynchronous and have no
budget. Each path from them is bounded to 1.0 ns from the port, without
clock latency and without a hold check, and each input is synchronised on
its clock before the logic uses it. The one path that acts without a
synchroniser is that of ``tile_pwr_ok`` into the clamp enables (see Rail
loss). The SDC of func holds ``tile_pwr_ok`` at 1, which times the engine
with the tiles on, and that of tiles_off holds it at 0. The SDC also bounds
the paths between ``clk`` and ``ring_clk`` to 1.0 ns and carries a setup
false path from the clock pin of ``u_power_ctrl/rail_fall``, whose reasons
are given in the specification (section Clocks, table Timing exceptions).

.. list-table:: Worst slack on port paths at sign-off, func mode (run 014)
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - raw lane inputs
     - -20.5 (``s_raw_tvalid[0]``)
     - +15.9
   * - ``s_raw_tready``
     - +204.6
     - +72.4
   * - ``m_rgb_tready``
     - -0.1
     - +12.9
   * - ``m_rgb_*`` outputs
     - +294.7
     - +20.8
   * - ring inputs
     - +4,200.4
     - +28.0
   * - ring outputs and ``ring_in_ready``
     - +4,748.0
     - +34.4
   * - ``tile_pwr_req``, ``irq``
     - +120.8
     - +114.5
   * - ``scan_in``
     - -79.2 (``scan_in[18]``)
     - +6.2
   * - ``scan_out``
     - +24.7
     - +24.5

In run 014 tiles_off gave the same figures, and in shift the chain ports
had +4,420.8 ps (``scan_in``) and +6,324.7 ps (``scan_out``) of setup at SS.
Sign-off reports one path an endpoint, so a port whose endpoints all have a
worse path from elsewhere does not appear.

These figures are of run 014's top, which predates the ports' gating in
reset, the scan trees built by position, the alignment of the port
registers, the ECO stage and the routes across the tiles on M7. No later
run records the slack of each port. On release 1.0's top every port path
meets sign-off's setup and hold in every mode (run 027).

Resets
------

The engine has two reset ports, ``rst_n`` for the clk domain and
``ring_rst_n`` for the ring. Both are active low, assert asynchronously, and
are released through a two-flop synchroniser on their own clock. A release
therefore takes effect only while that clock runs. A low pulse of any width
is a complete reset. What each reset clears and keeps is given in
*Portumna-DMSR interface* (section Resets). Note that ``rst_n`` alone
removes the tile rail and with it the weights, while the tile reset command
(register TILE_RESET) resets the tiles and keeps the weights.

At chip power-up the order is:

1. ``VDD`` rises with ``VDD_TILE`` off, ``tile_pwr_ok`` low and
   ``scan_mode`` low. Every clamp is then closed, whatever the registers
   hold.
2. ``rst_n`` and ``ring_rst_n`` are held low while ``clk`` and ``ring_clk``
   start. A low ``rst_n`` holds ``tile_pwr_req``, ``s_raw_tready``,
   ``m_rgb_tvalid`` and ``irq`` low without a clock edge, and a low
   ``ring_rst_n`` does the same for ``ring_in_ready`` and
   ``ring_out_valid``. Before ``rst_n`` is low ``tile_pwr_req`` is unknown,
   so the PMIC must not act on it until then.
3. Both resets are released, in either order. The host sends ring packets
   once ``ring_in_ready`` is high.
4. The power controller leaves its reset state once it has seen
   ``tile_pwr_ok`` low, and the host then powers the tiles up with a POWER
   write.

Power
-----

.. list-table:: Supplies
   :header-rows: 1

   * - supply
     - voltage
     - switched
     - feeds
   * - ``VDD``
     - 0.70 V
     - no
     - the top's logic: lanes, merge, clamps, ring stations, loaders, power
       controller and clock gates
   * - ``VDD_TILE``
     - 0.70 V
     - by the PMIC, on ``tile_pwr_req``
     - the eight tiles, each through its own grid
   * - ``VSS``
     - 0 V
     -
     - everything

Timing is checked at 0.63 V and 100 C (SS) and at 0.77 V and 0 C (FF),
and typical figures are at 0.70 V and 25 C (TT). The rails must stay
between 0.63 V and 0.77 V at the cells, and the static drop inside the
block is limited to 3% at 1.25 times the workload power.

Power intent
~~~~~~~~~~~~

upf/dmsr_top.upf (UPF 2.1) gives the engine's power intent with
``dmsr_top`` as its design top, and the chip loads it at the engine's
instance and connects the supply ports ``VDD``, ``VDD_TILE`` and ``VSS``.
It has two domains, ``PD_TOP`` on ``VDD`` and ``PD_TILE`` on ``VDD_TILE``
with the eight tile instances, both on ``VSS``. The power state table has
two states, tiles_on and tiles_off, and ``VDD`` is on in both. The power
states of the chip must therefore keep ``VDD`` on whenever ``VDD_TILE`` is
on.

Each tile's outputs are isolated at the parent by the ``dmsr_clamp`` gates
that the netlist already holds (clamp value 0, isolation signal
``u_isolation/gen_tile[k].pass``, active low). A power-aware flow must
therefore insert no isolation cell. The routed netlist is flat, and there
the signal is the escaped net of the same name. The file states that no
level shifter is needed, because both rails are at one voltage, and there is
no retention and no power switch on the die.

PMIC handshake
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - rule
   * - ``tile_pwr_req``
     - out
     - High requests ``VDD_TILE``. It comes from a ``clk`` register, is held
       low while ``rst_n`` is low, from its assertion and without a clock
       edge, and is held high while ``scan_mode`` is high.
   * - ``tile_pwr_ok``
     - in
     - High only while ``VDD_TILE`` is within its operating range. It is
       driven from the always-on side and is low whenever the rail is off,
       at chip power-up too.

A power-up starts with a write of 1 to POWER. The engine raises
``tile_pwr_req``, the PMIC ramps ``VDD_TILE`` and raises ``tile_pwr_ok``
when the rail is good, and the engine then starts the tile clock, holds the
tiles in reset, opens the clamps and releases the reset. The host loads the
weights and tile registers and sends a COMMIT before the first frame.

A power-down starts with a write of 0 to POWER. The engine resets the tiles,
closes the clamps, stops the tile clock and drops ``tile_pwr_req``. The PMIC
removes the rail and lowers ``tile_pwr_ok``, and the engine is off once it
has seen that. The states and their order are given in *Portumna-DMSR
interface* (section Power sequence).

The engine waits for ``tile_pwr_ok`` in both directions, so the PMIC may
take any time to ramp. The top testbench models a rail that follows
``tile_pwr_req`` 200 ``clk`` cycles later when it rises and 2,000 cycles
later when it falls.

Rail loss
~~~~~~~~~

A fall of ``tile_pwr_ok`` while the tiles are on or powering up closes the
clamps through a direct path from the port, bounded to 1.0 ns. The PMIC
must therefore lower ``tile_pwr_ok`` at least 1.0 ns before the rail leaves
its range, because the tile outputs are unknown from then on. A fall of any
length is captured asynchronously, and the clamps stay closed until a new
power-up sequence. What the engine does then is given in *Portumna-DMSR
interface* (section Power sequence). A new power-up waits until
``tile_pwr_ok`` has been seen low.

No sign-off mode times the direct path, because func and tiles_off hold
``tile_pwr_ok`` constant and shift holds the clamps open.
``scripts/pwr_ok_timing.tcl`` times it with ``tile_pwr_ok`` free. On
release 1.0's final top the bound is met by 50.9 ps at SS and 288.0 ps at
FF, and the recovery and removal checks of ``rail_fall`` by 570.3 ps and
143.6 ps at SS (run 027).

.. list-table:: Power-off checks
   :header-rows: 1

   * - check
     - result
     - run
   * - a clamp on every tile output (scripts/check_clamps.py)
     - 1,048 of 1,048
     - 018, routed top before its ECO
   * - four-state run of the RTL with every tile output unknown and the
       rail falling in mid-stream (scripts/xstate/run.sh)
     - no top output unknown
     - ``make test`` at commit 8e580d8
   * - four-state run of the routed top netlist with the tiles' RTL, every
       tile output unknown while the rail is off, then power-up, weight
       reload and tile reset (scripts/xstate/reload.sh)
     - no top output unknown in 151,353 cycles, 960 blocks in 4 rows of
       every tile match the model
     - 020, final netlist after its ECO
   * - the same with a rail loss in mid-frame, the rail then returning
       (``reload.sh --scenario rail_loss``)
     - no top output unknown in 256,214 cycles, registers as
       *Portumna-DMSR interface* gives them, then a clean restart with 960
       blocks in 4 rows of every tile matching the model
     - 019, routed netlist before its ECO
   * - the same with a commanded power-down in mid-frame
       (``reload.sh --scenario power_down``)
     - no top output unknown in 257,824 cycles, registers as the interface
       manual gives them, then a clean restart with 960 blocks in 4 rows of
       every tile matching the model
     - 019, routed netlist before its ECO

On release 1.0's final top (run 027) the clamp check finds 1,048 of
1,048, and the three netlist runs pass with the cycle counts and blocks of
the table.

Supplies and bumps
------------------

The block is fed from 75 bump sites over the die at 50 um pitch, 15 columns
by 5 rows of 20 um pads, the first centred 11.3 um east and 23.3 um north of
the die's south-west corner. Over a tile the middle pad column is ``VSS``
and the outer two are ``VDD_TILE``. Elsewhere ``VDD`` and ``VSS`` alternate
from site to site. Every pad covers crossings of M8 and M9 straps of its
net, and sign-off feeds the grid at those crossings
(signoff/dmsr_top.sources.toml, written by ``make power-sources``).

The map is drawn with north at the top, ``D`` for ``VDD``,
``T`` for ``VDD_TILE`` and ``S`` for ``VSS``:

.. code-block:: text

   S T S T T S T D T S T D T S T
   D T S T T S T S T S T S T S T
   S D S D S D S D S D S D S D S
   D T S T T S T S T S T S T S T
   S T S T T S T D T S T D T S T

.. list-table:: Bumps and supply currents at 0.70 V (estimates, runs 017 and 020)
   :header-rows: 1

   * - supply
     - bumps
     - power at the workload
     - current at the workload
     - current at 1.25 times
     - a bump at 1.25 times
   * - ``VDD``
     - 13
     - 8.9 mW
     - 12.8 mA
     - 16.0 mA
     - 1.2 mA
   * - ``VDD_TILE``
     - 32
     - 325.7 mW
     - 465 mA
     - 582 mA
     - 18.2 mA
   * - ``VSS``
     - 30
     - 334.6 mW
     - 478 mA
     - 598 mA
     - 19.9 mA

The workload is the sustained 1080p60 run on a noise frame (``+test=workload``
of the benches), at TT. ``VDD_TILE`` carries eight times the tile's
40.708 mW of run 017. ``VSS`` carries the whole engine's 334.62 mW, which
sign-off's power check gave on run 020's routed top before its ECO with
each tile counted at that figure, and ``VDD`` carries the rest. Each
current is the power divided by 0.70 V. With the tiles off ``VDD_TILE``
carries no current. The current on ``VDD`` in tiles_off was not measured.
Sign-off's power check gives 334.9 mW for release 1.0's engine at the
workload (run 027).

The static drop at 1.25 times the workload power is divided as 2.25%
for the top, from the bumps to the tile pins, and 0.75% for the tile, and
both together must stay within 3%. Sign-off checks the same shares at the
workload power, as 1.8% and 0.6%.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1

   * - rail
     - top at the workload (sign-off, run 020 before its ECO)
     - top at 1.25 times (scripts/ir_scaled.tcl, run 019)
     - both levels at 1.25 times (run 019)
   * - ``VDD``
     - 0.93%
     - 1.16%
     - 1.16%
   * - ``VDD_TILE``
     - 0.48%
     - 1.30%
     - 1.72%
   * - ``VSS``
     - 0.79%
     - 1.49%
     - 1.89%
   * - limit
     - 1.8%
     - 2.25%
     - 3%

The last column adds the tile's own drop at 1.25 times the workload, 0.42%
on ``VDD_TILE`` and 0.40% on ``VSS``, to the top's. The tile's sign-off
gave 0.337% at the workload (run 017). On release 1.0's top sign-off's ir
check passes (run 027), and scripts/ir_scaled.tcl gives 1.12% on ``VDD``,
1.30% on ``VDD_TILE`` and 1.34% on ``VSS`` at 1.25 times the workload, or
1.72% and 1.75% with the tile's drop (run 027).

Scan
----

Every flop except those of the synchronisers, the reset copies of the
lanes, the merge and the stations, and the rail loss flag is on one of 20
chains, and no chain crosses a clock or power domain. A tile's chains reach
their ports through the tile's clamps, which ``scan_mode`` holds open.

.. list-table:: Scan chains (scripts/scan_shift on the routed netlists, run 014)
   :header-rows: 1

   * - chain ports
     - clock
     - flops
     - contents
   * - 2k and 2k + 1, k = 0 to 7
     - clk (gated tile clock)
     - 2,195 each
     - the two chains of tile k
   * - 16
     - clk
     - 906
     - the top's clk flops in and near the north margin
   * - 17
     - clk
     - 906
     - the top's clk flops in and near the south margin
   * - 18
     - clk
     - 904
     - the top's clk flops in and near the middle channel
   * - 19
     - ring_clk
     - 3,460
     - every ring_clk flop

The table gives the chains of run 014's netlists, 41,296 flops in all.
Chain 19 was the longest, and a load took its 3,460 shift cycles, 34.6 us
at 100 MHz. On release 1.0's final netlists scan shift passes through the
20 chains with 41,295 flops, the tile's two chains at 2,195 flops each (run
027). The lengths of the top's own chains were not recorded on release
1.0.

A test starts with ``scan_mode`` at 1 and ``rst_n`` and ``ring_rst_n``
high. ``scan_mode`` holds ``tile_pwr_req`` high, passes the tile clock, opens
the clamps and holds the reset synchronisers inactive. The PMIC answers the
request, and shift starts only once ``tile_pwr_ok`` is high, because the
tile chains are on ``VDD_TILE``. Both clocks then run at 10 ns, and
``scan_en`` at 1 selects shift. ``scan_en`` is timed in shift and can
change between shift and capture at the shift clock.

.. list-table:: Pins held during shift
   :header-rows: 1

   * - pin
     - level
   * - ``scan_mode``
     - 1
   * - ``rst_n``, ``ring_rst_n``
     - 1
   * - ``tile_pwr_ok``
     - 1

scripts/scan_shift loads every flop with a code of its chain and position
and compares every flop and every chain output. It runs without
delays and covers shift only. Capture is not simulated, and no test
patterns are delivered.

Tile inside the engine
----------------------

The tile views are used to build and time the top. The tile's port budgets
count from the tile's own mean clock arrival, and every input but ``clk``,
``scan_en`` and ``scan_mode`` may change up to 30 ps before that arrival
(a sign-off budget of ``input_ns = [-0.03, max]``; specification, section
Clocks, table Tile port budgets), so the tile does not rely on the top's
tree being exact. On run 020's final top, scripts/clock_report.tcl put
the tiles' registers +0.2 to +24.7 ps from the mean of the top's ``clk``
registers at SS and -7.9 to +2.0 ps at FF (estimates from the tile's
views). Run 027 did not record this figure on release 1.0's top.

The tile's Liberty views of release 1.0 carry no derate (finding C9 of
*Portumna-DMSR design review*). A chip that times the engine by them reads
setup into the tiles up to 52.8 ps better than the layout at SS and hold
out of them up to 17.1 ps better at FF (run 027, see Sign-off status). The
flow now writes views that carry the tile's 5% on-chip variation, give each
clocked output its early arrival in the fast view, and give each input
check and clocked output as a table over the clock pin's transition from 5
to 120 ps and the input's from 5 to 160 ps, with the clock's insertion at
30 ps of clock slew (specification, section Clocks). A top that gives a
slower edge reads the tables by extrapolation. On run 027's routed top
these views read setup at SS -0.0 to +4.9 ps and hold at FF -2.3 to
+10.6 ps against flat timing with the tile netlists (run 029). The hold
difference is largest at the registers that capture the tile outputs,
because the view puts the tile's clock pin load on the top's clock driver
as one capacitance, so a top that uses the views keeps 20 ps of hold margin
beyond the clock's at every register behind a tile. No release carries
these views yet. Flat timing (scripts/flat_timing.tcl) gives the figures
to hold, and scripts/abstract_check.tcl compares the views against it.

Views
-----

``make handoff`` collects the views of both levels in build/handoff, one
folder a level. One SPEF of each level serves every corner, because the
kit has one set of extraction rules. The SDC of each mode is written with
the level's common constraints (top.sdc or tile.sdc) in place of their
``source`` line, so that no path of the project is left in it.
build/handoff/MANIFEST lists every file with its level, kind and SHA-256,
the commit of the checkout (marked ``+changes`` when tracked files differ
from it) and the run given as ``make handoff RUN=NNN``. It is written last,
so a hand-off without it is incomplete.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - file
     - corner
     - use
   * - GDS
     - top
     - ``dmsr_top/final.gds``
     -
     - layout of the engine, with the tile's GDS merged at its eight places
   * - GDS
     - tile
     - ``dmsr_tile/final.gds``
     -
     - layout of the tile alone
   * - netlist
     - top
     - ``dmsr_top/final.v``
     -
     - routed netlist of the top, flat, with the tiles as ``dmsr_tile``
       instances
   * - netlist
     - tile
     - ``dmsr_tile/final.v``
     -
     - routed netlist of the tile
   * - SPEF
     - top, tile
     - ``final.spef`` of each level
     - SS, TT and FF
     - the wires of each level
   * - SDC
     - top, tile
     - ``final.sdc`` of each level
     -
     - the flow's constraints as the last stage wrote them, with the
       mean-arrival reference pins resolved
   * - SDC of each mode
     - top, tile
     - ``dmsr_top/func.sdc``, ``tiles_off.sdc`` and ``shift.sdc``,
       ``dmsr_tile/func.sdc`` and ``shift.sdc``
     -
     - the sign-off modes, which read the sign-off command's sdc.tcl for the
       mean clock arrival
   * - LEF
     - tile
     - ``dmsr_tile/dmsr_tile.lef``
     -
     - abstract of the routed tile with M1 to M6 blocked, signal pins on M4
       and M5 and supply pins on M6
   * - Liberty
     - tile
     - ``dmsr_tile/dmsr_tile_slow.lib``
     - SS, 0.63 V, 100 C
     - setup at the top
   * - Liberty
     - tile
     - ``dmsr_tile/dmsr_tile_typical.lib``
     - TT, 0.70 V, 25 C
     - power and typical timing at the top
   * - Liberty
     - tile
     - ``dmsr_tile/dmsr_tile_fast.lib``
     - FF, 0.77 V, 0 C
     - hold at the top
   * - UPF
     - top
     - ``dmsr_top/dmsr_top.upf``
     -
     - power intent

The tile Liberty is a timing model of the routed tile, written one corner a
session from the flow constraints of the tile and the flow's SPEF, and holds
no power data. The views of release 1.0 come from run 017's final tile,
and run 027 wrote them again with the same checksums. Its manifest
(runs/027-handoff-manifest.csv) lists every file of that hand-off with its
SHA-256.
The top has no LEF and no Liberty of its own. The chip therefore times the
engine from the two netlists and their SPEF, with the tile netlist and SPEF
read once for each of the eight instances.

Sign-off status
---------------

Both levels are signed off in release 1.0 (commit 68f1bbd). The release
run 027, ``make signoff`` from a clean checkout, gave SIGNOFF PASS at the
tile (28 checks) and at the top (29 checks, ``levels`` applied on the same
run's tile), and the hand-off views of run 027 (manifest in
runs/027-handoff-manifest.csv) come from those files. The tile's files are
the same as in runs 017 to 025, with setup +8.8 ps at SS, hold +15.4 ps at
FF and 40.7 mW. On the top's final files setup is +3.4 ps at SS and hold
+2.6 ps at FF at sign-off and in flat timing with the eight tile netlists;
the ``tiles_off`` mode reads the same worst paths and figures as ``func``
(run 025's sign-off, on the same top up to its ECO route), none of which
runs through a tile; the four-state runs on the final netlist, scan shift,
the ``tile_pwr_ok`` bound (see Rail loss), the clock report, the SLVT share
and the clamp count pass. The margins at sign-off are a few picoseconds: a
chip that times the engine flat from the netlists and SPEF, as the views
section above describes, reads the flat figures.

The items below are open on release 1.0. The flow has changed for both
since (*Portumna-DMSR specification*, sections Floorplan and Clocks), and
so has the RTL. No numbered release carries the changes yet; the current
RTL (commit 79353fb) is signed off at both levels by release run 037
(specification, section Release).

.. list-table:: Open items
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - tile views against flat timing (scripts/abstract_check.tcl)
     - views better than flat by up to 52.8 ps of setup at SS (201 of 391
       endpoints over the margin) and 17.1 ps of hold at FF (202 of 407),
       against which release 1.0's flow keeps 40 ps and 20 ps at the tile
       pins
     - 10 ps
     - 027
   * - routed tile utilisation (scripts/check_floorplan.tcl)
     - 54.44%
     - 53 +/- 0.5%
     - 017, 027

These were not checked in full:

- DRC of the top passed on the 385 of 1,924 windows that sign-off drew
  (run 027, after its ECO), and that of the tile on 38 of 187 (run 017).
- The direct path of ``tile_pwr_ok`` to the clamps is timed by
  ``scripts/pwr_ok_timing.tcl`` and by no sign-off mode (see Rail loss).
- Sign-off does not judge the UPF or which supply a cell is on.
