#!/usr/bin/env python3
"""Slack profile of a routed layout."""
import argparse
import collections
import pathlib
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("tables", help="folder of the timer's tables, profile_MODE_CORNER.tsv")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="ss tt ff")
parser.add_argument("--label", default=None, help="name of the layout in the report")
parser.add_argument("--out", required=True, help="text report to write")
args = parser.parse_args()
folder = pathlib.Path(args.tables)
modes = args.modes.split()
corners = args.corners.split()
if not modes or not corners:
    sys.exit("slack profile: no mode or no corner to report")


def fail(message):
    sys.exit(f"slack profile: FAIL: {message}")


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
REGION_ORDER = [name for name, _ in REGIONS] + ["ports", "other"]
CLASS_ORDER = ["flop to flop", "macro to flop", "flop to macro", "macro to macro", "input port",
               "output port", "clock-gate enable", "max-delay crossing"]
SETUP_BINS = [(None, -100, "< -100"), (-100, -50, "-100..-50"), (-50, -20, "-50..-20"), (-20, 0, "-20..0"),
              (0, 20, "0..20"), (20, 50, "20..50"), (50, None, ">= 50")]
HOLD_BINS = [(None, 0, "< 0"), (0, 5, "0..5"), (5, 10, "5..10"), (10, 20, "10..20"), (20, None, ">= 20")]
MACRO = re.compile(r"^(fakeram|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICG.*_ASAP7_75t_")
FIELDS = {"run": 7, "clock": 3, "setup": 9, "hold": 9, "path": 18, "totals": 11}


def region_of(pin):
    if "/" not in pin:
        return "ports"
    instance = pin.rsplit("/", 1)[0]
    for region, pattern in REGIONS:
        if re.match(pattern, instance):
            return region
    return "other"


def class_of(end):
    if end["path_delay"]:
        return "max-delay crossing"
    if CLOCK_GATE.match(end["end_master"]) and end["end_pin"].endswith("/ENA"):
        return "clock-gate enable"
    if end["start_master"] == "port":
        return "input port"
    if end["end_master"] == "port":
        return "output port"
    start = "macro" if MACRO.match(end["start_master"]) else "flop"
    finish = "macro" if MACRO.match(end["end_master"]) else "flop"
    return f"{start} to {finish}"


def bus_name(name):
    return re.sub(r"\[[0-9]+\]", "", name)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Read one session's table
def read_table(mode, corner):
    path = folder / f"profile_{mode}_{corner}.tsv"
    log = folder / f"profile_{mode}_{corner}.log"
    status = folder / f"profile_{mode}_{corner}.rc"
    if status.exists() and status.read_text().strip() != "0":
        causes = []
        if log.exists():
            causes = [line.strip() for line in log.read_text(errors="replace").splitlines()
                      if line.startswith(("FAIL", "Error", "[ERROR"))]
        fail(f"the timer session of mode {mode}, corner {corner} exited with "
             f"{status.read_text().strip() or 'no status'}, log {log}"
             + "".join(f"\n  {cause}" for cause in causes[:5]))
    if not path.exists() or path.stat().st_size == 0:
        fail(f"no table {path} from mode {mode}, corner {corner}, log {log}")
    session = {"mode": mode, "corner": corner, "clocks": {}, "setup": [], "hold": [], "paths": []}
    lines = path.read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS:
            fail(f"{where}: unknown record '{kind[:40]}'")
        if len(fields) != FIELDS[kind]:
            fail(f"{where}: {len(fields)} fields in a {kind} record, expected {FIELDS[kind]}")
        if "totals" in session:
            fail(f"{where}: a record after the totals")
        if kind != "run" and "run" not in session:
            fail(f"{where}: the table does not begin with its run record")
        if kind == "run":
            if fields[1:3] != [mode, corner]:
                fail(f"{where}: the table is of mode {fields[1]}, corner {fields[2]}")
            session["run"] = dict(zip(["def", "spef", "sdc", "parasitics"], fields[3:]))
        elif kind == "clock":
            session["clocks"][fields[1]] = number(fields[2], where)
        elif kind in ("setup", "hold"):
            session[kind].append({
                "slack": number(fields[1], where), "end_pin": fields[2], "end_master": fields[3],
                "start_pin": fields[4], "start_master": fields[5], "group": fields[6],
                "role": fields[7], "path_delay": fields[8] == "1"})
        elif kind == "path":
            values = [number(text, where) for text in fields[12:15]]
            session["paths"].append({
                "rank": int(number(fields[1], where)), "slack": number(fields[2], where),
                "end_pin": fields[3], "end_master": fields[4], "start_pin": fields[5],
                "start_master": fields[6], "group": fields[7], "path_delay": fields[8] == "1",
                "cells": int(number(fields[9], where)), "logic": int(number(fields[10], where)),
                "masters": [name for name in fields[11].split(",") if name],
                "cell_delay": values[0], "wire_delay": values[1], "launch_delay": values[2],
                "launch_latency": number(fields[15], where) if fields[15] else None,
                "capture_latency": number(fields[16], where) if fields[16] else None,
                "pessimism": number(fields[17], where) if fields[17] else None})
        elif kind == "totals":
            session["totals"] = {
                "endpoints": int(number(fields[1], where)), "setup_ends": int(number(fields[2], where)),
                "hold_ends": int(number(fields[3], where)), "paths": int(number(fields[4], where)),
                "worst_setup": number(fields[5], where),
                "worst_hold": None if fields[6] == "none" else number(fields[6], where),
                "tns": number(fields[7], where), "load_s": number(fields[8], where),
                "analysis_s": number(fields[9], where), "total_s": number(fields[10], where)}

    # Check the table against its own totals
    if "totals" not in session:
        fail(f"{path} ends before its totals, so the session did not finish; log {log}")
    totals = session["totals"]
    for kind, key in (("setup", "setup_ends"), ("hold", "hold_ends"), ("paths", "paths")):
        if len(session[kind]) != totals[key]:
            fail(f"{path} holds {len(session[kind])} {kind} records, its totals say {totals[key]}")
    if not session["setup"]:
        fail(f"mode {mode}, corner {corner} has no timed endpoint ({path})")
    worst = min(end["slack"] for end in session["setup"])
    if abs(worst - totals["worst_setup"]) > 0.01:
        fail(f"{path}: the worst setup slack of the table, {worst:.3f} ps, is not the timer's, "
             f"{totals['worst_setup']:.3f} ps")
    endpoints = worst_by_endpoint(session["setup"])
    tns = sum(min(end["slack"], 0.0) for end in endpoints)
    if abs(tns - totals["tns"]) > 0.01 + 0.001 * sum(1 for end in endpoints if end["slack"] < 0):
        fail(f"{path}: the setup TNS of the table, {tns:.3f} ps, is not the timer's, {totals['tns']:.3f} ps")
    return session


# Keep the worst path of each endpoint over the path groups
def worst_by_endpoint(ends):
    worst = {}
    for end in ends:
        kept = worst.get(end["end_pin"])
        if kept is None or end["slack"] < kept["slack"]:
            worst[end["end_pin"]] = end
    return list(worst.values())


def bin_of(slack, bins):
    for index, (low, high, _) in enumerate(bins):
        if (low is None or slack >= low) and (high is None or slack < high):
            return index
    raise ValueError(slack)


def table(lines, title, header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    numeric = [all(re.match(r"^(-?[0-9.]+|-)$", str(cell)) for cell in column) for column in zip(*body)]

    def line(row):
        return "  ".join(str(cell).rjust(width) if right else str(cell).ljust(width)
                         for cell, width, right in zip(row, widths, numeric)).rstrip()

    lines.append(title)
    lines.append(line(header))
    lines.append("  ".join("-" * width for width in widths))
    lines.extend(line(row) for row in body)
    lines.append("")


def bin_table(lines, title, ends, key, order, bins):
    counts = collections.defaultdict(lambda: [0] * len(bins))
    worst = {}
    for end in ends:
        group = key(end)
        counts[group][bin_of(end["slack"], bins)] += 1
        worst[group] = min(worst.get(group, end["slack"]), end["slack"])
    rows = []
    for group in order + sorted(set(counts) - set(order)):
        if group in counts:
            rows.append([group] + counts[group] + [sum(counts[group]), f"{worst[group]:.1f}"])
    totals = [sum(row[1 + index] for row in rows) for index in range(len(bins))]
    rows.append(["all"] + totals + [sum(totals), f"{min(worst.values()):.1f}"])
    table(lines, title, [""] + [label for _, _, label in bins] + ["endpoints", "worst ps"], rows)


def share(part, whole):
    return f"{100 * part / whole:.0f}" if whole > 0 else "-"


def vt_mix(masters):
    mix = collections.Counter()
    for master in masters:
        if MACRO.match(master):
            mix["macro"] += 1
        elif master.endswith("_ASAP7_75t_SL"):
            mix["SLVT"] += 1
        elif master.endswith("_ASAP7_75t_L"):
            mix["LVT"] += 1
        else:
            mix["other"] += 1
    return mix


def optional(value):
    return "-" if value is None else f"{value:.1f}"


# Read every session
sessions = {}
for mode in modes:
    for corner in corners:
        print(f"slack profile: reading mode {mode}, corner {corner}")
        sessions[(mode, corner)] = read_table(mode, corner)
first = sessions[(modes[0], corners[0])]["run"]
for (mode, corner), session in sessions.items():
    for key in ("def", "spef"):
        if session["run"][key] != first[key]:
            fail(f"mode {mode}, corner {corner} timed {session['run'][key]}, not {first[key]}")
sdc_files = {}
for (mode, corner), session in sessions.items():
    if sdc_files.setdefault(mode, session["run"]["sdc"]) != session["run"]["sdc"]:
        fail(f"mode {mode} was timed with two constraint files")

parasitics = first["spef"] + " (the SPEF given, at every corner)"
if not first["parasitics"].startswith("read from"):
    parasitics = first["parasitics"]
lines = [f"Slack profile of {args.label or pathlib.Path(first['def']).name}", "",
         f"Written by scripts/slack_profile.py from the timer's tables in {folder}.", ""]
table(lines, "Inputs", ["input", "file"],
      [["layout", first["def"]], ["parasitics", parasitics]]
      + [[f"{mode} constraints", sdc_files[mode] + "  (" + ", ".join(
          f"{name} {period:g} ps" for name, period in sessions[(mode, corners[0])]["clocks"].items()) + ")"]
         for mode in modes])

# Summary of each session
summary = []
profiles = {}
for (mode, corner), session in sessions.items():
    setup = worst_by_endpoint(session["setup"])
    hold = worst_by_endpoint(session["hold"])
    profiles[(mode, corner)] = (setup, hold)
    worst_hold = min((end["slack"] for end in hold), default=None)
    totals = session["totals"]
    summary.append([
        mode, corner.upper(), totals["endpoints"], len(setup),
        f"{min(end['slack'] for end in setup):.1f}",
        f"{sum(min(end['slack'], 0.0) for end in setup):.1f}",
        sum(1 for end in setup if end["slack"] < 0), optional(worst_hold),
        sum(1 for end in hold if end["slack"] < 0), f"{totals['total_s']:.0f}"])
table(lines, "Summary (ps, run time in s)",
      ["mode", "corner", "endpoints", "timed", "worst setup", "TNS", "failing", "worst hold", "hold failing",
       "run time"], summary)
lines.extend(textwrap.wrap(
    "Each endpoint counts once, with the worst of its paths over all path groups, and a bin holds "
    "the slacks from its lower edge up to its upper edge. Max-delay crossings are the paths that the "
    "timer closes on a set_max_delay bound, and take that class ahead of every other. Regions follow "
    "the instance names of endpoints and startpoints, and the top-level ports form a region of their "
    "own. Endpoints that no constrained path reaches, such as unloaded cell outputs, are untimed.", 90))
lines.append("")

# Name what falls outside the named regions
outside = collections.defaultdict(set)
for session in sessions.values():
    for end in session["setup"]:
        for pin in (end["end_pin"], end["start_pin"]):
            if "/" in pin and region_of(pin) == "other":
                outside[re.split(r"[.\[/]", pin)[0]].add(pin)
if outside:
    names = sorted(outside, key=lambda name: -len(outside[name]))
    lines.append("Region other holds the start and end pins of " + ", ".join(
        f"{name} ({len(outside[name])})" for name in names[:8]) + ".")
    lines.append("")

# Bins of each session
for mode in modes:
    for corner in corners:
        setup, hold = profiles[(mode, corner)]
        name = f"{mode} {corner.upper()}"
        bin_table(lines, f"Setup slack, {name}, by endpoint region", setup,
                  lambda end: region_of(end["end_pin"]), REGION_ORDER, SETUP_BINS)
        bin_table(lines, f"Setup slack, {name}, by startpoint region", setup,
                  lambda end: region_of(end["start_pin"]), REGION_ORDER, SETUP_BINS)
        bin_table(lines, f"Setup slack, {name}, by path class", setup, class_of, CLASS_ORDER, SETUP_BINS)
        if hold:
            bin_table(lines, f"Hold slack, {name}, by endpoint region", hold,
                      lambda end: region_of(end["end_pin"]), REGION_ORDER, HOLD_BINS)
            bin_table(lines, f"Hold slack, {name}, by path class", hold, class_of, CLASS_ORDER, HOLD_BINS)
        else:
            lines.append(f"Hold slack, {name}: no hold check")
            lines.append("")

# Worst distinct setup paths of each session
for mode in modes:
    for corner in corners:
        session = sessions[(mode, corner)]
        name = f"{mode} {corner.upper()}"
        members = collections.Counter((bus_name(end["start_pin"]), bus_name(end["end_pin"]))
                                      for end in session["setup"])
        rows = []
        names = []
        for path in session["paths"]:
            data_delay = path["cell_delay"] + path["wire_delay"]
            mix = vt_mix(path["masters"])
            skew = None
            if path["launch_latency"] is not None and path["capture_latency"] is not None:
                skew = path["capture_latency"] - path["launch_latency"]
            rows.append([
                path["rank"], f"{path['slack']:.1f}",
                members[(bus_name(path["start_pin"]), bus_name(path["end_pin"]))],
                path["cells"], path["logic"], mix["LVT"], mix["SLVT"], mix["macro"], mix["other"],
                f"{data_delay:.0f}", share(path["cell_delay"], data_delay), share(path["wire_delay"], data_delay),
                optional(skew), optional(path["pessimism"]),
                region_of(path["start_pin"]), region_of(path["end_pin"]), class_of(path)])
            names.append([path["rank"], path["start_pin"], path["end_pin"]])
        table(lines, f"Worst distinct setup paths, {name}",
              ["rank", "slack", "ends", "cells", "logic", "LVT", "SLVT", "macro", "other", "data ps", "cell %", "wire %",
               "skew", "CRPR", "from", "to", "class"], rows)
        table(lines, f"Start and end of the worst distinct setup paths, {name}",
              ["rank", "startpoint", "endpoint"], names)
lines.extend(textwrap.wrap(
    "A distinct path is a start and end pair after bit indices such as [12] are removed from both "
    "names, and ends counts the path ends that share the pair. Cells are those between startpoint and "
    "endpoint, and logic leaves out buffers and inverters. The data path runs from the launch clock "
    "pin, or from an input port, to the endpoint. Its cell delay takes the clock-to-output arc of the "
    "launch register and every arc through a cell, so the load of a wire on its driver counts as cell "
    "delay. Skew is the capture clock latency minus the launch clock latency, with CRPR apart. "
    "Max-delay crossings ignore clock latency and show no skew.", 90))

# Write the report
out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
for row in summary:
    print(f"slack profile: {row[0]} {row[1]}: worst setup {row[4]} ps, TNS {row[5]} ps, "
          f"{row[6]} failing, worst hold {row[7]} ps")
print(f"slack profile: report written to {out}")
