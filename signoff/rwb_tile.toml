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
