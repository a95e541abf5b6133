#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit_fp
vectors=$build/vectors
mkdir -p "$vectors"
python3 tb/unit/fp_vectors.py "$vectors" --seed "${SEED:-1}"

rtl="rtl/lu_pkg.sv rtl/lu_fp_mul.sv rtl/lu_fp_sub.sv rtl/lu_recip.sv rtl/lu_sram_section.sv rtl/lu_section_buffer.sv rtl/lu_msub_pipe.sv tb/models/fakeregfile_128x64.v"

build_bench() {
  local top=$1
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module "$top" -Mdir "$build/$top" -o "$top" $rtl "tb/unit/$top.sv" > "$build/$top.build.log" 2>&1
}

failures=0
run_bench() {
  local top=$1
  local label=$2
  shift 2
  local log="$build/$label.log"
  if "$build/$top/$top" "$@" > "$log" 2>&1 && [ "$(grep "BENCH" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS $label: $(grep -B1 "BENCH PASS" "$log" | head -n 1)"
  else
    echo "FAIL $label (see $log)"
    failures=$((failures + 1))
  fi
}

for top in lu_fp_mul_tb lu_fp_sub_tb lu_recip_tb lu_msub_pipe_tb; do
  build_bench "$top"
done

run_bench lu_fp_mul_tb mul +vectors="$vectors/mul.hex"
run_bench lu_fp_sub_tb sub +vectors="$vectors/sub.hex"
run_bench lu_recip_tb recip +vectors="$vectors/recip.hex"
if [ -n "${ALL_MANTISSAS:-}" ]; then
  python3 tb/unit/fp_vectors.py "$vectors" --all-mantissas
  run_bench lu_recip_tb recip_all +vectors="$vectors/recip_all.hex"
fi
for name in chain server random0 random1 random2 reset; do
  run_bench lu_msub_pipe_tb "msub_$name" +dir="$vectors" +case="$name"
done

# FOUR-STATE RUNS
# Icarus keeps X, so these runs also check that no control output is unknown after reset.
icarus=$build/icarus
mkdir -p "$icarus"
run_icarus() {
  local top=$1
  local label=$2
  shift 2
  local log="$build/$label.log"
  if [ ! -f "$icarus/$top.vvp" ]; then
    iverilog -g2012 -o "$icarus/$top.vvp" -s "$top" $rtl "tb/unit/$top.sv" > "$icarus/$top.build.log" 2>&1 || true
  fi
  if vvp -n "$icarus/$top.vvp" "$@" > "$log" 2>&1 && [ "$(grep "BENCH" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS $label: $(grep -B1 "BENCH PASS" "$log" | head -n 1)"
  else
    echo "FAIL $label (see $log)"
    failures=$((failures + 1))
  fi
}

rm -f "$icarus"/*.vvp
run_icarus lu_recip_tb icarus_recip +vectors="$vectors/recip.hex"
for name in chain server random0 reset; do
  run_icarus lu_msub_pipe_tb "icarus_msub_$name" +dir="$vectors" +case="$name"
done
if [ -n "${ICARUS_ALL:-}" ]; then
  run_icarus lu_fp_mul_tb icarus_mul +vectors="$vectors/mul.hex"
  run_icarus lu_fp_sub_tb icarus_sub +vectors="$vectors/sub.hex"
fi

[ "$failures" -eq 0 ]
