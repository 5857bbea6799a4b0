#!/usr/bin/env python3
"""Run-time copies of the ASAP7 flop libraries for the flow's timing sessions.

The clock gates' GCLK arc from CLK carries the condition
'(ENA) + (!ENA * SE)'. With ENA or SE held at 1 by case analysis (scan_en
and test_mode in shift mode) OpenSTA then passes no rising edge through the
gate, so the registers behind it are untimed in the flow and drop out of the
mean clock arrival that the port budgets count from. The copies written here
have that one condition taken out of each clock gate's GCLK timing group, so
that the flow times the gated registers in every mode.

Usage: icg_liberty.py SOURCE_DIR TARGET_DIR
Writes TARGET_DIR/<name> for every asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,TT,FF}
NLDM library in SOURCE_DIR. Generated files; never committed. Fails unless
every ICG cell of every library loses exactly one condition.
"""
import os
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'
NAMES = [f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
         for vt in ("LVT", "RVT", "SLVT") for corner in ("SS", "TT", "FF")]


def strip(text, name):
    lines = text.split("\n")
    out = []
    cell = None
    pin = None
    timing_depth = None
    depth = 0
    removed = {}
    cells = set()
    for line in lines:
        stripped = line.strip()
        match = re.match(r'cell \((\S+)\)', stripped)
        if match:
            cell = match.group(1)
            pin = None
            if cell.startswith("ICG"):
                cells.add(cell)
        match = re.match(r'pin \((\S+)\)', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing ()"):
            timing_depth = depth
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if (cell in cells and pin == "GCLK" and timing_depth is not None
                and stripped == CONDITION):
            removed[cell] = removed.get(cell, 0) + 1
            out.append("")
            continue
        out.append(line)
    if not cells:
        sys.exit(f"icg_liberty: {name} has no ICG cell")
    wrong = sorted(c for c in cells if removed.get(c, 0) != 1)
    if wrong:
        sys.exit(f"icg_liberty: {name}: condition not found exactly once in {', '.join(wrong)}")
    return "\n".join(out), len(cells)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    os.makedirs(target, exist_ok=True)
    for name in NAMES:
        path = os.path.join(source, name)
        with open(path) as handle:
            text, count = strip(handle.read(), name)
        temporary = os.path.join(target, name + ".tmp")
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, os.path.join(target, name))
        print(f"icg_liberty: {name}: {count} clock gates without the GCLK condition")


if __name__ == "__main__":
    main()
