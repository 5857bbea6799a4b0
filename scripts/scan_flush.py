#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["RVT", "LVT", "SLVT"]

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ScanError(Exception):
    pass


# NETLIST
# A flat netlist as OpenROAD's write_verilog gives it: one module of ports,
# wires, cell instances and assigns.
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ScanError(f"netlist: expected '{token}', found '{found}'")

    @staticmethod
    def identifier(token):
        if token.startswith("\\"):
            return token[1:] if SIMPLE_NAME.match(token[1:]) else token
        return token

    def parse(self):
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                if self.name is not None:
                    raise ScanError("netlist: more than one module")
                self.name = self.identifier(self.next())
                while self.next() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for a, b in zip(left, right):
                    self.union(a, b)
            elif token == "endmodule":
                continue
            else:
                self.instance(token)

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier(self.next())
            if bounds:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = (kind, bounds)
            if self.next() == ";":
                break

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"const{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = self.identifier(token)
        if self.peek() != "[":
            return self.bits(name)
        self.next()
        first = int(self.next())
        if self.peek() == ":":
            self.next()
            last = int(self.next())
            self.expect("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.expect("]")
        return [f"{name}[{first}]"]

    def instance(self, master):
        name = self.identifier(self.next())
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = self.next()
                self.expect("(")
                if self.peek() == ")":
                    bits = []
                else:
                    bits = self.expression()
                self.expect(")")
                pins[pin] = bits
                if self.next() == ")":
                    break
        self.expect(";")
        self.instances[name] = (master, pins)

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.alias[a] = b

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# CHAINS
def port_bits(netlist, port):
    if port not in netlist.ports:
        raise ScanError(f"{netlist.name} has no port {port}")
    bits = {}
    for bit in netlist.bits(port):
        index = re.search(r"\[([0-9]+)\]$", bit)
        bits[int(index.group(1)) if index else 0] = bit
    return bits


def trace_chains(netlist, chain_count):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(netlist.find(bit), []).append((name, pin))

    outputs = {netlist.find(bit): index for index, bit in port_bits(netlist, "scan_out").items()}

    def pin_net(instance, pin):
        bits = netlist.instances[instance][1].get(pin, [])
        return netlist.find(bits[0]) if bits else None

    # Buffers and inverters on a hop are followed, since hold repair puts
    # delay cells on scan paths.
    def next_stops(net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", outputs[net], inverted))
            for instance, pin in loads.get(net, []):
                master = netlist.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pin_net(instance, "Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pin_net(instance, "Y"), inverted ^ 1))
        return stops

    scan_inputs = port_bits(netlist, "scan_in")
    if any(index not in scan_inputs for index in range(chain_count)):
        raise ScanError(f"{netlist.name} has no scan_in bits 0 to {chain_count - 1}")

    chains = []
    owner = {}
    for index in range(chain_count):
        net = netlist.find(scan_inputs[index])
        flops = []
        inverters = 0
        last = f"scan_in[{index}]"
        while True:
            stops = next_stops(net)
            if not stops:
                raise ScanError(f"chain {index} breaks after {last}: its output reaches no SI pin and no scan_out")
            if len(stops) > 1:
                names = ", ".join(f"{kind} {target}" for kind, target, _ in stops)
                raise ScanError(f"chain {index} forks after {last} into {names}")
            kind, target, inverted = stops[0]
            inverters += inverted
            if kind == "port":
                if target != index:
                    raise ScanError(f"chain {index} ends on scan_out[{target}]")
                break
            if target in owner:
                raise ScanError(f"chain {index} reaches {target} of chain {owner[target]} again")
            owner[target] = index
            flops.append(target)
            net = pin_net(target, "QN")
            last = target
        chains.append(describe(netlist, index, flops, inverters))

    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        raise ScanError(f"{len(loose)} of {len(scan_flops)} scan flops are on no chain, first {loose[0]}")
    return chains


# Every flop inverts (QN). A hop takes a cycle, except from a negative-edge
# flop to a positive-edge one, which both capture within one cycle.
def describe(netlist, index, flops, inverters):
    if not flops:
        raise ScanError(f"chain {index} holds no flop")
    negative = [netlist.instances[name][0].startswith("SDFL") for name in flops]
    latency = sum(0 if before and not after else 1 for before, after in zip(negative, negative[1:]))
    return {
        "index": index,
        "flops": len(flops),
        "negative": sum(negative),
        "inverters": inverters,
        "inverts": (len(flops) + inverters) % 2,
        "latency": latency,
        "head": flops[0],
        "tail": flops[-1],
    }


# MODELS
# Cell models come from the kit's Liberty, which Yosys turns into plain
# Verilog. It leaves the clock gates out, so they take a model of our own.
def cell_models(folder):
    path = os.path.join(folder, "asap7_cells.v")
    if os.path.exists(path):
        return path
    os.makedirs(folder, exist_ok=True)
    reads = []
    for group in LIBERTY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no {group} {flavor} Liberty in {FLOW_HOME}/platforms/asap7/lib/NLDM")
            reads.append(f"read_liberty -ignore_miss_func {found[0]}")
    script = "; ".join(reads + [f"write_verilog -noattr {path}.part"])
    run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script], "yosys")
    os.rename(f"{path}.part", path)
    return path


def extra_models(netlist, models, boxes, path):
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", open(models).read() + open(boxes).read(), re.M))
    template = open(os.path.join(ROOT, "tests/scan/clock_gate.v")).read()
    masters = {}
    for master, pins in netlist.instances.values():
        masters.setdefault(master, []).append(pins)
    with open(path, "w") as out:
        for master, uses in sorted(masters.items()):
            if master in defined:
                continue
            if CLOCK_GATE.match(master):
                out.write(template.replace("CLOCK_GATE", master))
            elif all(not pins for pins in uses):
                out.write(f"module {master} ();\nendmodule\n")
            else:
                raise ScanError(f"no model for {master}")


# BENCH
def bench_include(netlist, chains, clocks, path):
    width = len(netlist.bits("scan_in"))
    cycles = max(chain["latency"] for chain in chains) + 1 + 256
    connections = []
    for port, (direction, bounds) in sorted(netlist.ports.items()):
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(scan_clock)")
        elif port in ("test_mode", "scan_en"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    missing = [port for port in clocks + ["scan_en", "test_mode", "scan_out"] if port not in netlist.ports]
    if missing:
        raise ScanError(f"{netlist.name} has no port {', '.join(missing)}")

    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CYCLES = {cycles};\n\n")
        out.write(f"logic [{width - 1}:0] scan_in;\n")
        out.write(f"logic [{width - 1}:0] scan_out;\n\n")
        for name, key in (("chain_latency", "latency"), ("chain_inverts", "inverts")):
            out.write(f"function automatic int {name}(input int chain);\n  case (chain)\n")
            for chain in chains:
                out.write(f"    {chain['index']}: return {chain[key]};\n")
            out.write("    default: return 0;\n  endcase\nendfunction\n\n")
        out.write(f"{netlist.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    return cycles


def run(command, tool, log=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise ScanError(f"{tool} is not installed")
    if log:
        open(log, "w").write(result.stdout)
    if result.returncode != 0:
        raise ScanError(f"{tool} failed (exit {result.returncode}){': see ' + log if log else ''}\n{result.stdout[-2000:]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Shift a stream through every scan chain of a level's netlist.")
    parser.add_argument("--db", required=True, help="database of the level (.odb)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--chains", type=int, required=True, help="chains of the level's own, from scan_in[0]")
    parser.add_argument("--clock", action="append", default=[], help="port that takes the scan clock")
    parser.add_argument("--netlist", help="netlist to check in place of the database's own")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(args.db):
        raise ScanError(f"{args.db} is missing")

    written = os.path.join(args.out, "netlist.v")
    boxes = os.path.join(args.out, "black_boxes.v")
    environment = dict(os.environ, SCAN_DB=os.path.abspath(args.db), SCAN_NETLIST=written, SCAN_BOXES=boxes)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/scan_flush.tcl")],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise ScanError("openroad is not installed")
    open(os.path.join(args.out, "openroad.log"), "w").write(result.stdout)
    if result.returncode != 0 or not os.path.exists(written):
        raise ScanError(f"openroad could not write the netlist of {args.db}")

    netlist_path = args.netlist or written
    netlist = Netlist(netlist_path)
    print(f"{netlist.name}: {len(netlist.instances)} instances in {netlist_path}")

    chains = trace_chains(netlist, args.chains)
    with open(os.path.join(args.out, "chains.txt"), "w") as out:
        out.write("chain  flops  negative  inverters  inverts  latency  head / tail\n")
        for chain in chains:
            out.write("{index:5d}  {flops:5d}  {negative:8d}  {inverters:9d}  {inverts:7d}  {latency:7d}  {head} / {tail}\n".format(**chain))
    print(open(os.path.join(args.out, "chains.txt")).read(), end="")
    print(f"{sum(chain['flops'] for chain in chains)} scan flops in {len(chains)} chains")

    models = cell_models(os.path.join(os.path.dirname(os.path.abspath(args.out)), "models"))
    extra = os.path.join(args.out, "cell_models.v")
    extra_models(netlist, models, boxes, extra)
    include = os.path.join(args.out, "scan_flush_dut.svh")
    cycles = bench_include(netlist, chains, args.clock, include)

    image = os.path.join(args.out, "scan_flush.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", "-I", args.out,
         os.path.join(ROOT, "tests/scan/scan_flush_tb.sv"), netlist_path, models, extra, boxes],
        "iverilog", os.path.join(args.out, "build.log"))
    print(f"shifting {cycles} cycles")
    log = os.path.join(args.out, "simulation.log")
    output = run(["vvp", "-n", image], "vvp", log)
    verdict = [line for line in output.splitlines() if line.startswith("SCAN FLUSH")]
    for line in output.splitlines():
        if line.startswith("chain") and "wrong" in line:
            print(line)
    if not verdict:
        raise ScanError(f"the simulation gave no verdict: see {log}")
    print(verdict[-1])
    return 0 if verdict[-1].startswith("SCAN FLUSH PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
