#!/usr/bin/env python3
import argparse
import math
import sys

MODES = {
    "rate100": {"core_ns": 0.833333, "mac_ns": 1.28, "latency_target_ns": 30.0},
    "rate50": {"core_ns": 1.666667, "mac_ns": 2.56, "latency_target_ns": 60.0},
}
HCLK_NS = 4.0
TX_DEPTHS = range(8, 14)
CREDIT_LOOP_MAC = 6       # the partition starts a frame at DEPTH less this many words


def show(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Latency, transmit credit loop and reset length budgets.")
    parser.add_argument("--sync-stages", type=int, default=2, help="flip-flops in every synchronizer")
    parser.add_argument("--flush-stages", type=int, default=3, help="flip-flops in the partition's flush handshake synchronizers")
    parser.add_argument("--pipeline-cycles", type=int, default=8, help="top pipeline, core cycles")
    parser.add_argument("--tx-depth", type=int, default=8, help="smallest transmit FIFO depth that must hold line rate")
    parser.add_argument("--reset-hclk-cycles", type=int, default=32, help="minimum reset length")
    parser.add_argument("--limit-ns", type=float, default=80.0, help="stated bound from a TIMEOUT or RET_LIFE write to the core")
    args = parser.parse_args()

    # A synchronizer shows a change after its stages plus up to one cycle of phase
    sync = args.sync_stages + 1
    failures = []

    # LATENCY
    # The first word leaves once DEPTH - CREDIT_LOOP_MAC words are readable, or
    # the frame's last word, and the core writes one word a cycle.
    latency_terms = [
        ("receive input register", 1, 0),
        ("parse and hash", 3, 0),
        ("descriptor crossing", 1, sync + 1),
        ("top pipeline", 0, args.pipeline_cycles),
        ("transmit crossing", sync + 1, 2),
    ]
    rows = []
    fixed = {}
    for name, mac_cycles, core_cycles in latency_terms:
        row = [name, f"{mac_cycles} MAC + {core_cycles} core"]
        for mode_name, mode in MODES.items():
            term_ns = mac_cycles * mode["mac_ns"] + core_cycles * mode["core_ns"]
            row.append(f"{term_ns:.2f}")
            fixed[mode_name] = fixed.get(mode_name, 0.0) + term_ns
        rows.append(row)
    mac_total = sum(term[1] for term in latency_terms)
    core_total = sum(term[2] for term in latency_terms)
    rows.append(["without the frame start", f"{mac_total} MAC + {core_total} core"] + [f"{fixed[mode]:.2f}" for mode in MODES])
    for depth in TX_DEPTHS:
        start_cycles = depth - CREDIT_LOOP_MAC - 1
        totals = {mode_name: fixed[mode_name] + start_cycles * mode["core_ns"] for mode_name, mode in MODES.items()}
        rows.append([f"total at depth {depth}", f"{mac_total} MAC + {core_total + start_cycles} core"] + [f"{totals[mode]:.2f}" for mode in MODES])
        for mode_name, mode in MODES.items():
            if totals[mode_name] > mode["latency_target_ns"]:
                failures.append(f"latency {totals[mode_name]:.2f} ns at depth {depth} in {mode_name} exceeds {mode['latency_target_ns']:.0f} ns")
    rows.append(["target", ""] + [f"{MODES[mode]['latency_target_ns']:.2f}" for mode in MODES])
    show("Latency, last header byte in to first word out, ns", ["term", "cycles", "rate100", "rate50"], rows)

    # TRANSMIT CREDIT LOOP
    # From the MAC edge that reads a slot to the MAC edge that can read it
    # refilled. A first stage that resolves late adds a cycle on each side.
    loop_terms = [
        ("read pointer seen in the core clock", 0, args.sync_stages),
        ("registered txq_ready", 0, 1),
        ("prefetched word taken into the input register", 0, 1),
        ("word written, write pointer updated", 0, 1),
        ("write pointer seen in the MAC clock, slot read", args.sync_stages + 1, 0),
    ]
    rows = []
    for mode_name, mode in MODES.items():
        for case, extra in (("on time", 0), ("late", 1)):
            loop_ns = sum(mac * mode["mac_ns"] + core * mode["core_ns"] for _, mac, core in loop_terms)
            loop_ns += extra * (mode["mac_ns"] + mode["core_ns"])
            loop_cycles = loop_ns / mode["mac_ns"]
            needed = math.ceil(loop_cycles)
            spare = [depth - needed for depth in TX_DEPTHS]
            rows.append([mode_name, case, f"{loop_ns:.2f}", f"{loop_cycles:.2f}", str(needed), ", ".join(str(words) for words in spare)])
            if args.tx_depth < needed:
                failures.append(f"transmit loop of {needed} MAC cycles ({mode_name}, first stages {case}) needs more than {args.tx_depth} entries")
    show("Transmit credit loop",
         ["mode", "first stages", "loop ns", "MAC cycles", "entries needed", "spare words at depth 8 to 13"], rows)

    # RESET LENGTH
    # A domain reset clears its own logic, then runs a four-phase flush handshake with
    # each crossing's far half while it is still held.
    def chain(own_ns, far_ns, lead_ns=0.0, crossing=sync):
        own = lead_ns + sync * own_ns + own_ns
        handshake = 2 * (crossing * far_ns + crossing * own_ns) + far_ns
        return own + handshake

    rate50 = MODES["rate50"]
    rate100 = MODES["rate100"]
    mux_switch = sync * rate50["mac_ns"] + rate50["mac_ns"] / 2 + sync * rate100["mac_ns"] + rate100["mac_ns"] / 2 + rate100["mac_ns"]
    flush = args.flush_stages + 1

    # rst_core_n is first synchronized on the raw clk_core and released from a flop
    core_lead = sync * rate100["core_ns"] + rate100["core_ns"]
    settle = sync * HCLK_NS + HCLK_NS + mux_switch
    chains = [
        ("rst_hclk_n alone, counter crossings", chain(HCLK_NS, rate50["core_ns"])),
        ("rst_core_n alone, counter crossings", chain(rate50["core_ns"], HCLK_NS, core_lead)),
        ("rst_macN_n alone, descriptor and transmit FIFOs", chain(rate50["mac_ns"], rate50["core_ns"], crossing=flush)),
        ("rst_core_n alone, descriptor and transmit FIFOs", chain(rate50["core_ns"], rate50["mac_ns"], core_lead, flush)),
        ("all together, rate bit and clock muxes settle first", settle + chain(HCLK_NS, rate100["core_ns"])),
    ]
    limit_ns = args.reset_hclk_cycles * HCLK_NS
    rows = [[name, f"{length:.1f}", f"{length / HCLK_NS:.1f}"] for name, length in chains]
    rows.append(["minimum reset length", f"{limit_ns:.1f}", str(args.reset_hclk_cycles)])
    show("Reset chains, worst mode", ["chain", "ns", "hclk cycles"], rows)
    for name, length in chains:
        if length > limit_ns:
            failures.append(f"reset chain '{name}' takes {length:.1f} ns, longer than {limit_ns:.0f} ns")

    # TIMEOUT AND RET_LIFE
    # The handshake runs without pause, so in the worst case a write lands in
    # the hclk edge at which the old words were taken for a round. That round
    # ends and the next one carries the new words. Each crossing wire may take
    # one core period of its set_max_delay on top, and each first stage may
    # resolve a cycle late.
    limit_terms = [
        ("old request seen, acknowledge raised", 0, sync + 1),
        ("acknowledge seen, request lowered", sync + 1, 0),
        ("low request seen, acknowledge lowered", 0, sync + 1),
        ("low acknowledge seen, new words held, request raised", sync + 1, 0),
        ("request seen, core copies loaded", 0, sync + 1),
        ("ticks and age boundaries registered", 0, 2),
        ("a first stage late in each of the five crossings", 2, 3),
    ]
    wires_ns = 5 * rate100["core_ns"]
    rows = []
    limit_total = wires_ns
    for name, hclk_cycles, core_cycles in limit_terms:
        term_ns = hclk_cycles * HCLK_NS + core_cycles * rate50["core_ns"]
        limit_total += term_ns
        rows.append([name, f"{hclk_cycles} hclk + {core_cycles} core", f"{term_ns:.1f}"])
    rows.append(["five crossing wires", "", f"{wires_ns:.1f}"])
    rows.append(["total", "", f"{limit_total:.1f}"])
    rows.append(["stated bound", "", f"{args.limit_ns:.1f}"])
    show("TIMEOUT or RET_LIFE write to the core's time base, rate50", ["step", "cycles", "ns"], rows)
    if limit_total > args.limit_ns:
        failures.append(f"a TIMEOUT or RET_LIFE write takes {limit_total:.1f} ns to reach the core, over {args.limit_ns:.0f} ns")

    for failure in failures:
        print("FAIL: " + failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
