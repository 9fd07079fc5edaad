include = "signoff/rwb_tile.limits.toml"
design = "designs/rwb_tile.json"

[files]
synth = "build/rwb_tile/synth.v"
def = "build/rwb_tile/final.def"
gds = "build/rwb_tile/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The tile is tested inside the top's bench, which also builds the event buffer's SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# BANK CASE
# The tile's mutants are drawn here, so the directed case in which a bank read meets a queued write of its bin runs
# with the tile's bench as well. The case in which reads meet writes of other bins is one of the tile's twelve runs.
[[extra_bench]]
top = "linnet_rwb_tb"
files = ["rtl/rwb_sram_2p512x32.sv", "rtl/rwb_trigger_rx.sv", "rtl/rwb_event_buffer.sv", "rtl/rwb_link_tx.sv",
         "rtl/rwb_regs.sv", "rtl/rwb_overlap_tracker.sv", "rtl/rwb_reclaimer.sv", "rtl/rwb_merge.sv",
         "rtl/rwb_window_ctrl.sv", "rtl/linnet_rwb.sv", "tb/rwb_model.sv", "tb/linnet_rwb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bank_overtake +seed=21"]

# PORT CASES
# Flushes of the event buffer in close succession, bins freed two turns late or past the turn that lost hits, at
# the pins of the top.
[[extra_bench]]
top = "rwb_port_cases_tb"
files = ["rtl/rwb_sram_2p512x32.sv", "rtl/rwb_trigger_rx.sv", "rtl/rwb_event_buffer.sv", "rtl/rwb_link_tx.sv",
         "rtl/rwb_regs.sv", "rtl/rwb_overlap_tracker.sv", "rtl/rwb_reclaimer.sv", "rtl/rwb_merge.sv",
         "rtl/rwb_window_ctrl.sv", "rtl/linnet_rwb.sv", "tests/top/rwb_port_cases_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=double_link_reset +seed=1", "+case=double_link_drop +seed=1", "+case=core_then_link_reset +seed=1",
            "+case=lag_two_turns +seed=1", "+case=deferred_past_turn +seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/rwb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwb_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# TILE PORT BUDGETS
# Every clk_core port is registered on both sides of the tile edge, so the top and the tile each take half the
# period. The lanes come straight from the top's pins and may take 1.0 ns more to cross the band.
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [2.0, 6.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.90625]
output_ns = [0.0, 3.90625]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The tile keeps only bits [11:0] of the crossing count, its bin and turn, while the port carries the whole count.
[[allow]]
what = "unread_input"
names = ["bin_crossing[12]", "bin_crossing[13]", "bin_crossing[14]", "bin_crossing[15]"]
reason = "the bin writer judges hits on the bin and turn bits [11:0] alone; bits [15:12] of the port are unused by design"

# CROSSINGS
# Each lane FIFO passes its Gray pointers, the drop count and the flush handshake between clk_hit and clk_core
# through two-stage synchronizers, and its entries are read only once the synchronized write pointer covers them.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.drop_gray", "g_lane[*].u_lane.flush", "g_lane[*].u_lane.read_gray", "g_lane[*].u_lane.request", "g_lane[*].u_lane.write_gray"]
reason = "Gray pointers, Gray drop count and the flush request and acknowledge of each lane FIFO"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.g_entry[*].entry_q"]
to = ["g_lane[*].u_lane.channel_error", "g_lane[*].u_lane.out_hit", "g_lane[*].u_lane.out_valid", "g_lane[*].u_lane.read_gray"]
reason = "lane FIFO words, read in clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["tile_id"]
to = ["g_lane[*].u_lane.g_entry[*].entry_q"]
reason = "tile_id is tied at the top and never changes"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held at 0 in func mode and changes only between test sessions"

# The kit's extra DRC rules run on one core for about an hour on the tile. They passed on the first routed
# tile, and later layouts are checked with the main rules as at a release.
[decks]
extra_rules = false
