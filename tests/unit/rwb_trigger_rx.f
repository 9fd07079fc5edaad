tests/unit/rwb_sync_skew.sv
rtl/rwb_trigger_rx.sv
