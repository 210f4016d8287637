#!/usr/bin/env python3
"""Write design.json (release 1.1), design_1_2.json (release 1.2),
design_1_3.json (release 1.3), design_1_5.json (release 1.5) and
design_1g25.json (release 1.6, the 1.25 GHz grade) from the RTL and bench
file lists."""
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

# Release 1.2 is release 1.1's RTL with eco/clear_counters.patch applied by
# make to a copy under build/rtl_1_2 (eco/eco.mk). Its bench is the same one,
# built for revision 2 of the registers.
RELEASE_1_2_RTL = "build/rtl_1_2/rtl"
design_1_2 = json.loads(json.dumps(design))
design_1_2["files"] = [f.replace("rtl/", RELEASE_1_2_RTL + "/", 1) for f in rtl]
design_1_2["inc"] = [RELEASE_1_2_RTL]
design_1_2["bench"]["inc"] = [RELEASE_1_2_RTL]
design_1_2["bench"]["defines"] = ["LLX_REVISION=2"]

# Release 1.3 is release 1.2's RTL with lp/memory_clock_gates.patch applied
# by make to a copy under build/rtl_1_3 (lp/lp.mk). The register map is
# release 1.2's, so the bench runs at revision 2 too.
RELEASE_1_3_RTL = "build/rtl_1_3/rtl"
design_1_3 = json.loads(json.dumps(design_1_2))
design_1_3["files"] = [f.replace("rtl/", RELEASE_1_3_RTL + "/", 1) for f in rtl]
design_1_3["inc"] = [RELEASE_1_3_RTL]
design_1_3["bench"]["inc"] = [RELEASE_1_3_RTL]

# Release 1.5 is release 1.3's RTL with the patches of fixes/ applied by make
# to a copy under build/rtl_1_5 (fixes/fixes.mk).
RELEASE_1_5_RTL = "build/rtl_1_5/rtl"
design_1_5 = json.loads(json.dumps(design_1_3))
design_1_5["files"] = [f.replace("rtl/", RELEASE_1_5_RTL + "/", 1) for f in rtl]
design_1_5["inc"] = [RELEASE_1_5_RTL]
design_1_5["bench"]["inc"] = [RELEASE_1_5_RTL]

# Release 1.6 is release 1.5's RTL with a 0.8 ns core clock. The bench takes
# the core period from the first clock here.
design_1g25 = json.loads(json.dumps(design_1_5))
design_1g25["clocks"][0] = {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8}
design_1g25["flow"]["sdc"] = ["constraints/func_1g25.sdc"]

status = 0
for name, content in (("design.json", design), ("design_1_2.json", design_1_2),
                      ("design_1_3.json", design_1_3), ("design_1_5.json", design_1_5),
                      ("design_1g25.json", design_1g25)):
    text = json.dumps(content, indent=2) + "\n"
    target = root / name
    if "--check" in sys.argv:
        if not target.exists() or target.read_text() != text:
            print(f"{name} is out of date: run scripts/design_json.py")
            status = 1
        else:
            print(f"{name} is up to date")
    else:
        target.write_text(text)
        print(f"wrote {name}: {len(content['files'])} RTL files, "
              f"{len(content['bench']['files'])} bench files, {len(runs)} runs")
sys.exit(status)
