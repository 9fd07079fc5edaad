set sdc_mode shift
source constraints/rwb_tile.sdc
