#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=2
limit=300
rumur_flags=
mkdir -p "$out"
command -v rumur > /dev/null || { echo "FAIL: rumur not installed (apt-get install rumur)"; exit 1; }

failures=0
results=$out/results.txt
: > "$results"

# Copy a model with some constants changed, generate its verifier and compile it.
build() {
  local name=$1 source=$2
  shift 2
  cp "$root/model/$source" "$out/$name.m"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant : " "$out/$name.m"; then
      echo "FAIL: $name: no constant $constant in $source"
      return 1
    fi
    sed -i "s/^\(  $constant : \)[A-Za-z0-9_]*;/\1$value;/" "$out/$name.m"
  done
  rumur --threads $threads --deadlock-detection stuck $rumur_flags --output "$out/$name.c" "$out/$name.m" \
    && cc -std=gnu11 -O3 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Run a verifier under the time limit and record its state count.
verify() {
  local name=$1
  local start=$SECONDS
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '^\s*[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1 | awk '{print $1, $3}')
  echo "$name $status ${states:-- -} $seconds" >> "$results"
  return $status
}

# A model that must pass: no error, deadlock, liveness failure or time-out.
pass() {
  local name=$1
  if ! build "$@"; then
    echo "FAIL: $name did not build"
    failures=$((failures + 1))
    return
  fi
  verify "$name"
  local status=$?
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS: $name $(tail -1 "$results" | awk '{print $3 " states, " $5 " s"}')"
  elif [ $status -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
    failures=$((failures + 1))
  else
    echo "FAIL: $name, see $out/$name.log"
    grep -E 'failed|violated|Assertion|error' "$out/$name.log" | grep -v 'error trace\|error(s)' | head -3
    failures=$((failures + 1))
  fi
}

# An earlier rule that must reproduce its counterexample with the expected message.
counterexample() {
  local name=$1 message=$2
  shift 2
  if ! build "$name" "$@"; then
    echo "FAIL: $name did not build"
    failures=$((failures + 1))
    return
  fi
  verify "$name"
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$message" "$out/$name.log"; then
    echo "PASS: $name fails as expected ($message)"
  else
    echo "FAIL: $name did not reproduce \"$message\" (status $status), see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# MESSAGE MODEL
pass rules rsync_rules.m

# PIPELINE MODEL
# Unpacked states and no scalarset schedules run the full explorations about
# twice as fast. Traces of the models that pass are not needed.
rumur_flags="--pack-state off --scalarset-schedules off"
pass pipe_ways rsync_pipe.m
pass pipe_stall rsync_pipe.m WAYS=1 PACKETS=4 FLOWS=1
rumur_flags=

# COUNTEREXAMPLES
if [ "${1:-}" != "--no-counterexamples" ]; then
  counterexample rules_hit_drops_record "no packet waits on a return that kept its record" \
    rsync_rules.m HIT_KEEPS_RECORD=false
  counterexample rules_clear_keeps_flow "released on a flow word of an earlier pass" \
    rsync_rules.m CLEAR_FLOW_WORDS=false
  counterexample rules_flow_never_expires "released on an expired flow word" \
    rsync_rules.m FLOW_WORD_EXPIRES=false
  counterexample rules_scrub_by_way "release ahead of an older packet of the same predecessor" \
    rsync_rules.m SCRUB_IN_ORDER=false
  counterexample rules_flow_word_passes "release ahead of an older packet of the same predecessor" \
    rsync_rules.m EVIDENCE_RELEASES_OLDER=false

  stall="WAYS=1 PACKETS=4 FLOWS=1"
  counterexample pipe_no_way_bypass "compare read a way before its write-back reached the SRAM" \
    rsync_pipe.m $stall WAY_BYPASS=false
  counterexample pipe_no_flow_bypass "bank releases differ from the rules" \
    rsync_pipe.m $stall FLOW_BYPASS=false
  counterexample pipe_intake_passes_batch "bank releases differ from the rules" \
    rsync_pipe.m $stall BATCH_GUARDS_FLOW=false
  counterexample pipe_no_squash "intake reached the table out of intake order" \
    rsync_pipe.m SQUASH_YOUNGER=false
  counterexample pipe_intake_passes_lookup "bank releases differ from the rules" \
    rsync_pipe.m $stall LOOKUP_GUARDS_INTAKE=false
  counterexample pipe_no_notice "bank releases differ from the rules" \
    rsync_pipe.m $stall NOTICE_BYPASS=false
  counterexample pipe_expiring_unmatched "bank releases differ from the rules" \
    rsync_pipe.m $stall EXPIRING_MATCHES=false
  counterexample pipe_stall_misses_free "a stalled intake waits only while every overflow entry is in use" \
    rsync_pipe.m $stall STALL_SEES_FREED=false
  counterexample pipe_stall_ignores_flow "bank releases differ from the rules" \
    rsync_pipe.m $stall STALL_SEES_FLOW=false
  rumur_flags="--pack-state off --scalarset-schedules off"
  counterexample pipe_squash_chain "liveness property" \
    rsync_pipe.m SQUASH_ONCE=false
  counterexample pipe_stall_retries "liveness property" \
    rsync_pipe.m WAYS=1 PACKETS=5 RETURNS=0 FLOWS=1 STALL_WAITS_FOR_ROOM=false SCRUB_WHEN_DUE=false
  rumur_flags=
fi

echo
printf '%-28s %6s %10s %10s %8s\n' model status states rules seconds
while read -r name status states rules seconds; do
  printf '%-28s %6s %10s %10s %8s\n' "$name" "$status" "$states" "$rules" "$seconds"
done < "$results"
if [ $failures -ne 0 ]; then
  echo "FAIL: $failures model checks"
  exit 1
fi
echo "PASS: every model check"
