#!/bin/sh
# Build and run the CLUSTER testbench of the register map in Verilator.
#
# usage: eco/d1/register_map_bench.sh [SOURCE_TREE]   (default build/d1/src)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -gt 0 ]; then
  if [ ! -d "$1" ]; then
    echo "no source tree at $1"
    exit 1
  fi
  source_tree=$(cd "$1" && pwd)
else
  source_tree=$root/build/d1/src
fi

work=$root/build/d1/register_map
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# models of the kit cells in the map's clock gates and hook cells
stdcell=${FLOW_HOME:-/missing}/platforms/asap7/verilog/stdcell
bench=eco/d1/tb_fsc_register_map.sv
sources="$source_tree/rtl/common/fsc_clock_gate.sv $source_tree/rtl/top/fsc_register_map.sv"
cells="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

for file in $bench $sources $cells; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

echo "== tb_fsc_register_map on $source_tree"

# Registers start from random values, so that the reset value is seen to come from the reset. The
# map has no timescale of its own, unlike the kit's models and the bench, so one is given.
models=""
for file in $cells; do
  models="$models -v $file"
done
if ! verilator --binary --timing -j 4 -Wall -Wno-fatal --x-assign unique --x-initial unique \
    --timescale 1ns/1ps --top-module tb_fsc_register_map --Mdir "$work/obj" -o tb_fsc_register_map \
    $sources $bench $models > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "tb_fsc_register_map: build failed, see $work/build.log"
  exit 1
fi

status=0
"$work/obj/tb_fsc_register_map" +verilator+rand+reset+2 +verilator+seed+1 > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$work/run.log"; then
  echo "tb_fsc_register_map: FAILED, see $work/run.log"
  exit 1
fi
