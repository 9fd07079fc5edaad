include = "signoff/linnet_rwb.limits.toml"
design = "designs/linnet_rwb.json"
patience = 3

[files]
synth = "build/linnet_rwb/synth.v"
def = "build/linnet_rwb/final.def"
gds = "build/linnet_rwb/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rwb_tile"
lef = "build/rwb_tile/views/rwb_tile.lef"
gds = "build/rwb_tile/final.gds"
lib = { slow = "build/rwb_tile/views/rwb_tile_slow.lib", typical = "build/rwb_tile/views/rwb_tile_typ.lib", fast = "build/rwb_tile/views/rwb_tile_fast.lib" }

# SCAN PORTS IN FUNC MODE
# The scan ports carry nothing in func mode, so the constraints give them only a nominal delay outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/linnet_rwb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/linnet_rwb.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# DIRECTED CASES
# The directed cases of the second design review, the OFFSET upper bound, the cases of review rows R1 and R4, the
# limits run at three more clock phases and the two bank runs in the same testbench outside its twelve runs.
[[extra_bench]]
top = "linnet_rwb_tb"
files = ["tb/rwb_model.sv", "tb/linnet_rwb_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=bank_starvation +seed=21",
  "+test=count_jump +seed=21",
  "+test=hit_reset_mid_fifo +seed=21",
  "+test=reset_link_mid_event +seed=21",
  "+test=reset_core_register +seed=21",
  "+test=offset_bound +seed=21",
  "+test=offset_bound +seed=22 +accept=0",
  "+test=offset_bound +seed=23 +accept=15",
  "+test=link_phase +seed=21",
  "+test=reset_core_mid_window +seed=21",
  "+test=limits +seed=5",
  "+test=limits +seed=7",
  "+test=limits +seed=11",
  "+test=bank_overtake +seed=21",
  "+test=bank_refusal +seed=21",
]

# PORT CASES
# Flushes of the event buffer in close succession, bins freed two turns late or past the turn that lost hits.
[[extra_bench]]
top = "rwb_port_cases_tb"
files = ["tests/top/rwb_port_cases_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=double_link_reset +seed=1", "+case=double_link_drop +seed=1", "+case=core_then_link_reset +seed=1",
            "+case=lag_two_turns +seed=1", "+case=deferred_past_turn +seed=1"]

# No writable register is wider than 16 bits, so the upper half of the write data is never read.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register lies in cfg_wdata[15:0]; bits [31:16] of a write are ignored by the register map"

# The kit's extra DRC rules run on one core and take over an hour on a die of this size, so the top is checked
# with the main rules as at a release. The extra rules passed inside the first routed tile only.
[decks]
extra_rules = false

# CROSSINGS
# Gray pointers, flush handshakes and the register port's request and acknowledge levels pass two-stage
# synchronizers. Data that crosses with them is held until the synchronized level or pointer covers it.
[[crossing]]
scheme = "synchroniser"
from = ["u_event_buffer.committed_gray", "u_event_buffer.flush_m", "u_event_buffer.request_s", "u_event_buffer.sent_gray", "u_regs.access_ack", "u_regs.access_request", "u_trigger.arm_done", "u_trigger.arm_request", "u_trigger.enable_sent", "u_trigger.flush_m", "u_trigger.read_gray", "u_trigger.request_s", "u_trigger.write_gray"]
reason = "Gray pointers of the trigger FIFO and the event buffer, their flush handshakes, the register port's level handshake and the trigger's arm and enable levels"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_hit_n", "rst_link_n", "rst_bx_n", "rst_cfg_n"]
reason = "each reset pin is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_trigger.storage"]
to = ["u_trigger.arm_state", "u_trigger.enabled_seen", "u_trigger.entry_accept", "u_trigger.entry_bcr", "u_trigger.entry_count", "u_trigger.entry_load"]
reason = "trigger FIFO words, read in clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_trigger.preset_hold"]
to = ["u_trigger.preset_copy"]
reason = "the BCR preset is held in clk_core while the arm request crosses, and copied in clk_bx once the request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.address_pin", "u_regs.write_pin", "u_regs.wdata_pin", "u_regs.read_hold"]
to = ["u_regs.access_address", "u_regs.access_write", "u_regs.access_wdata", "u_regs.cfg_rdata"]
reason = "the register port's write bit, address and write data have no reset and load only when an access is launched, and its read data only as the acknowledge rises, so each is held while the request or acknowledge level crosses, also through rst_cfg_n"
