#!/usr/bin/env python3
"""Hold the routed ECOs and the finished layout to zero router violations and
the layout to no negative slack. Markers that detailed routing leaves are the
routed ECO's to clear, so its count is shown but judged at the ECO."""
import pathlib
import re
import sys

# usage: flow_gate.py LOG_FOLDER PENDING
log_dir = pathlib.Path(sys.argv[1])
pending_path = pathlib.Path(sys.argv[2])
print(f"flow gate: reading the stage logs in {log_dir}")

# read the figures; each must be present exactly as its stage prints it
patterns = {
    "detail_route_violations": ("detail_route.log", r"^detail route: (\d+) router violations$"),
    "eco_violations": ("eco.log", r"^eco: (\d+) router violations$"),
    "eco_shift_violations": ("eco_shift.log", r"^eco shift: (\d+) router violations$"),
    "router_violations": ("finish.log", r"^finish: (\d+) router violations$"),
    "antenna_violations": ("finish.log", r"^finish: (\d+) antenna violations$"),
    "setup_slack": ("finish.log", r"^worst slack max (-?[0-9.]+)$"),
    "hold_slack": ("finish.log", r"^worst slack min (-?[0-9.]+)$"),
}
figures = {}
texts = {}
for name, (log_name, pattern) in patterns.items():
    log_path = log_dir / log_name
    if log_name not in texts:
        if not log_path.is_file():
            sys.exit(f"flow gate: FAIL, no log at {log_path}")
        texts[log_name] = log_path.read_text()
    found = re.findall(pattern, texts[log_name], re.MULTILINE)
    if not found:
        sys.exit(f"flow gate: FAIL, {log_path} has no line for {name}")
    figures[name] = float(found[-1])
text = texts["finish.log"]
if "PSM-0040" in text and "are connected" not in text:
    sys.exit("flow gate: FAIL, the power grid check did not pass")

# read the open items; a key without a colon-separated check is the project's own
pending = set()
if pending_path.is_file():
    for line in pending_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])
print(f"flow gate: {len(pending)} open items in {pending_path}")

# judge each figure against its bar unless an open item names it
bars = {
    "detail_route_violations": ("velourite_llx:routing", None),
    "eco_violations": ("velourite_llx:routing", lambda value: value == 0),
    "eco_shift_violations": ("velourite_llx:routing", lambda value: value == 0),
    "router_violations": ("velourite_llx:routing", lambda value: value == 0),
    "antenna_violations": ("velourite_llx:antenna", lambda value: value == 0),
    "setup_slack": ("velourite_llx:slack", lambda value: value >= 0.0),
    "hold_slack": ("velourite_llx:slack", lambda value: value >= 0.0),
}
failed = 0
for name, (key, meets) in bars.items():
    value = figures[name]
    if meets is None:
        verdict = "shown"
    elif meets(value):
        verdict = "ok"
    elif key in pending:
        verdict = f"open, listed as {key}"
    else:
        verdict = "FAIL"
        failed += 1
    print(f"flow gate: {verdict:>6}  {name} = {value:g}")

if failed:
    sys.exit(f"flow gate: FAIL, {failed} figures miss their bar and are not listed")
print("flow gate: PASS")
