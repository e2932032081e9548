#!/usr/bin/env python3
# Power breakdown of a sign-off run

import collections
import json
import os
import re
import sys
import time
import tomllib
from pathlib import Path
from types import SimpleNamespace

# Trace rx_fclk before core_clk: core_clk reaches the rx_fclk tree through the
# test clock mux too, and the tree belongs to rx_fclk in functional mode.
CLOCK_PORTS = ("rx_fclk", "hclk", "core_clk")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.005
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "demod.limits.toml"
STANDARD_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SPEF = "parasitics/tt_025C_1v80.spef"

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|tap|fill|decap|diode)")
CLOCK_NAME = re.compile(r"core_clk_\w+|clkbuf_\w+|u_rx_clock_mux\.\w+")
# The resizer numbers its split buffers from the second on: flow-93f5066 has one named "split"
REPAIR = re.compile(r"(wire|load_slew|max_cap|rebuffer|input|output)\d+|split\d*|sram_(input_driver|output_buffer)_\d+"
                    r"|eco_slew_split_\d+|eco_port_\w+|fix_driver_\d+|scan_out_driver_\d+|broadcast(_\d+)+")
HOLD = re.compile(r"hold\d+")
ANONYMOUS = re.compile(r"_\d+_(_\d+)?|clone\d+")

TREE, PINS, REGISTERS, SRAM, LOGIC, REPAIRS, HOLDS, TIES, SPARES, FILL = ROLES = (
    "clock tree", "register clock pins", "registers", "SRAM macros (Liberty)", "data-path logic",
    "repair buffers", "hold buffers", "tie cells", "spare cells", "taps, fill, decap, diodes")
IN_UNITS = (REGISTERS, SRAM, LOGIC, REPAIRS, HOLDS, TIES)
COMBINATIONAL = (LOGIC, REPAIRS, HOLDS, TIES)
started = time.monotonic()


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message} ({time.monotonic() - started:.1f} s)", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def read_liberty(path):
    """{cell: {"pins": {pin: [direction, capacitance, clock]}, "function": {pin: text}, "register", "gate"}}"""
    cells, stack, cell = {}, [], None
    opener = re.compile(r'\s*(\w+)\s*\(\s*"?([^)]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for line in open(path, encoding="utf-8", errors="replace"):
        if group := opener.match(line):
            stack.append(group.groups())
            kind, name = group.groups()
            if kind == "cell" and len(stack) == 2:
                cell = cells[name] = {"pins": {}, "function": {}, "register": False, "gate": False}
            elif kind in ("pin", "bus") and len(stack) == 3:
                cell["pins"][name] = ["input", 0.0, False]
            elif kind in ("ff", "latch") and len(stack) == 3:
                cell["register"] = True
        elif cell and (field := attribute.match(line)):
            key, value = field.groups()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                pin = cell["pins"][stack[-1][1]]
                if key == "direction":
                    pin[0] = value
                elif key == "capacitance":
                    pin[1] = float(value)
                elif key == "clock":
                    pin[2] = value == "true"
                elif key == "function":
                    cell["function"][stack[-1][1]] = value
        for _ in range(line.count("}")):
            stack.pop()
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_netlist(path, library):
    text = open(path).read()
    design = SimpleNamespace(library=library, cells={}, pins={}, drivers={}, loads=collections.defaultdict(list))
    instance = re.compile(r"^ (sky130\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((\{[^}]*\}|[^()]*?)\s*\)")
    for match in instance.finditer(text):
        cell, name = match[1], plain(match[2])
        if cell not in library:
            fail(f"{path}: no Liberty for {cell} of {name}")
        design.cells[name] = cell
        connected = design.pins[name] = []
        for pin, nets in connection.findall(match[3]):
            if pin not in library[cell]["pins"]:
                fail(f"{path}: {cell} has no pin {pin} ({name})")
            for net in filter(None, map(plain, nets.strip("{}").split(","))):
                connected.append((pin, net))
                if library[cell]["pins"][pin][0] == "output":
                    design.drivers[net] = (name, pin)
                else:
                    design.loads[net].append((name, pin))
    if not design.cells:
        fail(f"{path}: no instances")
    return design


def read_spef(path, wanted):
    """{net: wire capacitance in pF} for the wanted nets"""
    text = open(path, "rb").read()
    start, end = text.find(b"*NAME_MAP"), text.find(b"\n*D_NET")
    if start < 0 or end < 0:
        fail(f"{path}: no name map or no nets")
    names = {index.decode(): net for index, name in re.findall(rb"^(\*\d+) (\S+)", text[start:end], re.M)
             if (net := plain(name.decode())) in wanted}
    found = {}
    for name, capacitance in re.findall(rb"^\*D_NET (\S+) (\S+)", text[end:], re.M):
        if (net := names.get(name.decode(), plain(name.decode()))) in wanted:
            found[net] = float(capacitance)
    if missing := wanted - found.keys():
        fail(f"{path}: no parasitics for {len(missing)} clock nets, such as {min(missing)}")
    return found


def read_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in mW"""
    rows = {}
    with open(path) as lines:
        if (header := lines.readline().rstrip("\n").split("\t")) != list(COLUMNS):
            fail(f"{path}: header {header}, expected {list(COLUMNS)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} columns of {len(COLUMNS)}")
                if fields[0] in rows:
                    raise ValueError("instance listed twice")
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError as error:
                fail(f"{path} line {number} does not parse ({error}): {line.strip()[:100]}")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def trace_clocks(design, macros):
    """(tree {cell: port}, leaves {net: [(register or SRAM, clock pin)]}, stops {cell/pin: count})"""
    library, cells = design.library, design.cells

    def passes(name, pin):
        cell = library[cells[name]]
        if cell["gate"]:
            return cell["pins"][pin][2]
        if cell["register"] or cells[name] in macros or len(cell["function"]) != 1:
            return False
        function = next(iter(cell["function"].values()))
        return function.strip("()! ") == pin or ("mux2" in cells[name] and pin in ("A0", "A1"))

    tree, leaves, stops = {}, collections.defaultdict(list), collections.Counter()
    for port in CLOCK_PORTS:
        if port not in design.loads:
            fail(f"the netlist has no loads on the clock port {port}")
        front = [port]
        while front:
            net = front.pop()
            for name, pin in design.loads[net]:
                cell = library[cells[name]]
                if (cell["register"] or cells[name] in macros) and cell["pins"][pin][2]:
                    leaves[net].append((name, pin))
                elif passes(name, pin):
                    if name not in tree:
                        tree[name] = port
                        front += [output for output_pin, output in design.pins[name]
                                  if cell["pins"][output_pin][0] == "output"]
                elif not PHYSICAL.match(cells[name]):
                    stops[f"{cells[name]}/{pin}"] += 1
    return tree, leaves, stops


def classify(rows, design, tree, macros):
    role = {}
    for name, (cell, *_) in rows.items():
        if name.startswith("spare_"):
            role[name] = SPARES
        elif PHYSICAL.match(cell):
            role[name] = FILL
        elif name not in design.cells:
            continue
        elif name in tree:
            role[name] = TREE
        elif design.library[cell]["register"]:
            role[name] = REGISTERS
        elif cell in macros:
            role[name] = SRAM
        elif cell.startswith("sky130_fd_sc_hd__conb"):
            role[name] = TIES
        elif HOLD.fullmatch(name) or cell.startswith("sky130_fd_sc_hd__dlygate"):
            role[name] = HOLDS
        elif REPAIR.fullmatch(name):
            role[name] = REPAIRS
        elif ANONYMOUS.fullmatch(name):
            role[name] = LOGIC
    if unclassified := sorted(rows.keys() - role.keys()):
        fail(f"{len(unclassified)} instances have no role, such as "
             + ", ".join(f"{name} ({rows[name][0]})" for name in unclassified[:5]))
    return role


def unit_of(name):
    """Unit from a hierarchical name, None for an anonymous one"""
    scopes = re.split(r"\.(?![^\[]*\])", name)[:-1]
    if not scopes:
        return None
    if re.fullmatch(r"u_\w*reset", scopes[0]):
        return "reset synchronizers"
    if scopes[0] != "u_equalizer":
        return scopes[0]
    if len(scopes) == 1:
        return "u_equalizer (own)"
    if scopes[1] == "u_ffe":
        return "u_equalizer.u_ffe/" + ("tap slices" if len(scopes) > 2 and scopes[2].startswith("g_tap[") else "rest")
    return ".".join(scopes[:2])


def assign_units(design, role):
    """({instance: unit}, {cell: share of its fanout endpoints in its unit}, {way the unit was found: cells})"""
    library, cells = design.library, design.cells
    unit = {name: unit_of(name) for name, kind in role.items() if kind in IN_UNITS}

    # Number endpoints by unit
    endpoints = sorted((unit[name], name) for name, kind in role.items() if kind in (REGISTERS, SRAM) and unit[name])
    bit = {name: 1 << index for index, (_, name) in enumerate(endpoints)}
    spans = {}
    for index, (name, _) in enumerate(endpoints):
        spans.setdefault(name, [index, index])[1] = index + 1

    # Order the combinational cells
    def neighbours(name, forward):
        for pin, net in design.pins[name]:
            if (library[cells[name]]["pins"][pin][0] == "output") == forward:
                yield from design.loads[net] if forward else [design.drivers[net]] if net in design.drivers else []
    nodes = {name for name, kind in role.items() if kind in COMBINATIONAL}
    fanout = {name: [other for other, _ in neighbours(name, True) if other in nodes] for name in nodes}
    waiting = collections.Counter(other for others in fanout.values() for other in others)
    order = [name for name in nodes if not waiting[name]]
    for name in order:
        for other in fanout[name]:
            waiting[other] -= 1
            if not waiting[other]:
                order.append(other)
    if len(order) != len(nodes):
        fail(f"{len(nodes) - len(order)} cells lie on combinational loops")

    # Collect endpoint sets as bit masks
    def reach(name, forward, cones):
        bits = 0
        for other, pin in neighbours(name, forward):
            if other in bit and not library[cells[other]]["pins"][pin][2]:
                bits |= bit[other]
            else:
                bits |= cones.get(other, 0)
        return bits
    ahead, behind = {}, {}
    for name in reversed(order):
        ahead[name] = reach(name, True, ahead)
    for name in order:
        behind[name] = reach(name, False, behind)

    # Vote by endpoint count
    def votes(bits):
        return {key: ((bits >> low) & ((1 << (high - low)) - 1)).bit_count() for key, (low, high) in spans.items()}
    ways, purity = collections.Counter(), {}
    for name in [name for name in unit if unit[name] is None]:
        forward = votes(ahead[name] if name in ahead else reach(name, True, ahead))
        backward = votes(behind[name] if name in behind else reach(name, False, behind))
        best = max(forward.values())
        tied = [key for key, count in forward.items() if count == best]
        best_back = max(backward[key] for key in tied)
        if not best and not best_back:
            unit[name], way = "no unit", "no endpoint either way"
        else:
            unit[name] = min(key for key in tied if backward[key] == best_back)
            way = "backward only" if not best else "forward majority" if len(tied) == 1 else "tie broken backward"
        if best:
            purity[name] = best / sum(forward.values())
        ways[way] += 1
    return unit, purity, ways


def split_clock_pins(design, leaves, wires, rows):
    """({clock tree driver: mW of switching that charges register and SRAM clock pins}, {pF by kind})"""
    library, shares, loading = design.library, collections.Counter(), collections.Counter()
    for net, endpoints in leaves.items():
        if net not in design.drivers:
            loading["port pins"] += len(endpoints)
            continue
        driver = design.drivers[net][0]
        pin_load = sum(library[design.cells[name]]["pins"][pin][1] for name, pin in design.loads[net])
        clock_load = sum(library[design.cells[name]]["pins"][pin][1] for name, pin in endpoints)
        shares[driver] += rows[driver][2] * clock_load / (wires[net] + pin_load)
        loading.update(wire=wires[net], clock=clock_load, other=pin_load - clock_load)
    return shares, loading


def table(title, header, lines, total):
    print(f"\n{title}")
    width = max(len(line[0]) for line in [header, *lines])
    print(f"  {header[0]:<{width}}" + "".join(f" {column:>9}" for column in header[1:]) + f" {'%':>7}")
    for line in lines:
        print(f"  {line[0]:<{width}}" + "".join(f" {value:>9}" if isinstance(value, int) else f" {value:>9.3f}"
                                           for value in line[1:]) + f" {100 * line[-1] / total:>7.2f}")


def main():
    if len(sys.argv) != 2:
        fail("usage: power_breakdown.py SIGNOFF_FOLDER")
    folder = Path(sys.argv[1])
    standard = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / STANDARD_LIB
    macro_libs = sorted((folder / "power").glob("macro*.lib"))
    needed = [folder / "report.json", folder / "power/instances.tsv", folder / "layout/final.v", folder / SPEF]
    for path in needed + [LIMITS, standard]:
        if not path.is_file():
            fail(f"missing {path}")
    if not macro_libs:
        fail(f"no SRAM Liberty (macro*.lib) in {folder / 'power'}")

    # Read sign-off's figures
    progress(f"reading {folder / 'report.json'}")
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures") or {}
    if missing := [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]:
        fail(f"{folder / 'report.json'} lacks the figures {', '.join(missing)}")
    total = figures["power_mw"]

    # Read the allowance per SRAM
    # The run's output does not keep power.macro_mw, so it comes from the project's limits.
    progress(f"reading {LIMITS}")
    allowances = tomllib.loads(LIMITS.read_text()).get("power", {}).get("macro_mw")
    if not allowances:
        fail(f"{LIMITS} has no power.macro_mw")

    # Read Liberty and the netlist
    library = {}
    for path in [standard, *macro_libs]:
        progress(f"reading {path}")
        library |= read_liberty(path)
    macros = {cell for path in macro_libs for cell in read_liberty(path)}
    progress(f"reading {folder / 'layout/final.v'}")
    design = read_netlist(folder / "layout/final.v", library)
    tree, leaves, stops = trace_clocks(design, macros)
    progress(f"{len(design.cells)} instances; {len(tree)} clock tree cells, {sum(map(len, leaves.values()))} "
             f"clock pins on {len(leaves)} leaf nets")

    # Read leaf clock wires
    # The SPEF is written with PIN_CAP NONE, so a net's total is its wire alone; pins come from Liberty.
    progress(f"reading {folder / SPEF}")
    wires = read_spef(folder / SPEF, set(leaves))

    # Check the table against the total
    progress(f"reading {folder / 'power/instances.tsv'}")
    rows = read_table(folder / "power/instances.tsv")
    if missing := design.cells.keys() - rows.keys():
        fail(f"{len(missing)} netlist instances have no power row, such as {min(missing)}")
    table_sum = sum(row[4] for row in rows.values())
    copies = collections.Counter(row[0] for row in rows.values() if row[0] in macros)
    if unknown := copies.keys() - allowances.keys():
        fail(f"{LIMITS} gives no power.macro_mw for {', '.join(sorted(unknown))}")
    expected = sum(count * allowances[cell] for cell, count in copies.items())
    allowance = total - table_sum
    if abs(table_sum - (total - expected)) > TOLERANCE * (total - expected):
        fail(f"the instance table sums to {table_sum:.3f} mW, but sign-off's {total:.3f} mW less the fixed SRAM "
             f"allowance of {expected:.3f} mW is {total - expected:.3f} mW, more than {100 * TOLERANCE:g}% apart")

    # Classify and walk
    role = classify(rows, design, tree, macros)
    progress("walking the netlist for units")
    unit, purity, ways = assign_units(design, role)
    shares, loading = split_clock_pins(design, leaves, wires, rows)

    # Sum by role
    by_role = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in ROLES}
    for name, kind in role.items():
        by_role[kind][0] += 1
        for column in range(1, 5):
            by_role[kind][column] += rows[name][column]
    pin_power = sum(shares.values())
    by_role[TREE][2] -= pin_power
    by_role[TREE][4] -= pin_power
    by_role[PINS] = [sum(map(len, leaves.values())), 0.0, pin_power, 0.0, pin_power]

    # Print sign-off's figures
    print(f"\nPower breakdown of {report.get('name', '?')}, {folder}")
    print(f"  percentages are of sign-off's total, {total:.3f} mW")
    table("Sign-off classes (report.json)", ("class", "mW"),
          [(name, figures[f"{name}_power_mw"]) for name in ("clock", "sequential", "combinational", "macro",
                                                             "internal", "switching", "leakage")]
          + [("total (power_mw)", total)], total)
    print("  internal, switching and leakage cover the instance table only; macro holds the fixed SRAM allowance")
    table("Instance table against sign-off's total", ("part", "mW"),
          [(f"instance table, {len(rows)} rows", table_sum), ("fixed SRAM allowance, power_mw less table", allowance),
           ("total (power_mw)", total)], total)
    for cell, count in sorted(copies.items()):
        print(f"  power.macro_mw: {count} x {cell} at {allowances[cell]:g} mW")
    print(f"  allowance expected {expected:.3f} mW, found {allowance:.3f} mW")

    # Print roles
    table("By cell role", ("role", "cells", "internal", "switching", "leakage", "mW"),
          [(kind, *by_role[kind]) for kind in ROLES]
          + [("fixed SRAM allowance", sum(copies.values()), 0.0, 0.0, 0.0, allowance),
             ("total", len(rows), *(sum(by_role[kind][column] for kind in ROLES) + (column == 4) * allowance
                                     for column in range(1, 5)))], total)
    rest = sum(by_role[kind][4] for kind in COMBINATIONAL)
    print(f"  against sign-off: registers {by_role[REGISTERS][4]:.3f} "
          f"(sequential {figures['sequential_power_mw']:.3f}), "
          f"clock tree and pins {by_role[TREE][4] + pin_power:.3f} (clock {figures['clock_power_mw']:.3f}),\n"
          f"  SRAM and allowance {by_role[SRAM][4] + allowance:.3f} (macro {figures['macro_power_mw']:.3f}), "
          f"logic, buffers and ties {rest:.3f} (combinational {figures['combinational_power_mw']:.3f})")
    print("  register clock pins: the switching power of each leaf clock net's driver, split in the ratio of the\n"
          "  register and SRAM clock pin capacitance (Liberty) to the net's wire (SPEF, tt_025C_1v80) plus all its\n"
          f"  pins; the clock tree keeps the rest. The {len(leaves)} leaf nets carry {loading['wire']:.2f} pF of wire, "
          f"{loading['clock']:.2f} pF of\n  clock pins and {loading['other']:.2f} pF of other pins; "
          f"{loading['port pins']} clock pins hang straight on a port. The row counts pins.")

    # Print the clock tree check
    named = {name for name in design.cells if CLOCK_NAME.fullmatch(name) or library[design.cells[name]]["gate"]}
    for title, names in (("traced but not named as clock cells", tree.keys() - named),
                         ("named as clock cells but not traced", named - tree.keys())):
        kinds = collections.Counter(f"{re.sub(r'[0-9]+', 'N', name)} ({design.cells[name].split('__')[-1]})"
                                    for name in names)
        print(f"  {title}: {len(names)}" + "".join(f"\n    {count:>4} {kind}" for kind, count in sorted(kinds.items())))
    sinks = {name for endpoints in leaves.values() for name, _ in endpoints}
    unclocked = sorted(name for name, kind in role.items() if kind in (REGISTERS, SRAM) and name not in sinks)
    print(f"  registers and SRAMs off the traced clocks: {len(unclocked)}" + "".join(f", {name}" for name in unclocked[:5]))
    if stops:
        print("  clock reaches other pins: " + ", ".join(f"{pin} {count}" for pin, count in sorted(stops.items())))

    # Print clocks
    by_clock = {port: collections.Counter() for port in reversed(CLOCK_PORTS)}
    for name, port in tree.items():
        by_clock[port].update(cells=1, tree=rows[name][4] - shares[name], pins=shares[name])
    for net, endpoints in leaves.items():
        port = tree[design.drivers[net][0]] if net in design.drivers else net
        by_clock[port].update(sinks=len(endpoints), sink_power=sum(rows[name][4] for name, _ in endpoints))
    table("By clock (sinks: registers and SRAMs, Liberty)",
          ("clock", "cells", "sinks", "sink mW", "tree", "pin share", "tree+pins"),
          [(port, counts["cells"], counts["sinks"], *(float(counts[key]) for key in ("sink_power", "tree", "pins")),
            counts["tree"] + counts["pins"]) for port, counts in by_clock.items()], total)

    # Print units
    by_unit = collections.defaultdict(collections.Counter)
    for name, kind in role.items():
        if kind in IN_UNITS:
            by_unit[unit[name]].update({kind: rows[name][4], "cells": 1})

    def unit_line(label, counts):
        return (label, counts["cells"], *(float(counts[kind]) for kind in IN_UNITS),
                sum(counts[kind] for kind in IN_UNITS))
    parents = collections.defaultdict(list)
    for name in sorted(by_unit):
        parents[name.split("/")[0]].append(name)
    lines = []
    for parent, names in sorted(parents.items(),
                                key=lambda item: -sum(unit_line("", by_unit[name])[-1] for name in item[1])):
        lines.append(unit_line(parent, sum((by_unit[name] for name in names), collections.Counter())))
        if names != [parent]:
            lines += [unit_line("  " + name.split("/")[1], by_unit[name]) for name in names]
    outside = [(kind, by_role[kind][0], *[0.0] * len(IN_UNITS), by_role[kind][4])
               for kind in (TREE, PINS, SPARES, FILL)]
    outside.append(("fixed SRAM allowance", sum(copies.values()), *[0.0] * len(IN_UNITS), allowance))
    summed = [line for line in lines + outside if not line[0].startswith(" ")]
    table("By unit", ("unit", "cells", "registers", "SRAM", "logic", "repair", "hold", "ties", "mW"),
          lines + outside + [("total", len(rows),
                               *(sum(line[column] for line in summed) for column in range(2, len(IN_UNITS) + 3)))],
          total)
    mixed = [name for name, share in purity.items() if share < 0.5]
    print(f"  units of registers, SRAMs and ties come from their names; the {sum(ways.values())} anonymous cells and\n"
          "  repair and hold buffers take the unit of most registers and SRAMs that their combinational fanout\n"
          "  reaches, ties and no fanout settled by their fanin: "
          + ", ".join(f"{way} {count}" for way, count in ways.most_common()))
    weighted = sum(rows[name][4] * share for name, share in purity.items()) / sum(rows[name][4] for name in purity)
    print(f"  {100 * weighted:.1f}% "
          f"of the fanout endpoints of these cells, weighted by power, lie in the unit chosen; {len(mixed)} cells\n"
          f"  ({sum(rows[name][4] for name in mixed):.3f} mW) have under half there. No unit: "
          + (", ".join(sorted(name for name in unit if unit[name] == "no unit")) or "none"))

    # Print the largest register groups
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in role.items():
        if kind == REGISTERS:
            group = groups[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])]
            group[0] += 1
            group[1] += rows[name][4]
    table("Largest register groups", ("group", "count", "mW"),
          sorted(((name, *group) for name, group in groups.items()), key=lambda line: -line[-1])[:10], total)

    # Print the largest clock tree cells
    largest = sorted(tree, key=lambda name: -rows[name][4])[:10]
    table("Largest clock tree cells, clock pin share included", ("cell", "pin share", "mW"),
          [(f"{name} ({design.cells[name].split('__')[-1]}, {tree[name]})", float(shares[name]), rows[name][4])
           for name in largest], total)
    progress("done")


if __name__ == "__main__":
    main()
