#!/usr/bin/env bash
# Builds and runs the unit testbenches of the top-level units with Verilator.
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/top
mkdir -p "$out"

rtl=(rtl/rsync_pkg.sv rtl/rsync_sync.sv rtl/rsync_clock_gate.sv rtl/rsync_clock_mux.sv
     rtl/rsync_sram_256x128.sv rtl/rsync_sram_256x34.sv
     rtl/rsync_buffer_bank.sv rtl/rsync_buffer.sv
     rtl/rsync_ingress_alloc.sv rtl/rsync_ingress_queue.sv rtl/rsync_ingress.sv
     rtl/rsync_release_port.sv rtl/rsync_release.sv
     rtl/rsync_regs_core.sv rtl/rsync_regs.sv rtl/rsync_clkgen.sv)
models=(tb/models/*.v)

build() {
  local top=$1
  verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module "$top" --Mdir "$out/$top" -o "$top" "${rtl[@]}" "${models[@]}" "tests/unit/$top.sv" \
    > "$out/$top.build.log" 2>&1 || { cat "$out/$top.build.log"; exit 1; }
}

status=0
run() {
  local top=$1
  shift
  local name="$top $*"
  local tag="$*"
  tag=${tag// /_}
  local log="$out/${top}_${tag//+/}.log"
  if ! "$out/$top/$top" "$@" > "$log" 2>&1; then
    echo "FAIL $name (exit status)"
    status=1
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL $name"
    status=1
  else
    echo "pass $name"
  fi
  grep -E "^(ERROR|frames|grants|latency|late|limits|rate|BENCH)" "$log" | head -n 12 | sed 's/^/    /'
}

only=${1:-all}

if [ "$only" = all ] || [ "$only" = buffer ]; then
  build top_buffer_tb
  run top_buffer_tb +test=random +seed=1
  run top_buffer_tb +test=random +seed=2
  run top_buffer_tb +test=share
fi

if [ "$only" = all ] || [ "$only" = path ]; then
  build top_path_tb
  run top_path_tb +test=traffic +seed=1
  run top_path_tb +test=traffic +seed=7
  run top_path_tb +test=full +seed=3
  run top_path_tb +test=odd +seed=4
  run top_path_tb +test=macreset +seed=5
  run top_path_tb +test=corereset +seed=6
  run top_path_tb +test=latency +seed=8
  run top_path_tb +test=late +seed=9
  run top_path_tb +test=rate +length=60
  run top_path_tb +test=rate +length=65
  run top_path_tb +test=rate +length=65 +pred=1
  run top_path_tb +test=rate +length=1514
fi

if [ "$only" = all ] || [ "$only" = regs ]; then
  build top_regs_tb
  run top_regs_tb +test=access
  run top_regs_tb +test=resets
  run top_regs_tb +test=limits +seed=1
  run top_regs_tb +test=limits +seed=2
fi

exit $status
