#!/usr/bin/env python3
"""Cell models for netlist simulation."""

import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL_PATTERN = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S", re.MULTILINE)
BLOCK_PATTERN = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end(module|primitive)\b", re.MULTILINE | re.DOTALL)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py NETLIST OUTPUT")
    netlist_path, output_path = sys.argv[1:]
    kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")

    # Collect the cells that the netlist uses
    with open(netlist_path) as netlist:
        used = sorted(set(CELL_PATTERN.findall(netlist.read())))
    if not used:
        sys.exit(f"FAIL: no kit cell in {netlist_path}")
    print(f"cell models: {len(used)} cells used in {netlist_path}")

    # Read the kit's RVT models, each primitive once
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        with open(os.path.join(kit_dir, name)) as source:
            for block in BLOCK_PATTERN.finditer(source.read()):
                kind, block_name = block.group(1), block.group(2)
                if kind == "primitive":
                    primitives.setdefault(block_name, block.group(0))
                elif block_name.endswith("_ASAP7_75t_R"):
                    modules[block_name[: -len("_ASAP7_75t_R")]] = block.group(0)

    # Rename each model to the flavor in use
    # The kit ships RVT models only; LVT and SLVT cells have the same logic.
    parts = ["// ASAP7 cell models renamed from the kit's RVT views", "`timescale 1ns/1ps", ""]
    parts.extend(primitives.values())
    missing = []
    for base, flavor in used:
        name = f"{base}_ASAP7_75t_{flavor}"
        if base in modules:
            parts.append(modules[base].replace(f"{base}_ASAP7_75t_R", name, 1))
        elif PHYSICAL_ONLY.match(base):
            parts.append(f"module {name} ();\nendmodule")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"FAIL: no kit model for {' '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
    with open(output_path, "w") as output:
        output.write("\n\n".join(parts) + "\n")
    print(f"cell models: written to {output_path}")


if __name__ == "__main__":
    main()
