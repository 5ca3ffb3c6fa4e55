include = ["signoff/dmsr_top.limits.toml", "signoff/dmsr_top.sources.toml"]
design = "designs/dmsr_top.json"

# stage = "placed" times an earlier database while the layout is in progress
[vars]
stage = "final"

[files]
synth = "build/dmsr_top/synth.v"
odb = "build/dmsr_top/$stage.odb"
gds = "build/dmsr_top/final.gds"

# power from the workload run, over the stream only
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# scan is stitched by the flow, so the chain outputs differ from the RTL's tied ones
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

[[mode]]
name = "func"
sdc = ["flow/dmsr_top/func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["flow/dmsr_top/tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dmsr_top/shift.sdc"]

# budgets of the ports that the specification leaves to the project, and of
# every port in shift, where the functional budgets are kept
[[timing.port]]
name = ["irq", "tile_pwr_req"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# scan_en changes between shift and capture, so shift times its tree and the capture paths
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_raw_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_rgb_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the hardened tile, by the views of its final layout, one corner a session
[[macro]]
name = "dmsr_tile"
lef = "build/dmsr_tile/abstract/dmsr_tile.lef"
gds = "build/dmsr_tile/final.gds"
lib = { slow = "build/dmsr_tile/abstract/dmsr_tile_slow.lib", typical = "build/dmsr_tile/abstract/dmsr_tile_typical.lib", fast = "build/dmsr_tile/abstract/dmsr_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# the output word is 120 bits of data in a 128-bit bus
[[allow]]
what = "constant_output"
names = ["m_rgb_tdata[120]", "m_rgb_tdata[121]", "m_rgb_tdata[122]", "m_rgb_tdata[123]", "m_rgb_tdata[124]", "m_rgb_tdata[125]", "m_rgb_tdata[126]", "m_rgb_tdata[127]"]
reason = "the interface pads each 120-bit block to the 128-bit bus with zeros"

# clock-domain crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_1", "u_reset_sync.stage_2"]
reason = "asserted asynchronously, released through a two-stage reset synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage_1", "u_ring_reset_sync.stage_2"]
reason = "asserted asynchronously, released through a two-stage reset synchroniser on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage_2"]
to = ["u_overflow_sync.u_dst_reset_sync.stage_1", "u_overflow_sync.u_dst_reset_sync.stage_2"]
reason = "the clk side's reset holds the ring side of the overflow flag in reset, asserted asynchronously and released through a two-stage reset synchroniser on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_overflow_sync.acknowledge", "u_overflow_sync.request", "u_ring_station.u_fifo.read_gray", "u_ring_station.u_fifo.read_pointer[2]", "u_ring_station.u_fifo.read_settled", "u_ring_station.u_fifo.u_write_bridge.start", "u_ring_station.u_fifo.write_gray", "u_ring_station.u_fifo.write_pointer[2]", "u_station_*.u_loader.u_fifo.read_gray", "u_station_*.u_loader.u_fifo.read_pointer[2]", "u_station_*.u_loader.u_fifo.read_settled", "u_station_*.u_loader.u_fifo.u_write_bridge.start", "u_station_*.u_loader.u_fifo.write_gray", "u_station_*.u_loader.u_fifo.write_pointer[2]", "u_top_regs.acknowledge", "u_top_regs.request"]
reason = "Gray-coded FIFO pointers (the top pointer bit equals the Gray one), the FIFO reset handshake and the request and acknowledge toggles, each into a two-stage synchroniser"

# shift mode leaves tile_pwr_ok free, so its synchroniser shows there
[[crossing]]
scheme = "synchroniser"
modes = ["shift"]
from = ["tile_pwr_ok"]
to = ["u_power_ctrl.u_rail_sync.stage_1"]
reason = "the rail's power-good level from the supply, into a two-stage synchroniser on clk"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.snapshot"]
to = ["u_top_regs.readback"]
reason = "the snapshot is held from its request toggle until the acknowledge returns, and the ring side captures it on a clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.u_fifo.gen_entry[*].word"]
to = ["u_top_regs.drop_count", "u_top_regs.error", "u_top_regs.power_on", "u_top_regs.tile_reset_command"]
reason = "FIFO words are read only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_station_*.u_loader.u_fifo.gen_entry[*].word"]
to = ["u_station_*.u_loader.commit_record", "u_station_*.u_loader.u_fifo.read_gray", "u_station_*.u_loader.u_fifo.read_pointer", "u_tile_*.cfg_addr", "u_tile_*.cfg_valid", "u_tile_*.cfg_wdata"]
reason = "FIFO words are read only after the synchronised write pointer shows them written"
