rtl/rwb_merge.sv
