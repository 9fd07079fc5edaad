rtl/rwb_bin_writer.sv
