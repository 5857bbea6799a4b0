#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop's SI or SE pin moved.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--pin", choices=["SI", "SE"], required=True)
parser.add_argument("--flop", type=int, default=100, help="which scan flop, in netlist order")
args = parser.parse_args()

text = open(args.netlist).read()
flops = list(re.finditer(r"^ SDF[HL]x\S+ (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S))
if len(flops) <= args.flop:
    sys.exit(f"{args.netlist} has only {len(flops)} scan flops")
flop = flops[args.flop]
pins = flop.group(2)

# SI takes the flop's own D net, which leaves the chain open ahead of it.
# SE is tied low, so the flop captures its functional input while the rest shift.
if args.pin == "SI":
    net = re.search(r"\.D\((.*?)\)", pins, re.S).group(1)
else:
    net = "1'b0"
moved = re.sub(rf"\.{args.pin}\((.*?)\)", lambda match: f".{args.pin}({net})", pins, count=1, flags=re.S)
start, end = flop.span(2)
open(args.copy, "w").write(text[:start] + moved + text[end:])
print(f"{flop.group(1).strip()}: {args.pin} now on {net.strip()}")
