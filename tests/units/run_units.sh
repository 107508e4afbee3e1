#!/bin/sh
# Build and run the arithmetic unit testbenches in Verilator.
#
# usage: tests/units/run_units.sh [BENCH...]   (default: every tb_*.sv here)
# Extra plusargs for the benches can be given in UNIT_PLUSARGS.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/arith/units
mkdir -p "$work"
cd "$root"

if [ $# -eq 0 ]; then
  set -- $(cd tests/units && ls tb_*.sv | sed 's/\.sv$//')
fi

failed=0

# the multiplier wiring must be the generator's current output
python3 tests/units/mul11_wiring.py "$work/fsc_mul11.sv" > /dev/null
if ! cmp -s "$work/fsc_mul11.sv" rtl/arith/fsc_mul11.sv; then
  echo "rtl/arith/fsc_mul11.sv differs from the output of tests/units/mul11_wiring.py"
  failed=1
fi

# the core benches wrap the core testbench, so they need the whole core, its SRAM models and the kit's clock gate
kit_cells=${FLOW_HOME:-/missing}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for bench in "$@"; do
  echo "== $bench"
  case $bench in
    tb_fsc_core_*)
      if [ ! -f "$kit_cells" ]; then
        echo "$bench: no cell models at $kit_cells"
        failed=1
        continue
      fi
      sources="$(ls rtl/common/*.sv rtl/arith/*.sv rtl/core/*.sv | sort) sim/macros/*.v tb/fsc_core_tb.sv -v $kit_cells"
      arguments="+test=arith +seed=1"
      ;;
    *)
      sources="rtl/arith/*.sv"
      arguments=""
      ;;
  esac
  if ! verilator --binary --timing -j 4 -Wall -Wno-fatal --top-module "$bench" -Itests/units -Itb \
      --Mdir "$work/$bench" -o "$bench" $sources "tests/units/$bench.sv" \
      > "$work/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $work/$bench.build.log"
    failed=1
    continue
  fi
  if "$work/$bench/$bench" $arguments ${UNIT_PLUSARGS:-} > "$work/$bench.log" 2>&1 && grep -q "^PASS" "$work/$bench.log"; then
    grep -v "^- " "$work/$bench.log"
  else
    grep -v "^- " "$work/$bench.log" | tail -30
    echo "$bench: FAILED"
    failed=1
  fi
done
exit $failed
