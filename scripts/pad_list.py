# Pad list of kankan_corr

import argparse
import fnmatch
import os
import re
import sys

BEGIN = ".. pad list begin"
END = ".. pad list end"
SIDES = ("west", "south", "east", "north")
SUPPLIES = {
    "sg13g2_IOPadVdd": "core supply, 1.2 V",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply, 3.3 V",
    "sg13g2_IOPadIOVss": "I/O ground",
}
IGNORED = {"set_clock_uncertainty", "set_timing_derate", "set_disable_timing", "set_propagated_clock"}

# Asynchronous pins and the sentence of the interface document that gives
# each one's level and length
ASYNCHRONOUS = {
    "rst_n": (r"``rst_n`` low\s*\n\s*- (\d+) ns", "low for at least {0} ns"),
    "tcap": (r"level on ``tcap`` or ``bist_start`` must be held for at least (\d+) ns", "rising edge, level held at least {0} ns"),
    "bist_start": (r"level on ``tcap`` or ``bist_start`` must be held for at least (\d+) ns", "rising edge, level held at least {0} ns"),
    "irq": (r"stays high for at least (\d+) ``clk`` cycles \(([\d.]+) us\)", "high level, at least {1} us ({0} clk cycles)"),
    "fault": (r"stays high for at least (\d+) ``clk`` cycles \(([\d.]+) us\)", "high level, at least {1} us ({0} clk cycles)"),
    "bist_done": (r"(Both hold until the next start)", "level, held until the next BIST start"),
    "bist_pass": (r"(Both hold until the next start)", "level, held until the next BIST start"),
}


def fail(message):
    print(f"pad list: FAIL {message}")
    sys.exit(1)


def number(text):
    return f"{float(text):g}"


def read_sdc(path, ports, depth=0):
    """Return the constraints of one mode as a list of (command, options, values, targets)."""
    if depth > 4:
        fail(f"{path}: sourced files nest too deep")
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        fail(str(error))
    variables = {}
    commands = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip() if line.strip().startswith("#") else line.strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "source":
            commands += read_sdc(words[1], ports, depth + 1)
            continue

        # Resolve the object lists of the line
        targets = {}

        def resolve(match):
            kind, pattern = match.group(1), match.group(2)
            key = f"@{len(targets)}"
            if kind == "get_ports":
                names = pattern.strip("{}").split()
                targets[key] = {port for port in ports if any(fnmatch.fnmatchcase(port, name) for name in names)}
            elif kind == "all_inputs":
                targets[key] = {port for port, direction in ports.items() if direction == "input"}
            elif kind == "all_outputs":
                targets[key] = {port for port, direction in ports.items() if direction == "output"}
            elif kind == "get_clocks":
                targets[key] = {f"clock:{name}" for name in pattern.strip("{}").split()}
            else:
                targets[key] = {f"{kind}:{pattern}"}
            return key

        line = re.sub(r"\[(get_ports|all_inputs|all_outputs|get_clocks|all_clocks|get_cells)\s*([^\]]*)\]", resolve, line)
        for name, found in variables.items():
            if f"${name}" in line:
                line = line.replace(f"${name}", f"@{name}")
                targets[f"@{name}"] = found
        words = line.split()
        if words[0] == "set" and len(words) == 3 and words[2] in targets:
            variables[words[1]] = targets[words[2]]
            continue
        if words[0] in IGNORED:
            continue
        options = {}
        values = []
        objects = {}
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("-from", "-to"):
                objects[word] = targets.get(words[index + 1], set())
                index += 2
            elif word in ("-clock", "-name", "-period", "-lib_cell", "-pin"):
                options[word] = words[index + 1]
                index += 2
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                options[word] = True
                index += 1
            elif word in targets:
                objects["targets"] = targets[word]
                index += 1
            else:
                values.append(word)
                index += 1
        if words[0] not in ("create_clock", "set_case_analysis", "set_input_delay", "set_output_delay",
                            "set_max_delay", "set_false_path", "set_driving_cell", "set_load"):
            fail(f"{path}: no rule for the command {words[0]}")
        commands.append((words[0], options, values, objects))
    return commands


def board_timing(modes, ports):
    """Return the reference, timing and load or drive of each signal port."""
    per_port = {}
    for port, direction in ports.items():
        found = {}
        for mode, commands in modes.items():
            entry = {"clock": None, "clocks": {}, "case": None, "in": {}, "out": {}, "bounded": False, "drive": None, "load": None}
            for command, options, values, objects in commands:
                targets = objects.get("targets", set())
                if command == "create_clock":
                    entry["clocks"][options["-name"]] = options["-period"]
                if command == "create_clock" and port in targets:
                    entry["clock"] = (options["-name"], number(options["-period"]))
                elif command == "set_case_analysis" and port in targets:
                    entry["case"] = values[0]
                elif command in ("set_input_delay", "set_output_delay") and port in targets:
                    kinds = [kind for kind in ("-max", "-min") if kind in options] or ["-max", "-min"]
                    edge = "falling" if "-clock_fall" in options else "rising"
                    for kind in kinds:
                        entry["in" if command == "set_input_delay" else "out"][kind] = (options["-clock"], edge, number(values[0]))
                elif command == "set_max_delay" and port in objects.get("-from", set()) | objects.get("-to", set()):
                    # A bound of the port alone makes it asynchronous, and a
                    # bound to one clock is a crossing beside its own timing.
                    if len(objects) == 1:
                        entry["bounded"] = True
                elif command == "set_driving_cell" and port in targets:
                    entry["drive"] = options["-lib_cell"]
                elif command == "set_load" and port in targets:
                    entry["load"] = number(values[0])
            found[mode] = entry
        per_port[port] = found
    return per_port


def describe(port, direction, timing, interface):
    """Return the reference, the board timing and the load or drive of one signal."""
    func, shift = timing["func"], timing["shift"]
    load = f"{func['load']} pF" if direction == "output" else f"driven by ``{func['drive']}``"
    if func["clock"]:
        periods = f"{func['clock'][1]} ns in func and bist"
        if shift["clock"]:
            periods += f", {shift['clock'][1]} ns in shift"
        elif shift["case"] is not None:
            periods += f", held at {shift['case']} in shift"
        return "clock", f"period {periods}", load

    for mode, entry in (("func", func), ("shift", shift)):
        delays = entry["in"] if direction == "input" else entry["out"]
        if delays and not entry["bounded"]:
            clock, edge, _ = delays.get("-max", delays.get("-min"))
            name = "input delay" if direction == "input" else "output delay"
            figures = f"{name} {delays['-min'][2]} ns min, {delays['-max'][2]} ns max"
            if direction == "output":
                period = (entry["clocks"] or func["clocks"])[clock]
                figures = f"valid within {number(float(period) - float(delays['-max'][2]))} ns of the edge, " + figures
            reference = f"{edge} ``{clock}``" + (" in shift" if mode == "shift" else "")
            if mode == "shift" and func["case"] is not None:
                figures += f", held at {func['case']} in func"
            return reference, figures, load

    if func["case"] is not None:
        return "static", f"held at {func['case']} in func and bist, {shift['case']} in shift", load
    if port not in ASYNCHRONOUS:
        fail(f"{port} is asynchronous in the constraints but has no level in the pad list script")
    pattern, text = ASYNCHRONOUS[port]
    match = re.search(pattern, interface)
    if not match:
        fail(f"the interface document no longer states the level of {port}")
    return "asynchronous", text.format(*match.groups()), load


def interface_pads(interface):
    """Return the direction and side of each signal in the interface document's pad table."""
    section = re.search(r"^Pads\n-+\n(.*?)^\S[^\n]*\n-+\n", interface, re.M | re.S)
    if not section:
        fail("the interface document has no Pads section")
    pads = {}
    for row in re.finditer(r"^   \* - (.+)\n     - (\w+)\n     - (\w+)\n", section.group(1), re.M):
        for name in re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", row.group(1)):
            bits = [f"{name[0]}[{bit}]" for bit in range(int(name[2]), int(name[1]) + 1)] if name[1] else [name[0]]
            for bit in bits:
                pads[bit] = (row.group(2), row.group(3))
    return pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--source", required=True, help="how the table names the database")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--check", action="store_true", help="compare with the committed table instead of writing it")
    args = parser.parse_args()

    # Read the final database
    # The odb module is there only when openroad runs the script.
    import odb

    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        fail(f"can't read {args.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"pad list: read {args.odb}")

    # Find each pad cell's bond pad and port
    # The bond opening is the square at the bottom of the bond pad cell, as
    # wide as the cell, so its centre is half a width up from the origin.
    ports = {bterm.getName(): bterm.getIoType().lower() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None or bond.getMaster().getName() != "bondpad_70x70":
            fail(f"{inst.getName()} has no bond pad")
        half = bond.getMaster().getWidth() // 2
        centre = odb.Point(half, half)
        bond.getTransform().apply(centre)
        x, y = centre.getX(), centre.getY()
        distances = {"west": x - die.xMin(), "south": y - die.yMin(), "east": die.xMax() - x, "north": die.yMax() - y}
        side = min(distances, key=distances.get)
        if master in SUPPLIES:
            name = bond.findITerm("pad").getNet().getName()
            rows.append({"side": side, "x": x, "y": y, "name": name, "cell": master, "direction": "supply"})
            continue
        net = inst.findITerm("pad").getNet()
        bterms = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if len(bterms) != 1:
            fail(f"{inst.getName()} reaches {len(bterms)} ports")
        rows.append({"side": side, "x": x, "y": y, "name": bterms[0], "cell": master, "direction": ports[bterms[0]]})
    if len(rows) != 48:
        fail(f"found {len(rows)} pads, not 48")
    missing = set(ports) - {row["name"] for row in rows}
    if missing:
        fail(f"ports without a pad: {' '.join(sorted(missing))}")
    print(f"pad list: {len(rows)} pads, {len(ports)} signals")

    # Number the leads counter-clockwise from the top
    # Lead 1 is the northernmost pad of the west side, and each pad has the
    # lead next to it, so the leads run down the west side, east along the
    # south, up the east side and west along the north.
    order = {
        "west": lambda row: -row["y"],
        "south": lambda row: row["x"],
        "east": lambda row: row["y"],
        "north": lambda row: -row["x"],
    }
    leads = []
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=order[side])
        if len(on_side) != 12:
            fail(f"{side} side has {len(on_side)} pads, not 12")
        leads += on_side

    # Take the board timing from the constraints and the interface document
    with open(args.interface) as handle:
        interface = handle.read()
    modes = {mode: read_sdc(f"flow/constraints/{mode}.sdc", ports) for mode in ("func", "shift")}
    timing = board_timing(modes, ports)
    documented = interface_pads(interface)
    for port, direction in ports.items():
        if port not in documented:
            fail(f"{port} is not in the interface document's pad table")
        side = next(row["side"] for row in rows if row["name"] == port)
        if documented[port] != (direction[:len(documented[port][0])], side):
            fail(f"{port} is {direction} on the {side} side, the interface document says {' on the '.join(documented[port])}")
    print("pad list: constraints read, sides and directions agree with the interface document")

    # Write the table
    table = [
        ".. list-table:: Pads",
        "   :header-rows: 1",
        "",
        "   * - Lead",
        "     - Side",
        "     - Signal or supply",
        "     - I/O cell",
        "     - Direction",
        "     - Bond pad centre (um)",
        "     - Reference",
        "     - Board timing",
        "     - Load or drive",
    ]
    for lead, row in enumerate(leads, start=1):
        if row["direction"] == "supply":
            reference, figures, load = "", SUPPLIES[row["cell"]], ""
            name = row["name"]
        else:
            reference, figures, load = describe(row["name"], row["direction"], timing[row["name"]], interface)
            name = f"``{row['name']}``"
        cells = [str(lead), row["side"], name, f"``{row['cell']}``", row["direction"],
                 f"{row['x'] / dbu:.2f}, {row['y'] / dbu:.2f}", reference, figures, load]
        table.append(f"   * - {cells[0]}")
        table += [f"     - {cell}".rstrip() for cell in cells[1:]]
    generated = [
        BEGIN,
        "",
        f"This table is generated by ``scripts/pad_list.py`` from {args.source}.",
        "Run ``make pad-list`` to write it again.",
        "",
    ] + table + ["", END]

    with open(args.doc) as handle:
        document = handle.read()
    found = re.search(rf"^{re.escape(BEGIN)}\n(.*?)^{re.escape(END)}$", document, re.M | re.S)
    if not found:
        fail(f"{args.doc} has no lines '{BEGIN}' and '{END}'")
    if args.check:
        committed = found.group(1).splitlines()
        start = committed.index(table[0]) if table[0] in committed else None
        if start is None or committed[start:start + len(table)] != table or committed[start + len(table):] != [""]:
            fresh = set(table)
            changed = [line for line in committed if line.startswith("   ") and line not in fresh][:5]
            fail(f"the pad list in {args.doc} differs from the database, first lines that differ: {changed}")
        print(f"pad list: PASS {args.doc} matches {args.odb}")
        return
    document = document[:found.start()] + "\n".join(generated) + document[found.end():]
    with open(args.doc, "w") as handle:
        handle.write(document)
    print(f"pad list: wrote {len(leads)} rows into {args.doc}")


if __name__ == "__main__":
    main()
