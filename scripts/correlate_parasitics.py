import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque

import numpy

SOURCES = ["placement", "global_route", "routed", "final"]
SOURCE_TITLES = {
    "placement": "placement estimate",
    "global_route": "global route estimate",
    "routed": "routed length x layer RC",
    "final": "flow extraction (6_final.spef)",
}
CLASSES = ["signal < 100 um", "signal 100-500 um", "signal > 500 um", "clock", "all"]
WORST_ENDPOINTS = 100
MIN_MATCHED = 0.99
MIN_LAYER_SHARE = 0.005


def fail(message):
    print(f"correlate_parasitics: fail, {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# SPEF
def unit_scale(words, units):
    value = float(words[1])
    unit = words[2].upper()
    if unit not in units:
        fail(f"unit {unit} is not one of {sorted(units)}")
    return value * units[unit]


def parse_spef(path, pin_caps):
    """Capacitance (fF), resistance sum (ohm) and worst Elmore delay (ps) of every net."""
    cap_scale = 1.0
    res_scale = 1.0
    names = {}
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = None
    net = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head.startswith("*"):
                if head == "*C_UNIT":
                    cap_scale = unit_scale(words, {"FF": 1.0, "PF": 1e3})
                elif head == "*R_UNIT":
                    res_scale = unit_scale(words, {"OHM": 1.0, "KOHM": 1e3})
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    net = {"name": clean(names.get(words[1], words[1])),
                           "total": float(words[2]) * cap_scale,
                           "driver": None, "loads": {}, "caps": defaultdict(float), "res": []}
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    nets[net["name"]] = finish_net(net)
                    net = None
                    section = None
                elif head in ("*I", "*P") and section == "*CONN":
                    node = words[1]
                    direction = words[2]
                    driving = (head == "*I" and direction == "O") or (head == "*P" and direction == "I")
                    if driving:
                        net["driver"] = node
                    elif head == "*I":
                        cell = words[words.index("*D") + 1] if "*D" in words else None
                        pin = node.rsplit(":", 1)[-1]
                        net["loads"][node] = pin_caps.get((cell, pin), 0.0)
                    else:
                        net["loads"][node] = 0.0
                elif section == "map" and len(words) == 2 and head[1:].isdigit():
                    names[head] = words[1]
                else:
                    section = None
                continue
            if section == "map":
                continue
            if section == "*CAP":
                net["caps"][words[1]] += float(words[-1]) * cap_scale
            elif section == "*RES":
                net["res"].append((words[1], words[2], float(words[3]) * res_scale))
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def finish_net(net):
    resistance = sum(value for _, _, value in net["res"])
    return (net["total"], resistance, elmore(net))


def elmore(net):
    if net["driver"] is None or not net["res"]:
        return 0.0
    links = defaultdict(list)
    for first, second, value in net["res"]:
        links[first].append((second, value))
        links[second].append((first, value))
    if net["driver"] not in links:
        return 0.0
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    queue = deque(order)
    while queue:
        node = queue.popleft()
        for neighbour, value in links[node]:
            if neighbour not in parent:
                parent[neighbour] = (node, value)
                order.append(neighbour)
                queue.append(neighbour)
    downstream = {node: net["caps"].get(node, 0.0) + net["loads"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node] * 1e-3
    loads = [delay[node] for node in net["loads"] if node in delay]
    return max(loads) if loads else 0.0


# SESSION FILES
def read_lengths(path, tool):
    lengths = {}
    layers = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "tool":
                layers = [word[:-3] for word in words[5:]]
            elif words[0] == f"{tool}:":
                lengths[clean(words[1])] = {
                    "total": float(words[2]), "pins": int(words[3]), "vias": int(words[4]),
                    "layers": [float(word) for word in words[5:]]}
    if layers is None or not lengths:
        fail(f"{path} holds no {tool} lengths")
    return layers, lengths


def read_pin_caps(path):
    caps = {}
    with open(path) as handle:
        for line in handle:
            cell, pin, value = line.split()
            caps[(cell, pin)] = float(value) * 1e3
    if not caps:
        fail(f"{path} holds no pin capacitances")
    return caps


def read_slacks(path):
    slacks = defaultdict(dict)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            corner, delay, endpoint, value = line.split()
            slacks[f"{corner} {delay}"][endpoint] = float(value)
    return slacks


# LAYER RC OF THE FLOW
def read_layer_rc(path):
    rc = {"layers": {}, "vias": {}, "signal": None, "clock": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            flags = set()
            position = 1
            while position < len(words):
                if words[position] in ("-signal", "-clock", "-data"):
                    flags.add(words[position])
                    position += 1
                else:
                    options[words[position]] = words[position + 1]
                    position += 2
            resistance = float(options.get("-resistance", "nan")) * 1e3
            capacitance = float(options.get("-capacitance", "nan")) * 1e3
            if "-via" in options:
                rc["vias"][options["-via"]] = resistance
            elif "-layer" in options:
                rc["layers"][options["-layer"]] = (resistance, capacitance)
            elif "-signal" in flags:
                rc["signal"] = (resistance, capacitance)
            elif "-clock" in flags:
                rc["clock"] = (resistance, capacitance)
    if not rc["layers"] or rc["signal"] is None or rc["clock"] is None:
        fail(f"{path} sets no layer, signal or clock RC")
    return rc


# COMPARISON OF ONE LEVEL
def net_class(name, length, clocks):
    if name in clocks:
        return "clock"
    if length < 100:
        return "signal < 100 um"
    if length <= 500:
        return "signal 100-500 um"
    return "signal > 500 um"


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else None


def spread(values):
    if not values:
        return [None, None, None]
    return [float(value) for value in numpy.percentile(values, [10, 50, 90])]


def compare(args):
    session = args.session
    pin_caps = read_pin_caps(f"{session}/pin_caps.txt")
    with open(f"{session}/clock_nets.txt") as handle:
        clocks = {clean(line.strip()) for line in handle if line.strip()}
    layers, routed = read_lengths(f"{session}/routed_length.txt", "drt")
    _, global_lengths = read_lengths(f"{session}/global_length.txt", "grt")
    rc = read_layer_rc(args.rc)

    spefs = {
        "placement": f"{session}/placement_slow.spef",
        "global_route": f"{session}/global_route_slow.spef",
        "final": args.final,
        "signoff": args.signoff,
    }
    parasitics = {source: parse_spef(path, pin_caps) for source, path in spefs.items()}

    reference = parasitics["signoff"]
    names = [name for name in reference if name in routed and routed[name]["total"] > 0]
    matched = len(names) / max(len(routed), 1)
    for source in ("placement", "global_route", "final"):
        missing = [name for name in names if name not in parasitics[source]]
        if len(missing) > (1 - MIN_MATCHED) * len(names):
            fail(f"{len(missing)} of {len(names)} extracted nets have no match in the {source} parasitics")
    if matched < MIN_MATCHED:
        fail(f"only {len(names)} of {len(routed)} routed nets match a net of {args.signoff}")

    # Routed length at the flow's own layer RC
    layer_rc = [rc["layers"].get(layer, (0.0, 0.0)) for layer in layers]
    via_resistance = rc["vias"].get("Via1", 0.0)
    routed_rc = {}
    for name in names:
        entry = routed[name]
        capacitance = sum(length * c for length, (_, c) in zip(entry["layers"], layer_rc))
        resistance = sum(length * r for length, (r, _) in zip(entry["layers"], layer_rc))
        routed_rc[name] = (capacitance, resistance + entry["vias"] * via_resistance, None)
    parasitics["routed"] = routed_rc

    # TABLES BY NET CLASS
    sums = {cls: {source: [0.0, 0.0, 0.0, 0.0, 0.0, 0.0] for source in SOURCES} for cls in CLASSES}
    per_net = {cls: {source: {"cap": [], "delay": []} for source in SOURCES} for cls in CLASSES}
    counts = defaultdict(int)
    for name in names:
        cls = net_class(name, routed[name]["total"], clocks)
        base_cap, base_res, base_delay = reference[name]
        for group in (cls, "all"):
            counts[group] += 1
            for source in SOURCES:
                value = parasitics[source].get(name)
                if value is None:
                    continue
                cap, res, delay = value
                total = sums[group][source]
                total[0] += cap
                total[1] += base_cap
                total[2] += res
                total[3] += base_res
                if delay is not None and base_delay > 0:
                    total[4] += delay
                    total[5] += base_delay
                    per_net[group][source]["delay"].append(delay / base_delay)
                if base_cap > 0:
                    per_net[group][source]["cap"].append(cap / base_cap)
    classes = {}
    for cls in CLASSES:
        classes[cls] = {"nets": counts[cls], "sources": {}}
        for source in SOURCES:
            total = sums[cls][source]
            classes[cls]["sources"][source] = {
                "cap": ratio(total[0], total[1]), "res": ratio(total[2], total[3]),
                "delay": ratio(total[4], total[5]), "delay_sums": [total[4], total[5]],
                "cap_spread": spread(per_net[cls][source]["cap"]),
                "delay_spread": spread(per_net[cls][source]["delay"])}

    # LAYER FITS
    # Extracted capacitance and resistance of the signal nets against their routed length on each
    # layer, with the pin count and via count for what the lengths miss.
    signal = [name for name in names if name not in clocks]
    shares = numpy.sum([routed[name]["layers"] for name in signal], axis=0)
    used = [index for index, total in enumerate(shares) if total > MIN_LAYER_SHARE * shares.sum()]
    lengths = numpy.array([[routed[name]["layers"][index] for index in used] for name in signal])
    pins = numpy.array([[routed[name]["pins"]] for name in signal], dtype=float)
    vias = numpy.array([[routed[name]["vias"]] for name in signal], dtype=float)
    cap_matrix = numpy.hstack([lengths, pins])
    res_matrix = numpy.hstack([lengths, vias])
    cap_target = numpy.array([reference[name][0] for name in signal])
    res_target = numpy.array([reference[name][1] for name in signal])
    cap_fit = numpy.linalg.lstsq(cap_matrix, cap_target, rcond=None)[0]
    res_fit = numpy.linalg.lstsq(res_matrix, res_target, rcond=None)[0]
    global_shares = numpy.sum([global_lengths[name]["layers"] for name in signal if name in global_lengths], axis=0)
    layer_table = []
    for position, index in enumerate(used):
        flow_r, flow_c = layer_rc[index]
        layer_table.append({
            "layer": layers[index], "routed_mm": shares[index] / 1e3, "global_mm": global_shares[index] / 1e3,
            "flow_c": flow_c, "fit_c": float(cap_fit[position]),
            "flow_r": flow_r, "fit_r": float(res_fit[position])})
    fit = {
        "layers": [layers[index] for index in used],
        "cap_normal": (cap_matrix.T @ cap_matrix).tolist(), "cap_rhs": (cap_matrix.T @ cap_target).tolist(),
        "res_normal": (res_matrix.T @ res_matrix).tolist(), "res_rhs": (res_matrix.T @ res_target).tolist(),
        "pin_cap": float(cap_fit[-1]), "via_res": float(res_fit[-1]),
        "cap_residual": spread(list((cap_matrix @ cap_fit) / numpy.maximum(cap_target, 1e-9))),
        "res_residual": spread(list((res_matrix @ res_fit) / numpy.maximum(res_target, 1e-9))),
    }

    # Lengths behind each estimate: the Steiner length from the placement estimate's capacitance
    # and the global route's length by layer
    estimate_lengths = {}
    for kind, (wire_res, wire_cap) in (("signal", rc["signal"]), ("clock", rc["clock"])):
        group = [name for name in names if (name in clocks) == (kind == "clock")]
        steiner = sum(parasitics["placement"][name][0] for name in group if name in parasitics["placement"]) / wire_cap
        global_total = sum(global_lengths[name]["total"] for name in group if name in global_lengths)
        estimate_lengths[kind] = {
            "routed_um": sum(routed[name]["total"] for name in group), "steiner_um": steiner,
            "global_um": global_total, "global_layers": [
                sum(global_lengths[name]["layers"][index] for name in group if name in global_lengths)
                for index in used],
            "global_vias": sum(global_lengths[name]["vias"] for name in group if name in global_lengths),
            "routed_vias": sum(routed[name]["vias"] for name in group),
            "routed_layers": [sum(routed[name]["layers"][index] for name in group) for index in used],
            "signoff_cap": sum(reference[name][0] for name in group),
            "signoff_res": sum(reference[name][1] for name in group),
            "pins": sum(routed[name]["pins"] for name in group)}

    # SLACK AT THE WORST ENDPOINTS
    slack_sources = ["placement", "global_route", "final", "signoff"]
    slacks = {source: read_slacks(f"{session}/slack_{source}.txt") for source in slack_sources}
    slack_table = {}
    for check in ("slow max", "slow min", "fast min"):
        base = slacks["signoff"][check]
        if not base:
            fail(f"no {check} endpoints in the sign-off extraction's slacks")
        worst = sorted(base, key=base.get)[:WORST_ENDPOINTS]
        entry = {"endpoints": len(worst), "worst": worst[0], "sources": {}}
        for source in slack_sources:
            values = slacks[source][check]
            differences = [values[point] - base[point] for point in worst if point in values]
            entry["sources"][source] = {
                "wns": min(values.values()) if values else None,
                "mean": float(numpy.mean(differences)) if differences else None,
                "min": min(differences) if differences else None,
                "max": max(differences) if differences else None,
                "p95": float(numpy.percentile(differences, 95)) if differences else None,
                "at_worst": values.get(worst[0])}
        slack_table[check] = entry

    result = {"level": args.level, "nets": len(names), "routed_nets": len(routed), "classes": classes,
              "layers": layer_table, "fit": fit, "estimate_lengths": estimate_lengths, "slack": slack_table,
              "rc": args.rc, "signoff": args.signoff}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    text = format_level(result)
    with open(re.sub(r"\.json$", "", args.out) + ".txt", "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"correlate_parasitics: done, {args.level}, {len(names)} nets")


def show(value, style="{:.3f}"):
    return "-" if value is None or (isinstance(value, float) and math.isnan(value)) else style.format(value)


def format_level(result):
    lines = [f"{result['level']}: {result['nets']} of {result['routed_nets']} routed nets matched, "
             f"ratios are source / slow extraction ({result['signoff']})", ""]
    lines.append(f"{'class':18} {'nets':>6} {'source':32} {'C':>6} {'R':>6} {'delay':>6}"
                 f" {'C p10/p50/p90':>17} {'delay p10/p50/p90':>17}")
    for cls in CLASSES:
        entry = result["classes"][cls]
        for source in SOURCES:
            values = entry["sources"][source]
            cap_spread = "/".join(show(value, "{:.2f}") for value in values["cap_spread"])
            delay_spread = "/".join(show(value, "{:.2f}") for value in values["delay_spread"])
            lines.append(f"{cls:18} {entry['nets']:6d} {SOURCE_TITLES[source]:32} {show(values['cap']):>6}"
                         f" {show(values['res']):>6} {show(values['delay']):>6} {cap_spread:>17} {delay_spread:>17}")
    lines.append("")
    lines.append("Signal nets by layer: flow layer RC against the fit to the slow extraction")
    lines.append(f"{'layer':10} {'routed mm':>10} {'global mm':>10} {'C flow':>8} {'C fit':>8} {'ratio':>6}"
                 f" {'R flow':>8} {'R fit':>8} {'ratio':>6}   (fF/um, ohm/um)")
    for entry in result["layers"]:
        lines.append(f"{entry['layer']:10} {entry['routed_mm']:10.1f} {entry['global_mm']:10.1f}"
                     f" {entry['flow_c']:8.4f} {entry['fit_c']:8.4f} {show(ratio(entry['fit_c'], entry['flow_c']), '{:.2f}'):>6}"
                     f" {entry['flow_r']:8.3f} {entry['fit_r']:8.3f} {show(ratio(entry['fit_r'], entry['flow_r']), '{:.2f}'):>6}")
    fit = result["fit"]
    lines.append(f"per pin {fit['pin_cap']:.3f} fF, per via {fit['via_res']:.2f} ohm; fit / extraction p10/p50/p90:"
                 f" C {'/'.join(show(value, '{:.2f}') for value in fit['cap_residual'])},"
                 f" R {'/'.join(show(value, '{:.2f}') for value in fit['res_residual'])}")
    lines.append("")
    lines.append("Wire length behind each estimate (mm)")
    for kind, entry in result["estimate_lengths"].items():
        lines.append(f"{kind:7} routed {entry['routed_um'] / 1e3:9.1f}  Steiner {entry['steiner_um'] / 1e3:9.1f}"
                     f"  global route {entry['global_um'] / 1e3:9.1f}  vias routed {entry['routed_vias']}"
                     f" global {entry['global_vias']}")
    lines.append("")
    lines.append(f"Slack against the slow extraction at its {WORST_ENDPOINTS} worst endpoints (ns)")
    lines.append(f"{'check':9} {'source':14} {'WNS':>7} {'at worst':>8} {'mean':>7} {'min':>7} {'p95':>7} {'max':>7}")
    for check, entry in result["slack"].items():
        for source, values in entry["sources"].items():
            lines.append(f"{check:9} {source:14} {show(values['wns']):>7} {show(values['at_worst']):>8}"
                         f" {show(values['mean'], '{:+.3f}'):>7} {show(values['min'], '{:+.3f}'):>7}"
                         f" {show(values['p95'], '{:+.3f}'):>7} {show(values['max'], '{:+.3f}'):>7}")
    return "\n".join(lines) + "\n"


# PROPOSED LAYER RC
def propose(args):
    tables = [load_table(path) for path in args.table]
    rc = read_layer_rc(args.rc)
    layers = tables[0]["fit"]["layers"]
    for table in tables:
        if table["fit"]["layers"] != layers:
            layers = sorted(set(layers) & set(table["fit"]["layers"]), key=layers.index)

    # Pooled fits over both levels, on the layers that both route
    def pooled(kind):
        size = len(layers) + 1
        normal = numpy.zeros((size, size))
        rhs = numpy.zeros(size)
        for table in tables:
            names = table["fit"]["layers"]
            keep = [names.index(layer) for layer in layers] + [len(names)]
            matrix = numpy.array(table["fit"][f"{kind}_normal"])
            normal += matrix[numpy.ix_(keep, keep)]
            rhs += numpy.array(table["fit"][f"{kind}_rhs"])[keep]
        return numpy.linalg.solve(normal, rhs)

    cap_fit = pooled("cap")
    res_fit = pooled("res")
    layer_cap = dict(zip(layers, cap_fit[:-1]))
    layer_res = dict(zip(layers, res_fit[:-1]))
    via_res = res_fit[-1]

    # Global route: its capacitance takes one factor over the layers, so that its estimate of the
    # signal nets matches the extraction in total. Its resistance takes the routed length and via
    # count over its own.
    signoff_cap = global_cap = 0.0
    lengths = defaultdict(float)
    for table in tables:
        names = table["fit"]["layers"]
        entry = table["estimate_lengths"]["signal"]
        for layer in layers:
            global_cap += layer_cap[layer] * entry["global_layers"][names.index(layer)]
        signoff_cap += entry["signoff_cap"]
        for key in ("routed_um", "global_um", "routed_vias", "global_vias"):
            lengths[key] += entry[key]
    cap_factor = signoff_cap / global_cap
    length_factor = lengths["routed_um"] / lengths["global_um"]
    via_factor = lengths["routed_vias"] / lengths["global_vias"]

    # Placement: the Steiner length at one RC for signal nets and one for clock nets, the routed
    # wire's resistance without its vias over the Steiner length
    wire = {}
    for kind in ("signal", "clock"):
        steiner = cap = res = 0.0
        for table in tables:
            names = table["fit"]["layers"]
            entry = table["estimate_lengths"][kind]
            steiner += entry["steiner_um"]
            cap += entry["signoff_cap"]
            res += sum(layer_res[layer] * entry["routed_layers"][names.index(layer)] for layer in layers)
        wire[kind] = [res / steiner, cap / steiner]

    # The estimate puts one via at each pin and none along the wire, so its wire delay falls short
    # on the routed vias. With the tables of a first proposal, each wire resistance is scaled by
    # the extraction's wire delay over the estimate's on the nets over 100 um and the clock nets.
    if args.check:
        checks = [load_table(path) for path in args.check]
        for kind, groups in (("signal", ["signal 100-500 um", "signal > 500 um"]), ("clock", ["clock"])):
            estimate = sum(check["classes"][group]["sources"]["placement"]["delay_sums"][0]
                           for check in checks for group in groups)
            extracted = sum(check["classes"][group]["sources"]["placement"]["delay_sums"][1]
                            for check in checks for group in groups)
            first = read_layer_rc(checks[0]["rc"])[kind][0]
            wire[kind][0] = first * extracted / estimate

    lines = []
    for layer in rc["layers"]:
        flow_r, flow_c = rc["layers"][layer]
        if layer in layer_cap:
            resistance = layer_res[layer] * length_factor
            capacitance = layer_cap[layer] * cap_factor
        else:
            resistance, capacitance = flow_r, flow_c
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance / 1e3:.5E} -capacitance {capacitance / 1e3:.5E}")
    for kind in ("signal", "clock"):
        resistance, capacitance = wire[kind]
        lines.append(f"set_wire_rc -{kind} -resistance {resistance / 1e3:.5E} -capacitance {capacitance / 1e3:.5E}")
    lines.append("")
    for via, flow_r in rc["vias"].items():
        resistance = via_res * via_factor if via.startswith("Via") else flow_r
        lines.append(f"set_layer_rc -via {via} -resistance {resistance / 1e3:.5E}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"fit: via {via_res:.2f} ohm; global route factors: capacitance {cap_factor:.3f},"
          f" length {length_factor:.3f}, vias {via_factor:.3f}")
    print(f"correlate_parasitics: done, proposal in {args.out}")


# BEFORE AND AFTER
def rc_label(path):
    stem = re.sub(r"\.tcl$", "", path.rsplit("/", 1)[-1])
    return "flow" if stem == "setRC" else stem.replace("setRC_", "")


def summary(args):
    tables = [load_table(path) for path in args.table]
    lines = [f"{'level':9} {'layer RC':10} {'class':18} {'source':32} {'C':>6} {'R':>6} {'delay':>6}"]
    for table in tables:
        label = rc_label(table["rc"])
        for cls in CLASSES:
            for source in ("placement", "global_route"):
                values = table["classes"][cls]["sources"][source]
                lines.append(f"{table['level']:9} {label:10} {cls:18} {SOURCE_TITLES[source]:32}"
                             f" {show(values['cap']):>6} {show(values['res']):>6} {show(values['delay']):>6}")
    lines.append("")
    lines.append(f"{'level':9} {'layer RC':10} {'check':9} {'source':14} {'WNS':>7} {'mean':>7} {'p95':>7} {'max':>7}")
    for table in tables:
        label = rc_label(table["rc"])
        for check, entry in table["slack"].items():
            for source in ("placement", "global_route", "signoff"):
                values = entry["sources"][source]
                lines.append(f"{table['level']:9} {label:10} {check:9} {source:14} {show(values['wns']):>7}"
                             f" {show(values['mean'], '{:+.3f}'):>7} {show(values['p95'], '{:+.3f}'):>7}"
                             f" {show(values['max'], '{:+.3f}'):>7}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"correlate_parasitics: done, summary in {args.out}")


def load_table(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("--session")
    parser.add_argument("--final")
    parser.add_argument("--signoff")
    parser.add_argument("--rc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", action="append", default=[])
    parser.add_argument("--check", action="append", default=[])
    parser.add_argument("--propose", action="store_true")
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()
    if args.propose:
        propose(args)
    elif args.summary:
        summary(args)
    else:
        for option in ("level", "session", "final", "signoff", "rc"):
            if getattr(args, option) is None:
                fail(f"--{option} is not given")
        compare(args)


if __name__ == "__main__":
    main()
