#!/bin/sh
# Usage: tests/proof/rx_parse_ihl.sh [every|never]   (default every, PROOF_BUILD=<dir> sets the build folder)
set -e
cd "$(dirname "$0")/../.."

change=${1:-every}
build=${PROOF_BUILD:-build/proof/rx_parse_ihl_$change}
mkdir -p "$build"

# Both copies are read with each field clock gate written as the enable of
# its flip-flop, which is what the gate does at a rising edge in the
# functional modes (test_mode low), so that the proof has a single clock.
# clear_in_packet is formed inside as the partition forms it, from the MAC
# reset and a free core-down input, because the parser is not specified for a
# clear outside a MAC reset.
python3 - "$build" "$change" <<'PY'
import sys
build, change = sys.argv[1], sys.argv[2]
text = open("rtl/port_rx_parse.sv").read()
gate = """    rsync_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid && (hit[j] || clear[j])),
      .test_enable (test_mode),
      .gclk        (field_clock)
    );

    always_ff @(posedge field_clock) begin
      field_byte <= value[j];
    end
"""
enable = """    always_ff @(posedge clk) begin
      if (stage_valid && (hit[j] || clear[j])) begin
        field_byte <= value[j];
      end
    end
"""
assert text.count(gate) == 1
text = text.replace(gate, enable)
port = "  input  logic             clear_in_packet,   // MAC and core resets together\n"
assert text.count(port) == 1
text = text.replace(port, "  input  logic             core_down,\n")
anchor = "  localparam int NONE = -100;\n"
assert text.count(anchor) == 1
text = text.replace(anchor, anchor + "\n  logic clear_in_packet;\n  assign clear_in_packet = !rst_n && core_down;\n")
open(build + "/port_rx_parse_gold.sv", "w").write(text)

# Mutated copy: the IHL register loads in every cycle, not only on used
# words, or never (a change that the miter must find)
line = "      ihl <= ihl_now;\n"
assert text.count(line) == 1
text = text.replace(line, "")
if change == "every":
    anchor = "  // DECODE REGISTER\n"
    assert text.count(anchor) == 1
    text = text.replace(anchor, "  always_ff @(posedge clk) ihl <= ihl_now;\n\n" + anchor)
text = text.replace("module port_rx_parse (", "module port_rx_parse_mutant (")
open(build + "/port_rx_parse_mutant.sv", "w").write(text)
PY

# Both copies from a start of zeros, with every input free in every cycle
cat > "$build/miter.ys" <<YS
read_slang --top port_rx_parse $build/port_rx_parse_gold.sv
proc
rename port_rx_parse gold
design -stash gold
read_slang --top port_rx_parse_mutant $build/port_rx_parse_mutant.sv
proc
rename port_rx_parse_mutant gate
design -copy-from gold -as gold gold
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
dffunmap
techmap
aigmap
setundef -undriven -zero
setundef -zero -init
opt_clean
write_aiger -zinit $build/miter.aig
YS
yosys -q -s "$build/miter.ys" > "$build/miter.log" 2>&1 || { tail -20 "$build/miter.log"; exit 1; }

yosys-abc -c "read_aiger $build/miter.aig; strash; orpos; pdr -v" > "$build/pdr.log" 2>&1 || true
tail -3 "$build/pdr.log"
if grep -q "Property proved" "$build/pdr.log"; then
  echo "PROOF PASS: IHL register loading ($change): every output equal"
elif grep -q "was asserted" "$build/pdr.log"; then
  echo "PROOF FAIL: IHL register loading ($change): an output differs"
  exit 1
else
  echo "PROOF FAIL: IHL register loading ($change): undecided"
  exit 1
fi
