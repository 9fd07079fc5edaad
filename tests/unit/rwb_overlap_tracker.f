rtl/rwb_overlap_tracker.sv
