set sdc_mode shift
source constraints/linnet_rwb.sdc
