#!/usr/bin/env python3
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = ["+test=workload", "+test=ring", "+test=wrap", "+test=readout", "+test=backpressure",
        "+test=regreset", "+test=align", "+test=resets +seed=1", "+test=resets +seed=2",
        "+test=axi", "+test=random +seed=1", "+test=random +seed=2"]


def listed(folder, first=None):
    files = sorted(str(p.relative_to(ROOT)) for p in (ROOT / folder).glob("*.sv"))
    if first:
        files.remove(first)
        files.insert(0, first)
    return files


common = listed("rtl/common", "rtl/common/ctp_pkg.sv")
quad = listed("rtl/quad")
top = listed("rtl/top")
bench_files = ["model/ctp_model.sv", "tb/ctp_tb_pkg.sv", "tb/ctp_top_tb.sv"]
sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"

designs = {
    "ctp_top": {
        "top": "ctp_top",
        "files": common + quad + top,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "ctp_top_tb", "files": bench_files, "inc": [], "data": [],
                  "seconds": 40, "plusargs": RUNS},
        "spec": "doc/plan.rst",
        "model": "model/ctp_model.sv",
        "macros": [sram, "ctp_quad"],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/ctp_top/config.mk", "sdc": ["constraints/ctp_top.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    },
    "ctp_quad": {
        "top": "ctp_quad",
        "files": common + quad,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": {"top": "ctp_top_tb", "files": top + bench_files, "inc": [], "data": [],
                  "seconds": 40, "plusargs": RUNS, "instance": "dut.u_quad0"},
        "spec": "doc/plan.rst",
        "model": "model/ctp_model.sv",
        "macros": [sram],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/ctp_quad/config.mk", "sdc": ["constraints/ctp_quad.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    },
}

# Releases 1.1 to 1.3 build from the patched copies of the sources that make writes under build/.
# Their runs keep their names: readout also sends the bursts, backpressure holds the delayed
# requests, and in release 1.3 align also presents hits that straddle the unaligned time base.
RELEASES = ["1.1", "1.2", "1.3"]


def release(design, number):
    source = f"build/release-{number}/src/"
    copy = json.loads(json.dumps(design))
    copy["files"] = [source + path for path in design["files"]]
    copy["bench"]["files"] = [source + path for path in design["bench"]["files"]]
    copy["model"] = source + design["model"]
    return copy


outputs = {f"{name}.json": design for name, design in designs.items()}
for number in RELEASES:
    outputs.update({f"release-{number}/{name}.json": release(design, number) for name, design in designs.items()})

check = "--check" in sys.argv
stale = []
for name, design in outputs.items():
    path = ROOT / "designs" / name
    text = json.dumps(design, indent=2) + "\n"
    if check:
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
    else:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
if stale:
    print("out of date, run scripts/design_json.py:", " ".join(stale))
    sys.exit(1)
