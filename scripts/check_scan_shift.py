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
LOCKUP = re.compile(r"^DLLx\w*_ASAP7_75t_(R|L|SL)$")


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
            chains[current] = {"domain": words[2], "length": int(words[3]), "flops": [], "lockups": []}
        elif line.startswith("  ") and len(words) == 1 and current is not None:
            chains[current]["flops"].append(words[0].replace("\\", ""))
        elif line.startswith("  ") and len(words) == 2 and words[0] == "lockup" and current is not None:
            chains[current]["lockups"].append(words[1].replace("\\", ""))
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
            elif pin == "D" and LOCKUP.match(master):
                found.append(("lockup", instance, inverted))
            elif master == "cfm_port" and pin == "scan_in":
                found.append(("partition", (instance, len(pins[pin]) - 1 - index), inverted))
        return found


def trace_chain(level, start, name, partition=None):
    """Follows one chain from its scan input net to an output port.
    Returns the flops and lockup latches in order, each flop with its
    edge and each latch as edge "lockup", and the inversion parity."""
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
        if kind == "lockup":
            flops.append((item, "lockup"))
            net = level.instance_pins[item][1]["Q"][0]
            continue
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

# A chain must move its bits one flop a cycle, so a bit driven into the
# scan input shows at the scan output exactly as many cycles later as
# the chain has flops. A rising-edge flop that feeds a falling-edge one
# directly hands its bit on in the same cycle, and the two then always
# hold the same bit; a lockup latch between them restores the cycle.
def flop_count(elements):
    return sum(1 for item, edge in elements if edge != "lockup")


def half_cycle_steps(elements):
    steps = []
    previous = None
    for item, edge in elements:
        if edge == "L" and previous is not None and previous[1] == "H":
            steps.append(f"{previous[0]} feeds {item} with no lockup latch")
        previous = (item, edge)
    return steps


def write_bench_header(path, level, chains):
    numbers = sorted(chains)
    if numbers != list(range(len(numbers))):
        raise common.CheckError(f"chains are not numbered 0 to {len(numbers) - 1}")
    lengths = [flop_count(chains[n][0]) for n in numbers]
    parities = [int(chains[n][1]) for n in numbers]
    cycles = max(2 * (n + MARGIN) + n for n in lengths)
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
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, parities))}}};",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return lengths, parities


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
        traced = [flop for flop, edge in flops if edge != "lockup"]
        lockups = [flop for flop, edge in flops if edge == "lockup"]
        if number not in port_lists or traced != port_lists[number]["flops"]:
            misses.append(f"cfm_port chain {number}: netlist order differs from the stitching's list")
        elif lockups != port_lists[number]["lockups"]:
            misses.append(f"cfm_port chain {number}: lockup latches differ from the stitching's list")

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
            if [flop for flop, edge in flops if edge != "lockup"] != listed:
                misses.append(f"cfm_top chain {number}: netlist order differs from the stitching's list")

    # ----------------------------------------------------------------
    # Bench
    # ----------------------------------------------------------------

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths, parities = write_bench_header(out / "scan_chains.svh", args.level, chains)
    for number in sorted(chains):
        for step in half_cycle_steps(chains[number][0]):
            misses.append(f"chain {number}: {step}")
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
        lockups = len(chains[number][0]) - lengths[number]
        rows.append([number, lengths[number], lockups, "yes" if parities[number] else "no",
                     samples, mismatches, unknown])
        if samples != 2 * (lengths[number] + MARGIN) or mismatches or unknown:
            misses.append(f"chain {number}: {mismatches} mismatches and {unknown} unknown of {samples} bits")

    common.print_table(["chain", "flops", "lockups", "inverts", "bits_checked", "mismatches", "unknown"], rows)
    return common.finish(f"{NAME} {args.level}", misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
