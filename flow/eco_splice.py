#!/usr/bin/env python3
"""Splice the rerouted nets into the patched DEF."""
import re
import sys


def net_entries(path, names):
    entries = {}
    current = None
    with open(path) as channel:
        in_nets = False
        for line in channel:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s+- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                if current is not None:
                    entries[current] = []
            if current is not None:
                entries[current].append(line)
    return entries


def pins(lines):
    header = "".join(lines).split("+ ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", header))


def main():
    patched, routed, net_list, output = sys.argv[1:5]
    names = set(open(net_list).read().split())
    routes = net_entries(routed, names)
    missing = names - set(routes)
    if missing:
        sys.exit(f"eco splice: no routed entry for {sorted(missing)}")
    replaced = 0
    current = None
    with open(patched) as source, open(output, "w") as target:
        in_nets = False
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets:
                match = re.match(r"\s+- (\S+)", line)
                if match:
                    current = match.group(1) if match.group(1) in names else None
                    if current is not None:
                        target.writelines(routes[current])
                        replaced += 1
                if current is not None:
                    if line.rstrip().endswith(";"):
                        current = None
                    continue
            target.write(line)
    if replaced != len(names):
        sys.exit(f"eco splice: replaced {replaced} of {len(names)} nets")
    # Check that each spliced net keeps its pins
    patched_entries = net_entries(patched, names)
    for name in names:
        if pins(patched_entries[name]) != pins(routes[name]):
            sys.exit(f"eco splice: net {name} has other pins in the routed copy")
    print(f"eco splice: {replaced} nets from {routed} into {output}")


if __name__ == "__main__":
    main()
