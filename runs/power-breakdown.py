#!/usr/bin/env python3

import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

# unit of every named instance, first match wins
SLICE_UNITS = [
    (r"u_datapath\.g_metric_column\[", "metric array"),
    (r"u_datapath\.min[bc]_", "minimum trees"),
    (r"u_datapath\.g_(position|column_square|row_square)\[", "slicer and distances"),
    (r"u_datapath\.(g_column_phase\[|g_row_phase\[|u_refined\.|var_|mul[12]_)", "noise used"),
    (r"u_datapath\.(g_llr\[|llr_)", "LLR scaling"),
    (r"u_datapath\.(g_item\[|valid\[|sel_second_pass\$|g_gate\[)", "item pipeline"),
    (r"u_symbol_buffer\.", "symbol buffer"),
    (r"u_variance_map\.", "variance map"),
    (r"u_feedback\.", "feedback unit"),
    (r"(valid|kind|lane_valid|slot|select|bank|group|mod|scale|clip|data|tag)_s[123](\[|\$)|u_gate_s[23]\.",
     "input stages"),
]

TOP_UNITS = [
    (r"g_spine\[", "spine"),
    (r"u_ingress\.", "ingress"),
    (r"u_ptrs\.", "PT-RS"),
    (r"u_reorder\.", "reorder"),
    (r"u_fb_ingress\.", "feedback ingress"),
    (r"u_work_arbiter\.", "work arbiter"),
    (r"u_block_tracker\.", "block tracker"),
    (r"u_variance_writer\.", "variance writer"),
    (r"u_reset_sync\.|slice_rst_n\[", "reset"),
    (r"u_clock_mux\.", "clock network"),
    (r"u_slice_\d+$", "slices"),
]

# unit of logic whose first sinks are output ports
SLICE_PORTS = [
    (r"llr_", "LLR scaling"),
    (r"fb_busy$", "feedback unit"),
    (r"scan_out\[", "ports"),
]

TOP_PORTS = [
    (r"m_llr_", "reorder"),
    (r"s_sym_tready$", "ingress"),
    (r"s_ptrs_ready$", "PT-RS"),
    (r"s_fb_tready$", "feedback ingress"),
    (r"scan_out\[", "ports"),
]

LEVELS = {
    "dmap_slice": (SLICE_UNITS, SLICE_PORTS),
    "dmap_top": (TOP_UNITS, TOP_PORTS),
}

# a slice has its own run, so the logic that drives its pins is counted in the
# bus that carries them
SINK_UNIT = {"slices": "spine"}

SPECIAL_ROWS = ["clock network", "clock gates", "hold buffers", "ports",
                "fill, decap and taps", "no named sink"]

ANONYMOUS = re.compile(r"(_\d+_|(rebuffer|load_slew|remap|split|input|output|wire|scan_en_port)\d+)$")
HOLD = re.compile(r"hold\d+$")
CLOCK_NAME = re.compile(r"(clkbuf_\S+|variance_clock\d+)$")
PHYSICAL = re.compile(r"(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+$")

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw", "workload_ns"]

TOLERANCE = 1e-3


class Refused(Exception):
    pass


def refuse(reason):
    raise Refused(reason)


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except OSError as error:
        refuse(f"cannot read {path.parent.name}/{path.name}: {error.strerror}")


# liberty

LIBERTY_LINE = re.compile(
    r'^\s*(cell|pin|pg_pin|bus|direction|clock|ff|latch|statetable|memory)\s*([(:])\s*"?([^")\s;]*)',
    re.M)


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY_LINE.finditer(read_text(path)):
            key, mark, value = match.groups()
            if key == "cell":
                cell = cells.setdefault(value, {"pins": {}, "clocks": set(), "sequential": False})
                pin = None
            elif cell is None:
                continue
            elif key in ("pin", "bus"):
                pin = value
            elif key == "pg_pin":
                pin = None
            elif key == "direction" and pin:
                cell["pins"][pin] = value
                cell["pins"].setdefault(pin.split("[")[0], value)
            elif key == "clock" and mark == ":" and value == "true" and pin:
                cell["clocks"].add(pin.split("[")[0])
            elif key in ("ff", "latch", "statetable", "memory") and mark == "(":
                cell["sequential"] = True
    return cells


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append((name, value, None))
                continue
            if tokens[position] != "(":
                refuse(f"unexpected liberty token {tokens[position]!r} after {name}")
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                items.append((name, arguments, group()))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, arguments, None))
        return items

    return group()


def unit_scale(text, table):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in table:
        refuse(f"liberty unit {text!r} not understood")
    return float(match.group(1)) * table[match.group(2).lower()]


def clock_energy(macro_libs, cell_name):
    for path in macro_libs:
        for name, _, body in liberty_groups(read_text(path)):
            if name != "library":
                continue
            attributes = {item[0]: item[1] for item in body}
            capacitance = attributes.get("capacitive_load_unit")
            voltage = attributes.get("voltage_unit")
            if not capacitance or not voltage:
                refuse(f"{path.name} gives no capacitive_load_unit or voltage_unit")
            joules = (unit_scale(f"{capacitance[0]}{capacitance[1]}", {"ff": 1e-15, "pf": 1e-12})
                      * unit_scale(voltage, {"v": 1.0, "mv": 1e-3}) ** 2)
            for cell in (item for item in body if item[0] == "cell" and item[1] == [cell_name]):
                for pin in (item for item in cell[2] if item[0] == "pin" and item[1] == ["clk"]):
                    edges = []
                    for power in (item for item in pin[2] if item[0] == "internal_power"):
                        if any(item[0] == "when" for item in power[2]):
                            continue
                        for table in power[2]:
                            if table[0] in ("rise_power", "fall_power"):
                                values = [float(v) for item in table[2] if item[0] == "values"
                                          for row in item[1] for v in row.split(",")]
                                edges.append((table[0], values))
                    if {edge for edge, _ in edges} != {"rise_power", "fall_power"}:
                        refuse(f"pin clk of {cell_name} has no unconditional rise and fall power")
                    means = {edge: sum(values) / len(values) for edge, values in edges}
                    flat = all(max(values) - min(values) < 1e-9 for _, values in edges)
                    return (means["rise_power"] + means["fall_power"]) / 2 * joules, flat
    refuse(f"no liberty view gives pin clk of {cell_name}")


# netlist

NET_TOKEN = re.compile(r"\\\S+|[^\s,{}]+")


def read_netlist(path):
    text = read_text(path)
    outputs = []
    for width, name in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\S+)\s*;", text, re.M):
        if width:
            high, low = (int(v) for v in re.findall(r"\d+", width))
            outputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            outputs.append(name)
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = [token.lstrip("\\") for token in NET_TOKEN.findall(expression)
                    if not re.match(r"\d+'[bdho]", token)]
            pins.append((pin, nets))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        refuse(f"{path.name} holds no instances")
    return instances, outputs


# sign-off folder

def read_power_table(path):
    rows = {}
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        refuse(f"{path.name} does not start with its header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(v) for v in fields[2:])
        except ValueError:
            refuse(f"{path.name} line {number} not parsed: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            refuse(f"{path.name} line {number}: total is not the sum of its parts")
        if fields[0] in rows:
            refuse(f"{path.name} line {number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\[", "[").replace("\\]", "]")] = (
                float(match.group(2)), float(match.group(3)))
    return activity


def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError:
        refuse(f"{path.parent.name}/{path.name} is not JSON")
    figures = report.get("figures", {})
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            refuse(f"{path.parent.name}/{path.name} has no figure {key}")
    return report, figures


def block_folder(folder, report, cell):
    # the top's report names the build of each hardened block that it read
    for key in report.get("inputs", {}):
        match = re.fullmatch(r"build/([^/]+)/abstract/" + re.escape(cell) + r"\.lef", key)
        if match:
            return folder.parent / match.group(1)
    return folder.parent / cell


# attribution

def unit_of(name, table):
    for pattern, unit in table:
        if re.match(pattern, name):
            return unit
    return None


def classify(args):
    folder = Path(args.signoff)
    report, figures = read_figures(folder / "report.json")
    level = report.get("top")
    if level not in LEVELS:
        refuse(f"level {level!r} has no unit map")
    units, ports = LEVELS[level]
    name = report.get("name", level)

    power_tcl = read_text(folder / "power" / "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*)\]", power_tcl)
    if not match:
        refuse("power/power.tcl names no liberty files")
    libs = [Path(p) for p in re.findall(r'"([^"]+)"', match.group(1))]
    macro_libs = sorted((folder / "power").glob("macro*.lib"))
    if not macro_libs:
        refuse("power/macro*.lib not found")
    cells = read_cells(libs + [p for p in macro_libs if p not in libs])
    macros = set(read_cells(macro_libs))

    rows = read_power_table(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    instances, outputs = read_netlist(Path(args.netlist))
    try:
        limits = tomllib.loads(read_text(Path(args.limits)))
    except tomllib.TOMLDecodeError as error:
        refuse(f"{Path(args.limits).name} is not TOML: {error}")
    fixed_mw = limits.get("power", {}).get("macro_mw", {})

    clocks = re.findall(r"create_clock\b[^\n]*\[get_ports \{?([^\]}]+)\}?\]",
                        read_text(folder / "power" / "mode.sdc"))
    if not clocks:
        refuse("power/mode.sdc creates no clock on a port")

    # instances against netlist
    absent = set()
    for instance, (cell, *_) in rows.items():
        if instance in instances:
            if instances[instance][0] != cell:
                refuse(f"{instance} is {cell} in instances.tsv but {instances[instance][0]} in the netlist")
        elif PHYSICAL.match(cell):
            absent.add(instance)
        else:
            refuse(f"{instance} ({cell}) of instances.tsv is not in the netlist")
    for instance in instances:
        if instance not in rows:
            refuse(f"netlist instance {instance} has no row in instances.tsv")

    # connectivity
    index = {instance: number for number, instance in enumerate(instances)}
    names = list(instances)
    driven = [[] for _ in names]
    sinks = collections.defaultdict(list)
    for instance, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if cell not in cells:
            refuse(f"{instance}: cell {cell} is in no liberty file of the run")
        directions = cells[cell]["pins"]
        for pin, nets in pins:
            direction = directions.get(pin)
            if direction is None:
                refuse(f"{instance}: pin {pin} of {cell} has no direction in liberty")
            for net in nets:
                if direction in ("output", "inout"):
                    driven[index[instance]].append(net)
                if direction in ("input", "inout"):
                    sinks[net].append((index[instance], pin))
    port_unit = {}
    for port in outputs:
        unit = unit_of(port, ports)
        if unit is None:
            refuse(f"output port {port} has no unit")
        port_unit[port] = unit

    def is_register(number):
        cell = instances[names[number]][0]
        return cells[cell]["sequential"] or cell in macros

    # clock network
    clock_cells, seen, queue = set(), set(clocks), list(clocks)
    while queue:
        net = queue.pop()
        for number, pin in sinks.get(net, ()):
            cell = instances[names[number]][0]
            through = (cell.startswith("ICG") and pin in cells[cell]["clocks"]) or not is_register(number)
            if not through:
                continue
            if not cell.startswith("ICG"):
                clock_cells.add(number)
            for output in driven[number]:
                if output not in seen:
                    seen.add(output)
                    queue.append(output)

    # unit of every instance
    unit = {}
    anonymous = []
    for instance, (cell, *_) in rows.items():
        number = index.get(instance)
        if instance in absent or PHYSICAL.match(cell):
            unit[instance] = "fill, decap and taps"
        elif HOLD.match(instance):
            unit[instance] = "hold buffers"
        elif cell.startswith("ICG"):
            if unit_of(instance, units) is None:
                refuse(f"clock gate {instance} has a name prefix with no unit")
            unit[instance] = "clock gates"
        elif number in clock_cells or CLOCK_NAME.match(instance):
            unit[instance] = "clock network"
        elif unit_of(instance, units):
            unit[instance] = unit_of(instance, units)
        elif ANONYMOUS.match(instance):
            if is_register(number):
                refuse(f"register or macro {instance} has no name that maps to a unit")
            anonymous.append(instance)
        else:
            refuse(f"instance {instance} has a name prefix with no unit")

    # enable logic of a clock gate belongs to the unit whose stage the gate clocks
    def sink_unit(number):
        instance = names[number]
        if instances[instance][0].startswith("ICG"):
            return unit_of(instance, units)
        return SINK_UNIT.get(unit[instance], unit[instance])

    # nearest named sinks, which equal what a breadth-first search from each cell finds first
    passable = {index[i] for i in anonymous} | {index[i] for i, u in unit.items() if u == "hold buffers"}
    pin_unit = []
    direct = {}
    children = {}
    for number in passable:
        pins, following = set(), set()
        for net in driven[number]:
            if net in port_unit:
                pins.add(len(pin_unit))
                pin_unit.append(port_unit[net])
            for sink, _ in sinks.get(net, ()):
                if sink in passable:
                    following.add(sink)
                else:
                    pins.add(len(pin_unit))
                    pin_unit.append("clock network" if sink in clock_cells else sink_unit(sink))
        direct[number] = pins
        children[number] = following

    depth, found = {}, {}
    for root in passable:
        if root in depth:
            continue
        stack, open_nodes = [(root, False)], set()
        while stack:
            number, expanded = stack.pop()
            if expanded:
                open_nodes.discard(number)
                if direct[number]:
                    depth[number], found[number] = 1, direct[number]
                    continue
                best, pins = None, set()
                for child in children[number]:
                    if depth[child] is None:
                        continue
                    if best is None or depth[child] < best:
                        best, pins = depth[child], set(found[child])
                    elif depth[child] == best:
                        pins |= found[child]
                depth[number] = None if best is None else best + 1
                found[number] = pins
                continue
            if number in depth:
                continue
            if number in open_nodes:
                refuse(f"combinational loop through {names[number]}")
            stack.append((number, True))
            open_nodes.add(number)
            if not direct[number]:
                stack.extend((child, False) for child in children[number] if child not in depth)

    shares = {}
    mixed = tied = unreached = 0
    mixed_power = 0.0
    for instance in anonymous:
        number = index[instance]
        if depth[number] is None:
            shares[instance] = {"no named sink": 1.0}
            unreached += 1
            continue
        counts = collections.Counter(pin_unit[pin] for pin in found[number])
        best = max(counts.values())
        leaders = [u for u, count in counts.items() if count == best]
        shares[instance] = {u: 1.0 / len(leaders) for u in leaders}
        if len(counts) > 1:
            mixed += 1
            mixed_power += rows[instance][4]
            tied += len(leaders) > 1
    for instance, own in unit.items():
        shares[instance] = {own: 1.0}

    return dict(folder=folder, report=report, figures=figures, level=level, name=name,
                units=units, rows=rows, shares=shares, cells=cells, macros=macros,
                macro_libs=macro_libs, activity=activity, fixed_mw=fixed_mw,
                clock_traced=len(clock_cells), anonymous=len(anonymous),
                clock_tree={names[number] for number in clock_cells}
                | {i for i in rows if CLOCK_NAME.match(i) or rows[i][0].startswith("ICG")},
                mixed=mixed, mixed_power=mixed_power, tied=tied, unreached=unreached,
                absent=len(absent))


# tables

def table(header, lines, title):
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = "   " + " ".join("=" * w for w in widths)

    def render(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(v).rjust(w) for v, w in zip(row[1:], widths[1:])]
        return ("   " + " ".join(cells)).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, render(header), rule]
                     + [render(row) for row in lines] + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def breakdown(args):
    data = classify(args)
    rows, shares, figures, cells = data["rows"], data["shares"], data["figures"], data["cells"]
    name, folder = data["name"], data["folder"]
    power_w = figures["power_mw"] * 1e-3

    order = list(dict.fromkeys([u for _, u in data["units"] if u not in SPECIAL_ROWS] + SPECIAL_ROWS))
    totals = {u: collections.Counter() for u in order}

    srams, blocks = [], []
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        fixed = 0.0
        if cell.startswith("fakeram"):
            if cell not in data["fixed_mw"]:
                refuse(f"the limits file gives no power.macro_mw.{cell}")
            fixed = data["fixed_mw"][cell] * 1e-3
            srams.append(instance)
        elif cell in data["macros"]:
            block = block_folder(folder, data["report"], cell)
            _, block_figures = read_figures(block / "report.json")
            fixed = block_figures["power_mw"] * 1e-3
            blocks.append((instance, cell, block.name, fixed))
        for own, share in shares[instance].items():
            entry = totals[own]
            entry["instances"] += share
            entry["internal"] += internal * share
            entry["switching"] += switching * share
            entry["leakage"] += leakage * share
            entry["fixed"] += fixed * share
            entry["total"] += (total + fixed) * share
            if cell.startswith("fakeram"):
                entry["sram_liberty"] += total * share
                entry["sram_fixed"] += fixed * share
                entry["srams"] += share

    # parts against power_mw
    parts = sum(rows[i][4] for i in rows) + sum(data["fixed_mw"][rows[i][0]] * 1e-3 for i in srams) \
        + sum(b[3] for b in blocks)
    summed = sum(e["total"] for e in totals.values())
    for label, value in (("instances.tsv, fixed SRAM figures and blocks", parts), ("the units", summed)):
        if abs(value - power_w) > TOLERANCE * power_w:
            refuse(f"{label} add up to {value * 1e3:.3f} mW, power_mw is {figures['power_mw']:.3f} mW")

    out = []
    out.append(f"Power of {name} on its sign-off run, {figures['power_mw']:.3f} mW over a "
               f"{figures['workload_ns']:.2f} ns workload.")
    out.append("")
    lines = []
    for own in order:
        entry = totals[own]
        if not entry["instances"] and own in ("ports", "no named sink", "clock gates"):
            continue
        lines.append([own, f"{entry['instances']:.0f}", mw(entry["internal"]), mw(entry["switching"]),
                      mw(entry["leakage"]), mw(entry["fixed"]), mw(entry["total"]),
                      f"{100 * entry['total'] / power_w:.1f}"])
    lines.append(["total", f"{sum(e['instances'] for e in totals.values()):.0f}",
                  mw(sum(e["internal"] for e in totals.values())),
                  mw(sum(e["switching"] for e in totals.values())),
                  mw(sum(e["leakage"] for e in totals.values())),
                  mw(sum(e["fixed"] for e in totals.values())), mw(summed),
                  f"{100 * summed / power_w:.1f}"])
    out.append(table(["Unit", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                      "Fixed (mW)", "Total (mW)", "Share (%)"], lines, f"{name} power by unit"))

    sram_lines = [[own, f"{e['srams']:.0f}", mw(e["sram_liberty"]), mw(e["sram_fixed"]),
                   mw(e["total"] - e["sram_liberty"] - e["sram_fixed"])]
                  for own, e in totals.items() if e["srams"]]
    if sram_lines:
        sram_lines.append(["total", f"{len(srams)}",
                           mw(sum(e["sram_liberty"] for e in totals.values())),
                           mw(sum(e["sram_fixed"] for e in totals.values())),
                           mw(sum(e["total"] - e["sram_liberty"] - e["sram_fixed"]
                                  for own, e in totals.items() if e["srams"]))])
        out.append(table(["Unit", "SRAMs", "SRAM, Liberty (mW)", "SRAM, fixed figure (mW)",
                          "Other cells (mW)"], sram_lines, f"{name} SRAM power"))

    per_sram = []
    energies = {}
    for instance in sorted(srams):
        cell, internal, _, _, total = rows[instance]
        if cell not in energies:
            energies[cell] = clock_energy(data["macro_libs"], cell)
        energy, flat = energies[cell]
        clock = data["activity"].get(f"{instance}.clk")
        enable = data["activity"].get(f"{instance}.ce_in")
        if clock is None or enable is None:
            refuse(f"activity.tcl gives no activity for {instance} clk or ce_in")
        per_sram.append([instance, cell, mw(total), mw(internal), f"{clock[0] / 1e9:.4f}",
                         f"{energy * 1e12:.3f}" + ("" if flat else " (mean)"),
                         mw(clock[0] * energy), f"{enable[1]:.3f}", f"{enable[0] / 1e6:.1f}",
                         f"{data['fixed_mw'][cell]:.3f}"])
    if per_sram:
        out.append(table(["SRAM", "Cell", "Liberty (mW)", "Internal (mW)", "clk rate (G/s)",
                          "clk edge (pJ)", "clk pin (mW)", "ce_in duty", "ce_in rate (M/s)",
                          "Fixed (mW)"], per_sram, f"{name} SRAM instances"))

    if blocks:
        out.append(table(["Block", "Cell", "Run", "power_mw (mW)"],
                         [[b[0], b[1], b[2], mw(b[3])] for b in blocks] +
                         [["total", "", "", mw(sum(b[3] for b in blocks))]], f"{name} hardened blocks"))

    registers = sum(rows[i][4] for i in rows
                    if rows[i][0] in cells and cells[rows[i][0]]["sequential"]
                    and not rows[i][0].startswith("ICG") and rows[i][0] not in data["macros"])
    clock_tree = sum(rows[i][4] for i in data["clock_tree"])
    macro = sum(rows[i][4] for i in srams) + sum(data["fixed_mw"][rows[i][0]] * 1e-3 for i in srams) \
        + sum(b[3] for b in blocks)
    logic = summed - registers - clock_tree - macro
    checks = [
        ("power_mw", summed),
        ("internal_power_mw", sum(e["internal"] for e in totals.values())),
        ("switching_power_mw", sum(e["switching"] for e in totals.values())),
        ("leakage_power_mw", sum(e["leakage"] for e in totals.values())),
        ("macro_power_mw", macro),
        ("clock_power_mw", clock_tree),
        ("sequential_power_mw", registers),
        ("combinational_power_mw", logic),
        ("pad_power_mw", 0.0),
    ]
    out.append(table(["Figure", "Sign-off (mW)", "This breakdown (mW)"],
                     [[key, f"{figures[key]:.3f}", mw(value)] for key, value in checks],
                     f"{name} sign-off power figures"))

    notes = [
        "Internal, switching and leakage power are those of the sign-off power table of "
        "every instance. Fixed is the figure that sign-off adds for each SRAM from the "
        "level's limits file"
        + (" and, for each hardened block, the power_mw of the block's own run" if blocks else "")
        + ". The Liberty power of an SRAM stands in its unit's internal, switching and leakage "
        "columns.",
        "A named instance takes its unit from its hierarchical name. Every other cell takes "
        "the unit of the registers, SRAMs and output ports that a breadth-first search forward "
        "through unnamed logic and hold buffers reaches first, by the majority of the sink pins "
        "at that depth, and is split evenly between units that tie. A clock gate counts for "
        "the unit whose stage it clocks"
        + (", and logic that drives a slice pin counts for the spine" if blocks else "") + ". "
        f"Of {data['anonymous']} such cells, {data['mixed']} reached sinks of more than one "
        f"unit ({data['mixed_power'] * 1e3:.3f} mW), {data['tied']} of them were split, and "
        f"{data['unreached']} reached no named sink.",
        "The clock network holds every buffer, inverter and mux between the clock port and "
        f"the clock pins of registers, clock gates and macros ({data['clock_traced']} cells "
        "traced in the netlist), the cells named clkbuf_* and variance_clock*, and the logic "
        "whose first sinks are these cells. Hold buffers are the cells named hold*.",
        f"Fill, decap and tap cells are counted although {data['absent']} of them are absent "
        "from the netlist.",
        "The clock-pin power of an SRAM is the toggle rate of its clk pin in the activity file "
        "times the mean of the rise and fall energies of its pin clk in the Liberty view that "
        "sign-off read.",
        "In the sign-off figures, the breakdown's clock figure is the traced clock network and "
        "the clock gates, its sequential figure every other flop and latch, and its "
        "combinational figure the rest of the standard cells.",
    ]
    out.append("Notes:")
    out.append("")
    out += [f"- {note}" for note in notes]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Break a level's sign-off power down by unit, as reStructuredText tables.")
    parser.add_argument("signoff", help="the level's sign-off output folder")
    parser.add_argument("netlist", help="the routed netlist of the same layout (final.v)")
    parser.add_argument("limits", help="the level's limits file, which gives [power] macro_mw")
    args = parser.parse_args()
    try:
        text = breakdown(args)
    except Refused as reason:
        print(f"power-breakdown: {reason}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
