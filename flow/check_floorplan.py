#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
HALO_UM = 40.0
GATE_DISTANCE_UM = 50.0
TOP_SIGNAL_LAYER = "TopMetal1"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RING_ORDER = (["ctl_in_frame"] + [f"ctl_in_data[{bit}]" for bit in range(7, -1, -1)] + ["ring_clk"]
              + ["ctl_out_frame"] + [f"ctl_out_data[{bit}]" for bit in range(7, -1, -1)])
CHAIN_DOMAINS = ["core"] * 8 + ["smp", "ring"]
DOMAIN_OF_CLOCK = {"core_clk": "core", "smp_clk": "smp", "ring_clk": "ring"}
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna)")


def lef_cells():
    """Size and pin directions of every cell and SRAM of the kit."""
    flow_home, pdk = os.environ["FLOW_HOME"], os.environ["PDK_ROOT"]
    files = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    files += glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef")
    cells = {}
    for path in files:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                cells[name]["pins"][pin] = words[1]
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "wires": []}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement.split())
                statement = ""
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        where = words.index(status) if status else None
        design["components"][name] = {
            "master": words[2], "status": status,
            "at": (int(words[where + 2]), int(words[where + 3])) if status else None,
            "orient": words[where + 5] if status else None}
    elif section == "PINS":
        text = " ".join(words)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        design["pins"][name] = {"layer": layer and layer.group(1), "use": use and use.group(1),
                                "shape": layer and tuple(int(value) for value in layer.groups()[1:]),
                                "at": placed and (int(placed.group(1)), int(placed.group(2))),
                                "orient": placed and placed.group(3)}
    else:
        text = " ".join(words)
        head = text.split(" + ")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) | NEW ", text)[1:]
        if section == "NETS":
            design["nets"][name] = connections
        for piece in routed:
            parts = piece.split()
            if not parts or parts[0] not in LAYERS:
                continue
            width = int(parts[1]) if section == "SPECIALNETS" and parts[1].isdigit() else 0
            points = [(x, y) for x, y in re.findall(r"\( (\S+) (\S+) \)", piece)]
            design["special" if section == "SPECIALNETS" else "wires"].append((name, parts[0], width, points))


def segments(points, width):
    """Rectangles of a DEF wire path, with * repeating the previous value."""
    boxes, previous = [], None
    for x, y in points:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous:
            half = width // 2
            boxes.append((min(x, previous[0]) - half, min(y, previous[1]) - half,
                          max(x, previous[0]) + half, max(y, previous[1]) + half))
        previous = (x, y)
    return boxes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(component, cells, dbu):
    width, height = (size * dbu for size in cells[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + int(width), y + int(height))


def pin_box(pin):
    x, y = pin["at"]
    x0, y0, x1, y1 = pin["shape"]
    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (y0, -x1, y1, -x0),
              "W": (-y1, x0, -y0, x1)}.get(pin["orient"], (x0, y0, x1, y1))
    return (x + turned[0], y + turned[1], x + turned[2], y + turned[3])


def outline(die):
    """Bounding box and the notch, from the inner corner of the L."""
    xs, ys = [x for x, _ in die], [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in die if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(die) != 6 or len(inner) != 1:
        return box, None
    x, y = inner[0]
    corners = {(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])}
    missing = (corners - set(die)).pop()
    return box, (min(x, missing[0]), min(y, missing[1]), max(x, missing[0]), max(y, missing[1]))


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_settings(checker, config_path):
    text = open(config_path).read()
    settings = dict(re.findall(r"^export (\w+) *\??= *(.*)$", text, re.M))
    checker.check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "MAX_ROUTING_LAYER is not TopMetal1")
    checker.check(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"), "MIN_ROUTING_LAYER is above Metal2")
    layers_tcl = os.path.join(os.path.dirname(config_path), "layers.tcl")
    for low, high in re.findall(r"-(?:signal|clock) (\w+)-(\w+)", open(layers_tcl).read()):
        checker.check(high == TOP_SIGNAL_LAYER, f"layers.tcl lets signals reach {high}")
    return settings


def utilization(design, cells, notch_free_area):
    dbu = design["dbu"]
    area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
               for component in design["components"].values() if not PHYSICAL_ONLY.match(component["master"]))
    return 100.0 * area / (notch_free_area / dbu / dbu)


def check_placement(checker, design, cells):
    dbu = design["dbu"]
    box, notch = outline(design["die"])
    if not checker.check(notch is not None, "the die is not an L with one notch"):
        return
    checker.check(notch[2] == box[2] and notch[3] == box[3], "the notch is not in the northeast corner")

    # Nothing in the notch
    for name, component in design["components"].items():
        if component["at"] and overlaps(component_box(component, cells, dbu), notch):
            checker.check(False, f"cell {name} lies in the notch")
    for name, pin in design["pins"].items():
        if pin["at"] and pin["shape"] and overlaps(pin_box(pin), notch):
            checker.check(False, f"pin {name} lies in the notch")
    for name, layer, width, points in design["special"] + design["wires"]:
        if any(overlaps(segment, notch) for segment in segments(points, width)):
            checker.check(False, f"a {layer} wire of {name} runs in the notch")

    # Layers
    for name, layer, width, points in design["wires"]:
        checker.check(layer != "TopMetal2", f"signal net {name} is routed on TopMetal2")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            checker.check(pin["layer"] != "TopMetal2", f"signal pin {name} is on TopMetal2")

    # Pin sides
    def side(name):
        pin = design["pins"].get(name)
        if not pin or not pin["at"]:
            return None
        x0, y0, x1, y1 = pin_box(pin)
        if x0 == box[0]:
            return "west"
        if y0 == box[1]:
            return "south"
        if x1 == notch[0] and y0 >= notch[1]:
            return "notch"
        if y1 == notch[1] and x0 >= notch[0]:
            return "notch"
        return "elsewhere"

    wanted = {"fe_": "notch", "smp_clk": "notch", "ctl_": "west", "ring_clk": "west",
              "dwell_": "south", "core_clk": "south", "rst_n": "south", "scan_": "south"}
    for name in design["pins"]:
        for prefix, edge in wanted.items():
            if name.startswith(prefix):
                checker.check(side(name) == edge, f"pin {name} is on the {side(name)} edge, not the {edge} edge")
    placed_ring = sorted((name for name in RING_ORDER if name in design["pins"]),
                         key=lambda name: -design["pins"][name]["at"][1])
    checker.check(placed_ring == RING_ORDER, "the ring pins are not in chain order from north to south")

    # Macros
    macros = {name: component for name, component in design["components"].items() if component["master"].startswith("RM_")}
    checker.check(len(macros) == 9, f"{len(macros)} macros, not nine")
    core_top = max(y for _, y in design["die"])
    boxes = {name: component_box(component, cells, dbu) for name, component in macros.items()}
    halo = int(HALO_UM * dbu)
    for name, component in macros.items():
        checker.check(component["status"] == "FIXED", f"macro {name} is not fixed")
        if not checker.check(component["orient"] in ("N", "FS"), f"macro {name} is turned ({component['orient']})"):
            continue
        x0, y0, x1, y1 = boxes[name]
        # Pins are on the bottom edge: N faces them south, FS north. They need
        # a band of rows in front of them, not the die edge or another macro.
        front = (x0, y0 - 2 * halo, x1, y0) if component["orient"] == "N" else (x0, y1, x1, y1 + 2 * halo)
        checker.check(front[1] >= box[1] and front[3] <= core_top and not overlaps(front, notch),
                      f"macro {name} faces its pins to the die edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(front, other_box):
                checker.check(False, f"macro {name} faces its pins into {other}")
        for cell, component_data in design["components"].items():
            if cell in macros or not component_data["at"] or PHYSICAL_ONLY.match(component_data["master"]):
                continue
            if overlaps(component_box(component_data, cells, dbu), (x0 - halo + 1, y0 - halo + 1, x1 + halo - 1, y1 + halo - 1)):
                checker.check(False, f"cell {cell} lies within the halo of {name}")
                break


def drivers(design, cells):
    """The driving instance and pin of every net."""
    driven = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("use") != "POWER":
                    driven.setdefault(net, ("PIN", pin))
            elif cells[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driven[net] = (inst, pin)
    return driven


def check_chains(checker, design, cells):
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    driven = drivers(design, cells)
    components = design["components"]

    def clock_domain(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driven.get(net)
            if not source:
                return None
            if source[0] == "PIN":
                return DOMAIN_OF_CLOCK.get(source[1])
            master = components[source[0]]["master"]
            if re.match(r"sg13g2_(s?lgcp)", master):
                net = net_of.get((source[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdfrbp")}
    domain = {name: clock_domain(name) for name in scan_flops}

    def first_stage(inst):
        if "meta" in inst:
            return True
        source = driven.get(net_of.get((inst, "D")))
        return bool(source and source[0] in domain and domain[source[0]] != domain[inst])

    # Repair may put buffers into a chain, between flops or before a port.
    def through_buffers(net):
        nets = [net]
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and pin == "A" and re.match(r"sg13g2_(buf|dlygate)", components[inst]["master"]):
                nets += through_buffers(net_of.get((inst, "X")))
        return [name for name in nets if name]

    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "SCD":
                loads.setdefault(net, []).append(inst)
    seen = set()
    for index, wanted in enumerate(CHAIN_DOMAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            reached = through_buffers(net)
            followers = [inst for name in reached for inst in loads.get(name, [])]
            ends = [pin for name in reached for inst, pin in design["nets"][name] if inst == "PIN" and pin.startswith("scan_out")]
            if ends:
                checker.check(ends == [f"scan_out[{index}]"], f"chain {index} ends at {ends}")
                break
            if not checker.check(len(followers) == 1, f"chain {index} forks or breaks after {len(chain)} flops"):
                break
            chain.append(followers[0])
            net = net_of.get((followers[0], "Q"))
        domains = {domain[inst] for inst in chain}
        checker.check(len(chain) > 0, f"chain {index} is empty")
        checker.check(domains <= {wanted}, f"chain {index} mixes or misses its domain: {sorted(map(str, domains))}, not {wanted}")
        if chain:
            checker.check(not first_stage(chain[-1]), f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        seen.update(chain)
        print(f"chain {index}: {wanted}, {len(chain)} flops")
    checker.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are in no chain")


def test_enable_loads(design, port):
    """The SCE pins of scan flops and clock gates that hang on a port through
    buffers and inverters alone, each with its count of inversions, and the
    other pins that the port reaches."""
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    components = design["components"]
    reached, others = {}, []
    pending = [(net_of.get(("PIN", port)), 0)]
    while pending:
        net, inversions = pending.pop()
        for inst, pin in design["nets"].get(net, []) if net else []:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)_", master):
                continue
            if pin == "SCE" and re.match(r"sg13g2_(sdfrbp|slgcp)", master):
                reached[inst] = inversions
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                output = "Y" if "_inv_" in master else "X"
                pending.append((net_of.get((inst, output)), inversions + ("_inv_" in master)))
            else:
                others.append(f"{inst}/{pin}")
    return reached, others


def check_scan_enable(checker, design, cells, sdc_path):
    """Every scan flop's SCE hangs on scan_en through buffers and inverter pairs
    alone, and the functional constraints hold scan_en at 0. Together they make
    the false path to the scan data pins in functional mode a true one. Every
    local clock gate takes scan_en as its test enable too, so the registers
    behind it shift, while the stop gates of the clock and reset unit keep
    scan_mode."""
    sdc = open(sdc_path).read()
    checker.check(re.search(r"^set_case_analysis 0 \[get_ports scan_en\]", sdc, re.M),
                  f"{sdc_path} does not hold scan_en at 0")
    components = design["components"]
    reached, others = test_enable_loads(design, "scan_en")
    for pin in others:
        checker.check(False, f"scan_en reaches {pin}, which is no scan enable")
    flops = [name for name, component in components.items() if component["master"].startswith("sg13g2_sdfrbp")]
    missing = [name for name in flops if name not in reached]
    inverted = [name for name, count in reached.items() if count % 2]
    checker.check(not missing, f"{len(missing)} scan flops, such as {missing[:1]}, take SCE from elsewhere than scan_en")
    checker.check(not inverted, f"{len(inverted)} scan enables, such as {inverted[:1]}, see scan_en inverted")

    # Clock gates
    gates = sorted(name for name, component in components.items() if re.match(r"sg13g2_s?lgcp_", component["master"]))
    stop_gates = [name for name in gates if name.startswith("u_clkrst.")]
    local_gates = [name for name in gates if name not in stop_gates]
    no_enable = [name for name in local_gates if not components[name]["master"].startswith("sg13g2_slgcp")]
    checker.check(not no_enable, f"{len(no_enable)} local clock gates, such as {no_enable[:1]}, have no test enable")
    off_scan = [name for name in local_gates if name not in reached and name not in no_enable]
    checker.check(not off_scan, f"{len(off_scan)} local clock gates, such as {off_scan[:1]}, "
                  "take their test enable from elsewhere than scan_en")
    scan_mode_reached, _ = test_enable_loads(design, "scan_mode")
    checker.check(len(stop_gates) == 2, f"{len(stop_gates)} stop gates in u_clkrst, not two")
    for name in stop_gates:
        checker.check(scan_mode_reached.get(name, 1) % 2 == 0, f"stop gate {name} does not take scan_mode as its test enable")
    print(f"clock gates: {len(local_gates)} local, {len([name for name in local_gates if reached.get(name, 1) % 2 == 0])} "
          f"of them on scan_en; {len(stop_gates)} stop gates")


def blocked_way_out(x, y, boxes):
    """The shortest straight way from a point out of the union of the boxes,
    since the halos of neighbouring SRAMs overlap. Zero for a free point."""
    ways = []
    for step_x, step_y in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        px, py, moved = x, y, True
        while moved:
            moved = False
            for x0, y0, x1, y1 in boxes:
                if x0 < px < x1 and y0 < py < y1:
                    px = (x0 if step_x < 0 else x1) if step_x else px
                    py = (y0 if step_y < 0 else y1) if step_y else py
                    moved = True
        ways.append(abs(px - x) + abs(py - y))
    return min(ways)


def check_local_gates(checker, design, cells):
    """Every local clock gate lies beside the registers that it clocks: its
    centre within GATE_DISTANCE_UM of theirs, Manhattan. Where their centre
    falls on an SRAM or its halo, or in the notch, the gate can only stand
    outside, so the way out of those areas is allowed on top."""
    dbu = design["dbu"]
    components = design["components"]
    halo = HALO_UM * dbu
    blocked = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in
               (component_box(component, cells, dbu) for component in components.values()
                if component["master"].startswith("RM_") and component["at"])]
    notch = outline(design["die"])[1]
    if notch:
        blocked.append(notch)
    loads, net_of = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst != "PIN" and cells[components[inst]["master"]]["pins"].get(pin) == "INPUT":
                loads.setdefault(net, []).append((inst, pin))

    def center(name):
        x0, y0, x1, y1 = component_box(components[name], cells, dbu)
        return (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu

    far = []
    distances = []
    for name, component in components.items():
        if not re.match(r"sg13g2_s?lgcp_", component["master"]) or name.startswith("u_clkrst.") or not component["at"]:
            continue
        sinks, pending = [], [net_of.get((name, "GCLK"))]
        while pending:
            for inst, pin in loads.get(pending.pop(), []):
                master = components[inst]["master"]
                if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                    pending.append(net_of.get((inst, "Y" if "_inv_" in master else "X")))
                else:
                    sinks.append(inst)
        if not checker.check(sinks, f"local clock gate {name} clocks nothing"):
            continue
        points = [center(inst) for inst in sinks]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        gate_x, gate_y = center(name)
        distance = abs(gate_x - x) + abs(gate_y - y)
        distances.append(distance)
        way_out = blocked_way_out(x, y, [[value / dbu for value in box] for box in blocked])
        if distance > GATE_DISTANCE_UM + way_out:
            far.append(f"{name} ({distance:.0f} um)")
    checker.check(not far, f"{len(far)} local clock gates lie over {GATE_DISTANCE_UM:.0f} um from their registers, "
                  f"such as {far[:2]}")
    if distances:
        print(f"local clock gates to their registers: {sum(distances) / len(distances):.1f} um on average, "
              f"{max(distances):.1f} um at most")


def pending_row(path, key):
    """The reason of an open item's row, or None where the item is not listed."""
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0] == key:
            if len(words) < 2 or not words[1].strip():
                sys.exit(f"{path}: the row {key} gives no reason")
            return words[1].strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, after the scan swap, for the utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--chains", action="store_true", help="also check the stitched scan chains")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one row each")
    options = parser.parse_args()

    cells = lef_cells()
    checker = Checker()
    check_settings(checker, options.config)
    design = read_def(options.def_path)
    check_placement(checker, design, cells)
    check_scan_enable(checker, design, cells, options.sdc)
    check_local_gates(checker, design, cells)
    if options.floorplan:
        floorplan = read_def(options.floorplan)
        share = utilization(floorplan, cells, polygon_area(floorplan["die"]))
        print(f"utilization over the L at the floorplan: {share:.1f}%")
        met = abs(share - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
        listed = pending_row(options.pending, "floorplan:utilization")
        if listed and not met:
            print(f"OPEN: utilization {share:.1f}% is not within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%, "
                  f"listed as open: {listed}")
        else:
            checker.check(met, f"utilization {share:.1f}% is not within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%")
            checker.check(not listed, "the open row floorplan:utilization lists a target that is met: remove it")
    if options.chains:
        check_chains(checker, design, cells)

    for failure in checker.failures[:50]:
        print(f"FAIL: {failure}")
    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
