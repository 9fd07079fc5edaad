[tasks]
writer
banks
reach

[options]
writer: mode prove
writer: depth 6
banks: mode prove
banks: depth 18
reach: mode cover
reach: depth 24
timeout 1500
multiclock off

[engines]
smtbmc --nopresat z3

[script]
writer: read_slang rwb_pkg.sv rwb_bin_writer.sv rwb_writer_formal.sv --top rwb_writer_formal -G LATENCY=4
writer: prep -top rwb_writer_formal
banks: read_slang rwb_pkg.sv rwb_bank.sv rwb_formal_stubs.sv rwb_bank_formal.sv --top rwb_bank_formal -G GAP=17 -G RUN=6
banks: prep -top rwb_bank_formal
reach: read_slang rwb_pkg.sv rwb_bank.sv rwb_formal_stubs.sv rwb_bank_formal.sv --top rwb_bank_formal -G GAP=17 -G RUN=6
reach: prep -top rwb_bank_formal
memory_map
opt -fast

[files]
rtl/rwb_pkg.sv
rtl/rwb_bank.sv
build/formal/rwb_bin_writer.sv
tests/formal/rwb_formal_stubs.sv
tests/formal/rwb_writer_formal.sv
tests/formal/rwb_bank_formal.sv
