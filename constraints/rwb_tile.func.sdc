set sdc_mode func
source constraints/rwb_tile.sdc
