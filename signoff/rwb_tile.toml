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
