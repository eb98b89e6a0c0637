#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

TARGETS = {
    "cfm_port": {
        "utilization":   (0.58, 0.02),
        "aspect":        (2.0, 0.1),     # width over height
        "signal_top":    "M5",
        "supply_layers": {"M5"},
        "chains":        ["rck_tx", "rck_rx", "clk_core", "clk_core", "clk_core", "clk_core"],
    },
    "cfm_top": {
        "utilization":   (0.52, 0.02),
        "aspect":        (1.5, 0.1),     # height over width
        "signal_top":    "M7",
        "supply_layers": {"M8", "M9"},
        "chains":        ["block"] * 24 + ["clk_core"] * 4 + ["clk_reg"],
    },
}

PARTITIONS      = ["u_port0", "u_port1", "u_port2", "u_port3"]
PARTITION_GAP   = 12.0
SRAM_CHANNEL    = (12.0, 1.0)
HALO            = 1.0
LAYERS          = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SYNCHRONIZER    = re.compile(r"(^|[./])stage[12]_q(\[|\$|$)")
PHYSICAL        = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE           = re.compile(r"^spare_")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "INPUT", "rects": []}
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "RECT":
                macros[name]["pins"][pin]["rects"].append(tuple(float(v) for v in words[1:5]))
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = [tuple(int(v) for v in m.groups()) for m in re.finditer(
        r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    design["core"] = (min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
                      max(r[0] + r[2] * r[3] for r in rows) / scale,
                      max(r[1] for r in rows) / scale)

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[unescape(words[1])] = {"master": words[2], "place": location}
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[name] = {
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        head = statement.split("+")[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    design["nets"] = nets

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    design["special_layers"] = special_layers
    return design


# ----------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------

def box(design, macros, name):
    component = design["components"][name]
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def cell_area(design, macros, names):
    total = 0.0
    for name in names:
        width, height = macros[design["components"][name]["master"]]["size"]
        total += width * height
    return total


def pin_side(design, pin):
    x1, y1, x2, y2 = design["die"]
    x, y = design["pins"][pin]["place"]
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

def check_utilization(level, floorplan, macros):
    target, tolerance = TARGETS[level]["utilization"]
    cells = [n for n, c in floorplan["components"].items() if not PHYSICAL.match(c["master"])]
    x1, y1, x2, y2 = floorplan["core"]
    core_area = (x2 - x1) * (y2 - y1)
    utilization = cell_area(floorplan, macros, cells) / core_area
    check(abs(utilization - target) <= tolerance,
          f"utilization at the floorplan {utilization:.3f} (target {target} +/- {tolerance})")


def check_outline(level, design):
    x1, y1, x2, y2 = design["die"]
    target, tolerance = TARGETS[level]["aspect"]
    ratio = (x2 - x1) / (y2 - y1) if level == "cfm_port" else (y2 - y1) / (x2 - x1)
    check(abs(ratio - target) <= tolerance,
          f"outline {x2 - x1:.2f} x {y2 - y1:.2f} um, aspect {ratio:.2f} (target {target})")


def expected_side_port(name, design):
    if re.match(r"(rck_|rst_tx_n|rst_rx_n|mir_)", name):
        return "west"
    return "east"


def expected_side_top(name, design):
    if re.match(r"(clk_core|clk_reg|rst_core_n|rst_reg_n|reg_)", name):
        return "north"
    if re.match(r"(rck_|rst_tx_n|rst_rx_n|mir)", name):
        return "west"
    if re.match(r"(evt_|vc_stall)", name):
        return "east"
    if re.match(r"(scan_|test_mode)", name):
        return "south"
    return None


def check_pins_port(design):
    wrong = []
    half = (design["die"][1] + design["die"][3]) / 2
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        side = pin_side(design, name)
        if side != expected_side_port(name, design):
            wrong.append(f"{name} on {side}")
        elif re.match(r"(mir_tx|rck_tx|rst_tx)", name) and pin["place"][1] < half:
            wrong.append(f"{name} in the south half")
        elif re.match(r"(mir_rx|rck_rx|rst_rx)", name) and pin["place"][1] > half:
            wrong.append(f"{name} in the north half")
    check(not wrong, "pin sides" + (": " + ", ".join(wrong[:8]) if wrong else ""))


def check_pins_top(design, macros):
    wrong = []
    bands = {}
    for index, name in enumerate(PARTITIONS):
        bands[index] = box(design, macros, name)
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        side = pin_side(design, name)
        expected = expected_side_top(name, design)
        if side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
            continue
        port = re.match(r"mir(\d)_|(?:rck_tx|rck_rx|rst_tx_n|rst_rx_n)\[(\d)\]", name)
        if port:
            index = int(port.group(1) or port.group(2))
            y = pin["place"][1]
            if not bands[index][1] <= y <= bands[index][3]:
                wrong.append(f"{name} outside the band of {PARTITIONS[index]}")
    check(not wrong, "pin sides and bands" + (": " + ", ".join(wrong[:8]) if wrong else ""))


def check_layers(level, design, flow_dir):
    top = TARGETS[level]["signal_top"]
    setup = (flow_dir / level / "setup.tcl").read_text()
    setting = re.search(r"set_routing_layers -signal (M\d)-(M\d)", setup)
    check(setting is not None and setting.group(2) == top,
          f"routing layers in the flow: {setting.group(0) if setting else 'none'} (top {top})")

    allowed = LAYERS[:LAYERS.index(top) + 1]
    high = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL" and p["layer"] not in allowed]
    check(not high, f"signal pins on {'-'.join([allowed[0], allowed[-1]])}"
          + (": " + ", ".join(high[:5]) if high else ""))

    supply_pins = set()
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins |= pin["layers"]
    expected = TARGETS[level]["supply_layers"]
    check(supply_pins == expected,
          f"supply pins on {sorted(supply_pins)} (expected {sorted(expected)})")
    highest = max(design["special_layers"], key=LAYERS.index) if design["special_layers"] else None
    check(highest == max(expected, key=LAYERS.index), f"supply grid up to {highest}")


def check_port_placement(design, macros):
    x1, y1, x2, y2 = design["core"]
    width = x2 - x1
    stores = [n for n in design["components"] if re.match(r"u_elastic_(tx|rx)\..*store", n)]
    west = [n for n in stores if design["components"][n]["place"][0] < x1 + 0.5 * width]
    check(stores and len(west) >= 0.9 * len(stores),
          f"elastic-buffer stores in the west half: {len(west)} of {len(stores)}")
    ports = [n for n, p in design["nets"].items()
             if any(a == "PIN" and re.match(r"rec_(data|valid)", b) for a, b in p)]
    record = set()
    for net in ports:
        for inst, pin in design["nets"][net]:
            if inst != "PIN" and "record" in inst:
                record.add(inst)
    registers = [n for n in design["components"] if n.startswith("u_record.")
                 and design["components"][n]["master"].startswith("SDF")]
    east = [n for n in registers if design["components"][n]["place"][0] > x1 + 0.5 * width]
    check(registers and len(east) >= 0.5 * len(registers),
          f"record registers in the east half: {len(east)} of {len(registers)}")


def check_top_placement(design, macros):
    blocks = [box(design, macros, name) for name in PARTITIONS]
    check(all(blocks[i][1] > blocks[i + 1][1] for i in range(3)),
          "partitions in a column, u_port0 to the north")
    check(all(abs(b[0] - blocks[0][0]) < 0.01 for b in blocks), "partitions aligned on the west")
    gaps = [blocks[i][1] - blocks[i + 1][3] for i in range(3)]
    check(all(0 <= g <= PARTITION_GAP for g in gaps),
          f"channels between partitions {', '.join(f'{g:.2f}' for g in gaps)} um (at most {PARTITION_GAP})")

    for port in range(4):
        west = f"u_sram_occ{port}.u_macro"
        east = f"u_sram_rty{port}.u_macro"
        orient_west = design["components"][west]["place"][2]
        orient_east = design["components"][east]["place"][2]
        west_box = box(design, macros, west)
        east_box = box(design, macros, east)
        channel = east_box[0] - west_box[2]
        band = blocks[port]
        in_band = all(band[1] - 1 <= b[1] and b[3] <= band[3] + 1 for b in (west_box, east_box))
        check(orient_west == "FN" and orient_east == "N" and in_band
              and abs(channel - SRAM_CHANNEL[0]) <= SRAM_CHANNEL[1],
              f"port {port} SRAMs: west {orient_west}, east {orient_east}, channel {channel:.2f} um,"
              f" {'in' if in_band else 'outside'} the band")

    hard = [box(design, macros, n) for n, c in design["components"].items()
            if c["master"] in ("cfm_port", "fakeram_256x64")]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in ("cfm_port", "fakeram_256x64") or PHYSICAL.match(component["master"]):
            continue
        if component["place"] is None:
            continue
        cx1, cy1, cx2, cy2 = box(design, macros, name)
        for hx1, hy1, hx2, hy2 in hard:
            if cx1 < hx2 + HALO and cx2 > hx1 - HALO and cy1 < hy2 + HALO and cy2 > hy1 - HALO:
                intruders.append(name)
                break
    check(not intruders, f"no cell within {HALO} um of a partition or SRAM"
          + (": " + ", ".join(intruders[:5]) if intruders else ""))


# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

def output_pin(design, macros, inst, pin):
    master = design["components"].get(inst, {}).get("master")
    if master not in macros or pin not in macros[master]["pins"]:
        return False
    return macros[master]["pins"][pin]["direction"] == "OUTPUT"


def clock_domain(design, macros, inst, net_of):
    net = net_of.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        for a, b in design["nets"][net]:
            if a == "PIN":
                return re.sub(r"\[\d+\]$", "", b)
        drivers = [(a, b) for a, b in design["nets"][net] if a != "PIN" and output_pin(design, macros, a, b)]
        if not drivers:
            return None
        driver = drivers[0][0]
        net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
    return None


def check_scan(level, design, macros):
    net_of = {}
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net

    # Port buffers and repair buffers may stand between two chain
    # elements, so a step follows buffers and inverters.
    def next_stops(net, finish):
        stops = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == finish:
                stops.append(("end", None))
            for inst, pin in design["nets"][current]:
                if inst == "PIN":
                    continue
                master = design["components"][inst]["master"]
                if pin in ("SI",) or master == "cfm_port" and pin.startswith("scan_in"):
                    stops.append((inst, pin))
                elif pin == "D" and master.startswith("DLLx") and (inst, "Q") in net_of:
                    lockups.add(inst)
                    queue.append(net_of[(inst, "Q")])
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and (inst, "Y") in net_of:
                    queue.append(net_of[(inst, "Y")])
        return stops

    expected = TARGETS[level]["chains"]
    lockups = set()
    in_chain = set()
    problems = []
    for index, domain in enumerate(expected):
        start = port_net.get(f"scan_in[{index}]")
        finish = port_net.get(f"scan_out[{index}]")
        if start is None or finish is None:
            problems.append(f"chain {index}: port missing or unconnected")
            continue
        if domain == "block":
            partition = PARTITIONS[index // 6]
            local = index % 6
            entry = (partition, f"scan_in[{local}]") in next_stops(start, None)
            exit_net = net_of.get((partition, f"scan_out[{local}]"))
            leaves = exit_net is not None and ("end", None) in next_stops(exit_net, finish)
            if not (entry and leaves):
                problems.append(f"chain {index}: not through {partition} chain {local}")
            continue
        chain = []
        steps_with_lockup = set()
        net = start
        while True:
            lockups.clear()
            stops = [stop for stop in next_stops(net, finish) if stop[0] not in in_chain]
            flops = [stop for stop in stops if stop[1] == "SI"]
            if chain and ("end", None) in stops and not flops:
                break
            if len(flops) != 1:
                problems.append(f"chain {index}: {len(flops)} scan inputs after net {net}")
                break
            inst = flops[0][0]
            if lockups:
                steps_with_lockup.add(len(chain))
            chain.append(inst)
            in_chain.add(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                problems.append(f"chain {index}: {inst} drives nothing")
                break
        if not chain:
            continue
        domains = {clock_domain(design, macros, inst, net_of) for inst in chain}
        if domains != {domain}:
            problems.append(f"chain {index}: clocks {sorted(str(d) for d in domains)}, expected {domain}")
        synchronizers = [inst for inst in chain if SYNCHRONIZER.search(inst)]
        if synchronizers:
            problems.append(f"chain {index}: synchronizer {synchronizers[0]}")
        # Falling-edge flops form one block ahead of the rising-edge ones,
        # which one rising-edge flop at the scan input may lead, through
        # a lockup latch.
        edges = [design["components"][inst]["master"].startswith("SDFL") for inst in chain]
        body = edges[1:] if len(edges) > 1 and not edges[0] and edges[1] else edges
        if body != sorted(body, reverse=True):
            problems.append(f"chain {index}: a falling-edge flop after a rising-edge one")
        for position in range(1, len(chain)):
            if edges[position] and not edges[position - 1] and position not in steps_with_lockup:
                problems.append(f"chain {index}: {chain[position - 1]} feeds {chain[position]} "
                                f"with no lockup latch")
        print(f"      chain {index:2d} {domain:9s} {len(chain):5d} flops")

    # Spare flops stay out of the chains until a change uses them.
    scan_flops = {n for n, c in design["components"].items()
                  if c["master"].startswith("SDF") and not SPARE.match(n)}
    loose = scan_flops - in_chain
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {sorted(loose)[0]}")
    plain = [n for n, c in design["components"].items()
             if re.match(r"DFF[HL]QN", c["master"]) and not SYNCHRONIZER.search(n) and not SPARE.match(n)]
    if plain:
        problems.append(f"{len(plain)} plain flops outside the synchronizers, such as {plain[0]}")
    check(not problems, f"scan: {len(expected)} chains by clock domain, no synchronizer"
          + ("".join("\n      " + p for p in problems[:10]) if problems else ""))


# ----------------------------------------------------------------
# Fault mode
# ----------------------------------------------------------------

# Moves one west pin to the east edge, so that the pin-side check must
# fail; shows that a miss ends the script with a non-zero status.
def plant_pin_fault(design):
    name = "mir_tx_data[0]" if "mir_tx_data[0]" in design["pins"] else "mir0_tx_data[0]"
    x, y = design["pins"][name]["place"]
    design["pins"][name]["place"] = (design["die"][2], y)
    print(f"fault: {name} moved from x = {x:.3f} to the east edge")


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--flow", default=Path(__file__).resolve().parent.parent / "flow", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fault", choices=["pin-side"])
    args = parser.parse_args()

    macros = read_lef(args.lef)
    floorplan = read_def(args.build / "floorplan.def")
    design = read_def(args.build / "place.def")
    if args.fault:
        plant_pin_fault(design)

    check_utilization(args.level, floorplan, macros)
    check_outline(args.level, design)
    check_layers(args.level, design, args.flow)
    if args.level == "cfm_port":
        check_pins_port(design)
        check_port_placement(design, macros)
    else:
        check_pins_top(design, macros)
        check_top_placement(design, macros)
    check_scan(args.level, design, macros)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
