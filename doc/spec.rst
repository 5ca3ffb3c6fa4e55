Portumna-DMSR specification
===========================

Portumna-DMSR is the joint demosaic and super-resolution engine of a
smartphone camera ISP. It turns 1080p60 raw Bayer or Quad-Bayer video with a
4-bit noise code on every pixel into 2160p60 RGB. The engine is built in
ASAP7 at a 1.0 GHz core clock as eight identical tiles (``dmsr_tile``, one
hardened partition placed eight times as ``u_tile_0`` to ``u_tile_7``) under
an always-on top (``dmsr_top``). Each tile computes one vertical stripe of
the frame with two fused INT8 convolution layers and holds five SRAM macros,
so the engine has 40 macros. The plan estimated 26,000 cells for each tile
and 14,000 for the top's own logic, about 222,000 placed cells in all. The
layout holds more, and section Cells and layers gives both levels' cells by
kind.

The first layer is a 5 x 5 convolution to 8 channels with the noise code as
an extra input. Its weights are selected per pixel by mosaic phase, as in
the configurable hardware architecture of the paper on universal demosaick
by non-iterative MAP estimation (section 2.5, Configurable Hardware
Architecture). The second layer is a 3 x 3 convolution to 12 channels that
are pixel-shuffled into a 2 x 2 block of 10-bit RGB pixels. The two layers
together see a 7 x 7 raw neighbourhood of the block centre, the same support
that *Training-based demosaicing* (section 2.1.1) gives its feature vector.
A 3-pixel apron on every side of a stripe therefore completes every window.

The top forwards eight raw lanes to the tiles, merges their blocks onto one
AXI4-Stream, carries the configuration ring and its weight loaders, and
sequences the tiles' switched rail. What is seen at the ports and registers
of both levels is given in *Portumna-DMSR interface*. That manual is the
reference for behaviour, and this specification covers the design behind it.

Pixel timing
------------

The core clock ``clk`` runs at 1.0 GHz. Each lane delivers one beat (a
12-bit pixel and its noise code) every pixel period of 60 cycles, and lane k
delivers its beat one cycle after lane k - 1. A stripe is 246 columns wide
(240 columns and 3 apron columns on each side) and H + 6 rows high, because
the front end also sends 3 apron rows above and 3 below the H rows of the
frame. The tile therefore never replicates an edge row, and every apron row
arrives in its true mosaic phase.

The pixel period follows from the frame time. At 60 frames a second a frame
lasts 16,666,667 cycles. A lane carries 1086 x 246 = 267,156 beats a frame,
so at most 62.4 cycles are available for each beat. The period of 60 cycles
uses 1086 x 246 x 60 = 16,029,360 cycles and leaves 637,307 cycles, about
43 row times of 14,760 cycles, for vertical blanking.

.. list-table:: Frame timing at 1080p60
   :header-rows: 1

   * - quantity
     - value
   * - pixel period
     - 60 cycles
   * - row time (246 beats)
     - 14,760 cycles
   * - frame (1086 rows)
     - 16,029,360 cycles
   * - frame time at 60 fps
     - 16,666,667 cycles
   * - blanking left
     - 637,307 cycles (43.2 row times)
   * - MAC cycles a pixel at 24 lanes
     - 45 (75% of the pixel period)

A frame gives H block rows of 240 blocks in every tile, so the eight tiles
give 3840 x 2160 pixels at H = 1080.

Latency
-------

The latency of both levels is fixed and the same for every beat, tile and
register setting, because the top merges the tiles' blocks without a buffer.
The benches check the exact values, and the limits of the specification
leave the margins below.

.. list-table:: Latency
   :header-rows: 1

   * - path
     - cycles
     - limit
     - margin
   * - tile, beat taken at the west pins to ``m_blk_valid`` at the east pins
     - 64
     - 76 (one pixel period and 16)
     - 12
   * - top, lane registers, input stage, merge stages and output register
     - 7
     - 12
     - 5
   * - ports to ports, ``s_raw_*`` transfer to ``m_rgb_*`` presented
     - 71
     - 88
     - 17

The top's 7 cycles are the same for every tile column j. The lane to a tile
in column j passes 1 + j registers and its block passes the input stage
beside the tile, 1 + (3 - j) merge stages and the output register, so
1 + j + 1 + 1 + (3 - j) + 1 = 7. The input stage registers the clamped
block before any selection, so that the clamp enable and the merge select
do not share a cycle (run 004 found 1,138 ps on that path at placement).

MAC schedule
------------

The MAC array has ``LANES`` lanes and runs one layer at a time under the
general schedule of *Portumna-DMSR interface* (section MAC schedule and
weight words). Layer 1 has 8 channels of 26 inputs (208 products) and layer
2 has 12 channels of 72 inputs (864 products), 1,072 products a pixel. The
RTL takes ``LANES`` as a parameter of ``dmsr_tile`` and is written for
every multiple of 4 from 20 to 32.

.. list-table:: MAC schedule by lane count
   :header-rows: 1

   * - LANES
     - layer 1 (a x b, cycles)
     - layer 2 (a x b, cycles)
     - cycles a pixel
     - busy
     - lane use
     - weight words
     - weight macros
   * - 20
     - 4 x 5, 2 x 6 = 12
     - 4 x 5, 3 x 15 = 45
     - 57
     - 95%
     - 94.0%
     - 237
     - 3
   * - 24
     - 8 x 3, 1 x 9 = 9
     - 12 x 2, 1 x 36 = 36
     - 45
     - 75%
     - 99.3%
     - 180
     - 3
   * - 28
     - 4 x 7, 2 x 4 = 8
     - 4 x 7, 3 x 11 = 33
     - 41
     - 68%
     - 93.4%
     - 161
     - 4
   * - 32
     - 8 x 4, 1 x 7 = 7
     - 4 x 8, 3 x 9 = 27
     - 34
     - 57%
     - 98.5%
     - 139
     - 4

In the layer columns a x b gives the channels side by side and the lanes on
each, followed by the passes times the cycles of a pass. Busy is the share
of the 60-cycle pixel period, lane use is 1,072 products over ``LANES``
times the cycles a pixel, and the weight words are 16 phase blocks of layer
1 and one set of layer 2 words. Every lane count fits the 256-word macros.

The lane count also sets the tile's pipeline. The work of one beat takes
the cycles a pixel, the levels of the layer 2 reduction and 11 cycles more.
Where that is below 64 cycles the tile delays the start of the pixel slot so
that the block leaves exactly 64 cycles after its beat, and at 20 lanes the
latency is 71. The credit of an enabled tile returns 41 cycles after it takes
a beat, or the cycles a pixel less 4 where that is longer, and with every
lane held valid a round of the lanes lasts that credit return plus 12 cycles
(see Top level). The last two columns below give the MAC cycle in which a
layer 2 pass first reads input 64, the first input of the newest feature
position (2, 2), and the cycles between the new feature entering that
position and that read.

.. list-table:: Pipeline by lane count, as built
   :header-rows: 1

   * - LANES
     - tile latency
     - credit return
     - round period
     - first read of input 64
     - feature to read
   * - 20
     - 71
     - 53
     - 65
     - 24
     - 4
   * - 24
     - 64
     - 41
     - 53
     - 41
     - 25
   * - 28
     - 64
     - 41
     - 53
     - 17
     - 1
   * - 32
     - 64
     - 41
     - 53
     - 15
     - 1

Only 24 to 32 lanes keep the interface's latency and the pixel period, and
24 lanes are the planned and built value, for these reasons:

- 20 lanes need 57 cycles a pixel, so the tile latency grows to 71 and the
  round period to 65 cycles, over the 60-cycle pixel period, and the engine
  falls behind the front end.
- 28 and 32 lanes keep the latency of 64 and the credit return of 41, but
  the new feature enters position (2, 2) only one cycle before layer 2 reads
  it, and they need four weight macros.
- 24 lanes meet the period with 7 cycles to spare, use 99.3% of the lane
  cycles, and leave 25 cycles between the feature write and its read.
- 24 lanes need three weight macros read side by side (a 192-bit word), and
  180 words leave 76 words of each macro unused. Layer 1 runs as one pass of
  9 cycles in which each weight macro serves its own column of 8 lanes, and
  layer 2 as one pass of 36 cycles, so each layer needs one reduction at its
  end.

Run 001 synthesised the tile at all four lane counts (runs/001-lanes.rst).
The lane counts other than 24 were synthesised only.

Layer 2 reads the feature window position (2, 2) last in every pass because
its input order puts inputs 64 to 71 at the end. At 24 lanes these are MAC
cycles 41 to 44. The new feature is in position (2, 2) from cycle n + 29
(see Tile datapath) and is first selected, for MAC cycle 41, in cycle
n + 54, 25 cycles later. The margin shrinks with more lanes because layer 1
ends sooner and input 64 comes earlier in the pass. At 28 and 32 lanes layer
1 ends in MAC cycle 7 and 6, its reduction takes 3 and 2 levels, and input
64 is first read in MAC cycle 17 and 15, which leaves one cycle at both.

Tile datapath
-------------

The tile is one pipeline driven by a sequencer that starts on every beat the
tile takes. Its units are:

- ``dmsr_rx`` keeps the credit, takes the beat, keeps the row and column
  counts, checks the framing, computes the mosaic phase and delays the start
  of the pixel slot.
- ``dmsr_tile_regs`` takes configuration writes into the staging registers,
  loads the active registers at a commit mark, passes weight writes to the
  weight store and keeps the error flags.
- ``dmsr_line_buffer`` reads the four older raw rows of the column from the
  raw line buffer and writes the column back with the new beat.
- ``dmsr_window5`` holds the 5 x 5 raw window, shifts in the new column and
  selects the layer 1 activations in two register stages.
- ``dmsr_sequencer`` counts the MAC cycles and passes, and drives the
  weight addresses, the window selects, the accumulator controls and the
  capture of each layer's result.
- ``dmsr_weight_store`` reads one weight word a MAC cycle from the three
  weight macros. The word is registered beside the macros and again at the
  lanes. A weight write takes the macro port over a read.
- The MAC array (``dmsr_mac_array``, 24 lanes) runs layer 1 for the feature
  centred on (r - 2, c - 2) and then layer 2 for the block centred on
  (r - 3, c - 3), with the pipelined reduction of each channel's lanes.
- ``dmsr_layer1_post`` shifts, applies ReLU and saturates each of the 8
  channels to an unsigned 8-bit feature.
- ``dmsr_feature_buffer`` reads the two older feature rows of the column,
  shifts the 3 x 3 feature window at the start of the slot, writes the new
  feature into position (2, 2) when it is ready, writes the column back and
  selects the layer 2 activations in two register stages.
- ``dmsr_layer2_post`` shifts and clips each of the 12 channels to 10 bits.
- ``dmsr_tx`` registers the 120-bit block at the east pins, channel ch in
  bits [10 ch + 9 : 10 ch].

The table gives the pipeline at 24 lanes for a beat taken in cycle n. A row
gives the cycle in which a step is done. Its register takes the result at
the end of that cycle, so the result is seen from the next cycle on. MAC
cycle t runs from 0 to 44, layer 1 in cycles 0 to 8 and layer 2 in 9 to 44.

.. list-table:: Tile pipeline at 24 lanes
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - n
     - ``dmsr_rx``
     - credit and arming check at the west pins, input register
   * - n + 1
     - ``dmsr_rx``, ``dmsr_tile_regs``
     - framing and counts, commit (the active registers load at the end of
       the cycle), beat register
   * - n + 2
     - ``dmsr_rx``
     - mosaic phase register, slot start enters a 7-cycle delay
   * - n + 9
     - ``dmsr_line_buffer``, ``dmsr_feature_buffer``
     - slot start, address registers of both buffers take column c
   * - n + 10
     - ``dmsr_line_buffer``
     - line buffer read
   * - n + 11
     - ``dmsr_line_buffer``, ``dmsr_feature_buffer``, ``dmsr_sequencer``
     - line buffer word registered beside the macro, feature buffer read,
       sequencer at MAC cycle 0 with weight word p x 9
   * - n + 12
     - ``dmsr_line_buffer``, ``dmsr_window5``, ``dmsr_feature_buffer``,
       ``dmsr_weight_store``
     - line buffer write-back, raw and feature windows shift, weight address
       register takes word 0
   * - n + 13 + t
     - ``dmsr_weight_store``, ``dmsr_window5``, ``dmsr_feature_buffer``
     - weight macro read, first select stage of MAC cycle t
   * - n + 14 + t
     - ``dmsr_weight_store``, ``dmsr_window5``, ``dmsr_feature_buffer``
     - weight word registered beside the macros, second select stage
   * - n + 15 + t
     - MAC array
     - weight and activation registers of every lane
   * - n + 16 + t
     - MAC array
     - product register
   * - n + 17 + t
     - MAC array
     - accumulator
   * - n + 25
     - MAC array
     - last layer 1 accumulation (MAC cycle 8)
   * - n + 26, n + 27
     - MAC array
     - layer 1 reduction over the 3 lanes of each channel
   * - n + 28
     - ``dmsr_layer1_post``, ``dmsr_feature_buffer``
     - shift, ReLU and saturation, new feature into window position (2, 2)
   * - n + 29
     - ``dmsr_feature_buffer``
     - feature buffer write-back
   * - n + 54 to n + 57
     - ``dmsr_feature_buffer``
     - first select stage reads position (2, 2) (MAC cycles 41 to 44)
   * - n + 61
     - MAC array
     - last layer 2 accumulation (MAC cycle 44)
   * - n + 62
     - MAC array
     - layer 2 reduction over the 2 lanes of each channel
   * - n + 63
     - ``dmsr_layer2_post``, ``dmsr_tx``
     - shift and clip, block register
   * - n + 64
     - ``dmsr_tx``
     - block at the east pins with ``m_blk_valid``

The work of a beat takes 57 cycles. The other 7 cycles are spent ahead of
it, as the delay of the slot start in ``dmsr_rx``, so the block register
loads straight from ``dmsr_layer2_post`` and the block leaves in exactly
cycle n + 64. The ``dmsr_tx`` register is loaded only in the block's own
cycle and cleared after it, so the block word is zero while ``m_blk_valid``
is low.

The bias and the rounding half are not added after the reduction. When a
pass starts, the accumulator of the first lane of each channel (lanes 0 to 7
in layer 1, lanes 0 to 11 in layer 2) starts from the channel's bias, and
that of the second lane (lanes 8 to 15, lanes 12 to 23) from the rounding
half 2^(S - 1), so the reduced sum is y + h. ``dmsr_layer1_post`` and
``dmsr_layer2_post`` therefore only shift, apply ReLU or clip, and
saturate, and neither has a pipeline register. A layer 1 sum y + h that is
negative gives 0, and one that is not negative while y <= 0 shifts to 0,
so the result equals the rule of the interface manual. The layer 2 shift
is taken when layer 2 starts (MAC cycle 9), so a commit at the next beat
cannot reach a block in flight.

The credit of ``dmsr_rx`` falls in cycle n + 1 and rises in n + 41, and the
tile takes the next beat no earlier than n + 45. After the last beat of a
frame it rises in n + 65, the cycle after that beat's block has left, so the
first beat of the next frame is computed with the registers of its own
frame.

Beats are taken at most every 45 cycles, so two beats share the pipeline.
At that spacing MAC cycle 0 of the next beat follows MAC cycle 44 of this
beat without a gap, and the weight macros are read in every cycle. The next
beat's windows shift at the end of cycle n + 57, the cycle in which this
beat's last select of its window is done, so that select still sees the old
window. The line buffer sees one read and one write a beat (n + 10 and
n + 12), and so does the feature buffer (n + 11 and n + 29). Weight writes
are taken only while the tile is disabled, and after the last beat of a
frame the credit holds the next frame's first beat until that beat's block
has left. A weight write therefore meets a weight read only after an early
marked ``tuser`` beat, whose earlier blocks the interface leaves
unspecified, and no SRAM port is otherwise asked for two accesses in one
cycle.

At 24 lanes lane l belongs to lane column l div 8, which is also the weight
macro that holds its byte. In layer 1 each lane column receives one
activation a cycle (input 3t + l div 8 in MAC cycle t) and broadcasts it to
its 8 lanes. In layer 2 lanes 0 to 11 and 12 to 23 each receive one
activation a cycle (input 2 (t - 9) + l div 12 in MAC cycle t), so only two
8-bit features a cycle cross from the feature window to the MAC array.

Every output of the tile but ``cfg_ready`` (which is ``rst_n`` itself) comes
straight from a register with a synchronous reset, so no reset gate lies on
an output arc. Gating the outputs with ``rst_n`` put about 300 ps on the
output arcs seen at the top (run 003). ``scan_out`` is tied low in the RTL
and connected to the chains by the flow.

Arithmetic
~~~~~~~~~~

The arithmetic is fixed bit for bit in *Portumna-DMSR interface* (section
Arithmetic), and the model in model/ follows it. The datapath takes its
widths from the bounds given there. A product of an unsigned 8-bit
activation and a signed 8-bit weight fits 16 bits, and every sum fits a
24-bit accumulator.

Memories
--------

All SRAMs sit behind the wrappers ``dmsr_sram_256x64`` and
``dmsr_sram_256x128``. The kit's Liberty for these macros is typical only,
so every timing and power figure that rests on it is an estimate and is
marked as one. Every simulation of the project uses the project's own
behavioural models in sim/, in which a write replaces the word, because the
kit's model ORs the write into the old word.

.. list-table:: Tile memories
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - words used
     - word contents
   * - raw line buffer (LB)
     - fakeram_256x64
     - 16.72 x 42
     - 246
     - four raw rows of 16 bits at one column
   * - feature buffer (FB)
     - fakeram_256x128
     - 16.72 x 84
     - 246
     - two feature rows of 64 bits at one column
   * - weight store (W0, W1, W2)
     - 3 x fakeram_256x64
     - 16.72 x 42 each
     - 180
     - bytes 8m to 8m + 7 of weight word w in macro m

Line buffer word c holds the four most recent rows of column c. After the
beat at (r, c) is written, bits [63:48] hold row r, [47:32] row r - 1,
[31:16] row r - 2 and [15:0] row r - 3, each as noise code [15:12] and
pixel [11:0]. The beat at (r, c) reads rows r - 4 to r - 1 and writes the
word back shifted down by 16 bits with the new beat in [63:48].

Feature buffer word c holds the features computed by the beats of column c
in the two most recent rows. After the beat at (r, c), bits [127:64] hold
the features of beat (r, c) and bits [63:0] those of beat (r - 1, c), with
channel f in bits [8f + 7 : 8f] of each half.

The weight store holds a 192-bit word at each address. Words 0 to 143 are
the 16 phase blocks of layer 1 (9 words a phase) and words 144 to 179 are
layer 2. Byte l of a word is the weight of lane l. The configuration
addresses of these words are given in *Portumna-DMSR interface* (section
Configuration port).

Top level
---------

``dmsr_lane_forward`` carries lane k to tile k through 1 + j plain pipeline
registers for a tile in column j. Nothing waits in the lane pipeline, so a
beat transferred at a port reaches its tile on arrival.

The round logic receives each tile's credit through its clamp and c credit
registers, which the table below gives for each lane. A credit seen at the
round logic is c cycles old, and a beat sent on it reaches a column-j tile
2 + j cycles later (the ready register and 1 + j lane registers). The rule
c + j >= 2 therefore keeps every beat at least 4 cycles behind the rise of
the credit that it was sent on, as the tile's credit requires. The same
counts set the round period. Lane k transfers in cycle T + k, its tile takes
the beat in T + k + 1 + j, the credit rises 41 cycles later and is seen c
cycles after that, and ``s_raw_tready[0]`` can rise one cycle later, in
T + 43 + k + j + c.

.. list-table:: Credit return by lane
   :header-rows: 1

   * - lane k
     - column j
     - credit registers c
     - c + j
     - ready for the next round, tile enabled
     - tile disabled
   * - 0
     - 0
     - 2
     - 2
     - T + 45
     - T + 5
   * - 1
     - 1
     - 1
     - 2
     - T + 46
     - T + 6
   * - 2
     - 2
     - 2
     - 4
     - T + 49
     - T + 9
   * - 3
     - 3
     - 3
     - 6
     - T + 52
     - T + 12
   * - 4
     - 0
     - 2
     - 2
     - T + 49
     - T + 9
   * - 5
     - 1
     - 1
     - 2
     - T + 50
     - T + 10
   * - 6
     - 2
     - 2
     - 4
     - T + 53
     - T + 13
   * - 7
     - 3
     - 0
     - 3
     - T + 53
     - T + 13

With every lane held valid, lanes 6 and 7 pace the rounds, which start every
53 cycles, 7 cycles inside the pixel period (``dmsr_top_tb +test=peak``
measures 53). Lane 7 has no credit register, so its credit crosses three
tile columns (about 550 um) from tile 7 to the round logic in one cycle,
which the flow must close. For the 1 + j + c cycles between a transfer and
the return of its credit's fall, the round logic masks that lane's credit,
and ``s_raw_tready[0]`` rises only after a cycle without any transfer on any
lane. A credit spent in a cycle therefore never opens the next round
(finding V1 of *Portumna-DMSR design review*). A disabled tile holds its
credit high, so its lane is ready for the next round as soon as the mask
ends, at T + 3 + k + j + c (T + 13 with every tile disabled). After
``rst_n``, a power-up or the tile reset command the rounds start again once
every credit is seen.

A round also starts without lane 0, so that a lane that missed its cycle
catches up and the last beats of a frame never wait for the next frame
(*Portumna-DMSR interface*, Raw lanes). It starts once ``ready[0]``, the
round logic's own ready of lane 0, has been high for ``CATCH_UP_WAIT`` = 9
cycles while another lane holds a beat that such a round may take. The 9
cycles lie over the 7 that a 60-cycle front end leaves between
``s_raw_tready[0]`` rising at T + 53 and lane 0's next beat at T + 60, so
that pattern never starts a round without lane 0. In such a round lane k is
ready in T + k only if it held in T + k - 1 a beat without ``tuser``, or
the ``tuser`` beat of a frame that lane 0 has begun.

The round logic counts, for each lane k > 0, the frames by which it leads
lane 0 (``ahead``, 0 or 1) or lags it (``lag``, 0 to 2), from the ``tuser``
transfers (``frame_start``). A leading lane is ready in a round of lane 0
only for a beat without ``tuser`` held in T + k - 1, so its lead never
reaches two frames. A beat that it first shows in T + k therefore waits up
to 9 + 53 = 62 cycles, which sets ``CATCH_UP_WAIT``. ``lane0_allowed``
masks ``s_raw_tready[0]``: it is low in the cycle after lane 0 shows a
``tuser`` beat while any lane lags, and while a lane lags by two frames it
is high only in the cycle after lane 0 shows a beat without ``tuser``. The
counts clear when the tiles stop running, because every cut restarts the
lanes with a frame.

The commit is held per lane in ``pending`` and ``skip``. It arms once every
station has recorded the COMMIT, no lane is pending and no lane begins a
frame in that cycle. Arming sets every ``pending`` bit and gives lane k the
number of frames that it begins before the marked one, the largest lead M
(0 or 1) plus its own lag less its own lead (lane 0 takes M). Each
``tuser`` transfer of a lane counts its ``skip`` down, or, at zero, carries
the mark and clears its ``pending`` bit. ``commit_armed`` (STATUS[4]) is
the OR of the ``pending`` bits. When the tiles stop running without a clear,
a commit still pending on any lane is set pending on every lane with no
frame to skip, so that it marks the first frame after the restart.

The merge is two chains. The north chain collects tiles 0 to 3 and the
south chain tiles 4 to 7, and they meet at a final stage ahead of the
output register. Each tile's clamped block is first registered in an input
stage of its own. The block of a column-j tile passes 4, 3, 2 or 1 merge
stages for columns 0 to 3, the final stage included, and then the output
register. A chain stage keeps its own tile's block over the upstream one,
and the final stage takes tile 3, tile 7, the north chain and the south
chain in that order. Because lane k transfers only in cycle T + k of a
round and the tile latency is fixed, no two blocks meet in a stage.

The configuration ring runs on ``ring_clk`` through the top station and the
eight tile stations, one register each. Each tile station holds the tile's
loader, a 4-entry asynchronous FIFO from the ring side to the clk side. Its
Gray-coded pointers cross through ``dmsr_sync``, and each entry is written
on its own gated clock. The top station keeps SCRATCH in the ring domain
and has its own loader, which carries writes of POWER, TILE_RESET and
ERROR to the clk-domain top registers.

The head of a tile's loader is presented on the tile's ``cfg_*`` port and
leaves when the tile takes it. A COMMIT at the head is recorded by the
station and is not passed on. While the tile's reset copy from the power
controller is low (tile off, powering up or down, in the tile reset command
or after a rail loss), the loader drops one write a cycle from its head, a
COMMIT included, and each drop sets ERROR[2].

The two sides of a loader reset as *Portumna-DMSR interface* (section
Resets) requires. A ring reset puts the ring side into reset, and
``dmsr_reset_bridge`` holds it there until it has seen, through a
synchroniser, that the clk side followed it, so both sides start empty
together. A core reset resets only the clk side. Its read pointer then takes
over the write pointer, so the writes in the FIFO are discarded and none is
carried out twice, while the ring side goes on taking writes.
``ring_in_ready`` rises only once the ring side of every loader has left
reset.

``dmsr_power_ctrl`` sequences the tile rail on clk. Its clamp register and
its tile run flag reach the tiles through one register copy per tile column
and one per tile, so that each tile's clamp enable and ``rst_n`` come from a
register of their own. The two copies delay the clamps and the tile resets
by 2 cycles but not the clock enable. ``dmsr_isolation`` holds the clamps,
and ``dmsr_clock_gate`` (on the kit's ICG cell) gates the tile clock for
all eight tiles.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period in func and tiles_off
     - period in shift
     - domain
   * - clk
     - port ``clk``
     - 1.0 ns
     - 10 ns
     - top clk logic, power controller, clk side of the loaders
   * - gated tile clock
     - ``dmsr_clock_gate`` on clk
     - 1.0 ns
     - 10 ns
     - the eight tiles
   * - ring_clk
     - port ``ring_clk``
     - 10 ns
     - 10 ns
     - ring stations, ring side of the loaders

Clock uncertainty is 30 ps for setup and 10 ps for hold in every mode.
On-chip variation is 5% on cells and nets, and 10% on the SRAM macros,
whose Liberty is typical only. The gated tile clock is the same clock as clk
after a gate, so paths between the top and the tiles are ordinary
single-cycle paths. Several ring_clk registers (SCRATCH, the header and data
registers of each station's parser, the loader entries and the read-back
word of the top registers) are written on gated clocks from the same
``dmsr_clock_gate`` wrapper, which saves a multiplexer on every bit, and
``scan_mode`` passes these clocks in shift.

The tile views that the top is built from (LEF, and Liberty at the slow,
typical and fast corners) are written by flow/lib/abstract.tcl from the
tile's final database, after the ECO stage, one corner a session (finding
C9 of *Portumna-DMSR design review*). Each session reads the SPEF that the
flow extracted from that database and the tile's flow constraints. CI,
which stops at placement, writes its views from the placed tile with
estimated wires. ``write_timing_model`` alone leaves out the tile's 5%
on-chip variation, takes the whole model at the slews of the session that
writes it (each input check one number, each clocked output a table over
the load only, the clock's insertion one number), and counts a driving cell
on the clock port into every arc. Timed with such views, run 027's routed
top read setup into the tiles up to 52.8 ps better at SS than flat timing
with the tile netlists, and hold out of them up to 17.1 ps better at FF.
The session therefore:

* drives no input, and writes the model once for each pair of a clock
  slew of 5, 30, 60 and 120 ps and a data input slew of 5, 20, 40, 80 and
  160 ps (``set_input_transition``), which span the 20 to 55 ps at the tile
  clock pins and the 10 to 110 ps at the tile inputs that run 027's top
  gives at SS;
* gives each model the tile's derates back (flow/lib/view_derate.tcl): each
  input check grows by the worst slack that the derates take from the pin's
  paths, and in the fast view each clocked output arc gives the early
  arrival;
* joins the 20 models into one view (flow/lib/view_tables.tcl) as a cell
  library gives it: setup and hold checks as tables over the constrained
  pin's and the clock pin's transition, clocked output arcs over the clock
  pin's transition and the load, the combinational arcs (``rst_n`` to
  ``cfg_ready``) over the input transition and the load. The clock's
  insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) stays one
  number, taken at 30 ps of clock slew, since the top's clock stage, the
  tree builder and scripts/clock_report.tcl read it so; the timing reads
  the tables. A value that follows one slew
  must be the same at every value of the other, and every other line of the
  models must agree, or the session stops.

On run 027's routed top these views read setup at SS -0.0 to +4.9 ps and
hold at FF -2.3 to +10.6 ps against flat timing (run 029, the worst
endpoints that scripts/abstract_check.tcl compares). The largest hold
differences are at the merge registers that capture the tile outputs: the
view loads the top's clock driver with the tile's whole clock pin
capacitance and adds the wire inside the tile from the pin to its first
buffer, which on the path read in run 029 put the tile's clocked output
about 10 ps later than flat timing does. The flow's constraints
(flow/dmsr_top/flow.sdc) keep 10 ps more margin at the tile clock pins
than the clock's 30 ps of setup and 10 ps of hold, and 20 ps more hold
margin at the clock pins of every register at the end of a path out of a
tile. The constraints find those registers from the netlist, as the
endpoints of the hold paths that start at a tile output: the merge
registers ``u_merge/gen_tile_block*``, the top's copies of the tiles' error
outputs (``tile_error``), and the credit pipeline and ready flags of
``u_lane_forward`` (1,025 clock pins on the synthesised top of commit
a66b1c3). In run 036 the error copies had the clock's margin only, and
hold at FF there read -3.7 ps in sign-off's reports and -11.1 ps in flat
timing. Sign-off's mode constraints keep the specification's
uncertainty.

The table gives the tile's clock insertion in run 017's views, as its
minimum and maximum clock tree path.

.. list-table:: Tile clock insertion (views of run 017)
   :header-rows: 1

   * - corner
     - minimum (ps)
     - maximum (ps)
   * - slow
     - 163.2
     - 217.7
   * - typical
     - 128.6
     - 175.4
   * - fast
     - 109.8
     - 151.1

The top's clock tree is built by TritonCTS for clk and ring_clk, with sink
clustering, BUFx12f and BUFx16f buffers and a BUFx24 root (``CTS_ARGS`` in
flow/dmsr_top/config.mk). The tool takes each tile's insertion delay from
its Liberty view, as it does by default, so the tree clocks a tile's
``clk`` pin earlier than the top's registers by the tile's insertion.
flow/dmsr_top/clock.tcl then works on the tree in the four steps below, in
this order.

The script first buffers every clock net longer than 50 um
(``repair_clock_nets -max_wire_length 50``), so that the balancing and
alignment, the timing repair and the routing all see the tree as sign-off
times it, and no ECO needs to edit a clock net (finding C10 of
*Portumna-DMSR design review*; section Post-route ECO). Clock nets of 81
to 97 um left 82.4 ps of slew at register clock pins at TT against
sign-off's 60 ps (run 023), and with the buffers sign-off reads 39.2 ps at
most (run 024). Wires that cross a tile keep their length, since their
buffers are legalised at the tile's edges.

The script then balances the leaf buffers in groups by the net that feeds
them. The tree builder places its last taps where the tiles leave room,
mostly in the middle channel, and hangs leaves far up the vertical channels
on them through long buffered wires, which clocked 293 merge registers in
the channel between tiles 1 and 2 up to 125 ps after the mean of the top's
clk registers at SS and took up to ten hold buffers behind each clamp there
(run 019, placement estimate, derates lifted). A group more than 30 ps late
at either corner gets a tap of its own beside its centre, fed from
whichever of the four nearest earlier tree nodes brings it nearest the
mean, and the buffers left without loads are removed. A group more than
30 ps early at both corners gets one more buffer ahead of it. The step
runs for at most three rounds. With it the top's clk registers reach from
608.2 to 736.6 ps at SS (run 020), against 607.9 to 796.1 ps without it
(run 019), both after the whole clock-tree stage.

Next, a BUFx4 step goes ahead of a tile's ``clk`` pin as long as the step
brings the tile's registers (the pin arrival and the mean insertion of the
view) nearer the mean arrival at the top's clk registers at both corners.

Last, the script aligns the registers on clk port paths, because sign-off
holds each of them within 50 ps of the mean clock arrival at every corner
and measured a port skew of 92.5 ps on the tree of run 018. It finds them
by walking the netlist from the ports through combinational cells. A
register more than 25 ps from the mean at either corner and early at both
gets a BUFx2 delay buffer at its clock pin. A late register is only
reported (``move_late_registers`` in the script is off), because taking its
clock from the net one buffer nearer the root stopped the stage with
EST-0104 on a net that the long-wire repair had made (run 024). The
registers are treated in rounds, with one wire estimate a round. Run 024's
first top took 154 delay buffers and left none outside 25 ps.

The insertion delay and skew of both levels as built are given by
scripts/clock_report.tcl: the tile's in run 017 (228.5 ps mean and 28.7 ps
skew at SS).

Cells at the tile boundary are placed by script. After global placement
(flow/dmsr_top/place.tcl) a register that drives an input of exactly one
tile, directly or through up to six buffers and inverters, moves with that
chain to a point 2 um outside the tile at the pin, if it lay more than 60 um
away; in run 019 these were seven ``tile_rst_n`` registers and 21 last lane
stages. After the clock tree, every clamp that lies more than 5 um from its
tile output pin moves to 1 um outside the tile at the pin (450 of 1,048 in
run 019), because a tile output net may carry no buffer.

clk and ring_clk are asynchronous. The crossings are the loader FIFOs, the
read path of the clk-domain top registers into the top station, the loader
overflow event into the clk domain, and the asynchronous inputs
``tile_pwr_ok``, ``rst_n`` and ``ring_rst_n``. Every synchroniser is the
``dmsr_sync`` or ``dmsr_reset_sync`` wrapper, and the flow keeps their flops
off the scan chains. No clock is divided.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - between clk and ring_clk, both ways
     - maximum delay of 1.0 ns without clock latency, no hold check
     - every path ends in a synchroniser or in a loader FIFO word that is
       read only after its Gray-coded pointer has passed one, and one clk
       period keeps successive pointer codes in order
   * - from ``rst_n`` and ``ring_rst_n``
     - maximum delay of 1.0 ns, no hold check
     - asynchronous assertion, with the release through a two-flop
       ``dmsr_reset_sync`` whose output is timed
   * - from ``tile_pwr_ok``
     - maximum delay of 1.0 ns, no hold check
     - asynchronous input, synchronised for the power controller, whose
       direct path must close the clamps within the cycle in which the rail
       falls
   * - from the clock pin of ``u_power_ctrl/rail_fall`` to every register
       outside the power controller and to every output port (top, func)
     - false path for setup only
     - a clock edge only clears the flag, in reset or in POWER_UP before the
       rail is seen, and every clamp enable is closed after that edge, so no
       clamp output that a register or port samples changes with it. The
       property is proven unbounded on the power controller
       (``make proof-rail-fall``, SymbiYosys with ``abc pdr``), and a copy
       whose clamp copies lose their reset fails it. The asynchronous set from
       ``tile_pwr_ok``, the hold checks and the input of ``u_fall_sync`` stay
       timed.

In the sign-off modes there is no multicycle path, and the only false path
inside one clock is the setup exception from ``rail_fall`` above. Without it
the flag's fan-out to the eight pass gates and their 1,048 clamps across the
die missed setup by 264.6 ps before repair in the first clock-tree stage of
run 018.

The flow's own constraints (flow.sdc of each level) leave ``scan_en`` free,
so that placement and clock-tree repair also fix hold on the chains. The tile's flow leaves ``scan_mode`` free as well. The top's
flow holds ``scan_mode`` at 0 as func does and leaves ``tile_pwr_ok`` free,
so that the direct clamp path is repaired. It bounds ``scan_en`` by a
maximum delay of 10,000 ps from the port, one shift period, in place of
the single-cycle check on its paths into both clock domains, and keeps
their hold check. ``scan_en`` changes only between shift and capture, which run
at 100 MHz, and its tree spans the whole die.

The tile's ports have these budgets outside the tile, counted from the mean
clock arrival of the tree, with every input driven by BUFx4_ASAP7_75t_R and
every output loaded with 4 fF. The rest of each cycle belongs to the top.
The tile's flow and its sign-off use that drive; its timing views are
written without it and give each input check as a table over the input and
clock slews (see the tile's timing views above).
Every input except ``clk``, ``scan_en`` and ``scan_mode`` may change 30 ps
before the mean clock arrival (commit 295e2c9), so the tile keeps its own
hold margin at every input and does not rely on the top's tree being exact.

.. list-table:: Tile port budgets
   :header-rows: 1

   * - ports
     - direction
     - outside the tile (ps)
   * - ``s_raw_tvalid``, ``s_raw_tdata``, ``s_raw_tlast``, ``s_raw_tuser``
     - in
     - 250
   * - ``s_raw_tready``
     - out
     - 300
   * - ``m_blk_*``
     - out
     - 400
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 300
   * - ``rst_n``
     - in
     - 250
   * - ``cfg_ready``, ``cfg_err``
     - out
     - 400
   * - ``scan_en``, ``scan_mode``
     - in
     - 400
   * - ``scan_in``, ``scan_out``
     - in, out
     - 600 (6,000 in shift)

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - levels
     - clocks
     - case analysis
   * - func
     - tile, top
     - clk 1.0 ns, ring_clk 10 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0, and at the top ``tile_pwr_ok`` = 1
   * - tiles_off
     - top
     - clk 1.0 ns, ring_clk 10 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0, ``tile_pwr_ok`` = 0
   * - shift
     - tile, top
     - clk and ring_clk 10 ns
     - ``scan_mode`` = 1, ``scan_en`` free

In func only the scan pins and ``tile_pwr_ok`` are constant. The clamp
register of the power controller and its copies are ordinary registers in
every mode, so their paths through the 131 clamps of each tile into the top
registers are timed at 1.0 ns. In tiles_off the low ``tile_pwr_ok`` closes
every clamp, so no path from a tile output reaches a top register, and the
top's own logic, the ring and the loaders are timed as in func. In shift the
clamps are held open, the tile clock gate passes the clock and
``tile_pwr_req`` is high, so the clamp enable and the tile clock are
constant. ``scan_en`` is left free in shift because it changes between
shift and capture, so its tree and the capture paths are held to the 10 ns
shift period. Its budget outside is 5 ns at the top and 0.4 ns at the tile.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously at the port and release
through a two-flop ``dmsr_reset_sync`` on their own clock. The logic behind
them uses synchronous resets, because the kit's scan flops have no
asynchronous reset. In scan mode the reset synchronisers hold their output
inactive. What each reset clears and keeps is given by the reset table of
*Portumna-DMSR interface* (section Resets). The design consequences are
these:

- ``rst_n`` alone puts the power controller into WAIT_OFF. ``tile_pwr_req``
  falls as soon as the reset asserts, and at the first clk edge of the reset
  the clamps close and the tile reset asserts, so the tiles lose their rail
  and their weights. A
  new power-up starts only after ``tile_pwr_ok`` has been seen low. The clk
  side of every loader resets and discards the writes it holds, while the
  ring side, the ring and SCRATCH are kept.
- ``ring_rst_n`` alone resets the ring stations, SCRATCH and the ring side
  of every loader, and the handshake takes the clk side with it, so the
  writes in the loaders are lost. ``ring_in_ready`` is low until the ring
  side of every loader has left reset. The tiles, the power state and the
  streams carry on.
- The tile reset command holds every tile's ``rst_n`` low for 16 cycles with
  the rail and clock on. It clears the tile registers, counters and
  pipelines but not the SRAMs, so the weights survive. It also restarts the
  lane rounds, the merge stages and the commit, and clears the COMMIT writes that
  the stations have recorded. The host then writes the tile registers and a
  COMMIT again.

The tile's ``rst_n`` comes from the power controller as a registered
synchronous reset, one copy per tile. The lanes, the merge and the stations
take their own copies of the core reset, which the synchronised reset clears
asynchronously, so each copy falls with the reset and rises one cycle after
it. No port accepts or signals a transfer while the logic behind it is in
reset, from the first cycle of the reset and whatever state the flops
start in. ``s_raw_tready``, ``tile_pwr_req`` and ``irq`` are gated with the
synchronised core reset, ``m_rgb_tvalid`` with the merge copy, and
``ring_in_ready`` and ``ring_out_valid`` with the synchronised ring reset,
all of which assert without a clock edge.

Power sequencing and isolation
------------------------------

The power controller follows the state table of *Portumna-DMSR interface*
(section Power sequence). Its reset state is WAIT_OFF, so a core reset never
requests the rail again before it has fallen, and a rail loss also ends in
WAIT_OFF with POWER cleared, so the clamps reopen only through a new
power-up.

Every tile output passes one clamp in the always-on top. A tile has 131
outputs (``s_raw_tready``, ``m_blk_valid``, ``m_blk_data[119:0]``,
``m_blk_last``, ``m_blk_first``, ``cfg_ready``, ``cfg_err[3:0]`` and
``scan_out[1:0]``), which gives 1,048 clamps for the eight tiles. Every
output is safe at 0, so each clamp is an AND gate (``dmsr_clamp``) of the
output and the open signal. An output whose safe level is high would take an
OR gate, and the tile has none. The floorplan holds the 123 clamps of each
tile's east-edge outputs in the channel east of the tile, together with the
tile's copy of the clamp register, so that its fan-out stays short.

The clamp enable of a tile is the tile's copy of the clamp register, ANDed
with ``tile_pwr_ok`` and with the inverted rail loss flag, and ``scan_mode``
forces it open. The low ``tile_pwr_ok`` closes the clamps without a
synchroniser, because the tile outputs become unknown as soon as the rail
falls.

The rail loss flag (``u_power_ctrl/rail_fall``) is an always-on flop whose
asynchronous set is the low ``tile_pwr_ok``, so it records a fall of any
length, including one shorter than a clk cycle and one between two edges.
The flag keeps the clamps closed when the rail returns. The controller
synchronises the rail and the flag apart. ``u_rail_sync`` carries
``tile_pwr_ok`` itself (``rail_up``), and ``u_fall_sync`` carries the flag
(``fall_seen``), so the rail counts as good only while it is up and no fall
has been caught (``rail_good`` = ``rail_up`` and not ``fall_seen``). Only
the controller clears the flag, synchronously, while the core reset is
asserted and in POWER_UP until the rail has been seen high. ``scan_mode``
holds the set inactive and masks the flag at the input of ``u_fall_sync``,
as it holds the reset synchronisers' outputs inactive. The flag changes on
a clock edge only in a core reset, which holds the registers behind the
clamps in reset, and in POWER_UP before the rail is seen, when every clamp
register copy has been closed for at least 2 cycles. Its clocked path into
the clamps therefore never carries a change into a top register.

Once ``rail_good`` falls, the controller closes its clamp register, drops
the tile run flag, the clock enable and ``tile_pwr_req``, and resets the
lane rounds, the merge stages and the commit. Two cycles later the tile reset
copies fall, and from then on the loaders drop the writes that wait for the
tiles, each with ERROR[2]. WAIT_OFF waits for ``rail_up`` to fall, because
after a short pulse the PMIC may still hold the rail, and a new request
must not reach it before the rail has been seen low. The clamps stay closed
until a new power-up.

UPF summary
~~~~~~~~~~~

.. list-table:: Power intent
   :header-rows: 1

   * - item
     - content
   * - supplies
     - ``VDD`` (always-on core rail), ``VDD_TILE`` (switched by the PMIC),
       ``VSS`` (shared ground), all at 0.70 V
   * - domains
     - ``PD_TOP`` on ``VDD`` and ``VSS`` (top logic, clamps, ring, stations,
       loaders), and ``PD_TILE`` on ``VDD_TILE`` and ``VSS`` with the eight
       tile instances
   * - power states
     - tiles_on (both rails on) and tiles_off (``VDD_TILE`` off)
   * - isolation
     - one strategy per tile on every output of the tile, clamp value 0, at
       the parent, with ``u_isolation/gen_tile[k].pass`` as the isolation
       signal (sense low), implemented by the clamps in the RTL
   * - level shifters, retention, switches
     - None. Both rails are at one voltage, the tiles keep no state through
       an off period, and the PMIC switches the rail outside the die.

Scan
----

Every flop except those of the synchronisers, the three reset copies and the
rail loss flag is on a scan chain. The last four have an asynchronous clear
or set, which the kit's scan flop lacks. The flow
replaces the flops with the kit's scan flops after the floorplan and
stitches the chains after global placement. No chain crosses a power domain
or a clock domain, so the tile's chains stay inside the tile and the top's
chains are split by clock. Shift runs at 100 MHz on both clocks.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - ports
     - flops, in clock
   * - tile
     - 2
     - ``scan_in[1:0]``, ``scan_out[1:0]`` on the north edge
     - the first and the second half of the tile's flops along the path
       below, in the tile clock
   * - top, tiles
     - 16
     - chain ports 2k and 2k + 1 to tile k
     - the tile's two chains, in the tile clock
   * - top, own clk logic
     - 3
     - chain ports 16 to 18
     - the first, second and third part of the top's clk flops along the
       path below (about the north margin, the south margin and the middle
       channel)
   * - top, ring logic
     - 1
     - chain port 19
     - every ring_clk flop

A chain takes its flops in narrow vertical stripes along a path, down one
stripe and up the next, so that every link stays inside a stripe or steps
into the next one. In the tile the path runs west to east in 5 um stripes.
The top's flops lie in three long strips, and its path runs through the
north margin from west to east, the south margin from east to west and the
middle channel from west to east, in 4 um stripes, with each flop of a
vertical channel in the nearest strip. The top has 20 chain ports. A tile's ``scan_out`` reaches its top port through its clamp, which
``scan_mode`` holds open. The controller's flops shift on one of chains 16
to 18 without effect on the rail or the tile clock, because ``scan_mode``
holds ``tile_pwr_req`` high, passes the tile clock and opens the clamps.
Shift must start after ``tile_pwr_ok`` is high.

``scan_mode`` and ``scan_en`` reach every part of the top. The flow's
constraints hold ``scan_mode`` constant, so the resizer leaves it unbuffered
(79 pins on one net in run 014), and flow/dmsr_top/detail_place.tcl builds a
buffer tree by position for both nets after detailed placement. The buffers
that earlier repair put behind ``scan_en`` are removed first. Each level of
a tree splits the loads across the longer side of their spread until a group
holds at most 16 loads within the level's span, and places a buffer at the
centre of each group, moved out of any tile. The span is 30 um at the first
level and doubles at each level after it, until one group is left, and the
root buffer is placed at the port. The resizer then adds repeaters on the
long branches, with ``scan_mode`` freed for that step. ``tile_pwr_ok`` keeps
the resizer's tree, because a tree by position left clamp enable pins at
tiles 3 and 7 with up to 758 ps of slew in a trial on run 014's placed top.

.. list-table:: Scan tree buffers at the top
   :header-rows: 1

   * - level
     - cell
   * - first
     - BUFx4_ASAP7_75t_L
   * - second
     - BUFx8_ASAP7_75t_L
   * - third and later, root
     - BUFx12f_ASAP7_75t_L

Floorplan
---------

Tile
~~~~

The tile outline is a 1.6:1 rectangle with its long side east to west, and
the utilisation measured on the routed tile (cells, taps and macros over the
core area) must read 53% within half a point.

The five macros cover 4 x (16.72 x 42) + 16.72 x 84 = 4,213 um2. The
outline is sized from the area of a routed tile, because taps, repair, the
clock tree and hold buffers add area that synthesis does not show (finding
R12 of *Portumna-DMSR design review*). The plan's estimate of 3,300 um2 of
cells at 26,000 cells gives 7,513 / 0.53 = 14,176 um2, or 151 x 94 um. The
first synthesis at 24 lanes gave 33,476 cells and 8,370 um2 with the
macros, so 4,157 um2 of cells (run 001), and the first placement 8,711 um2
of cells, taps and macros (run 002). The figures of runs 001 and 002 rest
on the typical-only Liberty of the SRAM macros and are estimates. The
outline holds the 9,073 um2 of cells, taps and macros of the first routed
tile (run 008) at 53%. The core is rounded to whole rows, with its north
edge on the 2.16 um grid of the rows and the M4 tracks so that the macro
pins sit on track. The die width is chosen so that the tile pitch at the
top (die width plus a 12 um channel) lies on the M5 track grid and divides
into 16 pitches of the top's M7 straps on the 1 nm grid.

.. list-table:: Tile outline (second resize, from run 008)
   :header-rows: 1

   * - item
     - value
   * - die
     - 169.344 x 108.000 um
   * - core
     - (2.160, 2.160) to (167.184, 105.840), 165.024 x 103.680 um, 1.592:1,
       17,110 um2
   * - routed utilisation
     - 53.01% (run 033); release 1.0's tile 54.4% (run 017, flow report)

The die is 1.568:1 against the outline's 1.6:1, a miss that stands in
signoff/pending (run 033), because no outline on the grids above meets the
aspect, 53% and the die's area together.

The tile's clock stage repairs hold to a margin of 10 ps
(``HOLD_SLACK_MARGIN`` in flow/dmsr_tile/config.mk). Release 1.0's tile was
built with a margin of 20 ps, which put in 5,173 hold buffers at its clock
stage (run 017), most of them into scan inputs on chain hops that met hold
without them (finding C8). Its final report gives 9,314 um2 of cells, taps
and macros (run 017), 54.4% of the core and above the 53.5% that the half
point allows, and scripts/check_floorplan.tcl reads 54.44% on it (run 027).
The tile's 30 ps input hold budget (see Clocks) is not the cause, since
with a 10 ps budget the clock stage still put in 5,007 hold buffers (run
030).

The macros form three columns of 16.72 x 84 um: LB over W0, W1 over W2, and
FB alone. All three stand flush with the north edge of the core, which
leaves a 19.68 um strip along the south edge for the wires that cross the
columns and for the clock. No macro is rotated by 90 degrees, because the
macro pins are on M4 and would then face across the routing direction. The
FB column stands at least 18 um west of the east core edge and the W1 and W2
column at least 20 um west of FB, each snapped down to the 5.4 um pitch of
the M5 straps counted from the west core edge, so that no strap runs along a
macro edge. Each macro has a 2 um halo covered by a placement blockage, and
rows narrower than 14 um beside a macro are removed, so that every row
segment gets a tap.

.. list-table:: Tile arrangement, west to east, as built
   :header-rows: 1

   * - x (um)
     - contents
     - orientation
   * - 2.16 to 18.88
     - LB over W0, flush with the west core edge
     - MY, pins east
   * - 18.88 to 88.56
     - ``dmsr_rx``, raw window, MAC array, reduction, ``dmsr_layer1_post``
       (69.68 um)
     -
   * - 88.56 to 105.28
     - W1 over W2
     - R0, pins west
   * - 105.28 to 126.36
     - feature window (21.08 um)
     -
   * - 126.36 to 143.08
     - FB
     - R0, pins west
   * - 143.08 to 167.184
     - ``dmsr_layer2_post``, ``dmsr_tx`` (24.10 um)
     -

The standard cells are placed by the placer, and the table gives the logic
that the data flow puts between the columns. Both weight columns face the
MAC array with their pins, and the buffers face the windows they feed. The
south strip carries the two 8-bit layer 2 activations westward, the 64-bit
new feature eastward and the clock.

.. list-table:: Tile pins
   :header-rows: 1

   * - edge
     - pins
     - place
   * - west
     - ``s_raw_*`` (20)
     - south end, below LB and W0 (y 2.16 to 21.84 um)
   * - east
     - ``m_blk_*`` (123)
     - the northmost 16 um of the edge
   * - north
     - ``cfg_*`` (82), ``scan_*`` (6), ``rst_n``
     - between the LB column and the W1 column, 4 um clear of each
   * - south
     - ``clk``
     - middle

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The tile's supply pins are on M6.

Top
~~~

The tiles stand in two rows of four. The vertical channels and the west and
east margins are 12 um wide, and the middle channel and the north and south
margins 11.976 um, which puts the north row on the M4 grid and the mirrored
south row 0.024 um off it, so that the pins of both rows stay on track.
Tiles 0 to 3 form the north row, west to east, in the normal orientation.
Tiles 4 to 7 form the south row, mirrored about the x axis (MX), so that
their configuration edges face the south margin and their raw and clock pins
face the middle channel. The die is 5 x 12 + 4 x 169.344 = 737.376 um wide
and 3 x 11.976 + 2 x 108.000 = 251.928 um high, 185,765 um2, of which the
tiles cover 79%. The core keeps two rows from the die edge.

The floorplan holds two groups of logic in placement regions: the 123
east-edge clamps of each tile, with the tile's copy of the clamp register,
in the channel east of it, and each tile station with its loader, with the
tile's copy of the reset register, in the margin beside the tile's
configuration edge. The rest of the
top logic is placed by the placer, and the table gives where the data flow
puts it.

.. list-table:: Top channels and margins
   :header-rows: 1

   * - region
     - carries
   * - west margin
     - raw lane ports (160 pins), ``clk`` and ``rst_n`` ports, the first lane
       registers, the round logic
   * - middle channel
     - the lane pipeline to every column, the tile clock gate and clock
       spine to the eight tile clock pins, the power controller
   * - vertical channels
     - the 123 east-edge clamps and the clamp register copy of the tile to
       the west (a region), the block wires to the margin
   * - north margin
     - ``ring_in_*``, ``ring_clk`` and ``ring_rst_n`` ports, the top station,
       tile stations 0 to 3 with their loaders and the tiles' reset copies
       (regions), the north merge chain, the PMIC, ``irq`` and scan
       ports
   * - south margin
     - tile stations 4 to 7 with their loaders and the tiles' reset copies
       (regions), the south merge chain, ``ring_out_*`` ports, the
       scan ports of tiles 4 to 7
   * - east margin
     - the east-edge clamps and clamp register copies of tiles 3 and 7
       (regions), the final merge stage and output register, the RGB ports
       (135 pins)

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - pins
     - place
   * - west
     - ``s_raw_*`` (160)
     - within 40 um of the middle of the edge
   * - west
     - ``clk``, ``rst_n``
     - 42 to 50 um north of the middle
   * - east
     - ``m_rgb_*`` (135)
     - within 40 um of the middle of the edge
   * - north
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - from the west corner to the middle of tile 0
   * - north
     - ``tile_pwr_req``, ``irq``, ``scan_en``, ``scan_mode``
     - within 20 um of the middle of the edge
   * - north
     - ``tile_pwr_ok``
     - above the channel between tiles 1 and 2, at the middle of the edge
   * - north
     - chain ports 16 to 19
     - 30 to 60 um east of the middle
   * - north, south
     - chain ports 2k and 2k + 1
     - 10 to 30 um east of the middle of tile k, on its configuration edge
   * - south
     - ``ring_out_*``
     - from the middle of tile 7 to the east corner

The ``tile_pwr_ok`` trunk runs down the channel between tiles 1 and 2 to
the clamp enable gates in the middle channel without crossing a tile.

The block wires need 123 vertical tracks in a channel, which is a small
share of the 250 M5 tracks and 187 M7 tracks that a 12 um channel holds.
The hop of the ring from station 3 to station 4 is the one long ring wire,
about 700 um, and it meets the 10 ns ring period with buffers.

Power grid and IR drop
----------------------

Each tile has its own grid with rails on M1 and M2 along the rows and
straps on M5 and M6 at 5.4 um pitch. The M6 straps are the tile's supply
pins, named ``VDD`` and ``VSS`` inside the tile, and the top connects each
tile's ``VDD`` to ``VDD_TILE``. The SRAM supply pins on M4 take the M5
straps that cross them.

The top carries ``VDD`` and ``VSS`` to its own cells in the channels and
margins, and all three nets across the die on M7, M8 and M9. Its M7 straps
cross every tile at a sixteenth of the tile pitch, so that every tile is fed
at the same points of its M6 pins. M8 and M9 form a mesh with eight straps
in every 25 um, each 2 um wide, which is the deck's largest width for both
layers. The script is ``flow/dmsr_top/pdn.tcl``.

The tile abstract writes each M6 supply strap as pieces of at most 5.4 um
(flow/lib/abstract.tcl), whose union is the strap. The drop analysis ties
each pin shape of a macro to one node at its middle, so with one shape a
strap each tile drew its whole current through the M7 straps at its centre
line: on run 019's floorplanned top, VDD_TILE read 2.80% with whole straps,
0.42% with the pieces and 1.01% with the current spread over the M6-M7 vias
(the model of scripts/ir_scaled.tcl).

.. list-table:: Top power grid
   :header-rows: 1

   * - layer
     - nets
     - width (um)
     - straps of each net
     - extent
   * - M1, M2
     - ``VDD``, ``VSS``
     - 0.018
     - rails along the rows
     - channels and margins
   * - M5
     - ``VDD``, ``VSS``
     - 0.12
     - one in 2.7 um
     - channels and margins
   * - M6
     - ``VDD``, ``VSS``
     - 0.288
     - one in 5.4 um
     - channels and margins
   * - M7
     - ``VDD_TILE``, ``VSS``, ``VDD``
     - 0.544
     - one in 11.334 um
     - whole die
   * - M8, M9
     - ``VSS``
     - 2.0
     - four in 25 um
     - whole die
   * - M8, M9
     - ``VDD_TILE``
     - 2.0
     - three in 25 um
     - whole die
   * - M8, M9
     - ``VDD``
     - 2.0
     - one in 25 um
     - whole die

The bumps stand on 15 x 5 sites at 50 um pitch with 20 um pads. Over a tile
the outer two pad columns are ``VDD_TILE`` and the middle one is ``VSS``.
The other sites, in the margins, the vertical channels and the middle
channel, alternate between ``VDD`` and ``VSS``. Each pad covers six M8 and
six M9 straps wholly, and the sign-off source points of a bump are the
crossings of its own net's straps under the pad.

.. list-table:: Bumps
   :header-rows: 1

   * - net
     - sites
     - source points a bump
   * - ``VDD_TILE``
     - 32, all over the tiles
     - 4 (2 x 2)
   * - ``VSS``
     - 16 over the tiles, 14 elsewhere
     - 9 (3 x 3)
   * - ``VDD``
     - 13, none over a tile
     - 1

The static drop limit is 3% on each rail at 1.25 times the power of the
workload run. Drop is proportional to current, so the limit is 2.4% at the
workload's power, and it is shared between the levels because their drops
add.

.. list-table:: IR drop budget at the workload's power
   :header-rows: 1

   * - level
     - share
     - from
     - to
   * - top
     - 1.8%
     - source points on the M9 straps under each bump
     - the tiles' M6 pins
   * - tile
     - 0.6%
     - source points where the top's M7 straps meet the tile's M6 pins
     - every cell and macro

The tile's check is fed only at the M7 via points, so that the drop
along the tile's M6 straps between two top straps counts in the tile's share
(finding R11 of *Portumna-DMSR design review*). That drop grows with the
square of the strap pitch. It is about 0.7% at a 60 um pitch and 20 mW a
tile, and about 0.02% at the 11.334 um pitch of the top's M7 straps, which
leaves nearly all of the tile's 0.6% for M5 and below, the vias and local
peaks. Both sign-off configurations take their source points from
``signoff/NAME.sources.toml``, which ``make power-sources`` writes from the
top's floorplan (``scripts/power_sources.tcl``). The macros count 1.5 mW for
each 256x64 and 2.5 mW for each 256x128, which is 8.5 mW a tile and 68 mW
for the engine.

Grid sizing
~~~~~~~~~~~

The sizes follow from the tile's current. The tile draws 40.4 mW at the
workload with its macros (run 013), which is 50.5 mW and 72 mA at 0.7 V at
1.25 times. That current enters on ``VDD_TILE`` and leaves on ``VSS``, 578
mA on each rail for the eight tiles. The top's own cells add 8.6 mW (run
014), 15 mA at 1.25 times, on ``VDD`` and ``VSS``. At 1.25 times the top's
share is 2.25%, or 15.75 mV, which is what ``scripts/ir_scaled.tcl`` holds
each rail of the top to.

.. list-table:: Current at 1.25 times the workload
   :header-rows: 1

   * - net
     - current
     - bumps
     - mean a bump
   * - ``VDD_TILE``
     - 578 mA
     - 32
     - 18 mA
   * - ``VSS``
     - 593 mA
     - 30
     - 20 mA
   * - ``VDD``
     - 15 mA
     - 13
     - 1.2 mA

The current spreads from each bump through the M8 and M9 mesh, and the drop
of that spreading is proportional to the mesh's resistance for the net.
With R the sheet resistance of M8 and M9 (0.401 ohm a square in sign-off), a
pitch P and n straps of width w in each period, each layer of a net acts as
a sheet of R x P / (n x w) in its own direction.

.. list-table:: Mesh resistance of each net on M8 and on M9 (ohm a square)
   :header-rows: 1

   * - net
     - run 014 (1.6 um, one in 12.5 um)
     - now (2.0 um)
   * - ``VSS``
     - 3.13
     - 1.25 (four in 25 um)
   * - ``VDD_TILE``
     - 3.13
     - 1.67 (three in 25 um)
   * - ``VDD``
     - 3.13
     - 5.01 (one in 25 um)

On run 014's mesh ``scripts/ir_scaled.tcl`` measured 3.29% on ``VSS`` and
2.21% on ``VDD_TILE`` at 1.25 times, because ``VSS`` has one pad column over
each tile against two for ``VDD_TILE``. A strap beside a 2 um strap needs
1.0 um of space in the deck, so eight straps fit in 25 um at 3.125 um pitch.
Four of them go to ``VSS`` and three to ``VDD_TILE``, which lowers their
mesh resistance 2.5 and 1.9 times. ``VDD`` carries only the top's 15 mA, so
its one strap in 25 um is enough, and it keeps its bumps on sites outside
the tiles.

M7 keeps its 0.544 um straps, the largest width in the layer's width table,
and its 11.334 um pitch, which sets the tile's own feed points. Between two
M8 straps of its net (at most 12.5 um apart for ``VDD_TILE`` and 6.25 um
for ``VSS``) an M7 strap takes the current of about two M6 vias, each 0.24
mA at 1.25 times (72 mA over 300 vias a net), and drops about 1 mV. The
3 x 2 cuts of an M6 via add 0.3 mV. M7 and the vias therefore take about
0.2% of the 2.25%, and the rest is left to the mesh and to the channels.

In the channels the top's cells are fed along their M1 and M2 rails, about
28 ohm/um together, from the nearest M5 strap. The macro grid's halo around
the tiles is 0.5 um, so that the M5 straps reach the middle channel's
northmost ``VDD`` rail, which lies exactly 1 um from the north tiles. With
a 1 um halo that rail was fed only along itself from the vertical channels,
and a clock buffer in the middle of it dropped 16.0% at the workload (run
014). The M5 straps are at 2.7 um pitch, because at 5.4 um a row in a 12 um
channel could end up to 4 um from its strap, and a 16x buffer among the
clamps east of tile 1 dropped 5 mV at 1.25 times along its rails alone (run
014). At 2.7 um that drop is 2.3 mV.

The extra M5 straps cost 6% of the M5 routing resource in global routing,
and their via stacks 4% of M3 and 2% of M4. Global routing of run 014's
clock-tree database with this grid (without the SDC, so clock nets route as
signals) ended without overflow after 17 extra iterations, as with run 014's
grid, with 484,473 um of wire against 483,685 um.

.. list-table:: Drop at 1.25 times the workload (``scripts/ir_scaled.tcl`` on
   run 014's routed top with the grid rebuilt, estimate)
   :header-rows: 1

   * - rail
     - run 014's grid
     - this grid
     - limit
   * - ``VDD``
     - 20.02%
     - 0.94%
     - 2.25%
   * - ``VDD_TILE``
     - 2.21%
     - 1.25%
     - 2.25%
   * - ``VSS``
     - 3.29%
     - 1.36%
     - 2.25%
   * - ``VDD_TILE`` with the tile's 0.41%
     - 2.63%
     - 1.67%
     - 3.0%
   * - ``VSS`` with the tile's 0.40%
     - 3.69%
     - 1.76%
     - 3.0%

The figures rest on run 013's tile power and the typical-only SRAM views.
On this grid, sign-off's ir, routing and DRC checks pass on the routed top
of release 1.0 (run 027), DRC on the windows that sign-off draws
(*Portumna-DMSR integration*, section Sign-off status).

Cells and layers
----------------

SLVT cells are at most 28% of the cells of each level, to hold standby
leakage. Synthesis maps to LVT cells, so the flops and the clock buffers are
LVT, and timing repair may also use RVT and SLVT cells. After the clock tree
the flow moves SLVT cells that keep at least 60 ps of setup slack to LVT,
those with the most slack first, until SLVT holds at most 25% of the logic
cells, which leaves room under the limit for later repair. The share counts
logic cells by instance and leaves out macros, taps, fill and decaps. The
tile clock gate and the ring_clk gates are the kit's RVT ICG.

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signals
     - power
   * - tile
     - M2 to M6
     - rails on M1 and M2, straps on M5 and M6, supply pins on M6
   * - top
     - M2 to M7
     - rails on M1 and M2, M5 and M6 straps in the channels and margins, M7
       straps over the whole die, M8 and M9

The top's signals cross the tiles on M7, which the tiles' abstract leaves
free (it blocks M1 to M6). Every global route of the top runs with the
ranges M2-M8 for signals and M4-M8 for the clock and M8's capacity set to
zero (flow/dmsr_top/layers.tcl, called by the routing stage's hooks
route_open.tcl and route_close.tcl and by the ECO), because with M7 the top
of its range the global router kept M7 over the tiles closed (finding
C11). Fourteen clock nets between the middle channel and the margins then
went round the tiles through the vertical channels on M4 to M6, with up to
336 um of wire for 131 um between the pins and up to 146 ps of wire delay
at SS (run 020). A route guide on M8 stops the stage, and the flow's ranges
(M2-M7, clock M4-M7) come back before the detailed route, so M8 carries no
signal wire.

The flow's final report counts the cells of a level by kind. The table
gives the tile of release 1.0 (run 017, whose ECO changed no cell) and the
top of run 018 before its ECO.

.. list-table:: Cells by kind (flow's final report, before the ECO)
   :header-rows: 1

   * - kind
     - tile, run 017
     - top, run 018
   * - macros
     - 5 SRAMs
     - 8 tiles
   * - tap cells
     - 2,574
     - 10,105
   * - tie cells
     - 6
     - 22
   * - buffers
     - 2
     - 4
   * - clock buffers
     - 348
     - 759
   * - timing repair buffers (hold buffers of the clock-tree stage in
       brackets)
     - 7,185 (5,173)
     - 12,103 (7,755)
   * - inverters
     - 3,836
     - 3,107
   * - clock inverters
     - 136
     - 442
   * - clock gates
     - in the sequential cells
     - 60
   * - sequential cells
     - 4,390
     - 6,339
   * - multi-input combinational cells
     - 22,140
     - 8,167
   * - total without fill
     - 40,622
     - 41,116
   * - total without fill and taps
     - 38,048
     - 31,011 (31,003 logic cells and the 8 tiles)
   * - fill cells, not counted above
     - 52,686
     - 120,891

Release 1.0 holds 338,377 placed cells (8 x 38,043 + 34,033, counted by
sign-off in runs 025 and 027), against the plan's estimate of 222,000. Much
of the growth is hold buffers. The tile's clock stage put in 5,173 with the
20 ps hold margin of release 1.0 (run 017; see Floorplan, Tile), and the
top's put in 8,443 with the 20 ps more hold margin that release 1.0's flow
kept at the tile pins and the merge registers behind the tiles (run 025;
see Clocks for the margins that the flow keeps now). The tile as now
built, with a 10 ps hold margin, has 34,934 cells (run 033).

Post-route ECO
--------------

The last stage of each level is a post-route repair (flow/lib/eco.tcl, with
the level's settings in flow/dmsr_tile/eco.tcl and flow/dmsr_top/eco.tcl).
Each level has one ECO round. It runs as the flow variant eco, which starts
from the routed database of the base variant and the SPEF that the flow
extracted from it, as one make stage at the tile (the Makefile macro
``eco``) and as two at the top (see step 4). At the top a hold round on the
ECO's routed result follows (see below). The database is timed with the
level's flow constraints at the slow and fast corners before the repair.

.. list-table:: ECO repair settings
   :header-rows: 1

   * - level
     - setup margin
     - hold margin
     - clock wires buffered over
     - repair buffers
   * - tile
     - 0
     - 5 ps
     - (none)
     - up to a fifth of the cells (the tool's default)
   * - top
     - 12 ps
     - 10 ps
     - (none)
     - up to 40% of the cells, with no buffer removed

The tile keeps 5 ps of hold margin against its routed wires, because flat
timing of the top takes a few ps from the tile's own paths, while the hold
margin of 10 ps in the tile's clock stage stands in for wires that are not
yet routed (finding C8). The top's ECO keeps 10 ps of hold in hand, on top
of the 20 ps more that its constraints keep at every register behind the
tiles (section Clocks), since a 20 ps margin put in 5,765 hold buffers (run
023), so that every net was routed again. The top needs more hold buffers
on its shift and input-stage paths than the default limit allows (run 012).
Removing a buffer on the routed top stopped the repair with GRT-0703 (run
020), so the top's repair removes none.

Each ECO judges the nets that it reroutes by estimate and every other net
by the routed SPEF, read once for each corner (``read_spef -corner``),
while sign-off extracts each corner from the routed result. Read once in a
session with both corners loaded, the SPEF left the top's hold at FF at
+10.0 ps in the ECO's estimate where sign-off's reports read -3.7 ps (run
036). No ECO edits a clock net, since the clock stage buffers every clock
net over 50 um (section Clocks; findings C10 and C12).

The stage runs these steps:

1. The fill cells are removed, and inside an incremental global route that
   collects every net changed from the first edit on, slews and loads are
   repaired, and ``repair_timing`` runs with the settings above. A hold
   endpoint that ``repair_timing`` leaves short of its margin (RSZ-0064)
   gets a chain of BUFx2 buffers at its pin, sized from its slack, for at
   most three rounds. A level can ask for its clock wires over a limit to
   be buffered (``repair_clock_nets``); neither level does.
2. Only new and resized cells are legalised, and every other cell stays
   where it is.
3. Nets whose pins changed or moved lose their wires, and at the top so do
   the signal nets of every cell within 0.05 um of a new, resized or moved
   cell, so that their pins get new access points (finding C13; 2,640 more
   nets in run 024). The incremental global route gives them new guides. At
   the top every signal net loses its wires once more than 4,000 cells were
   edited, since the routed wires around 3,094 new or resized cells held the
   router at 727 markers for 60 passes (run 018), while a route of every net
   takes as long as the flow's own route (run 019: 7,221 s).
4. The database is written as it stands (6_0_eco_grt.odb), and detailed
   routing runs with the flow's settings in sessions of its own
   (flow/lib/eco_route.tcl, driven by flow/lib/eco_route.sh), each reading
   that database, and keeps every net that still has its wires. A pin next
   to a new cell can lose its last access point while its net keeps the old
   wires, and the router stops with DRT-1231. The session then names the
   nets of such pins and fails, and the next session routes them afresh with
   the edit, for at most ``ECO_ROUTE_ROUNDS`` = 4 sessions, after which the
   stage fails. A new session is needed because the router, called again
   in the same session, does not read the design again, and such a retry
   stalled at 736 markers (run 025; finding C13). At the top the repair and
   the route are stages of their own (``eco_edit`` and ``eco``), and the
   route starts at the first round that left no stranded nets
   (flow/dmsr_top/eco_route_resume.sh), so that a route cut short by the end
   of a session resumes at its round.
5. The antennas are checked, and fill and the supply connections are put
   back.
6. The flow's own final report and GDS steps run on the result.

At the top a hold round follows on the ECO's routed result (make stage
``eco_hold``, flow/dmsr_top/eco_hold.tcl, flow variant eco_hold), and its
results are the top's final files. It starts from that result with every
net that shares its name with a cell renamed and a SPEF extracted with
those names (flow/lib/names.tcl). The flow names each net that
``insert_buffer`` makes after its buffer (``clock_tap_*``,
``tile_clock_delay*``, the scan trees), and a SPEF reader takes such a
net's nodes for pins of the buffer (STA-1652), so the ECO's session, which
reads the flow's SPEF, times those clock nets without their wires (finding
C14 of *Portumna-DMSR design review*). The round repairs hold to a 10 ps
margin and setup below 0, with the ECO's other settings, and routes again
only the nets of its edits and of the cells beside them, in steps 2 to 6
above. In run 037 the ECO's session timed ``clock_tap_25``'s stage at
16.8 ps where sign-off reads 38.7 ps, and read hold at FF at +21.0 ps on
``u_merge/gen_chain[1].gen_stage.word[22]`` where sign-off read -3.1 ps;
the hold round read -3.1 ps there and put in 54 hold buffers.

The top's second ECO round on the routed result of the first, which routed
long clock nets afresh on M7, is retired (flow/retired/README.rst names
the commit at which it runs), because it judged its new clock buffers by
estimate and left hold worse at sign-off (finding C12).

The level's final files are build/LEVEL/final.odb, .gds, .v, .spef and
.sdc. The GDS and the SDC are copies of the 6_final files of the level's
last variant (eco at the tile, eco_hold at the top), and the database,
netlist and SPEF are written from its 6_final database
once more, with every net that shares its name with a cell renamed
(flow/lib/names.tcl), since a Verilog reader refuses the two. Sign-off, the
hand-off and the project's own scripts read these files, and the tile
views the same layout in the ECO variant's 6_final database and SPEF
(finding C3 of *Portumna-DMSR design review*).

In release 1.0 the tile's ECO found a setup slack of +9.0 ps and a hold
slack of +15.0 ps before repair (flow constraints, SS and FF, with the
flow's SPEF) and changed no cell and no net (run 017). The top's ECO
edited 837 cells and routed 5,471 nets again (runs 025 and 027).

Verification
------------

The bit-exact model in model/ writes the test cases in tests/cases/, which
both benches read. The tile bench (``dmsr_tile_tb``) drives one tile, so
that mutants and netlist runs stay short, and its workload run gives the
tile's power. The top bench (``dmsr_top_tb``) is written from the interface
manual alone, drives all eight lanes with the stagger and models the PMIC,
which answers ``tile_pwr_req`` on ``tile_pwr_ok``. Every run ends with
BENCH PASS or BENCH FAIL. The sign-off tool advises at most 40 seconds for
all runs of one bench together; the top bench's runs take 71 s in run
037's sign-off and 57 s in CI at commit db005ed, on a loaded machine, and
37.6 s in a lone function run at commit 4b31341, a weakness that the
README lists. The cases therefore use frames of a few block rows, because the
activity of a pixel period does not depend on H. tb/README.rst gives every
run in detail.

*Portumna-DMSR design review* lists every finding with the run or script
that covers it.

Every run that checks blocks prints ``FIGURE latency_cycles N`` and the peak
runs print ``FIGURE pixel_cycles N``, the mean spacing of taken beats on one
lane over row 1 of the stripe.

.. list-table:: Bench figures
   :header-rows: 1

   * - figure
     - tile bench
     - top bench
     - limit
   * - latency_cycles
     - 64 in every run
     - 71 in every run
     - 76 (tile), 88 (top)
   * - pixel_cycles
     - 45 (peak)
     - 53 (peak)
     - 60

.. list-table:: Tile bench runs
   :header-rows: 1

   * - run
     - checks
   * - ``+test=workload``
     - a noise frame at the 60-cycle period, every block of the frame
       including the first and last three block rows, exact latency, the
       credit, power activity
   * - ``+test=peak``
     - every beat taken at the first cycle the credit allows (45 cycles),
       every block, exact latency
   * - ``+test=quad``
     - Quad-Bayer with row and column offsets at peak rate, random weights in
       all 16 phases and every input position including (2, 2), then a tile
       reset and the same frame with both offsets and the phase blocks moved
   * - ``+test=commit``
     - register writes in mid-frame stay staged, a ``tuser`` beat without
       the mark keeps them staged, the marked ``tuser`` beat loads them
   * - ``+test=reset``
     - ``rst_n`` with blocks in flight, outputs during reset, a write and the
       credit in the first cycle after reset, weights kept
   * - ``+test=errors``
     - each ``cfg_err`` bit, the framing cases, ERR_CLEAR alone and in the
       cycle of a new error
   * - ``+test=disabled``
     - credit held high, beats dropped without a flag, weight writes taken,
       ``ENABLE`` through a commit, a write in the cycle before the mark

The top bench judges the reset rule from the first clk edge of every reset.
``m_rgb_tvalid`` and every bit of ``s_raw_tready`` must be low at each clk
edge with ``rst_n`` low and at the two edges after it rises, and
``ring_in_ready`` and ``ring_out_valid`` at the ``ring_clk`` edges around
``ring_rst_n``. A gate-level run that starts from random register contents
is judged by the same rule (finding C1 of *Portumna-DMSR design review*).

.. list-table:: Top bench runs
   :header-rows: 1

   * - run
     - checks
   * - ``+test=workload``
     - power-up, weight load over the ring, COMMIT, a noise frame on all
       lanes at the 60-cycle period, every block of every tile, each beat
       transferred in its first valid cycle, power activity
   * - ``+test=peak``
     - every lane held valid, rounds exactly 53 cycles apart, exact latency
       in every tile, then each tile alone, tile 7 alone at the pixel period
       with lanes 1 to 6 idle, and the ``ENABLE`` commit of tile 3 at every
       delay of its marked ``tuser`` beat
   * - ``+test=stagger``
     - every lane held valid through a tile reset command with blocks in
       flight, rounds restored, no block dropped at the merge
   * - ``+test=commit``
     - register writes and COMMIT in mid-frame take effect at the next frame
       in every tile, a set written just after that frame starts stays armed
   * - ``+test=rst_n``
     - ``rst_n`` while every lane is held valid, a POWER write in the first
       ring cycle after it, WAIT_OFF while the rail is still up, power-up
       once the rail has fallen, lanes resume
   * - ``+test=ring_reset``
     - ``ring_rst_n`` in mid-packet while streaming, a packet in the first
       cycle in which ``ring_in_ready`` is high, streams unaffected
   * - ``+test=pulses``
     - one short pulse on each reset alone in mid-load, no write replayed
       from a loader, a lone ring reset that does not arm the commit again
   * - ``+test=power``
     - power-down and at once power-up while streaming, power-down while
       loading weights (ERROR[2]), reload and a frame that matches
   * - ``+test=rail_loss``
     - ``tile_pwr_ok`` low for 50 cycles with blocks in flight, clamps closed
       at once, ERROR[1] and ERROR[2], POWER cleared, no credit and no block
       while the rail is back, a new power-up, then a loss in POWER_UP and a
       loss in the tile reset command (found with no lane valid as the fall
       of ``s_raw_tready[0]``). Each of these two drops the request within
       four cycles, sets ERROR[1] alone, clears POWER and keeps ``irq``
       high until ERROR is cleared, and a new power-up follows it
   * - ``+test=rail_glitch``
     - ``tile_pwr_ok`` low for 0.3 of a clk period between two edges and for
       exactly one period, each while streaming and while idle, then for five
       periods while idle. Every pulse drops the request, clears POWER, sets
       ERROR[1] alone and keeps the clamps closed until a new power-up, which
       is requested only after ``tile_pwr_ok`` has been seen low
   * - ``+test=tile_reset``
     - a COMMIT recorded by one station forgotten, registers rewritten
       without weights, a full loader (ERROR[3]), a frame that matches
   * - ``+test=errors``
     - every readable top register, framing of ring packets, writes to off
       tiles (ERROR[2]), a full top loader (ERROR[3]), ``m_rgb_tready`` low
       for four cycles (ERROR[0], DROP_COUNT equal to the blocks dropped)
       and then held low (ERROR[0], DROP_COUNT saturated), TILE_ERROR,
       ERROR[4]

On the RTL the sign-off mutant runs catch 29 of 30 mutants of each level
(19 of 20 on the tile's control logic, 17 of 20 on the top's). The six
survivors change no port in any cycle, or only a block that the interface
leaves unspecified; tb/README.rst gives each reason. The sign-off command
also runs every bench run on the synthesised netlist and on the final
netlist, and judges equivalence, clock-domain crossings, timing in every
mode at the slow and fast corners, the grid and static IR drop, DRC and
LVS.

The project's own scripts cover the rest. Each is shown failing on a bad
input by scripts/check_selftest.sh. ``make test`` runs the four-state runs
of the RTL and the test of the SRAM models, and ``make own-checks`` runs the
others on the built levels:

- four-state Icarus runs of the RTL (scripts/xstate/run.sh) in which no
  control output of either level is unknown after reset, no top output is
  unknown while the rail is off with every tile output unknown, and none
  when the rail falls in mid-stream between clock edges
- a four-state Icarus run of the synthesised top netlist with the tiles as
  RTL (scripts/xstate/reload.sh): every tile output is unknown while the
  rail is off and no top output is unknown; after power-up, the weight
  reload over the ring and the tile reset command, four block rows of every
  tile match the model
- a scan shift simulation through every chain of the netlist
  (scripts/scan_shift), which loads each flop with a code of its chain and
  position, compares every flop with the chain definition that the flow
  writes, and compares the scan outputs with the inputs
- flat timing of the top with the eight tile netlists and their parasitics
  at both corners in the functional mode (scripts/flat_timing.tcl)
- the top timed with the tile's Liberty views, as sign-off times it,
  against the same flat timing (scripts/abstract_check.tcl, ``make
  abstract-check``), setup at SS and hold at FF, each model in a session
  of its own. The 200 worst endpoints of each model are matched by name,
  and so are the 200 worst of each model that lie at a tile input or whose
  worst path starts in a tile, since the worst endpoints of the whole top
  can all be paths of the top alone (run 025 at FF). A tile input is an
  endpoint of the view, and its check there is compared with the worst
  flat path through that pin. The check fails where the two slacks part by
  more than the hold uncertainty, where an endpoint is timed by one model
  alone, and where no endpoint at or behind a tile was compared. The
  self-test shows it failing on a view whose hold values are 40 ps low, on
  a view whose clocked output is 40 ps late while the top's own ports hold
  the worst endpoints (which the check as run in run 025 passed), on an
  empty comparison and on a missing view
- the direct path of ``tile_pwr_ok`` on the final top with its SPEF at SS
  and FF (scripts/pwr_ok_timing.tcl, ``make pwr-ok-timing``). With
  ``tile_pwr_ok`` free and the scan pins at 0, the path to every one of the
  1,048 clamps is timed against the 1.0 ns bound, and the recovery and
  removal checks of ``u_power_ctrl/rail_fall`` are timed from the mean clk
  arrival. The self-test shows the script failing on a set pin masked by a
  gate that the scan pins do not hold, an excluded clamp, a path without
  the bound, a late release, a wrong clamp count, a missing database and
  missing parasitics.
- clock insertion delay and skew of each level (scripts/clock_report.tcl)
- the channel and margin widths of the top, at most 12 um
  (scripts/check_channels.tcl)
- static IR drop of each rail at 1.25 times the workload power, fed at the
  bumps and at the top's M7 vias on the tile pins (scripts/ir_scaled.tcl).
  From the node voltages that it writes, scripts/ir_map.tcl (``make
  ir-maps``) draws a map of each rail of the top in runs/, with the worst
  point marked
- the SLVT share of each level (scripts/check_vt.py, at most 28%)
- a clamp on every tile output (scripts/check_clamps.py), which checks that
  each of the 1,048 tile output nets drives exactly one ``dmsr_clamp`` gate
  whose other input is that tile's clamp enable
- the tile's floorplan (scripts/check_floorplan.tcl), which holds the
  utilisation (judged on the routed tile), aspect, macro places and
  orientation, halos, row widths, pin sides, routing layers, supply pins
  and scan chains
- the project's SRAM models against a write over a different old word
  (tests/run_sram_model.sh)

``make signoff`` builds both levels and runs sign-off and the own checks in
two parts. The tile's sign-off and the own checks that read only the tile,
the synthesised top or the floorplanned top run one at a time beside the
top's later stages. The top's sign-off, whose check of levels reads the
tile's verdict, runs after the top's hand-off, beside the other own checks.
Each part writes its exit status, and the goal fails if any part failed or
did not run.

RTL freeze
----------

The RTL is frozen at commit 6d7fb63. After it an RTL change needs a reason
from a report, a review finding or a failing test, given in the commit and
in the run record.

.. list-table:: Changes after the RTL freeze
   :header-rows: 1

   * - change
     - reason
   * - The reset copies of the lanes, the merge and the stations are cleared
       asynchronously by the synchronised core reset. ``m_rgb_tvalid`` is
       gated with the merge copy, ``irq`` and ``tile_pwr_req`` with the
       synchronised core reset, and ``ring_out_valid`` with the synchronised
       ring reset (dmsr_top, dmsr_merge, dmsr_top_regs, dmsr_power_ctrl).
     - The gate simulation of the routed top in run 014 failed every bench
       run from its third random start, with ``m_rgb_tvalid`` high in cycle
       2 of reset. The copies had no reset, so a copy that started high let
       the merge load a block at the first edge, and a synchronously reset
       output register holds its start value through cycle 1.
   * - A rail loss flag (``u_power_ctrl/rail_fall``) is set asynchronously
       by a low ``tile_pwr_ok`` and holds the clamps closed. It is cleared
       only in a core reset and in POWER_UP before the rail is seen, and it
       reaches the sequencer through a synchroniser of its own
       (``u_fall_sync``), so ``rail_good`` is ``rail_up`` and not
       ``fall_seen``. WAIT_OFF waits for ``rail_up`` to fall
       (dmsr_power_ctrl, dmsr_isolation, dmsr_top).
     - A low pulse of ``tile_pwr_ok`` shorter than 5 cycles reopened the
       clamps for up to 4 cycles when the rail returned, and a pulse between
       two clk edges was not seen at all (finding V2 of *Portumna-DMSR design
       review*). A first form fed the flag into the rail synchroniser, and the
       bench's ``rail_glitch`` run then saw a new request before
       ``tile_pwr_ok`` had been seen low.
   * - The dropped-write flags of the tile stations are collected by one
       register in each margin and then by ``write_dropped_any``, which adds
       1 clk cycle before ERROR[2] is set (dmsr_top).
     - Setup failed by 186.2 ps at SS in run 014 on the path from
       ``u_station_7/u_loader/write_dropped`` to ``write_dropped_any``, one
       register that collected all eight stations across the die.
   * - A round of the lanes also starts without lane 0, once
       the round logic has been ready for lane 0 for 10 cycles while another
       lane holds a beat without ``tuser`` (dmsr_lane_forward; 9 cycles from
       commit 79353fb, below).
     - A lane that missed its cycle stayed one beat behind lane 0, and its
       last beat of a frame waited for the next frame (``dmsr_top_tb``
       runs ``lane_late`` and ``lane_held``).
   * - The tile reset command and a rail loss no longer clear the output
       register (dmsr_merge).
     - A presented block was withdrawn without a transfer (``dmsr_top_tb``
       run ``out_hold``).
   * - A weight write in the cycle after the commit beat is judged by the
       committed ENABLE (dmsr_tile_regs).
     - The write was judged by the ENABLE before the commit
       (``dmsr_tile_tb`` run ``commit_weight``).
   * - The ring side of the overflow flag is held in reset while the clk
       side is, through a reset synchroniser on ``ring_clk``
       (dmsr_event_sync, dmsr_top).
     - A loader that filled while ``clk`` was stopped in a core reset set
       ERROR[3] and ``irq`` after the reset (``dmsr_top_tb`` run
       ``reset_clk_stop``).
   * - A lane that begins a frame before lane 0 takes the armed commit as
       its mark, and the commit does not arm while a lane leads lane 0 by
       a frame (dmsr_lane_forward).
     - Lanes 1 to 7, one beat ahead of lane 0 after a round without lane 0,
       began the next frame without the mark, and their tiles computed it
       with the previous registers (``dmsr_top_tb`` run ``lane_ahead``).
   * - Each lane's lead on lane 0 (0 or 1 frame) and lag (0 to 2 frames) are
       counted and bounded through ``s_raw_tready``; the commit marks, on
       each lane, the first frame that no lane had begun when it armed, and
       a round without lane 0 waits 9 cycles (dmsr_lane_forward, commit
       79353fb).
     - A COMMIT never armed while lanes 1 to 7 led lane 0 by a frame, and a
       lane more than a frame behind took a later frame's mark
       (``dmsr_top_tb`` runs ``commit_lead`` and ``commit_lag``).

Release
-------

Release 1.0 is commit 68f1bbd. Its ``make signoff`` from a clean checkout
(run 027: build folder empty, pinned thread counts) gave SIGNOFF PASS at
the tile and at the top, with ``levels`` applied at the top on the same
run's tile. The run started from commit 96f92ba, and commits 39e8d5e and
68f1bbd, which change records, documents, signoff/pending and the own check
scripts/abstract_check.tcl only, were pulled into its checkout before its
hand-off, sign-off and own checks. Two own checks fail on release 1.0:
the tile's routed utilisation (54.44%, finding C8) and the tile's views
against flat timing (finding C9 of *Portumna-DMSR design review*).
runs/027-release-run.rst gives the verdicts and figures.

The last six changes in the table of section RTL freeze came after release
1.0. The RTL that carries them (commit 79353fb) is signed off at both
levels by release run 037 (commit b78deb8's files: SIGNOFF PASS at the
tile, setup +52.6 ps and hold +6.7 ps, and at the top, setup +12.6 ps and
hold +7.8 ps), which has no release number yet; signoff/pending lists the
two own checks that miss on it (the tile's aspect and the tile's views
against flat timing). runs/037-release-run.rst gives the verdicts and
figures.
