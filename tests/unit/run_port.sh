#!/usr/bin/env bash
# Lints, reads and tests the port partition and the wrappers; "cells" also synthesizes it for a cell count.
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${PORT_BUILD:-build/port}
mkdir -p "$out"

rtl=(rtl/rsync_sync.sv rtl/rsync_clock_gate.sv rtl/rsync_clock_mux.sv
     rtl/port_clkmux.sv rtl/port_rx_parse.sv rtl/port_rx_hash.sv rtl/port_desc_cdc.sv
     rtl/port_tx_fifo.sv rtl/port_tx_pace.sv rtl/rsync_port.sv)
srams=(rtl/rsync_sram_256x128.sv rtl/rsync_sram_256x64.sv rtl/rsync_sram_256x34.sv)
cells=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=("$cells/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
      "$cells/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
      "$cells/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
      "$cells/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
      "$cells/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz")

passed=0
failed=0
record() {
  if [ "$1" = 0 ]; then
    echo "pass $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# LINT
for top in rsync_port rsync_clock_mux rsync_sram_256x128 rsync_sram_256x64 rsync_sram_256x34; do
  if verilator --lint-only -Wall -y tb/models --top-module "$top" "${rtl[@]}" "${srams[@]}" \
       > "$out/lint_$top.log" 2>&1; then
    record 0 "lint $top"
  else
    record 1 "lint $top"
  fi
done

# YOSYS READ
read_libs=""
for lib in "${libs[@]}"; do
  read_libs+="read_liberty -lib $lib; "
done
if yosys -q -l "$out/read_slang.log" -p "${read_libs} read_slang ${rtl[*]} ${srams[*]} --top rsync_port; hierarchy -check -top rsync_port" \
     > /dev/null 2>&1; then
  record 0 "yosys read_slang rsync_port"
else
  record 1 "yosys read_slang rsync_port"
fi

# BENCHES
build() {
  local name=$1
  local top=$2
  shift 2
  if verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
       -y tb/models --top-module "$top" --Mdir "$out/$name" -o "$name" "$@" \
       > "$out/$name.build.log" 2>&1; then
    return 0
  fi
  record 1 "build $name"
  return 1
}

run() {
  local name=$1
  shift
  local log="$out/${name}${*// /}.log"
  log=${log//+/_}
  if "$out/$name/$name" "$@" > "$log" 2>&1 && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    record 0 "$name $*"
  else
    record 1 "$name $*"
  fi
}

if build port_sram_tb port_sram_tb "${srams[@]}" rtl/rsync_clock_gate.sv tests/unit/port_sram_tb.sv; then
  run port_sram_tb
fi

if build port_clkmux_tb port_clkmux_tb rtl/rsync_sync.sv rtl/rsync_clock_mux.sv tests/unit/port_clkmux_tb.sv; then
  for seed in 1 2 3 4; do
    run port_clkmux_tb "+seed=$seed" "+verilator+seed+$seed" +verilator+rand+reset+2
  done
fi

if build port_rx_tb port_rx_tb tests/unit/port_bench_pkg.sv tests/unit/port_rx_tb.sv "${rtl[@]}"; then
  run port_rx_tb +seed=1
  run port_rx_tb +seed=2
  run port_rx_tb +seed=3 +rate50=1
fi

for depth in 8 12 13; do
  if build "port_tx_tb_$depth" port_tx_tb "-GTX_FIFO_DEPTH=$depth" tests/unit/port_tx_tb.sv "${rtl[@]}"; then
    run "port_tx_tb_$depth" +seed=1
    run "port_tx_tb_$depth" +seed=2 +rate50=1
  fi
done

if build port_reset_tb port_reset_tb tests/unit/port_bench_pkg.sv tests/unit/port_reset_tb.sv "${rtl[@]}"; then
  run port_reset_tb +seed=1
  run port_reset_tb +seed=2 +rate50=1
fi

if build port_flush_tb port_flush_tb tests/unit/port_flush_tb.sv "${rtl[@]}"; then
  run port_flush_tb +seed=1
  run port_flush_tb +seed=2 +rate50=1
fi

# FOUR-STATE CHECK
if iverilog -g2012 -o "$out/port_xcheck_tb.vvp" -y tb/models -s port_xcheck_tb tests/unit/port_xcheck_tb.sv "${rtl[@]}" \
     > "$out/port_xcheck_tb.build.log" 2>&1; then
  for order in 0 1 2; do
    for rate in 0 1; do
      log="$out/port_xcheck_tb_order_${order}_rate50_$rate.log"
      if vvp -n "$out/port_xcheck_tb.vvp" "+order=$order" "+rate50=$rate" > "$log" 2>&1 \
           && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        record 0 "port_xcheck_tb +order=$order +rate50=$rate"
      else
        record 1 "port_xcheck_tb +order=$order +rate50=$rate"
      fi
    done
  done
else
  record 1 "build port_xcheck_tb"
fi

# CELL COUNT
# Generic synthesis mapped to the ASAP7 RVT cells, before placement buffering.
if [ "${1:-}" = "cells" ]; then
  synth_libs=""
  for lib in "${libs[@]:1}"; do
    synth_libs+=" -liberty $lib"
  done
  if yosys -q -l "$out/cells.log" -p "${read_libs} read_slang ${rtl[*]} --top rsync_port;
       synth -flatten -top rsync_port;
       dfflibmap -liberty ${libs[0]};
       abc -D 1280 ${synth_libs};
       opt_clean;
       tee -o $out/cells.txt stat ${synth_libs} -liberty ${libs[0]}" > /dev/null 2>&1; then
    record 0 "cell count $(awk '/cells$/ {print $1; exit}' "$out/cells.txt")"
  else
    record 1 "cell count"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
