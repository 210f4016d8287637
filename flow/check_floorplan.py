#!/usr/bin/env python3
"""Placed layout against the floorplan and scan targets."""

import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LEF_FILES = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_256x32.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeregfile_64x64.lef",
]

UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.04
ASPECT_RATIO = 1.3
MACRO_HALO = 1.0
MACRO_SPACING = 1.0
MACRO_COUNTS = {
    "fakeram_256x128": (8, 8),
    "fakeram_256x64": (6, 6),
    "fakeram7_256x32": (4, 4),
    "fakeregfile_128x64": (3, 10),
    "fakeregfile_64x64": (18, 18),
}
SCAN_CHAINS = 24
SIGNAL_LAYERS = "M2-M7"
CLOCK_ROOTS = {
    "u_core_clock_mux.u_mux": "core",
    "u_lnk_clock_mux.u_mux": "lnk",
    "u_hst_clock_mux.u_mux": "hst",
}

failures = []


def check(condition, message):
    status = "ok  " if condition else "FAIL"
    print(f"check_floorplan: {status} {message}")
    if not condition:
        failures.append(message)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(os.path.join(PLATFORM, path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    parse_statement(section, statement, design)
                    statement = []
    return design


def parse_statement(section, words, design):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        master = words[2]
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (float(words[index + 2]), float(words[index + 3]))
                orientation = words[index + 5]
        design["components"][name] = (master, location, orientation)
    elif section == "PINS":
        layer = None
        location = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                location = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = (layer, location)
    elif section == "NETS":
        terms = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                terms.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            elif words[index] in ("+", ";"):
                break
            else:
                index += 1
        design["nets"][name] = terms


def box_of(component, masters, dbu):
    master, location, orientation = component
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = location[0] / dbu, location[1] / dbu
    return (x, y, x + width, y + height)


def main():
    def_path = sys.argv[1] if len(sys.argv) > 1 else "build/velourite_llx/placed.def"
    masters = read_lef(LEF_FILES)
    design = read_def(def_path, masters)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in design["die"]]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    print(f"check_floorplan: {def_path}, die {die_width:.2f} x {die_height:.2f} um")

    # Outline
    aspect = die_height / die_width
    check(abs(aspect - ASPECT_RATIO) < 0.02, f"outline aspect {aspect:.3f} for {ASPECT_RATIO}")

    # Utilization over the core, cells, taps and macros
    core_x0 = min(float(row[3]) for row in design["rows"]) / dbu
    core_y0 = min(float(row[4]) for row in design["rows"]) / dbu
    core_area = (die_width - 2 * core_x0) * (die_height - 2 * core_y0)
    placed_area = 0.0
    for master, _, _ in design["components"].values():
        width, height = masters[master]["size"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        placed_area += width * height
    utilization = placed_area / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.3f} for {UTILIZATION} within {UTILIZATION_TOLERANCE}")

    # Macros: count, orientation, spacing and keep-outs
    macros = {name: component for name, component in design["components"].items()
              if masters[component[0]]["block"]}
    counts = defaultdict(int)
    for master, _, _ in macros.values():
        counts[master] += 1
    for master, (low, high) in MACRO_COUNTS.items():
        check(low <= counts[master] <= high, f"{counts[master]} of {master}")
    bad_orientation = [name for name, (_, _, orientation) in macros.items() if orientation not in ("N", "FN")]
    check(not bad_orientation, f"macro orientations R0 or MY ({len(bad_orientation)} others)")
    boxes = {name: box_of(component, masters, dbu) for name, component in macros.items()}
    names = sorted(boxes)
    close_pairs = []
    for first_index, first in enumerate(names):
        a = boxes[first]
        for second in names[first_index + 1:]:
            b = boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) >= MACRO_SPACING - 0.001:
                continue
            left, right = (first, second) if a[0] < b[0] else (second, first)
            back_to_back = (abs(gap_x) < 0.01 and gap_y < 0
                            and macros[left][2] == "N" and macros[right][2] == "FN")
            if not back_to_back:
                close_pairs.append((first, second, round(gap_x, 3), round(gap_y, 3)))
    check(not close_pairs, f"macros {MACRO_SPACING} um apart or back to back ({len(close_pairs)} pairs closer, such as {close_pairs[:2]})")

    halos = [(box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO)
             for box in boxes.values()]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        cell = box_of(component, masters, dbu)
        for halo in halos:
            if cell[0] < halo[2] - 1e-3 and halo[0] < cell[2] - 1e-3 and cell[1] < halo[3] - 1e-3 and halo[1] < cell[3] - 1e-3:
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a {MACRO_HALO} um macro keep-out ({intruders} inside)")

    # Pin sides and layers
    def side_of(location):
        x, y = location[0] / dbu, location[1] / dbu
        if abs(x - die_x1) < 1.0:
            return "east"
        if abs(x - die_x0) < 1.0:
            return "west"
        if abs(y - die_y1) < 1.0:
            return "north"
        if abs(y - die_y0) < 1.0:
            return "south"
        return "inside"

    wrong_side = []
    for name, (layer, location) in design["pins"].items():
        if name in ("VDD", "VSS") or location is None:
            continue
        side = side_of(location)
        if name.startswith(("lnk_tx_", "lnk_rx_")):
            expected, layers = "east", ("M4", "M6")
        elif name.startswith(("hst_dn_", "hst_up_", "hst_reg_")):
            expected, layers = "west", ("M4", "M6")
            y = location[1] / dbu
            if not 10.0 <= y <= 180.0:
                wrong_side.append(name)
        else:
            expected, layers = "north", ("M5", "M7")
        if side != expected or layer not in layers:
            wrong_side.append(name)
    check(not wrong_side, f"ports on their sides and layers ({len(wrong_side)} wrong, such as {wrong_side[:3]})")

    def pin_x(name):
        return design["pins"][name][1][0] / dbu

    centre = die_width / 2
    check(abs(pin_x("core_clk") - centre) < 3.0, f"core_clk at x {pin_x('core_clk'):.1f}, north centre")
    check(pin_x("lnk_clk") > 0.9 * die_width, f"lnk_clk at x {pin_x('lnk_clk'):.1f}, north-east end")
    check(pin_x("hst_clk") < 0.1 * die_width, f"hst_clk at x {pin_x('hst_clk'):.1f}, north-west end")

    # Scan chains
    components = design["components"]
    sinks = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    sinks[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = components[instance][0]
            if pin in masters[master]["outputs"]:
                driver[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net

    def from_scan_mode(net):
        # the net is the scan_mode port, directly or through buffers
        for _ in range(32):
            if net not in driver:
                return False
            instance, _pin = driver[net]
            if instance == "PIN":
                return _pin == "scan_mode"
            if not components[instance][0].startswith(("BUF", "HB")):
                return False
            net = net_of.get((instance, "A"))
        return False

    def next_on_chain(net):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks[current]:
                if instance == "PIN":
                    return ("PIN", pin)
                master = components[instance][0]
                if pin == "SI" and master.startswith("SDFH"):
                    return (instance, pin)
                if master.startswith("BUF") and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
                # the gate that holds scan_out at 0 unless scan_mode is 1
                if master.startswith("AND2") and pin in ("A", "B"):
                    other = net_of.get((instance, "B" if pin == "A" else "A"))
                    if other is not None and from_scan_mode(other):
                        pending.append(net_of.get((instance, "Y")))
        return None

    def clock_domain(instance):
        pin = "CLK"
        for _ in range(32):
            net = net_of.get((instance, pin))
            if net is None or net not in driver:
                return None
            instance, output = driver[net]
            if instance in CLOCK_ROOTS:
                return CLOCK_ROOTS[instance]
            master = components[instance][0]
            pin = "CLK" if master.startswith("ICG") else "A"
        return None

    scan_flops = {name for name, (master, _, _) in components.items() if master.startswith("SDFH")}
    spares = [name for name in components if name.startswith("u_spare_")]
    plain_flops = [name for name, (master, _, _) in components.items()
                   if master.startswith(("DFFHQN", "DFFHQx")) and not name.startswith("u_spare_")]
    check(not plain_flops, f"every plain flop swapped ({len(plain_flops)} left)")

    # Spare groups in every region, off the chains
    spare_regions = {name.split("_")[2] for name in spares}
    check(spare_regions == {"gen", "tx", "rx", "fifo", "ctrl"},
          f"spare cells in every region ({len(spares)} cells, regions {sorted(spare_regions)})")
    spare_on_chain = [name for name in spares if (name, "SI") in net_of or components[name][0].startswith("SDF")]
    check(not spare_on_chain, f"no spare cell on a chain ({len(spare_on_chain)} on)")

    on_chain = set()
    lengths = []
    mixed = []
    bad_ends = []
    for index in range(SCAN_CHAINS):
        current = next_on_chain(f"scan_in[{index}]")
        chain = []
        while current and current[0] != "PIN":
            chain.append(current[0])
            current = next_on_chain(net_of.get((current[0], "QN")))
            if len(chain) > len(scan_flops):
                break
        ended = current == ("PIN", f"scan_out[{index}]")
        check(ended, f"chain {index} runs from scan_in to scan_out")
        on_chain.update(chain)
        lengths.append(len(chain))
        domains = {clock_domain(name) for name in chain}
        if len(domains) != 1 or None in domains:
            mixed.append(index)
        if chain and "stage1" in chain[-1]:
            bad_ends.append(index)
    check(len(on_chain) == len(scan_flops), f"{len(on_chain)} of {len(scan_flops)} scan flops on chains")
    check(not mixed, f"each chain in one clock domain ({mixed} mixed)")
    check(not bad_ends, f"no chain ends on a synchronizer first stage ({bad_ends})")
    if lengths:
        print(f"check_floorplan: chain lengths {min(lengths)} to {max(lengths)}")

    # Routing layers in the flow settings
    with open("flow/config.tcl") as config:
        settings = config.read()
    layers = re.search(r"set signal_layers (\S+)", settings)
    check(layers and layers.group(1) == SIGNAL_LAYERS, f"signal routing on {SIGNAL_LAYERS}")

    print(f"check_floorplan: {'PASS' if not failures else 'FAIL'}, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
