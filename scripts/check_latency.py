#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_latency.py
# Register stages from buffer read to event output
# ----------------------------------------------------------------

import argparse
import re
from collections import deque

import checks_common as common

NAME = "event latency"
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]

# Scan pins carry no function (scan_en is 0 in operation).
SCAN_PINS = {"SI", "SE"}

# The event is built from the record, so paths leave the partition by
# the record bus alone. The status outputs (tracking and the sticky
# flags) would otherwise give shorter paths that carry no record.
RECORD_PINS = {"rec_data"}

# Tracking reaches the record registers only as their load enable and as
# bit 79, which is 1 in every record that the top uses, so it carries no
# record either and its paths are not followed.
NO_RECORD = re.compile(r"u_port_regs\.tracking_q")

START = re.compile(r"^u_elastic_(tx|rx)\.pop_data_q\[\d+\]")
END = re.compile(r"^u_event_queue\.tdata_q\[\d+\]")


# ----------------------------------------------------------------
# Flat graph of nets
# ----------------------------------------------------------------

class Graph:
    def __init__(self):
        self.edges = {}       # net -> [(net, weight, register)]
        self.registers = {}   # register -> (input nets, output nets)

    def add(self, source, target, weight=0, register=None):
        if source.startswith("1'b") or target.startswith("1'b"):
            return
        self.edges.setdefault(source, []).append((target, weight, register))


def add_module(graph, module, prefix, cells, partition_module=None):
    for master, instance, pins in module.instances:
        name = prefix + instance
        if master == "cfm_port" and partition_module is not None:
            for pin, bits in pins.items():
                if pin not in partition_module.ports:
                    raise common.CheckError(f"{name}: pin {pin} not on the partition")
                direction = partition_module.ports[pin][0]
                inner = [f"{name}/{bit}" for bit in partition_module.port_bits(pin)]
                if len(inner) != len(bits):
                    raise common.CheckError(f"{name}.{pin}: {len(bits)} bits connected to {len(inner)}")
                for outer, inside in zip(bits, inner):
                    if direction == "input":
                        graph.add(prefix + outer, inside)
                    elif pin in RECORD_PINS:
                        graph.add(inside, prefix + outer)
            continue
        if master not in cells:
            raise common.CheckError(f"{name}: master {master} not in the Liberty files")
        cell = cells[master]
        inputs, outputs = [], []
        for pin, bits in pins.items():
            if pin not in cell["pins"]:
                raise common.CheckError(f"{name}: pin {pin} not on {master}")
            if cell["pins"][pin] == "output":
                outputs.extend(prefix + bit for bit in bits)
            elif pin not in cell["clock_pins"] and pin not in SCAN_PINS:
                inputs.extend(prefix + bit for bit in bits)
        if cell["kind"] == "gate":
            continue
        if cell["kind"] in ("ff", "latch"):
            graph.registers[name] = (inputs, outputs)
            if NO_RECORD.search(instance):
                continue
            for source in inputs:
                for target in outputs:
                    graph.add(source, target, 1, name)
            continue
        for source in inputs:
            for target in outputs:
                graph.add(source, target)
    for left, right in module.assigns:
        graph.add(prefix + right, prefix + left)


def stages(graph, starts):
    """Least number of register stages from the outputs of the start
    registers to every net (0-1 breadth-first search)."""
    distance = {}
    previous = {}
    queue = deque()
    for register in starts:
        for net in graph.registers[register][1]:
            distance[net] = 0
            previous[net] = (None, register)
            queue.append(net)
    while queue:
        net = queue.popleft()
        for target, weight, register in graph.edges.get(net, ()):
            candidate = distance[net] + weight
            if candidate < distance.get(target, 1 << 30):
                distance[target] = candidate
                previous[target] = (net, register if weight else None)
                if weight:
                    queue.append(target)
                else:
                    queue.appendleft(target)
    return distance, previous


def register_path(previous, net):
    path = []
    while net is not None:
        source, register = previous[net]
        if register is not None:
            path.append(register)
        net = source
    return list(reversed(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--max-cycles", type=int, default=12)
    parser.add_argument("--expect", type=int, default=11, help="stages of the design")
    parser.add_argument("--report", help="file for each port's register path")
    args = parser.parse_args()

    common.print_inputs(NAME, [args.port_netlist, args.top_netlist] + args.liberty, {
        "limit": f"equal for all ports, <= {args.max_cycles} cycles, design {args.expect}",
    })

    cells = common.read_liberty_cells(args.liberty)
    port = common.read_netlist(args.port_netlist).get("cfm_port")
    top = common.read_netlist(args.top_netlist).get("cfm_top")
    if port is None or top is None:
        raise common.CheckError("netlists must hold modules cfm_port and cfm_top")

    graph = Graph()
    add_module(graph, top, "", cells, partition_module=port)
    for partition in PARTITIONS:
        add_module(graph, port, partition + "/", cells)

    ends = [name for name in graph.registers if END.match(name)]
    if len(ends) != 64:
        raise common.CheckError(f"expected 64 event output registers, found {len(ends)}")

    # ----------------------------------------------------------------
    # Per port
    # ----------------------------------------------------------------

    rows = []
    misses = []
    counts = {}
    paths = []
    for partition in PARTITIONS:
        starts = [name for name in graph.registers
                  if name.startswith(partition + "/") and START.match(name[len(partition) + 1:])]
        for direction in ("tx", "rx"):
            if not any(f"u_elastic_{direction}." in name for name in starts):
                raise common.CheckError(f"{partition}: no popped-word registers in u_elastic_{direction}")
        distance, previous = stages(graph, starts)
        reached = []
        for end in ends:
            nets = [net for net in graph.registers[end][0] if net in distance]
            if nets:
                best = min(nets, key=lambda net: distance[net])
                reached.append((distance[best] + 1, end, best))
        if not reached:
            misses.append(f"{partition}: no event output register is reached from the popped word")
            rows.append([partition, len(starts), "none", 0])
            continue
        count, end, net = min(reached)
        counts[partition] = count
        path = register_path(previous, net) + [end]
        paths.append(f"{partition}: {count} stages\n  " + "\n  ".join(path))
        rows.append([partition, len(starts), count, len(reached)])
        if count > args.max_cycles:
            misses.append(f"{partition}: {count} stages, more than {args.max_cycles}")
        if count != args.expect:
            misses.append(f"{partition}: {count} stages where the design has {args.expect}")

    if len(set(counts.values())) > 1:
        misses.append("stage counts differ between ports: " +
                      ", ".join(f"{name} {count}" for name, count in counts.items()))

    common.print_table(["partition", "start_registers", "stages", "output_bits_reached"], rows)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n\n".join(paths) + "\n")
        print(f"\nregister paths: {args.report}")
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
