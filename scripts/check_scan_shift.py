#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_scan_shift.py
# Shift simulation through every scan chain
# ----------------------------------------------------------------

import argparse
import re
from pathlib import Path

import checks_common as common

NAME = "scan shift"
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]
PARTITION_CHAINS = 6
MARGIN = 64

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF([HL])\w*_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------
# Chain lists written by the stitching
# ----------------------------------------------------------------

def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4:
            current = int(words[1])
            chains[current] = {"domain": words[2], "length": int(words[3]), "flops": []}
        elif line.startswith("  ") and len(words) == 1 and current is not None:
            chains[current]["flops"].append(words[0].replace("\\", ""))
        else:
            raise common.CheckError(f"{path}:{number}: cannot read {line!r}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise common.CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, "
                                    f"declares {chain['length']}")
    if not chains:
        raise common.CheckError(f"{path}: no chains")
    return chains


# ----------------------------------------------------------------
# Chains traced through the netlist
# ----------------------------------------------------------------

class Level:
    """Loads of every net of one module."""

    def __init__(self, module):
        self.module = module
        self.loads = {}
        self.drivers = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((master, instance, pin, index, pins))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, "A", 0, {"Y": [left]}))
        self.outputs = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "output" and name == "scan_out":
                for bit in module.port_bits(name):
                    self.outputs[bit] = bit

    def next_steps(self, net, inverted=False, depth=0):
        """Scan inputs, partition pins and output ports that a net
        reaches through buffers and inverters."""
        if depth > 64:
            raise common.CheckError(f"{self.module.name}: buffer tree too deep at {net}")
        found = []
        if net in self.outputs:
            found.append(("port", net, inverted))
        for master, instance, pin, index, pins in self.loads.get(net, ()):
            if "Y" not in pins and (BUFFER.match(master) or INVERTER.match(master)):
                continue
            if master == "assign" or (pin == "A" and BUFFER.match(master)):
                found.extend(self.next_steps(pins["Y"][0], inverted, depth + 1))
            elif pin == "A" and INVERTER.match(master):
                found.extend(self.next_steps(pins["Y"][0], not inverted, depth + 1))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inverted))
            elif master == "cfm_port" and pin == "scan_in":
                found.append(("partition", (instance, len(pins[pin]) - 1 - index), inverted))
        return found


def trace_chain(level, start, name, partition=None):
    """Follows one chain from its scan input net to an output port.
    Returns the flops, each with its edge, and the inversion parity."""
    flops = []
    inverted = False
    net = start
    while True:
        steps = level.next_steps(net)
        if len(steps) != 1:
            what = ", ".join(f"{kind} {item}" for kind, item, _ in steps) or "nothing"
            after = flops[-1][0] if flops else "the scan input"
            raise common.CheckError(f"chain {name}: after {after}, the chain reaches {what}")
        kind, item, through_inverter = steps[0]
        inverted ^= through_inverter
        if kind == "port":
            return flops, inverted, item
        if kind == "flop":
            master, pins = level.instance_pins[item]
            edge = SCAN_FLOP.match(master).group(1)
            flops.append((item, edge))
            inverted = not inverted
            net = pins["QN"][0]
            continue
        instance, chain = item
        inner_flops, inner_inverted = partition[chain]
        flops.extend((f"{instance}/{flop}", edge) for flop, edge in inner_flops)
        inverted ^= inner_inverted
        pins = level.instance_pins[instance][1]
        outputs = pins["scan_out"]
        net = outputs[len(outputs) - 1 - chain]


def make_level(module):
    level = Level(module)
    level.instance_pins = {instance: (master, pins) for master, instance, pins in module.instances}
    return level


def trace_level(module, chain_numbers, partition=None):
    level = make_level(module)
    traced = {}
    for chain in chain_numbers:
        flops, inverted, port = trace_chain(level, f"scan_in[{chain}]", chain, partition)
        if port != f"scan_out[{chain}]":
            raise common.CheckError(f"chain {chain} of {module.name} ends at {port}")
        traced[chain] = (flops, inverted)
    return traced


# ----------------------------------------------------------------
# Expected cycles
# ----------------------------------------------------------------

# The bench drives a bit a quarter period into each cycle, raises the
# clocks at half a period and lowers them at the cycle's end, and
# samples scan_out just before it drives the next bit. In quarters of
# a period from the drive of bit 0, each flop takes the bit at its
# next active edge, and the sample that shows it is the latency.
def latency(edges):
    time = 1
    for edge in edges:
        if edge == "H":
            time = time + 1 + (2 - (time + 1)) % 4
        else:
            time = time + 1 + (-(time + 1)) % 4
    return (time - 1) // 4 + 1


def write_bench_header(path, level, chains):
    numbers = sorted(chains)
    if numbers != list(range(len(numbers))):
        raise common.CheckError(f"chains are not numbered 0 to {len(numbers) - 1}")
    latencies = [latency([edge for flop, edge in chains[n][0]]) for n in numbers]
    lengths = [len(chains[n][0]) for n in numbers]
    parities = [int(chains[n][1]) for n in numbers]
    cycles = max(l + n + MARGIN for l, n in zip(latencies, lengths))
    lines = [
        "// ----------------------------------------------------------------",
        "// scan_chains.svh",
        "// Chains of the netlist under test, written by the check",
        "// ----------------------------------------------------------------",
        "",
        f"`define SCAN_LEVEL_{'TOP' if level == 'cfm_top' else 'PORT'}",
        f"localparam int CHAINS = {len(numbers)};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int MARGIN = {MARGIN};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int CHAIN_LATENCY [CHAINS] = '{{{', '.join(map(str, latencies))}}};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, parities))}}};",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return latencies, lengths, parities


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["cfm_port", "cfm_top"], required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--port-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="gate-level run, with {top}, {include} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    inputs = [args.port_netlist, args.port_chains, args.cell_models, args.sram_model, args.bench]
    if args.level == "cfm_top":
        if not args.top_netlist or not args.top_chains:
            raise common.CheckError("the top needs --top-netlist and --top-chains")
        inputs += [args.top_netlist, args.top_chains]
    common.print_inputs(f"{NAME} {args.level}", inputs)

    # ----------------------------------------------------------------
    # Trace and compare with the stitching's lists
    # ----------------------------------------------------------------

    port_module = common.read_netlist(args.port_netlist).get("cfm_port")
    if port_module is None:
        raise common.CheckError(f"{args.port_netlist}: no module cfm_port")
    port_lists = read_chain_file(args.port_chains)
    port_chains = trace_level(port_module, range(PARTITION_CHAINS))
    misses = []
    for number, (flops, inverted) in port_chains.items():
        if number not in port_lists or [flop for flop, edge in flops] != port_lists[number]["flops"]:
            misses.append(f"cfm_port chain {number}: netlist order differs from the stitching's list")

    if args.level == "cfm_port":
        chains = port_chains
    else:
        top_module = common.read_netlist(args.top_netlist).get("cfm_top")
        if top_module is None:
            raise common.CheckError(f"{args.top_netlist}: no module cfm_top")
        top_lists = read_chain_file(args.top_chains)
        chain_count = len(PARTITIONS) * PARTITION_CHAINS + len(top_lists)
        chains = trace_level(top_module, range(chain_count), port_chains)
        for number, (flops, inverted) in chains.items():
            if number < len(PARTITIONS) * PARTITION_CHAINS:
                partition = PARTITIONS[number // PARTITION_CHAINS]
                listed = [f"{partition}/{flop}" for flop in port_lists[number % PARTITION_CHAINS]["flops"]]
            elif number in top_lists:
                listed = top_lists[number]["flops"]
            else:
                listed = None
            if [flop for flop, edge in flops] != listed:
                misses.append(f"cfm_top chain {number}: netlist order differs from the stitching's list")

    # ----------------------------------------------------------------
    # Bench
    # ----------------------------------------------------------------

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    latencies, lengths, parities = write_bench_header(out / "scan_chains.svh", args.level, chains)
    netlists = [args.port_netlist] + ([args.top_netlist] if args.level == "cfm_top" else [])
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in
                                   [args.cell_models, args.sram_model] + netlists + [args.bench]) + "\n")
    command = args.simulator.format(top="scan_shift_tb", include=out.resolve(), files=file_list.resolve())
    text = common.run_tool(command, out / "sim.log", args.timeout, exit_codes=(0, 1))

    results = {}
    for line in text.splitlines():
        match = re.match(r"SCAN chain (\d+) samples (\d+) mismatches (\d+) unknown (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if "SCAN done" not in text:
        raise common.CheckError(f"the simulation did not finish (log {out / 'sim.log'})")

    rows = []
    for number in sorted(chains):
        if number not in results:
            raise common.CheckError(f"chain {number}: no result in the simulation log")
        samples, mismatches, unknown = results[number]
        rows.append([number, lengths[number], "yes" if parities[number] else "no", latencies[number],
                     samples, mismatches, unknown])
        if samples != lengths[number] + MARGIN or mismatches or unknown:
            misses.append(f"chain {number}: {mismatches} mismatches and {unknown} unknown of {samples} bits")

    common.print_table(["chain", "flops", "inverts", "latency", "bits_checked", "mismatches", "unknown"], rows)
    return common.finish(f"{NAME} {args.level}", misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
