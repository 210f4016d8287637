#!/usr/bin/env python3
"""Power breakdown of a sign-off power run, by part, region, class and
memory group."""
import argparse
import collections
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off output folder of a run with the power check")
parser.add_argument("--label", default=None, help="name of the run in the report")
parser.add_argument("--json", default=None, help="also write the figures as JSON")
args = parser.parse_args()
run = pathlib.Path(args.run)
label = args.label or run.name


def fail(message):
    sys.exit(f"power breakdown: {message}")


# Read the figures of the power check
report_path = run / "report.json"
if not report_path.exists():
    fail(f"no {report_path}")
figures = json.loads(report_path.read_text()).get("figures", {})
parts = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
         "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
missing = [name for name in parts if name not in figures]
if missing:
    fail(f"{report_path} has no {', '.join(missing)}")

# Read each instance's power
instances_path = run / "power" / "instances.tsv"
if not instances_path.exists():
    fail(f"no {instances_path}")
rows = []
with open(instances_path) as table:
    head = table.readline().rstrip("\n").split("\t")
    if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected columns in {instances_path}: {head}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{instances_path} line {number} has {len(fields)} fields")
        name, cell = fields[:2]
        internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        rows.append((name, cell, internal, switching, leakage, total))
if not rows:
    fail(f"{instances_path} lists no instance")

# Regions by instance name
REGIONS = [
    ("gen", r"^u_gen\."),
    ("reference queues", r"^g_ref\["),
    ("tx and replay", r"^u_tx\."),
    ("rx", r"^u_rx\."),
    ("link FIFO ends", r"^u_(tx|rx)_fifo\."),
    ("host FIFO ends", r"^u_(dn|up)_fifo\."),
    ("ctrl", r"^u_(ctrl|reg_port)\."),
    ("clock network", r"^(clkbuf_|u_trunk_|u_pad_|u_shift_pad_|u_gate_|u_(core|lnk|hst)_clock_mux\.)"),
]


# Classes by cell, with each instance's leakage apart
def class_of(name, cell):
    if cell.startswith("fake"):
        return "memory clock pins"
    if re.match(r"^(DFF|SDF|DHL|DLL)", cell):
        return "flop clock pins and state"
    if cell.startswith("ICG") or re.match(r"^(clkbuf_|u_trunk_|u_pad_|u_shift_pad_)", name) \
            or re.match(r"^u_(core|lnk|hst)_clock_mux\.", name):
        return "clock gates, tree buffers and clock wire"
    return "combinational"


# Give cells without a hierarchical name the region of the flops near them
# The flat netlist names logic and repair cells by number, so each such cell
# takes the region that most named cells in its 10 um tile belong to.
def_path = run / "layout" / "final.def"
if not def_path.exists():
    fail(f"no {def_path}")
locations = {}
with open(def_path) as layout:
    units = 1000
    inside = False
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(2)) // (10 * units), int(match.group(3)) // (10 * units))
if not locations:
    fail(f"no placed components in {def_path}")
TILE_REGIONS = {"gen", "tx and replay", "rx", "link FIFO ends", "host FIFO ends", "ctrl"}
tile_votes = collections.defaultdict(collections.Counter)


def named_region(name):
    for region, pattern in REGIONS:
        if re.match(pattern, name):
            return region
    return None


for name, cell, *_ in rows:
    region = named_region(name)
    if region in TILE_REGIONS and name in locations:
        tile_votes[locations[name]][region] += 1


def region_of(name):
    region = named_region(name)
    if region:
        return region
    tile = locations.get(name)
    if tile is None:
        return "unplaced"
    votes = tile_votes.get(tile)
    if not votes:
        return "outside the named regions"
    return votes.most_common(1)[0][0]


by_region = collections.defaultdict(float)
by_class = collections.defaultdict(float)
by_region_class = collections.defaultdict(float)
macro_counts = collections.Counter()
for name, cell, internal, switching, leakage, total in rows:
    region = region_of(name)
    kind = class_of(name, cell)
    dynamic = internal + switching
    by_region[region] += total
    by_class[kind] += dynamic
    by_class["leakage"] += leakage
    by_region_class[(region, kind)] += dynamic
    if cell.startswith("fake"):
        macro_counts[cell] += 1

instances_total = sum(row[5] for row in rows)
fixed = figures["power_mw"] - instances_total

# Memory groups: clock edges and accesses from the workload's activity
activity_path = run / "activity" / "activity.tcl"
if not activity_path.exists():
    fail(f"no {activity_path}")
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for line in open(activity_path):
    match = pattern.match(line.strip())
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if "core_clk" not in activity or "lnk_clk" not in activity:
    fail(f"{activity_path} has no activity of core_clk or lnk_clk")
edges_per_s = {"core": activity["core_clk"][0] / 2, "lnk": activity["lnk_clk"][0] / 2}

GROUPS = [
    ("replay data", r"^u_tx\.u_replay\.g_bank\[\d\]\.g_part\[\d\]\.u_data\.u_macro$", [("clk", "ce_in", "core")]),
    ("replay framing", r"^u_tx\.u_replay\.g_bank\[\d\]\.u_framing\.u_macro$", [("clk", "ce_in", "core")]),
    ("tag table", r"^u_rx\.u_tag_table\.g_bank\[\d\]\.u_entry\.u_macro$", [("clk", "ce_in", "core")]),
    ("byte counts", r"^u_rx\.u_tag_table\.g_bank\[\d\]\.u_count\.u_macro$", [("clk", "ce_in", "core")]),
    ("reference queues", r"^g_ref\[\d\]\.u_ref\.u_macro$", [("wclk", "wen_in", "core"), ("rclk", "ren_in", "core")]),
    ("transmit FIFO", r"^u_tx_fifo\.g_slice\[\d\]\.u_ram\.u_macro$", [("wclk", "wen_in", "core"), ("rclk", "ren_in", "lnk")]),
    ("receive FIFO", r"^u_rx_fifo\.g_slice\[\d\]\.u_ram\.u_macro$", [("wclk", "wen_in", "lnk"), ("rclk", "ren_in", "core")]),
]
# Each rising and each falling edge at a macro clock pin draws this energy in
# the kit's macro Liberty, whether the port is enabled or not
PIN_ENERGY_J = 1.345e-12
memory_rows = []
for group, name_pattern, ports in GROUPS:
    members = [row for row in rows if row[1].startswith("fake") and re.match(name_pattern, row[0])]
    if not members:
        fail(f"no macro of group {group}")
    for clock_pin, enable_pin, domain in ports:
        edge_shares = []
        access_shares = []
        for row in members:
            clock_key = f"{row[0]}.{clock_pin}"
            enable_key = f"{row[0]}.{enable_pin}"
            if clock_key not in activity or enable_key not in activity:
                fail(f"no activity of {clock_key} or {enable_key}")
            edge_shares.append(activity[clock_key][0] / 2 / edges_per_s[domain])
            access_shares.append(activity[enable_key][1])
        edges = sum(edge_shares) / len(members)
        access = sum(access_shares) / len(members)
        now = len(members) * edges * edges_per_s[domain] * 2 * PIN_ENERGY_J * 1e3
        gated = len(members) * access * edges_per_s[domain] * 2 * PIN_ENERGY_J * 1e3
        memory_rows.append((group, len(members), clock_pin, domain, edges, access, now, gated))


# Write the report
def table(title, header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    print(title)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    for line in body:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))
    print()


print(f"Generated by scripts/power_breakdown.py from sign-off's power check of {label}")
print(f"Workload {figures.get('workload_ns', 0):.0f} ns at the typical corner\n")
table("Parts (sign-off figures, mW)", ["part", "mW"],
      [[name[:-3], f"{figures[name]:.2f}"] for name in parts])
table("Regions (instance totals, mW)", ["region", "mW", "share %"],
      [[region, f"{value:.2f}", f"{100 * value / figures['power_mw']:.1f}"]
       for region, value in sorted(by_region.items(), key=lambda item: -item[1])]
      + [["memory power of the specification (fixed)", f"{fixed:.2f}",
          f"{100 * fixed / figures['power_mw']:.1f}"]])
table("Classes (dynamic power by cell kind, leakage apart, mW)", ["class", "mW", "share %"],
      [[kind, f"{value:.2f}", f"{100 * value / figures['power_mw']:.1f}"]
       for kind, value in sorted(by_class.items(), key=lambda item: -item[1])]
      + [["memory power of the specification (fixed)", f"{fixed:.2f}",
          f"{100 * fixed / figures['power_mw']:.1f}"]])
regions = sorted(by_region, key=lambda region: -by_region[region])
kinds = ["memory clock pins", "flop clock pins and state", "clock gates, tree buffers and clock wire", "combinational"]
table("Regions by class (dynamic, mW)", ["region"] + kinds,
      [[region] + [f"{by_region_class[(region, kind)]:.2f}" for kind in kinds] for region in regions])
table("Memory clock pins (edges and accesses as shares of the clock's cycles; "
      "pin power at 1.345 pJ an edge, now and if clocked only on accesses)",
      ["group", "macros", "pin", "clock", "edges %", "accesses %", "pins mW", "by access mW"],
      [[group, count, pin, domain, f"{100 * edges:.1f}", f"{100 * access:.1f}", f"{now:.2f}", f"{gated:.2f}"]
       for group, count, pin, domain, edges, access, now, gated in memory_rows]
      + [["all", sum(row[1] for row in memory_rows), "", "", "", "",
          f"{sum(row[6] for row in memory_rows):.2f}", f"{sum(row[7] for row in memory_rows):.2f}"]])

if args.json:
    pathlib.Path(args.json).write_text(json.dumps({
        "label": label,
        "parts": {name: figures[name] for name in parts},
        "regions": by_region, "classes": by_class, "fixed_memory_mw": fixed,
        "memory_pins": [dict(zip(["group", "macros", "pin", "clock", "edge_share", "access_share",
                                  "pins_mw", "by_access_mw"], row)) for row in memory_rows],
    }, indent=2) + "\n")
