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
# The directed cases of the second design review run in the same testbench outside its twelve runs.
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
]
