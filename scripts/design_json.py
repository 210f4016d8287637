#!/usr/bin/env python3
"""Write design.json from the RTL and bench file lists."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent

# package first, then every other RTL file in name order
rtl = ["rtl/llx_pkg.sv"] + sorted(
    str(p.relative_to(root)) for p in (root / "rtl").glob("*.sv") if p.name != "llx_pkg.sv")

# reference model package first, then the bench files
bench = ["model/llx_ref_pkg.sv"] + sorted(
    str(p.relative_to(root)) for p in (root / "tb").glob("*.sv"))

# plusargs are the indented lines of the run list that start with +test=
runs = [line.strip() for line in (root / "tb" / "runs.txt").read_text().splitlines()
        if line.startswith("  +test=")]

design = {
    "top": "velourite_llx",
    "files": rtl,
    "inc": ["rtl"],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.9009, "target_ns": 0.9009},
        {"port": "lnk_clk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "hst_clk", "period_ns": 2.0, "target_ns": 2.0},
        {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "lnk_rst_n", "active": "low", "sync": False},
        {"port": "hst_rst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "velourite_llx_tb",
        "files": bench,
        "inc": ["rtl"],
        "data": [],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": runs,
    },
    "spec": "doc/interface.rst",
    "model": "model/llx_ref_pkg.sv",
    "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32",
               "fakeregfile_128x64", "fakeregfile_64x64"],
    "platform": "asap7",
    "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
    "goal": {"figure": "bench_link_tx_gbytes_per_s", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

text = json.dumps(design, indent=2) + "\n"
target = root / "design.json"
if "--check" in sys.argv:
    if target.read_text() != text:
        sys.exit("design.json is out of date: run scripts/design_json.py")
    print("design.json is up to date")
else:
    target.write_text(text)
    print(f"wrote {target.name}: {len(rtl)} RTL files, {len(bench)} bench files, {len(runs)} runs")
