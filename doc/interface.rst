Portumna-DMSR interface
=======================

This manual gives what is seen at the ports and registers of the engine
(``dmsr_top``) and of its hardened tile (``dmsr_tile``). It is complete
enough to build a testbench from. Clocks, the pixel schedule and the
floorplan are derived in the specification (doc/spec.rst).

Frame format
------------

Each raw lane carries one stripe of the frame. A stripe is 246 columns wide
(240 columns with three apron columns on each side) and H + 6 rows high
(H rows with three apron rows above and three below). The front end sends
the apron rows in the mosaic phase that the sensor gives them, exactly as it
does for the apron columns. H is the tile register ``HEIGHT`` and is 1080
for 1080p. Rows and columns are numbered from the first apron row and
column, so a stripe beat has row r in 0 to H + 5 and column c in 0 to 245.

A beat carries one pixel. Bits [11:0] are the raw value and bits [15:12]
the noise code. ``tuser`` marks the beat at row 0, column 0, and ``tlast``
marks every beat at column 245.

The beat at (r, c) completes the 5 x 5 raw window centred on (r - 2, c - 2)
and the 3 x 3 feature window centred on (r - 3, c - 3). It produces the
output block at block row R = r - 6 and block column C = c - 6 when
6 <= r <= H + 5 and 6 <= c <= 245. A frame therefore gives H block rows of
240 blocks in each tile. A block is a 2 x 2 group of RGB pixels at output
pixel rows 2R and 2R + 1 and columns 2C and 2C + 1 of the stripe, so eight
tiles give 3840 x 2160 pixels from H = 1080.

At 1080p60 a lane runs at one beat every 60 clk cycles, and
1086 x 246 x 60 = 16.03 M cycles of the 16.67 M available in a frame time
are used.

Arithmetic
----------

Every value is an integer and every sum is exact. The model in
model/dmsr_model.py follows this section bit for bit.

Layer 1 computes eight features at the window centre. Its 26 inputs are
the 25 window pixels and the noise code:

- input i = 5 dy + dx (dy, dx in 0 to 4) is raw pixel (r - 4 + dy, c - 4 + dx),
  taken as its bits [11:4] (unsigned, 0 to 255)
- input 25 is the noise code of the centre pixel, zero-extended (0 to 15)

The weights are signed 8-bit values w1[p][ch][i], selected by the mosaic
phase p of the centre pixel:

   p = ((r - 2 + ROW_OFFSET) mod P) x P + ((c - 2 + COL_OFFSET) mod P)

where P is the mosaic period (2 for Bayer, 4 for Quad-Bayer) and r, c are
the stripe coordinates of the beat. Phases 0 to 15 are stored. With P = 2
only phases 0 to 3 are used.

For each channel ch in 0 to 7:

   y1 = sum(input[i] x w1[p][ch][i], i = 0..25) + BIAS1[ch]

   feature[ch] = 0 when y1 <= 0, otherwise min(255, (y1 + h1) >> S1)

where h1 is 2^(S1 - 1) for S1 > 0 and 0 for S1 = 0 (rounding half up).

Layer 2 computes twelve outputs at the centre of the 3 x 3 feature window.
Feature window position (dy, dx), with dy and dx in 0 to 2, holds the eight
features computed at raw position (r - 4 + dy, c - 4 + dx), that is, at the
centres of the beats (r - 2 + dy - 2, c - 2 + dx - 2). Its 72 inputs are
numbered k = 8 (3 dy + dx) + f for feature channel f, so the newest
position (2, 2) is inputs 64 to 71. The weights w2[ch][k] are signed 8-bit
values, the same for every phase. For each channel ch in 0 to 11:

   y2 = sum(input[k] x w2[ch][k], k = 0..71) + BIAS2[ch]

   out[ch] = min(1023, max(0, floor((y2 + h2) / 2^S2)))

where h2 is 2^(S2 - 1) for S2 > 0 and 0 for S2 = 0.

Channel ch = 3 q + color, where color 0, 1 and 2 are R, G and B, and
q = 2 sy + sx is the output pixel at row 2R + sy and column 2C + sx. The
block word holds channel ch in bits [10 ch + 9 : 10 ch] of ``m_blk_data``,
so bits [119:0] are the whole block.

Sums stay within 24-bit two's complement: layer 1 reaches
26 x 255 x 128 + 32768 and layer 2 reaches 72 x 255 x 128 + 32768 in
magnitude.

MAC schedule and weight words
-----------------------------

``LANES`` multiply-accumulate lanes work on one layer at a time. A layer of
N channels and K inputs runs a = gcd(LANES, N) channels side by side with
b = LANES / a lanes on each. Lane l serves channel n a + (l mod a) in
pass n and takes input k = b t + (l div a) in cycle t of the pass, for
t = 0 to ceil(K / b) - 1. An input index at or above K reads zero.

One weight word of 8 x LANES bits is read for each MAC cycle. Byte l of the
word (bits [8 l + 7 : 8 l]) is the weight of lane l in that cycle. Word
addresses are:

- layer 1, phase p, pass n, cycle t: p x W1 + n x ceil(26 / b1) + t, where
  W1 = (8 / a1) x ceil(26 / b1) is the number of words of one phase
- layer 2, pass n, cycle t: 16 x W1 + n x ceil(72 / b2) + t

At the planned LANES = 24, layer 1 has a1 = 8, b1 = 3 and one pass of 9
cycles (W1 = 9), and layer 2 has a2 = 12, b2 = 2 and one pass of 36 cycles.
The weight store holds 16 x 9 + 36 = 180 words. A pixel takes 45 MAC cycles.

The word is split over ceil(LANES / 8) weight macros of 256 x 64 bits,
read side by side: macro m holds bytes 8 m to 8 m + 7 of every word at the
word's address.

Tile ports
----------

All tile ports are synchronous to ``clk`` except ``scan_*`` in shift.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - clk
     - in
     - 1
     - south
     - core clock (gated in the top)
   * - rst_n
     - in
     - 1
     - north
     - synchronous reset, active low
   * - s_raw_tvalid
     - in
     - 1
     - west
     - beat valid
   * - s_raw_tready
     - out
     - 1
     - west
     - credit (see below)
   * - s_raw_tdata
     - in
     - 16
     - west
     - noise code [15:12], raw pixel [11:0]
   * - s_raw_tlast
     - in
     - 1
     - west
     - last beat of a row; on a ``tuser`` beat it is the commit mark
   * - s_raw_tuser
     - in
     - 1
     - west
     - first beat of a frame
   * - m_blk_valid
     - out
     - 1
     - east
     - block valid (no back-pressure)
   * - m_blk_data
     - out
     - 120
     - east
     - output block
   * - m_blk_last
     - out
     - 1
     - east
     - block column 239
   * - m_blk_first
     - out
     - 1
     - east
     - block (0, 0) of a frame
   * - cfg_valid, cfg_ready
     - in, out
     - 1, 1
     - north
     - configuration write handshake
   * - cfg_addr
     - in
     - 12
     - north
     - register or weight address
   * - cfg_wdata
     - in
     - 64
     - north
     - write data
   * - cfg_err
     - out
     - 4
     - north
     - sticky error flags
   * - scan_en, scan_mode
     - in
     - 1, 1
     - north
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 2, 2
     - north
     - two scan chains

Beat credit
~~~~~~~~~~~

``s_raw_tready`` is a credit, not an AXI4-Stream ready. When it is high in
cycle t, the tile takes the first beat (``s_raw_tvalid`` high) that arrives
in cycle t + 4 or later. The credit stays high until a beat is taken, and
falls in the cycle after the beat is taken. A beat that arrives while the
tile holds no credit, including one that arrives within four cycles of the
credit's rise, is dropped and sets ``cfg_err[0]`` in an enabled tile.

An enabled tile raises its credit again 41 cycles after it takes a beat, so
beats can be taken at most once every 45 cycles. After the last beat of a
frame (row H + 5, column 245) the credit rises no earlier than the cycle in
which that beat's block is at the east pins, so a following ``tuser`` beat
is always computed with the registers of its own frame. A beat after row
H + 5 spends the credit like any other beat, and a row H + 5 ended early by
``tlast`` ends the frame as its last beat does.

A disabled tile holds its credit high and drops every beat, but it still
loads its staging registers at a commit mark, so that ``ENABLE`` can be
set. It sets no flag for a beat, and does not take a beat within four
cycles of its credit's rise, a commit beat included. A tile that a commit
mark enables starts a frame at that beat, without a framing error.

Block output
~~~~~~~~~~~~

The block of a beat taken in cycle n is valid at the east pins in cycle
n + 64, exactly. This tile latency is the same for every beat and every
register setting. ``m_blk_valid`` is high for one cycle for each block, and
``m_blk_data``, ``m_blk_last`` and ``m_blk_first`` are zero when it is low.

Framing
~~~~~~~

The tile counts rows and columns from the last ``tuser`` beat. The column
returns to 0 after column 245 and after a beat with ``tlast``. These cases
set ``cfg_err[1]`` and are otherwise handled as stated:

- ``tlast`` on a column other than 245: the row ends at that beat
- no ``tlast`` on column 245: the row ends at that beat
- a beat after row H + 5: dropped
- ``tuser`` before row H + 5, column 245 of the frame was taken: the new
  frame starts at that beat and no later beat of the old frame gives a
  block. Blocks of beats taken before it still leave the tile, and when the
  early ``tuser`` beat carries the commit mark their data is not specified

Beats taken after reset and before the first ``tuser`` beat are dropped
without a flag.

Configuration port
~~~~~~~~~~~~~~~~~~

A write is taken in a cycle with ``cfg_valid`` and ``cfg_ready`` high.
``cfg_ready`` is low in reset and high otherwise, so the tile takes one
write every cycle. The port has no read path: the top keeps a copy of
``cfg_err``.

A register write goes to a staging copy. The staging copy is loaded into
the active registers at the next taken ``tuser`` beat that also has
``s_raw_tlast`` high (the commit mark, set by the top), before that beat is
processed. A weight write goes to the weight macros at once and is taken
only while the active ``ENABLE`` is 0. A weight write to an enabled tile is
dropped and sets ``cfg_err[2]``. A register write taken in the cycle of the
commit beat stays staged for the next commit, and a weight write in that
cycle is judged by the ``ENABLE`` before the commit. From the cycle after
the commit beat, the committed registers decide. A write to an address that
is not in the map is dropped and sets ``cfg_err[3]``.

.. list-table:: Tile address map
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x000
     - ENABLE
     - [0]
     - 0
     - 1 computes blocks, 0 drops beats and allows weight writes
   * - 0x001
     - MOSAIC
     - [0], [5:4], [9:8]
     - 0, 0, 0
     - period (0 Bayer P = 2, 1 Quad-Bayer P = 4), ROW_OFFSET, COL_OFFSET
   * - 0x002
     - HEIGHT
     - [10:0]
     - 1080
     - block rows H of a frame (1 to 2047)
   * - 0x003
     - SHIFT
     - [3:0], [11:8]
     - 0, 0
     - S1, S2
   * - 0x010 to 0x017
     - BIAS1
     - [15:0]
     - 0
     - layer 1 bias of channel 0 to 7, signed
   * - 0x020 to 0x02B
     - BIAS2
     - [15:0]
     - 0
     - layer 2 bias of channel 0 to 11, signed
   * - 0x0FE
     - ERR_CLEAR
     - any
     -
     - clears ``cfg_err`` without staging, as given under Tile error flags
   * - 0x800 + 0x100 m + w
     - WEIGHT
     - [63:0]
     -
     - word w (0 to 255) of weight macro m, m below ceil(LANES / 8)

Bits of a register that the table does not list are ignored on write.
HEIGHT must not be 0, and with 0 the tile's output is not specified.
Address 0x0FF (COMMIT) is taken by the tile stations in the top and never
reaches a tile.

Tile error flags
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - set by
   * - cfg_err[0]
     - a beat that arrives without credit
   * - cfg_err[1]
     - a framing error
   * - cfg_err[2]
     - a weight write while enabled
   * - cfg_err[3]
     - a write to an unmapped address

The flags are sticky until reset or a write to ERR_CLEAR. A flag reads 1
from the second cycle after the beat or write that sets it, and 0 from the
second cycle after an ERR_CLEAR write is taken. A write to ERR_CLEAR in the
cycle of the beat or write that causes a new error leaves that error set.

Tile reset
~~~~~~~~~~

``rst_n`` low for one or more cycles returns every register of the tile,
active and staging, to its reset value, clears the flags, the counters and
the pipeline, and drops the credit. The weight macros, the raw line buffer
and the feature buffer keep their contents. While ``rst_n`` is low,
``cfg_ready`` is 0 in every cycle. ``s_raw_tready``, ``m_blk_*`` and
``cfg_err`` come straight from registers and are 0 from the first clock
edge with ``rst_n`` low; the top keeps the clamps closed or the lanes idle
in the cycle before it. In the first cycle after ``rst_n`` rises, the tile
takes a configuration write, and ``s_raw_tready`` rises one cycle later.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk, rst_n
     - in
     - 1, 1
     -
     - core clock, reset (asynchronous assertion, active low)
   * - ring_clk, ring_rst_n
     - in
     - 1, 1
     -
     - ring clock, ring reset (asynchronous assertion, active low)
   * - s_raw_tvalid, s_raw_tready
     - in, out
     - 8, 8
     - clk
     - lane handshake (AXI4-Stream)
   * - s_raw_tdata
     - in
     - 128
     - clk
     - lane k in bits [16 k + 15 : 16 k]
   * - s_raw_tlast, s_raw_tuser
     - in
     - 8, 8
     - clk
     - last beat of a row, first beat of a frame
   * - m_rgb_tvalid, m_rgb_tready
     - out, in
     - 1, 1
     - clk
     - block handshake (AXI4-Stream)
   * - m_rgb_tdata
     - out
     - 128
     - clk
     - block in [119:0], [127:120] zero
   * - m_rgb_tid
     - out
     - 3
     - clk
     - tile index
   * - m_rgb_tlast, m_rgb_tuser
     - out
     - 1, 1
     - clk
     - the tile's ``m_blk_last`` and ``m_blk_first``
   * - ring_in_valid, ring_in_first, ring_in_data
     - in
     - 1, 1, 32
     - ring_clk
     - ring input flit
   * - ring_in_ready
     - out
     - 1
     - ring_clk
     - low while the ring is in reset
   * - ring_out_valid, ring_out_first, ring_out_data
     - out
     - 1, 1, 32
     - ring_clk
     - ring output flit
   * - tile_pwr_req
     - out
     - 1
     - clk
     - request for the switched tile rail
   * - tile_pwr_ok
     - in
     - 1
     - none
     - rail good, asynchronous
   * - irq
     - out
     - 1
     - clk
     - any error flag set
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 20, 20
     -
     - scan chains

Lane k feeds tile k. Tiles 0 to 3 form the north row and tiles 4 to 7 the
south row, west to east, so tile k stands in column j = k mod 4.

Raw lanes
~~~~~~~~~

The lanes move in rounds. A round starts in the cycle T in which lane 0
transfers a beat. Lane k may transfer only in cycle T + k of a round, so
``s_raw_tready[k]`` for k > 0 is high in that one cycle, and only if tile k
holds a credit. ``s_raw_tready[0]`` rises once every tile's credit has come
back and stays high until a round starts, unless another lane lags lane 0
(below). A beat transferred at a port is
taken by its tile on arrival, so no beat is queued in the engine, and the
one-cycle stagger of the lanes is restored by every round, also after a
stall or a reset.

A lane that is not valid in its cycle transfers its beat in its cycle of the
next round, and then runs one beat behind lane 0. It catches up in a round
that starts without lane 0. Such a round starts in cycle T when every
tile's credit has been back for 9 cycles without a round (``s_raw_tready[0]``
high, or low only because a lane lags) and another lane held, in cycle T - 1, a beat without ``tuser`` or the ``tuser`` beat of a
frame that lane 0 has begun. In it, lane k transfers in T + k only if it
held such a beat in T + k - 1. This holds for a lane that is level with
lane 0 as well, which then runs one beat ahead of it. A beat without
``tuser`` on lane k > 0 is therefore transferred at most 62 cycles after it
is first valid, or 86 cycles when the round before it carried the last beat
of a frame on any lane, and the last beats of a frame never wait for the
next frame.

A lane leads lane 0 once it has begun a frame that lane 0 has not begun,
and lags it while lane 0 has begun a frame that the lane has not. The
engine keeps every lane within one frame ahead of lane 0 and two frames
behind it:

* A leading lane transfers in a round that lane 0 starts only a beat
  without ``tuser`` that it held in cycle T + k - 1, so it begins no further
  frame until lane 0 has begun the one that it leads in. A beat that it
  first shows in its own cycle waits for the next round, within the bounds
  above.
* Lane 0 does not transfer a ``tuser`` beat that it holds valid while
  another lane lags: ``s_raw_tready[0]`` is low from the cycle after the
  beat is first valid until the second cycle after the last lagging lane
  has transferred its ``tuser`` beat, in a round without lane 0 if need be. A ``tuser`` beat that lane 0 first
  shows in a cycle with ``s_raw_tready[0]`` high is transferred, and a lane
  may then lag by two frames. While one does, ``s_raw_tready[0]`` is high
  only in a cycle after one in which lane 0 held a beat without ``tuser``.

The front end therefore sends every frame on every lane. A lane that sends
no frame stops lane 0 at the first beat of one of the next two frames.

With every lane held valid, rounds start every 53 cycles. With the front end
sending lane k one cycle after lane k - 1 every 60 cycles, every beat is
transferred in the cycle in which it is first valid, provided that the first
round of a frame starts at least 77 cycles after the round of the previous
frame's last beat.

``s_raw_tready`` is low while ``rst_n`` is low, while the tiles are off or
powering up or down, and during the tile reset command. After each of these
it rises once every tile's credit has come back. A round that is cut by one of
these events may have transferred beats on some lanes only, so the front
end restarts every lane with the first beat of a frame after it, behind any
beat that the lane still holds valid. The events leave every lane level
with lane 0. A held beat without ``tuser`` is
transferred in the first round after the event and dropped by its tile
without a flag, because it comes before the tile's first ``tuser`` beat. If
lane 0 presents no beat in the 9 cycles after ``s_raw_tready[0]`` rises,
that round starts without lane 0 and the lanes stay in step. Otherwise the
lane runs one beat behind lane 0 until it catches up as above, at the latest
after the frame's last beat. A held ``tuser`` beat is transferred in the
first round that lane 0 starts and begins a frame in its tile, before lane 0
if lane 0's beat in that round has no ``tuser``. The front end continues
that lane with the rest of that frame.

The top forwards ``tlast`` of a ``tuser`` beat as the commit mark (see
Register commit). A front-end beat with both ``tuser`` and ``tlast`` high
sets ERROR[4], and its ``tlast`` is replaced by the commit mark.

Block output
~~~~~~~~~~~~

The block of a beat transferred on lane k in cycle n is presented on
``m_rgb_*`` in cycle n + 71, with ``m_rgb_tid`` = k. Of these 71 cycles the
tile takes 64 and the top 7 (1 + j lane registers, the input stage beside
the tile, 1 + (3 - j) merge stages and the output register). Because lane k transfers only in cycle
T + k of a round, no two blocks reach the output in one cycle.

The output follows AXI4-Stream: a presented block stays until
``m_rgb_tready`` is high, and only ``rst_n`` withdraws it. The tile reset
command and a rail loss clear the merge stages, whose blocks are lost, and
the output register takes no new block while the clear lasts, but a block
already presented stays until it is transferred, once. The downstream must
hold ``m_rgb_tready`` high while the engine streams. A block that reaches the output register while
the previous one is still held is dropped, counted in DROP_COUNT and flagged
in ERROR[0]. Two blocks that meet in one merge stage, which the round
schedule excludes, are handled in the same way: the block nearer the output
is kept.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring carries one 32-bit flit per ``ring_clk`` cycle with no
back-pressure. A flit entering at ``ring_in_*`` passes the top station and
the stations of tiles 0 to 7, one register each, and leaves at
``ring_out_*`` nine cycles later. A flit with ``ring_in_valid`` low is
idle. While ``ring_in_ready`` is low, input flits are discarded.

A packet is three valid flits in consecutive cycles. The first has
``ring_in_first`` high and is the header. The others have it low and carry
data.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - opcode: 1 write, 2 read, other values ignored
   * - [27:24]
     - target: 0 to 7 tile, 8 top, 15 every tile
   * - [23:12]
     - zero
   * - [11:0]
     - address

A write packet carries data bits [31:0] in its second flit and [63:32] in
its third. A read packet carries two flits of any data, and the top
station replaces them with bits [31:0] and [63:32] of the register read.
Reads reach only top registers. A read with a target other than 8 leaves
its data flits unchanged. A read cut after its first data flit still has
that flit replaced. Every flit leaves at ``ring_out_*``, so the
host sees each packet return.

A station takes a header only from a flit marked first, and ignores flits
until the next one. A packet cut short by a ring reset is therefore lost
and the next packet is read correctly. A header followed by fewer than two
data flits is dropped.

Writes to a tile target pass the tile station's loader, which hands them to
the tile's configuration port in the clk domain in the order sent. A write
to a tile that is off, powering up or down, or in the tile reset command is
dropped and sets ERROR[2]. The flag passes a register in the loader, one in
the margin of the tile's row and one beside the top registers, so ERROR[2]
reads 1 from the fourth clk cycle after the cycle in which the write leaves
the loader. The margin register is an extra pipeline stage, so the flag
arrives exactly 1 clk cycle later than through a single collecting register.
A loader holds four writes. A fifth write that
arrives before the first has left is dropped and sets ERROR[3]; the ring
can send one write every three ``ring_clk`` cycles, which is 30 clk cycles,
so this happens only with a stalled configuration port.

Register commit
~~~~~~~~~~~~~~~

Tile registers written in mid-frame must take effect in the same frame in
every tile. The host therefore ends a set of register writes with a write
of any data to address 0x0FF with target 15 (COMMIT). Each tile station
takes this write in its place in the order of writes, and records that it
has passed. Once all eight stations have recorded it, the top arms the
commit in a cycle in which no lane begins a frame, and only after every lane
has taken the mark of the previous commit. The armed commit applies to the
first frame that no lane has begun when it arms: lane 0's next frame, or
the one after it while a lane leads lane 0 (see Raw lanes). The top sets
the commit mark (``s_raw_tlast``) on the first ``tuser`` beat of that frame
on every lane, whenever the lane begins it, and clears the commit when the
last lane has transferred its one. STATUS[4] reads 1 from the cycle after
the commit arms until then, so a COMMIT that the stations have recorded but
that waits to arm reads 0. Every tile therefore loads its staging
registers at the first beat of the same frame, at most two frames of lane 0
after the commit arms. A COMMIT sent to a single tile records only in that
station.

Registers written without a COMMIT stay staged. A commit that is armed, and
COMMIT writes that stations have recorded, are cleared by ``rst_n``, the tile
reset command and a rail loss, but not by a commanded power-down, so the
host sends a COMMIT only after the register writes that it commits. A
commit that is armed across a commanded power-down marks the first frame
after it on every lane. After power-up or the tile
reset command the active registers hold their reset values, so a stream is
started by writing the registers and a COMMIT, then sending the first frame.

Top registers
~~~~~~~~~~~~~

.. list-table:: Top address map (target 8)
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - POWER
     - read, write
     - [0]
     - 0
     - 1 requests the tiles on, 0 off
   * - 0x001
     - TILE_RESET
     - write
     - [0]
     -
     - writing 1 issues the tile reset command
   * - 0x002
     - STATUS
     - read
     - [2:0], [3], [4]
     -
     - power state, rail seen up, commit armed (until every lane has taken its mark)
   * - 0x003
     - ERROR
     - read, write 1 to clear
     - [4:0]
     - 0
     - error flags
   * - 0x004
     - DROP_COUNT
     - read
     - [7:0]
     - 0
     - blocks dropped at the merge, saturating; cleared with ERROR[0]
   * - 0x005
     - TILE_ERROR
     - read
     - [31:0]
     - 0
     - ``cfg_err`` of tile k in bits [4 k + 3 : 4 k]
   * - 0x006
     - SCRATCH
     - read, write
     - [63:0]
     - 0
     - no function

.. list-table:: ERROR bits
   :header-rows: 1

   * - bit
     - set by
   * - 0
     - a block dropped at the merge
   * - 1
     - a loss of ``tile_pwr_ok`` while the tiles were on or powering up
   * - 2
     - a write dropped because its tile was off or in reset
   * - 3
     - a write dropped because a loader was full
   * - 4
     - a front-end beat with ``tuser`` and ``tlast`` both high

``irq`` is high while any ERROR bit or any TILE_ERROR bit is set.
TILE_ERROR shows the tiles' flags as they are now, through the clamps, so
it reads 0 while the tiles are off.

SCRATCH lives in the ring_clk domain, so a read returns the last write at
once. POWER, ERROR, STATUS, DROP_COUNT and TILE_ERROR live in the clk
domain. A write reaches them through the top station's loader, and a read
returns their value through a synchroniser, so a read that follows a write
of the same register within eight ``ring_clk`` cycles may return the old or
the new value. Later reads return the new value. A read returns a value that
the register held no earlier than eight ``ring_clk`` cycles before the read's
header. Reads of TILE_RESET and of unmapped addresses return 0, bits that
the table does not list read as 0, and writes to read-only and unmapped
addresses are ignored.

STATUS[2:0] codes the power state: 0 OFF, 1 POWER_UP, 2 ON, 3 TILE_RESET,
4 POWER_DOWN, 5 WAIT_OFF. STATUS[3] is ``tile_pwr_ok`` as the controller
sees it through its synchroniser. After any fall of ``tile_pwr_ok`` it reads
0 until a new power-up has seen the rail high, or until a core reset that
ends with the rail up.

Power sequence
~~~~~~~~~~~~~~

The top sequences the switched tile rail with ``tile_pwr_req`` and reads
``tile_pwr_ok`` through a two-flop synchroniser.

.. list-table::
   :header-rows: 1

   * - state
     - tile_pwr_req
     - tile clock
     - clamps
     - tile rst_n
     - leaves when
   * - WAIT_OFF
     - 0
     - stopped
     - closed
     - low
     - ``tile_pwr_ok`` is seen low, to OFF
   * - OFF
     - 0
     - stopped
     - closed
     - low
     - POWER is 1, to POWER_UP
   * - POWER_UP
     - 1
     - stopped, then running
     - closed, then open
     - low
     - see below, to ON
   * - ON
     - 1
     - running
     - open
     - high
     - POWER is 0 (POWER_DOWN), tile reset command (TILE_RESET)
   * - TILE_RESET
     - 1
     - running
     - open
     - low
     - after 16 cycles, to ON
   * - POWER_DOWN
     - 1
     - running, then stopped
     - open, then closed
     - low
     - after 8 cycles, to WAIT_OFF

POWER_UP waits for ``tile_pwr_ok`` to be seen high, starts the tile clock,
holds the tile reset for at least 16 cycles, opens the clamps, and releases
the tile reset 4 cycles later. POWER_DOWN asserts the tile reset, closes
the clamps 4 cycles later, and stops the clock at least 2 cycles after
that. The ports see only ``tile_pwr_req`` and the streams, so these inner
counts are not part of the interface.

POWER is a level. A POWER write of 0 in POWER_UP before ``tile_pwr_ok`` has
been seen high returns the controller to WAIT_OFF. Once it has been seen
high, the power-up finishes and the controller then powers down. A TILE_RESET write outside ON is ignored.

``rst_n`` puts the controller into WAIT_OFF, so after a core reset the rail
is requested again only after ``tile_pwr_ok`` has been seen low. A POWER
write of 1 in WAIT_OFF is kept and acted on from OFF.

A fall of ``tile_pwr_ok`` in POWER_UP (after it was seen high), ON or
TILE_RESET closes the clamps at once, without the synchroniser, because the
tile outputs become unknown as soon as the rail falls. The fall is held by
an always-on flop set directly by the low ``tile_pwr_ok``, so a low pulse of
any length, including one shorter than a clk cycle, has the same effect as a
long one. The flop keeps the clamps closed when the rail returns and reaches
the controller through a synchroniser of its own. When the fall is seen
through it, the controller sets ERROR[1] and POWER to 0, closes the clamp
register, asserts the tile reset, stops the clock, drops ``tile_pwr_req``
and goes to WAIT_OFF, which waits for ``tile_pwr_ok`` itself to be seen low.
The clamps therefore stay closed when the rail returns, and the tiles are
used again only after a new power-up, which clears the flop once the rail is
up. The same event resets the lane rounds, the merge stages and the
commit, and a block presented on ``m_rgb_*`` stays until it is taken.

Isolation
~~~~~~~~~

Each of the 131 outputs of each tile passes one clamp in the top, which
forces it to 0 while the clamp is closed. A closed clamp gives no credit, no
block and no configuration handshake. The clamp enable is the clamp register
of the power controller, ANDed with ``tile_pwr_ok`` and with the held rail
fall, and is held open in scan mode.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - keeps
   * - ``rst_n`` low
     - the clk domain of the top: the power controller (to WAIT_OFF, so the
       tiles lose power and weights), POWER, the lane rounds, the merge,
       the commit, the error flags, and the clk side of every loader
     - the ring and its stations, SCRATCH
   * - ``ring_rst_n`` low
     - the ring stations, packets in flight, SCRATCH, the ring side of
       every loader
     - every clk-domain register, the power state, the tiles and their
       contents, the streams, the recorded COMMIT writes and an armed commit
   * - tile reset command
     - every tile register and pipeline, the lane rounds, the merge
       stages, the commit and the tile stations' recorded COMMIT writes
     - the weights, the power state, the top registers, a block presented
       on ``m_rgb_*``

A ring reset puts both sides of every loader into reset. The ring side
leaves reset only after it has seen, through a synchroniser, that the clk
side followed it, so both sides start empty together. A write whose third
flit entered its station at a ``ring_clk`` edge before ``ring_rst_n`` falls
is carried out. One whose third flit enters its station at the first edge
after the fall may be carried out or lost, and none is carried out after
the ring reset ends. The station of tile k takes a flit k + 1 ``ring_clk``
cycles after the top station, so a write to every tile may reach some tiles
only.

A core reset resets only the clk side, which then discards every write
that has reached it when the reset ends, while the ring side goes on taking
writes. A write that arrives in the last two cycles of the core reset may
still be carried out. Writes that are lost in either reset raise no flag,
and no write is ever carried out twice. This includes writes that a loader
drops as full while the clk side is in reset, also with ``clk`` stopped:
ERROR[3] counts only writes dropped from two ``ring_clk`` cycles after the
clk side has left its reset. ``ring_in_ready`` is low while the ring stations
are in reset, and the first flit after it rises is read normally.

Both reset ports assert at once and release through a two-flop
synchroniser. From the first cycle of a reset, before any clock edge, no
port accepts or signals a transfer, whatever state the flops start in.
``rst_n`` low holds ``s_raw_tready``, ``m_rgb_tvalid``, ``tile_pwr_req``
and ``irq`` low, and ``ring_rst_n`` low holds ``ring_in_ready`` and
``ring_out_valid`` low. The first port access after a reset ends is handled
normally:
a ring write in the first cycle in which ``ring_in_ready`` is high is
carried out, and the lanes give credit as stated under Raw lanes.

Scan
~~~~

``scan_mode`` high puts the engine in test mode: ``tile_pwr_req`` is high,
the tile clock gate passes the clock, the clamps are open, and the reset
synchronisers are bypassed. ``scan_en`` selects shift. Shift must start
after ``tile_pwr_ok`` is high. Chain ports 2k and 2k + 1 are the chains of
tile k, ports 16 to 18 are the top's clk chains and port 19 is its ring_clk
chain.
