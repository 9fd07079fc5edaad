tests/unit/rwb_sync_skew.sv
rtl/rwb_regs.sv
