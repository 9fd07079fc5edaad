#!/bin/sh
set -e
if [ $# -lt 1 ]; then
  echo "usage: tests/top/run.sh CASE [+seed=N] [plusargs]" >&2
  exit 2
fi
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$(sed "s|^|$root/|" "$root/tests/top/rwb_port_cases.f")
sources="$root/rtl/rwb_pkg.sv $list $root/tests/top/rwb_port_cases_tb.sv"

# BUILD
mkdir -p "$out"
if [ ! -x "$out/sim" ] || [ -n "$(find $sources -newer "$out/sim")" ]; then
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
      --top-module rwb_port_cases_tb -Mdir "$out/obj" -o ../sim $sources \
      -v "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      -v "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    exit 1
  fi
fi

# RUN
# The simulator stops at the first $error unless its error limit is raised, and a case must run to its verdict.
seed=1
for arg in "$@"; do
  case $arg in
    +seed=*) seed=${arg#+seed=} ;;
  esac
done
log=$out/$name.seed$seed.log
"$out/sim" +case="$name" +verilator+error+limit+1000000 "$@" > "$log" 2>&1 || true
grep -E '%Error|^(PASS|FAIL) case|^note|LINK_DROPPED' "$log" | head -60
grep -q "^PASS case $name\$" "$log" && ! grep -q '%Error' "$log"
