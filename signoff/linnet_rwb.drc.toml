# FULL DRC OF THE TOP
# The kit's DRC with its extra rules, which the top's main configuration and a release leave out on a block of
# over 10,000 cells. Run with --only drc on the final GDS: signoff run signoff/linnet_rwb.drc.toml --only drc
# --out build/signoff/linnet_rwb.drc. Only what the DRC reads is given here, since included files cannot
# override the main configuration's [decks] setting.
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

[[mode]]
name = "func"
sdc = ["constraints/linnet_rwb.func.sdc"]

[decks]
extra_rules = true
