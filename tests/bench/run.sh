#!/bin/sh
# Builds the top-level testbench with Verilator and runs every run of it.
# Usage: tests/bench/run.sh [run-name ...]   (RTL=<files> overrides the design files, BENCH_BUILD=<dir> the build folder)
set -e
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
models=$(ls tb/models/*.v)
bench="tb/rsync_model.sv tb/rsync_tb_frames.sv tb/rsync_tb.sv"

if [ -z "$NOBUILD" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-MODDUP --x-initial unique --x-assign unique -j 3 \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$build/obj" --top-module rsync_tb -o bench $models $rtl $bench > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
fi

# The runs of the bench as the sign-off configuration lists them, then the late-frame
# hold, which runs only when named because it would put the runs over their 40 s
runs="test=workload:+test=workload
test=sizes:+test=sizes
test=latency:+test=latency
test=rate_switch:+test=rate_switch
test=reset_alone:+test=reset_alone
test=reset_all:+test=reset_all +verilator+rand+reset+2
test=hold:+test=hold
test=sets:+test=sets
test=flows:+test=flows
test=pacing:+test=pacing
test=registers:+test=registers
test=traffic:+test=traffic
test=late_hold:+test=pacing +late_hold"

status=0
printf '%s\n' "$runs" | while IFS=: read -r name args; do
  if [ $# -eq 0 ] && [ "$name" = "test=late_hold" ]; then
    continue
  fi
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do [ "$name" = "test=$pick" ] && wanted=1; done
    [ $wanted = 1 ] || continue
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 $args +period_ns=0.833333 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -1)
  figures=$(grep '^FIGURE ' "$log" | tr '\n' ' ')
  printf '%-18s %6.2f s  %s %s\n' "$name" "$(echo "$end - $start" | bc)" "$verdict" "$figures"
done
