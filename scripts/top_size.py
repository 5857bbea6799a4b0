#!/usr/bin/env python3
import argparse
import collections
import json
import re


def instance_path(module_name):
    return module_name.split("$", 1)[1] if "$" in module_name else module_name


def main():
    parser = argparse.ArgumentParser(description="Cells by instance and flip-flops by register from a mapped hierarchical netlist.")
    parser.add_argument("netlist", help="Yosys JSON netlist, one module an instance")
    parser.add_argument("flops", help="the same netlist with its flip-flops mapped and its logic not yet")
    parser.add_argument("--depth", type=int, default=3, help="deepest instance level listed")
    parser.add_argument("--registers", type=int, default=40, help="largest registers listed")
    parser.add_argument("--min-cells", type=int, default=100, help="smallest instance listed")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]

    # OWN CELLS
    own = {}
    for name, module in modules.items():
        cells = 0
        flops = 0
        for cell in module.get("cells", {}).values():
            if "_ASAP7_" in cell["type"]:
                cells += 1
                flops += cell["type"].startswith("DFF")
        own[instance_path(name)] = (name.split("$")[0], cells, flops)

    # FLIP-FLOPS BY REGISTER
    registers = collections.Counter()
    for name, module in json.load(open(args.flops))["modules"].items():
        path = instance_path(name)
        bit_names = {}
        for net, info in module.get("netnames", {}).items():
            if info.get("hide_name", 0):
                continue
            for bit in info["bits"]:
                if isinstance(bit, int):
                    bit_names.setdefault(bit, net)
        # A DFFHQN output reaches its register's name through an inverter
        inverted = {}
        for cell in module.get("cells", {}).values():
            if cell["type"] == "$_NOT_":
                inverted.setdefault(cell["connections"]["A"][0], cell["connections"]["Y"][0])

        def register_name(bit):
            name = bit_names.get(bit) or bit_names.get(inverted.get(bit), "unnamed")
            return re.sub(r"\[\d+\]", "", name)

        for cell in module.get("cells", {}).values():
            if cell["type"].startswith("DFF"):
                output = cell["connections"].get("QN", cell["connections"].get("Q"))
                registers[(path, register_name(output[0]))] += 1

    # TOTALS BY INSTANCE
    def subtree(path):
        cells = 0
        flops = 0
        for other, (_, other_cells, other_flops) in own.items():
            if other == path or other.startswith(path + "."):
                cells += other_cells
                flops += other_flops
        return cells, flops

    total_cells, total_flops = subtree("rsync")
    print(f"{'instance':52s} {'module':22s} {'cells':>8s} {'own':>8s} {'flops':>7s} {'share':>6s}")
    for path in sorted(own):
        levels = [part for part in path.split(".") if not part.startswith("g_")]
        if len(levels) > args.depth:
            continue
        cells, flops = subtree(path)
        if cells < args.min_cells:
            continue
        print(f"{path:52s} {own[path][0]:22s} {cells:8d} {own[path][1]:8d} {flops:7d} {100.0 * cells / total_cells:5.1f}%")
    print(f"total {total_cells} cells, {total_flops} flip-flops")
    print()

    # FLIP-FLOPS BY REGISTER
    # Replicated instances are listed once, with their count.
    grouped = collections.Counter()
    copies = collections.defaultdict(set)
    for (path, register), count in registers.items():
        key = re.sub(r"\[\d+\]", "[*]", path) + "." + register
        grouped[key] += count
        copies[key].add(path)
    print(f"{'flops':>6s} {'copies':>6s}  register")
    for key, count in grouped.most_common(args.registers):
        print(f"{count:6d} {len(copies[key]):6d}  {key}")


if __name__ == "__main__":
    main()
