#!/usr/bin/env python3
"""Hold the routed layout to zero router violations and no negative slack."""
import pathlib
import re
import sys

# usage: flow_gate.py FINISH_LOG PENDING
log_path = pathlib.Path(sys.argv[1])
pending_path = pathlib.Path(sys.argv[2])
print(f"flow gate: reading {log_path}")
if not log_path.is_file():
    sys.exit(f"flow gate: FAIL, no log at {log_path}")
text = log_path.read_text()

# read the figures; each must be present exactly as the finish stage prints it
patterns = {
    "router_violations": r"^finish: (\d+) router violations$",
    "antenna_violations": r"^finish: (\d+) antenna violations$",
    "setup_slack": r"^worst slack max (-?[0-9.]+)$",
    "hold_slack": r"^worst slack min (-?[0-9.]+)$",
}
figures = {}
for name, pattern in patterns.items():
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        sys.exit(f"flow gate: FAIL, the log has no line for {name}")
    figures[name] = float(found[-1])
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
    "router_violations": ("velourite_llx:routing", lambda value: value == 0),
    "antenna_violations": ("velourite_llx:antenna", lambda value: value == 0),
    "setup_slack": ("velourite_llx:slack", lambda value: value >= 0.0),
    "hold_slack": ("velourite_llx:slack", lambda value: value >= 0.0),
}
failed = 0
for name, (key, meets) in bars.items():
    value = figures[name]
    if meets(value):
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
