#!/bin/sh
# Usage: tests/proof/tx_fifo_readable.sh [SLOT]   (default 5, PROOF_BUILD=<dir> sets the build folder)
set -e
cd "$(dirname "$0")/../.."

slot=${1:-5}
depth=13
build=${PROOF_BUILD:-build/proof/tx_fifo_readable_$slot}
mkdir -p "$build"

# Mutated copy: bit 0 of the slot's distance inverted where read_slot is past it
python3 - "$slot" "$build/port_tx_fifo_mutant.sv" <<'PY'
import sys
slot, out = sys.argv[1], sys.argv[2]
text = open("rtl/port_tx_fifo.sv").read()
line = "        readable[slot] = POINTER_W'(slot + DEPTH - int'(read_slot)) < level;"
assert text.count(line) == 1
text = text.replace(line, "        readable[slot] = (POINTER_W'(slot + DEPTH - int'(read_slot)) ^ POINTER_W'(slot == %s)) < level;" % slot)
text = text.replace("module port_tx_fifo #(", "module port_tx_fifo_mutant #(")
open(out, "w").write(text)
PY

# The clock gate as a gate, since only its enable logic is compared
cat > "$build/icg.v" <<'V'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
V

status=0
for read_slot in $(seq 0 15); do
  cat > "$build/proof_$read_slot.ys" <<YS
read_verilog $build/icg.v
read_slang -G DEPTH=$depth --top port_tx_fifo rtl/rsync_sync.sv rtl/rsync_clock_gate.sv rtl/port_tx_fifo.sv
proc
flatten
rename port_tx_fifo gold
design -stash gold
read_verilog $build/icg.v
read_slang -G DEPTH=$depth --top port_tx_fifo_mutant rtl/rsync_sync.sv rtl/rsync_clock_gate.sv $build/port_tx_fifo_mutant.sv
proc
flatten
rename port_tx_fifo_mutant gate
design -copy-from gold -as gold gold
dffunmap
expose -evert-dff t:\$dff
opt_clean
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -prove-asserts -set in_read_slot.q $read_slot -verify miter
YS
  if yosys -q -s "$build/proof_$read_slot.ys" > "$build/proof_$read_slot.log" 2>&1; then
    verdict=equal
  else
    verdict=differs
  fi
  reached=no
  [ "$read_slot" -lt "$depth" ] && reached=yes
  printf 'read_slot %2d (reached %s): %s\n' "$read_slot" "$reached" "$verdict"
  [ "$reached" = yes ] && [ "$verdict" != equal ] && status=1
done

if [ $status -eq 0 ]; then echo "PROOF PASS: slot $slot"; else echo "PROOF FAIL: slot $slot"; fi
exit $status
