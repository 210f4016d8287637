#!/usr/bin/env python3
"""Compare the slacks of one layout under two sets of constraints."""
import sys

# Every slack must agree within 1 ps, ports included. Each hand-off copy is
# written for one mode and one corner, with the reference register that a
# session of that corner takes, so a port counts from the same latency.
TOLERANCE_PS = 1.0


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL: {path}:{number} does not read as name, setup, hold")
            name, setup, hold = fields
            try:
                values = tuple(None if value == "INF" else float(value) for value in (setup, hold))
            except ValueError:
                sys.exit(f"FAIL: {path}:{number} has a slack that is not a number")
            table[name] = values
    if "worst" not in table:
        sys.exit(f"FAIL: {path} has no worst slacks")
    return table


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_retime.py LABEL FLOW_TABLE HANDOFF_TABLE")
    label, flow_path, handoff_path = sys.argv[1:]
    flow = read_table(flow_path)
    handoff = read_table(handoff_path)

    # Every name must be timed alike under both
    misses = []
    largest = 0.0
    largest_port = 0.0
    for name in sorted(set(flow) | set(handoff)):
        if name not in flow or name not in handoff:
            misses.append(f"{name} is in only one table")
            continue
        for check, ours, theirs in zip(("setup", "hold"), flow[name], handoff[name]):
            if (ours is None) != (theirs is None):
                misses.append(f"{name} {check}: {ours} against {theirs}")
                continue
            if ours is None:
                continue
            difference = abs(ours - theirs)
            if name.startswith("port:"):
                largest_port = max(largest_port, difference)
            else:
                largest = max(largest, difference)
            if difference > TOLERANCE_PS:
                misses.append(f"{name} {check}: {ours:.2f} against {theirs:.2f} ps")

    flow_setup, flow_hold = flow["worst"]
    handoff_setup, handoff_hold = handoff["worst"]
    print(f"{label}: worst setup {flow_setup:.2f} / {handoff_setup:.2f} ps, "
          f"hold {flow_hold:.2f} / {handoff_hold:.2f} ps (flow / hand-off), "
          f"{len(flow) - 1} slacks compared, largest difference {largest:.2f} ps at a register, "
          f"{largest_port:.2f} ps at a port")
    for miss in misses[:10]:
        print(f"  miss: {miss}")
    if misses:
        print(f"FAIL: {label}, {len(misses)} slacks differ by more than {TOLERANCE_PS} ps")
        return 1
    print(f"PASS: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
