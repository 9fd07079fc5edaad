set sdc_mode func
source constraints/linnet_rwb.sdc
