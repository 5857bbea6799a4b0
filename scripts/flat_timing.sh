#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
out=$(realpath -m "${FLAT_OUT:-build/checks/flat}")
liberty=$(realpath -m "${FLAT_LIBERTY:-build/liberty}")
modes=${FLAT_MODES:-rate100 rate50 shift}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-2}
no_parasitics=${FLAT_NO_PARASITICS:-0}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

# INPUTS
# Each level's SPEF comes from its sign-off run (OUT/parasitics/SS.spef and
# FF.spef), extracted from the same database as the netlist.
for name in FLAT_TOP_DB FLAT_PORT_DB; do
  [ -n "${!name:-}" ] && [ -f "${!name}" ] || fail "$name (${!name:-unset}) is missing"
done
spef_code() {
  case $1 in
    slow) echo SS ;;
    fast) echo FF ;;
  esac
}

if [ "$no_parasitics" != 1 ]; then
  for level in TOP PORT; do
    folder=FLAT_${level}_PARASITICS
    for corner in $corners; do
      spef=${!folder:-unset}/$(spef_code $corner).spef
      [ -f "$spef" ] || fail "$spef is missing: the $corner corner needs the extracted SPEF of both levels (set $folder, or FLAT_NO_PARASITICS=1 for a run that is no sign-off figure)"
    done
  done
fi

# NETLISTS
mkdir -p "$out"
for level in TOP PORT; do
  database=FLAT_${level}_DB
  netlist=$out/$([ $level = TOP ] && echo rsync || echo rsync_port).v
  NETLIST_DB=${!database} NETLIST_OUT=$netlist \
    openroad -no_init -no_splash -exit scripts/flat_timing_netlist.tcl > "$netlist.log" 2>&1 \
    || fail "openroad could not write $netlist (see $netlist.log)"
done

# SESSIONS
# One sta session for each mode and corner
session() {
  local mode=$1
  local corner=$2
  local spefs=()
  if [ "$no_parasitics" != 1 ]; then
    spefs=(FLAT_TOP_SPEF=$FLAT_TOP_PARASITICS/$(spef_code $corner).spef
           FLAT_PORT_SPEF=$FLAT_PORT_PARASITICS/$(spef_code $corner).spef)
  fi
  env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SUMMARY=$out/${mode}_$corner.tsv \
      FLAT_TOP_NETLIST=$out/rsync.v FLAT_PORT_NETLIST=$out/rsync_port.v \
      FLAT_CONSTRAINTS=$PWD/constraints FLAT_LIBERTY=$liberty FLAT_NO_PARASITICS=$no_parasitics "${spefs[@]}" \
      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
  echo "$mode $corner exit $?" > "$out/${mode}_$corner.status"
}
export -f session spef_code
export out liberty no_parasitics FLAT_TOP_PARASITICS FLAT_PORT_PARASITICS

rm -f "$out"/*.tsv "$out"/*.status
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -L 1 bash -c 'session "$@"' session

# SUMMARY
# Worst slack in ps over the whole design and over the paths through each
# partition's pins
status=0
[ "$no_parasitics" = 1 ] && echo "No parasitics were read and clocks are ideal: these figures are no sign-off figures."
printf '%-8s %-5s %-6s %-9s %9s  %s\n' mode corner check scope slack_ps "startpoint -> endpoint"
for mode in $modes; do
  for corner in $corners; do
    tsv=$out/${mode}_$corner.tsv
    if [ ! -f "$tsv" ] || grep -q '^error' "$tsv" || ! grep -q '^parasitics' "$tsv"; then
      echo "$mode $corner: session failed (see $out/${mode}_$corner.log)"
      grep '^error' "$tsv" 2>/dev/null
      status=1
      continue
    fi
    while IFS=$'\t' read -r check scope slack from to; do
      [ "$check" = parasitics ] && continue
      printf '%-8s %-5s %-6s %-9s %9s  %s -> %s\n' "$mode" "$corner" "$check" "$scope" "$slack" "$from" "$to"
      case $slack in
        -*) status=1 ;;
      esac
    done < "$tsv"
  done
done

if [ $status = 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status
