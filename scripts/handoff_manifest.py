#!/usr/bin/env python3
import argparse
import collections
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"handoff: {message}")


# LEF PINS
def read_pins(lef):
    pins = {}
    width = height = None
    name = None
    for line in pathlib.Path(lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "layer": None, "rect": None}
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER" and pins[name]["layer"] is None:
            pins[name]["layer"] = words[1]
        elif name and words[0] == "RECT" and pins[name]["rect"] is None:
            pins[name]["rect"] = [float(value) for value in words[1:5]]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if width is None:
        fail(f"{lef} has no SIZE")
    signals = {}
    for pin, data in pins.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = data["rect"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
        data["edge"] = min(distances, key=distances.get)
        data["x"], data["y"] = x, y
        signals[pin] = data
    return signals, width, height


# CONSTRAINTS AS SIGN-OFF APPLIED THEM
DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](?: -(min|max))? .*\[get_ports \{(\S+)\}\]")
CLOCK = re.compile(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]")
MAX_DELAY = re.compile(r"-from \[get_ports \{(\S+)\}\] (\S+)")


def read_budgets(sdc):
    text = pathlib.Path(sdc).read_text()
    clock = CLOCK.search(text)
    if not clock:
        fail(f"{sdc} creates no clock on a port")
    budgets = collections.defaultdict(dict)
    for kind, value, _, bound, port in DELAY.findall(text):
        for each in [bound] if bound else ["min", "max"]:
            budgets[port][f"{kind}_{each}"] = float(value)
    # set_max_delay continues on the next line in write_sdc's output.
    for port, value in MAX_DELAY.findall(text.replace("\\\n", " ")):
        budgets[port]["max_delay"] = float(value)
    return clock.groups(), budgets


def bus_groups(ports, all_pins):
    """Ports as get_ports patterns, whole buses as name[*]."""
    buses = collections.defaultdict(set)
    for pin in all_pins:
        buses[re.sub(r"\[\d+\]$", "", pin)].add(pin)
    chosen = collections.defaultdict(set)
    for port in ports:
        chosen[re.sub(r"\[\d+\]$", "", port)].add(port)
    patterns = []
    for bus, members in sorted(chosen.items()):
        if members == buses[bus] and len(members) > 1:
            patterns.append(f"{bus}[*]")
        else:
            patterns.extend(sorted(members, key=pin_key))
    return patterns


def pin_key(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def budgets(args):
    pins, width, height = read_pins(args.lef)
    (clock, period, clock_port), func = read_budgets(args.func_sdc)
    _, shift = read_budgets(args.shift_sdc)

    # TABLE
    kinds = {"input": "input", "output": "output"}
    rows = []
    for edge in ("north", "south", "west", "east"):
        on_edge = sorted((pin for pin in pins if pins[pin]["edge"] == edge), key=lambda pin: pins[pin]["x"])
        for order, pin in enumerate(on_edge):
            data = pins[pin]
            kind = kinds.get(data["direction"])
            if pin != clock_port and (kind is None or f"{kind}_max" not in func.get(pin, {})):
                fail(f"{pin} has no {data['direction']} budget in {args.func_sdc}")
            row = [edge, str(order), pin, data["direction"], data["layer"], f"{data['x']:.3f}", f"{data['y']:.3f}"]
            for mode in (func, shift):
                values = mode.get(pin, {})
                row += [f"{values[f'{kind}_max']:.3f}" if f"{kind}_max" in values else "",
                        f"{values[f'{kind}_min']:.3f}" if f"{kind}_min" in values else ""]
            row.append(f"{func[pin]['max_delay']:.3f}" if "max_delay" in func.get(pin, {}) else "")
            rows.append(row)
    header = ["edge", "order", "pin", "direction", "layer", "x_um", "y_um",
              "func_max_ns", "func_min_ns", "shift_max_ns", "shift_min_ns", "func_max_delay_ns"]
    with open(args.table_out, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    # SDC
    groups = collections.defaultdict(list)
    for pin, values in func.items():
        if pin not in pins:
            fail(f"{args.func_sdc} budgets {pin}, which the LEF does not have")
        kind = kinds[pins[pin]["direction"]]
        groups[(kind, values.get(f"{kind}_max"), values.get(f"{kind}_min"), values.get("max_delay"))].append(pin)
    lines = [f"# ctp_quad port budgets in mode func, {width:.2f} x {height:.2f} um",
             "# Delays count from the mean clock arrival at the partition's registers, not from the clk pin.",
             f"create_clock -name {clock} -period {float(period):.3f} [get_ports {{{clock_port}}}]", ""]
    for (kind, high, low, bound), members in sorted(groups.items(), key=lambda item: (item[0][0], -item[0][1])):
        ports = " ".join(bus_groups(members, pins))
        lines.append(f"set_{kind}_delay -clock {clock} -max {high:.3f} [get_ports {{{ports}}}]")
        lines.append(f"set_{kind}_delay -clock {clock} -min {low:.3f} [get_ports {{{ports}}}]")
        if bound is not None:
            lines.append(f"set_max_delay -ignore_clock_latency {bound:.3f} -from [get_ports {{{ports}}}]")
            lines.append(f"set_false_path -hold -from [get_ports {{{ports}}}]")
    pathlib.Path(args.sdc_out).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} pins on {len({row[0] for row in rows})} edges, {len(groups)} budget groups")


# MANIFEST
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(pathlib.Path(path).stat().st_mtime).strftime("%Y-%m-%d %H:%M")


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


def partition_cells(gds):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell("ctp_quad")
    if cell is None:
        return 0, 0
    placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell_index == cell.cell_index())
    return placed, cell.child_instances()


DESCRIPTIONS = [
    (r"ctp_top\.gds", "assembled top GDS, with the partition's own GDS in its four placements"),
    (r"ctp_quad\.gds", "partition GDS"),
    (r"ctp_quad\.lef", "partition abstract"),
    (r"ctp_quad_(slow|typ|fast)\.lib", "partition timing view, {0} corner, with sign-off's parasitics of that corner"),
    (r"(ctp_\w+)_noscan\.v", "synthesized netlist before scan insertion"),
    (r"(ctp_\w+)\.v", "final netlist with the scan chains stitched"),
    (r"ctp_\w+_(\w+_\dp\d+V_m?\d+C)\.spef", "sign-off's extraction, corner {0}"),
    (r"ctp_\w+_(func|shift)_(\w+)\.sdc", "constraints of mode {0} as sign-off applied them at corner {1}"),
    (r"ctp_quad_budgets\.sdc", "partition port budgets, mode func"),
    (r"ctp_quad_pins\.tsv", "partition pins by edge, west to east, with their budgets"),
    (r"summary\.txt", "flat timing, summary of the four sessions"),
]


def describe(path):
    for pattern, text in DESCRIPTIONS:
        match = re.fullmatch(pattern, path.name)
        if match:
            return text.format(*match.groups())
    fail(f"no description for {path}")


def manifest(args):
    handoff = pathlib.Path(args.handoff)
    finals = dict(item.split("=", 1) for item in args.final)
    synths = dict(item.split("=", 1) for item in args.synth)
    lines = ["Ozonation-CTP hand-off", "",
             f"Collected at commit {git('rev-parse', '--short', 'HEAD')}"
             + (" with uncommitted changes" if git("status", "--porcelain", "--untracked-files=no") else "")
             + f", {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}.", ""]

    # SOURCES
    lines.append("Sources")
    for level in ("ctp_quad", "ctp_top"):
        database = pathlib.Path(finals[level]) / "6_final.odb"
        odb_hash = digest(database)
        lines.append(f"  {level} final database {database} ({stamp(database)}, sha256 {odb_hash[:16]})")
        lines.append(f"  {level} synthesized netlist {synths[level]} ({stamp(synths[level])})")
        extraction = json.loads((pathlib.Path(args.extraction) / level / "report.json").read_text())
        extracted = [path for path, value in extraction["inputs"].items() if value == odb_hash]
        if not extracted:
            fail(f"sign-off's extraction of {level} did not read {database}")
        lines.append(f"  {level} extraction and constraints: signoff --only parasitics, {extraction['verdict']}, "
                     f"on {extracted[0]}")
        # The synthesized netlist must be the one that sign-off proved equal to this database.
        record = pathlib.Path(args.signoff) / level / "report.json"
        if not record.exists():
            fail(f"{level} has no sign-off run in {record.parent}, so its synthesis is unknown")
        report = json.loads(record.read_text())
        signed = set(report["inputs"].values())
        if odb_hash not in signed:
            fail(f"the sign-off run in {record.parent} did not read {database}")
        if digest(synths[level]) not in signed:
            fail(f"{synths[level]} is not the synthesis that {record.parent} compared with {database}")
        lines.append(f"  {level} sign-off run {record.parent}: SIGNOFF {report['verdict']}, "
                     "on this database and this synthesis")
    abstract = pathlib.Path(args.abstract)
    for corner in ("slow", "typ", "fast"):
        log = abstract.parent / f"{abstract.name}_{corner}.log"
        lines.append(f"  partition view, {corner}: {abstract}/ctp_quad_{corner}.lib ({stamp(abstract / f'ctp_quad_{corner}.lib')})"
                     + (f", log {log}" if log.exists() else ""))
    flat = pathlib.Path(args.flat)
    summary = (flat / "summary.txt").read_text().splitlines()
    netlists = next((line for line in summary if line.startswith("Netlists from")), "Netlists not named")
    lines.append(f"  flat timing {flat} ({stamp(flat / 'summary.txt')}): {netlists}")
    lines.append("")

    # ASSEMBLY
    # The top's GDS must hold the partition's own layout in all four placements.
    placed, children = partition_cells(handoff / "ctp_top" / "ctp_top.gds")
    _, own = partition_cells(handoff / "ctp_quad" / "ctp_quad.gds")
    if placed != 4 or children != own or own == 0:
        fail(f"ctp_top.gds places ctp_quad {placed} times with {children} instances inside, "
             f"and ctp_quad.gds has {own}")
    lines.append(f"ctp_top.gds places ctp_quad 4 times, each with the {own} instances of ctp_quad.gds.")
    lines.append("")

    # FILES
    # A flat timing session's reports and tables take one line.
    lines.append("Files")
    sessions = collections.defaultdict(list)
    for path in sorted(handoff.rglob("*")):
        if path.is_dir() or path.name == "MANIFEST":
            continue
        relative = path.relative_to(handoff)
        if path.parent.parent.name == "flat":
            sessions[str(relative.parent)].append(path.name)
            continue
        lines.append(f"  {str(relative):48s} {path.stat().st_size:>11d}  {digest(path)[:16]}  {describe(path)}")
    for session, names in sessions.items():
        lines.append(f"  {session + '/':48s} flat timing of mode and corner {pathlib.Path(session).name}: {', '.join(names)}")
    (handoff / "MANIFEST").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    budget = commands.add_parser("budgets")
    budget.add_argument("--lef", required=True)
    budget.add_argument("--func-sdc", required=True)
    budget.add_argument("--shift-sdc", required=True)
    budget.add_argument("--sdc-out", required=True)
    budget.add_argument("--table-out", required=True)
    collect = commands.add_parser("manifest")
    collect.add_argument("--handoff", required=True)
    collect.add_argument("--extraction", required=True)
    collect.add_argument("--final", action="append", required=True)
    collect.add_argument("--synth", action="append", required=True)
    collect.add_argument("--abstract", required=True)
    collect.add_argument("--flat", required=True)
    collect.add_argument("--signoff", required=True)
    args = parser.parse_args()
    if args.command == "budgets":
        budgets(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
