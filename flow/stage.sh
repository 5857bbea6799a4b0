#!/usr/bin/env bash
set -euo pipefail

stamp=""
sections=""
inputs=()
outputs=()
while getopts "s:k:i:o:" option; do
  case $option in
    s) stamp=$OPTARG ;;
    k) sections=$OPTARG ;;
    i) inputs+=($OPTARG) ;;
    o) outputs+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ "${1:-}" = "--" ] && shift
command="$1"

# Of a make fragment only the DESIGN section and the stage's own sections
# count, so that a placement setting does not redo synthesis.
section_lines() {
  awk -v keep="$sections" '
    BEGIN { wanted["DESIGN"] = 1; n = split(keep, names, ","); for (i = 1; i <= n; i++) wanted[names[i]] = 1 }
    /^# [A-Z][A-Z ]*$/ { taking = (substr($0, 3) in wanted) }
    taking { print }
  ' "$1"
}

# One stage of a level at a time: a second make waits here, then finds the
# stage up to date.
mkdir -p "$(dirname "$stamp")"
exec 9>"$(dirname "$stamp")/.lock"
flock 9

hash=$(
  {
    for input in "${inputs[@]}"; do
      if [ ! -e "$input" ]; then
        echo "stage: missing input $input" >&2
        exit 1
      fi
      echo "== ${input#$PWD/}"
      case $input in
        *.mk) section_lines "$input" ;;
        *) cat "$input" ;;
      esac
    done
    echo "== tools"
    openroad -version 2>/dev/null | head -1
    yosys -V
    echo "== command"
    echo "$command" | sed -E -e 's/NUM_CORES=[0-9]+//g' -e "s|$PWD|.|g"
  } | sha256sum | cut -d' ' -f1
)

current=true
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=false
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=false
done
if $current; then
  echo "stage: $(basename "$stamp") is up to date"
  exit 0
fi

rm -f "$stamp"
bash -o pipefail -c "$command"
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "stage: $(basename "$stamp") did not write $output" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
