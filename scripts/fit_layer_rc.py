"""Fit the estimator's layer RC to the extraction of a routed kankan_corr.

Reads a routed DEF and the nominal SPEF that flow/extract.tcl wrote from
the same database (the kit's extraction rules, coupling included), measures
each signal net's routed length on Metal2 to Metal5 and its vias, and fits
the capacitance and resistance per micron of each layer (and per via) by
least squares over the nets of at least MIN_LENGTH um (capacitance by
layer alone, since the estimator takes none per via). Writes the fitted
values as set_layer_rc and set_wire_rc commands for the slow and fast
corners, with the capacitance scaled as the flow's extraction scales it
for each corner, and prints the fit's spread.

    python3 scripts/fit_layer_rc.py ROUTED.def NOMINAL.spef OUTPUT.tcl RUN_NAME
"""

import os
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CORNER_SCALES = {"slow": 1.12, "fast": 0.88}
MIN_LENGTH = 50.0


def clean(name):
    """Net name without escapes, as both files spell it."""
    return name.replace("\\", "")


def read_def(path):
    """Return {net: (lengths per layer in um, via count)} of the NETS section."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.index("END NETS", start.end())
    for block in text[start.end():end].split(";"):
        tokens = block.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = clean(tokens[1])
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        layer = None
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "(" and layer is None:
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None and layer in lengths:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
                continue
            if token == "RECT":
                close = tokens.index(")", index)
                index = close + 1
                continue
            if token in ("+", "USE", "SIGNAL", "CLOCK", "SOURCE", "TIMING", "NETDEFAULT", "WEIGHT"):
                index += 1
                continue
            if layer is not None and last is not None and token.lower().startswith(("via", "topvia")):
                vias += 1
            index += 1
        nets[name] = (lengths, vias)
    return nets


def read_spef(path):
    """Return {net: (total capacitance in pF, total resistance in ohm)}."""
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = clean(parts[1])
                    continue
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
                else:
                    continue
            if line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], clean(parts[1]))
                nets[current] = [float(parts[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    nets[current][1] += float(parts[3])
    return nets


def read_kit_caps():
    """Capacitance per um of each layer in the kit flow's setRC.tcl."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "setRC.tcl")
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        raise SystemExit(f"fit_layer_rc: {path} gives no capacitance for {', '.join(missing)}")
    return figures


def fit(rows, values):
    """Least squares with the coefficients held at zero or above."""
    matrix = numpy.array(rows)
    target = numpy.array(values)
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if min(solution) >= 0 or len(active) == 1:
            break
        active.pop(int(numpy.argmin(solution)))
    full = numpy.zeros(matrix.shape[1])
    full[active] = solution
    return full, matrix @ full


def main():
    def_path, spef_path, output, run = sys.argv[1:5]
    routed = read_def(def_path)
    extracted = read_spef(spef_path)
    rows, caps, resistances = [], [], []
    for name, (lengths, vias) in routed.items():
        if name not in extracted:
            continue
        total = sum(lengths.values())
        if total < MIN_LENGTH:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        caps.append(extracted[name][0])
        resistances.append(extracted[name][1])
    if len(rows) < 1000:
        raise SystemExit(f"fit_layer_rc: only {len(rows)} nets of {MIN_LENGTH} um or more matched")
    # The estimator takes no capacitance per via, so the layers' figures
    # carry it; resistance is fitted with a figure per via.
    cap, cap_model = fit([row[:len(LAYERS)] for row in rows], caps)
    res, res_model = fit(rows, resistances)
    cap_error = numpy.abs(cap_model - numpy.array(caps)) / numpy.array(caps)
    lengths = numpy.array(rows)[:, :len(LAYERS)].sum(axis=0)
    share = lengths / lengths.sum()
    print(f"fit_layer_rc: {len(rows)} nets, median capacitance error {100 * numpy.median(cap_error):.1f}%, "
          f"90th percentile {100 * numpy.percentile(cap_error, 90):.1f}%")
    # Compare the estimate with the extraction, for the kit flow's figures
    # and for the fitted ones: over all nets, and over the long nets that
    # run mostly on Metal5
    matrix = numpy.array(rows)[:, :len(LAYERS)]
    extracted_caps = numpy.array(caps)
    long_metal5 = (matrix.sum(axis=1) >= 300) & (matrix[:, LAYERS.index("Metal5")] > 0.5 * matrix.sum(axis=1))
    kit = read_kit_caps()
    for label, figures in (("kit flow's setRC.tcl", [kit[layer] for layer in LAYERS]), ("fitted", cap[:len(LAYERS)])):
        ratio = matrix @ numpy.array(figures) / extracted_caps
        print(f"fit_layer_rc: {label}: estimate over extraction, median {numpy.median(ratio):.2f}, "
              f"10th percentile {numpy.percentile(ratio, 10):.2f}, 90th {numpy.percentile(ratio, 90):.2f}; "
              f"{int(long_metal5.sum())} nets of 300 um or more, over half on Metal5: "
              f"median {numpy.median(ratio[long_metal5]):.2f}")
    lines = [
        f"# Layer RC fitted to the kit's extraction of the routed {run}",
        "# Generated by scripts/fit_layer_rc.py from that run's routed DEF and",
        "# nominal SPEF; do not edit by hand. Capacitance in pF and resistance",
        "# in kohm, per um of wire on each layer, coupling included.",
        f"# {len(rows)} nets of {MIN_LENGTH:.0f} um or more; median capacitance error "
        f"{100 * numpy.median(cap_error):.1f}%.",
    ]
    wire_r = float(share @ res[:len(LAYERS)]) / 1000
    wire_c = float(share @ cap[:len(LAYERS)])
    for corner, scale in CORNER_SCALES.items():
        lines.append(f"# {corner} corner: capacitance {scale} times nominal, as flow/extract.tcl writes it")
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {res[index] / 1000:.5e} "
                         f"-capacitance {scale * cap[index]:.5e}")
        for via in ["Via1", "Via2", "Via3", "Via4"]:
            lines.append(f"set_layer_rc -corner {corner} -via {via} -resistance {res[len(LAYERS)] / 1000:.5e}")
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {wire_r:.5e} "
                         f"-capacitance {scale * wire_c:.5e}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
