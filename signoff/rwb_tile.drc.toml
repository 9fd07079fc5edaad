# FULL DRC OF THE TILE
# The kit's DRC with its extra rules, which the tile's main configuration and a release leave out on a block of
# over 10,000 cells. Run with --only drc on the final GDS: signoff run signoff/rwb_tile.drc.toml --only drc
# --out build/signoff/rwb_tile.drc. Only what the DRC reads is given here, since included files cannot override
# the main configuration's [decks] setting.
include = "signoff/rwb_tile.limits.toml"
design = "designs/rwb_tile.json"

[files]
synth = "build/rwb_tile/synth.v"
def = "build/rwb_tile/final.def"
gds = "build/rwb_tile/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rwb_tile.func.sdc"]

[decks]
extra_rules = true
