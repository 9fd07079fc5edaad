#!/bin/sh
# Builds and runs one unit testbench that needs the kit's SRAM and cell models: run_kit.sh NAME [plusargs]
set -e
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/$name
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL \
  --top-module ${name}_tb -Mdir "$out" -o sim \
  "$root/rtl/rwb_pkg.sv" $(sed "s|^|$root/|" "$root/tests/unit/$name.f") \
  "$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/tests/unit/${name}_tb.sv" > "$out/build.log"
"$out/sim" "$@"
