# Port timing of the Liberty models beside sign-off's

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pad_list import read_sdc  # noqa: E402

BEGIN = ".. port timing begin"
END = ".. port timing end"
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05


def fail(message):
    print(f"port timing: FAIL {message}")
    sys.exit(1)


def read_model(path):
    """Return {pin: [(clock, type, values or (index, values))]} from a Liberty model."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    pins = {}
    for pin in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text):
        start = pin.end()
        level = 1
        index = start
        while level and index < len(text):
            level += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        arcs = []
        for arc in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n      \}', text[start:index], re.S):
            body = arc.group(1)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
            tables = []
            for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{(.*?)\}", body, re.S):
                axis = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = [float(value) for value in re.search(r'values\("([^"]+)"\)', table.group(3)).group(1).split(",")]
                tables.append(([float(value) for value in axis.group(1).split(",")] if axis else None, values))
            arcs.append((clock.group(1) if clock else None, kind, tables))
        pins[pin.group(1)] = arcs
    return pins


def at_load(table, load):
    """Interpolate a delay table at a load, or return its single value."""
    axis, values = table
    if axis is None:
        return values[0]
    for low in range(len(axis) - 1):
        if axis[low] <= load <= axis[low + 1] or low == len(axis) - 2:
            share = (load - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


def model_figure(arcs, clock, kinds, load):
    """Return the worst value of the named arc kinds to a clock."""
    found = [at_load(table, load) for arc_clock, kind, tables in arcs if arc_clock == clock and kind in kinds
             for table in tables]
    return max(found) if found else None


def signoff_slacks(path):
    """Return the worst setup and hold slack of each port in one of sign-off's timing records."""
    worst = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 7:
                    continue
                side = "setup" if fields[1] == "max" else "hold"
                slack = float(fields[4])
                for port in (fields[5], fields[6]):
                    key = (port, side)
                    if key not in worst or slack < worst[key]:
                        worst[key] = slack
    except OSError as error:
        fail(str(error))
    return worst


def text(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="Liberty model at the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty model at the fast corner")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--source", required=True, help="how the table names the models and the sign-off run")
    parser.add_argument("--doc", default="doc/integration.rst")
    args = parser.parse_args()

    # Read the models, the constraints and sign-off's slacks
    slow, fast = read_model(args.slow), read_model(args.fast)
    print(f"port timing: read {args.slow} and {args.fast}")
    ports = {}
    for name, arcs in slow.items():
        if any(kind.startswith(("setup", "hold")) for _, kind, _ in arcs):
            ports[name] = "input"
        elif any(kind.startswith(("rising", "falling")) for _, kind, _ in arcs):
            ports[name] = "output"
    commands = read_sdc("flow/constraints/func.sdc", ports)
    records = {corner: os.path.join(args.signoff, "timing", "func", f"{corner}", "sta.tsv")
               for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")}
    signoff = {corner: signoff_slacks(path) for corner, path in records.items()}
    print(f"port timing: read sign-off's slacks from {args.signoff}")

    # Find each port's clock, budget and load
    periods = {options["-name"]: float(options["-period"]) for command, options, _, _ in commands if command == "create_clock"}
    budgets = {}
    for command, options, values, objects in commands:
        for port in objects.get("targets", set()):
            if command in ("set_input_delay", "set_output_delay"):
                kinds = [kind for kind in ("-max", "-min") if kind in options] or ["-max", "-min"]
                for kind in kinds:
                    budgets.setdefault(port, {})[kind] = (options["-clock"], float(values[0]))
            elif command == "set_load":
                budgets.setdefault(port, {})["load"] = float(values[0])
            elif command == "set_max_delay":
                budgets.setdefault(port, {})["bound"] = float(values[0])
        for port in objects.get("-from", set()) | objects.get("-to", set()):
            if command == "set_max_delay" and len(objects) == 1:
                budgets.setdefault(port, {})["bound"] = float(values[0])

    # Work out each port's slack from the models
    # The models carry no derating and no uncertainty, so both are applied
    # here as the constraints give them for the board budget.
    rows = []
    for port in sorted(ports, key=lambda name: (ports[name], name)):
        budget = budgets.get(port, {})
        if "-max" not in budget:
            continue
        clock = budget["-max"][0]
        load = budget.get("load", 0.0)
        asynchronous = "bound" in budget

        # Take a bound port's figure against the clock of its first register
        # A scan port in func reaches the register at its chain's end, which
        # may be in fe_clk or spi_sck.
        modelled = [arc_clock for arc_clock, _, _ in slow[port]]
        if asynchronous and modelled and clock not in modelled:
            clock = modelled[0]
        if ports[port] == "input":
            setup = model_figure(slow[port], clock, ("setup_rising", "recovery_rising"), load)
            hold = model_figure(fast[port], clock, ("hold_rising", "removal_rising"), load)
            setup_slack = None if asynchronous or setup is None else periods[clock] - budget["-max"][1] - setup - SETUP_UNCERTAINTY
            hold_slack = None if asynchronous or hold is None else budget["-min"][1] - hold - HOLD_UNCERTAINTY
            figures = (setup, hold)
        else:
            late = model_figure(slow[port], clock, ("rising_edge",), load)
            early = model_figure(fast[port], clock, ("rising_edge",), load)
            setup_slack = None if asynchronous or late is None else periods[clock] - budget["-max"][1] - late - SETUP_UNCERTAINTY
            hold_slack = None
            figures = (late, early)
        rows.append([f"``{port}``", ports[port], f"``{clock}``" + (", bound" if asynchronous else ""),
                     text(figures[0]), text(figures[1]), text(setup_slack),
                     text(signoff["slow_1p08V_125C"].get((port, "setup"))), text(hold_slack),
                     text(signoff["fast_1p32V_m40C"].get((port, "hold")))])
    if not rows:
        fail("no port has a budget in the constraints")

    # Write the table between the markers
    header = ["Port", "Direction", "Clock", "Model, slow: setup or clock to output (ns)",
              "Model, fast: hold or clock to output (ns)", "Setup slack from the model, slow (ns)",
              "Setup slack at sign-off, slow (ns)", "Hold slack from the model, fast (ns)", "Hold slack at sign-off, fast (ns)"]
    lines = [BEGIN, "", f"This table is generated by ``scripts/port_timing.py`` from {args.source}.", "",
             ".. list-table:: Port timing, model and sign-off", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    lines += ["", END]
    with open(args.doc) as handle:
        document = handle.read()
    found = re.search(rf"^{re.escape(BEGIN)}\n.*?^{re.escape(END)}$", document, re.M | re.S)
    if not found:
        fail(f"{args.doc} has no lines '{BEGIN}' and '{END}'")
    with open(args.doc, "w") as handle:
        handle.write(document[:found.start()] + "\n".join(lines) + document[found.end():])
    print(f"port timing: wrote {len(rows)} ports into {args.doc}")


if __name__ == "__main__":
    main()
