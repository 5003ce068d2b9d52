# Checks of the hand-off views

import argparse
import re
import sys


def fail(message):
    print(f"handoff check: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def check_gds(args):
    # Read the first record and look for the end of the library
    with open(args.file, "rb") as handle:
        head = handle.read(4)
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        tail = handle.read()
    if head[2:4] != b"\x00\x02":
        fail(f"{args.file} does not begin with a GDS header record")
    if b"\x00\x04\x04\x00" not in tail:
        fail(f"{args.file} has no end-of-library record near its end, so it is cut short")
    print(f"handoff check: {args.file} is a whole GDS stream of {size} bytes")


def check_lef(args):
    text = read_text(args.file)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != args.cell:
        fail(f"{args.file} holds no MACRO {args.cell}")
    if not re.search(r"^END LIBRARY", text, re.M):
        fail(f"{args.file} has no END LIBRARY")
    lines = [line.split() for line in read_text(args.openings).splitlines() if line.strip()]
    if not lines or lines[0][0] != "die":
        fail(f"{args.openings} does not begin with the die size")
    die = tuple(map(float, lines[0][1:3]))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2))
    if not size or abs(float(size.group(1)) - die[0]) > 0.001 or abs(float(size.group(2)) - die[1]) > 0.001:
        fail(f"{args.file} gives the die as {size.groups() if size else 'nothing'}, not {die[0]} by {die[1]} um")

    # Collect the TopMetal2 shapes of every pin
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(2), re.M | re.S):
        rectangles = []
        for layer in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            if layer.group(1) == "TopMetal2":
                rectangles += [tuple(map(float, found)) for found in
                               re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer.group(2))]
        pins[pin.group(1)] = rectangles

    # Check that every bond opening is a pin of its net
    openings = lines[1:]
    if len(openings) != args.pads:
        fail(f"{args.openings} lists {len(openings)} bond pads, not {args.pads}")
    missing = []
    for net, instance, *box in openings:
        x1, y1, x2, y2 = map(float, box)
        if x1 >= x2 or y1 >= y2:
            fail(f"{args.openings} gives {instance} an empty opening")
        shapes = pins.get(net, [])
        if not any(a <= x1 + 0.001 and b <= y1 + 0.001 and c >= x2 - 0.001 and d >= y2 - 0.001 for a, b, c, d in shapes):
            missing.append(f"{net} at {instance}")
    if missing:
        fail(f"{len(missing)} bond openings are not pins of their nets in {args.file}: {', '.join(missing[:6])}")
    print(f"handoff check: {args.file} has {len(pins)} pins, {len(openings)} bond openings on TopMetal2, die {die[0]} by {die[1]} um")


def check_liberty(args):
    text = read_text(args.file)

    # Check that the braces balance
    depth = 0
    for character in text:
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth < 0:
            break
    if depth != 0:
        fail(f"{args.file} has unbalanced braces")
    if not re.search(rf'cell\s*\(\s*"?{args.cell}"?\s*\)', text):
        fail(f"{args.file} holds no cell {args.cell}")

    # Count the timing arcs of each pin
    arcs = {}
    for pin in re.finditer(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start = pin.end()
        level = 1
        index = start
        while level and index < len(text):
            level += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        arcs[pin.group(1)] = len(re.findall(r"\btiming\s*\(\s*\)", text[start:index]))
    expected = args.ports
    absent = [port for port in expected if port not in arcs]
    if absent:
        fail(f"{args.file} lacks the ports {' '.join(absent)}")
    untimed = [port for port in expected if arcs[port] == 0 and port not in args.constant]
    if untimed:
        fail(f"{args.file} gives no timing for {' '.join(untimed)}")
    print(f"handoff check: {args.file} has {len(arcs)} pins and {sum(arcs.values())} timing arcs")


def check_verilog(args):
    text = read_text(args.file)
    module = re.search(rf"^module {args.cell} \((.*?)\);", text, re.M | re.S)
    if not module:
        fail(f"{args.file} holds no module {args.cell}")
    if not text.rstrip().endswith("endmodule"):
        fail(f"{args.file} does not end with endmodule")
    ports = {name.strip() for name in module.group(1).split(",")}
    absent = [port for port in args.ports if re.sub(r"\[\d+\]$", "", port) not in ports]
    if absent:
        fail(f"{args.file} lacks the ports {' '.join(absent)}")
    pads = len(re.findall(r"^\s*sg13g2_IOPad\w+ ", text, re.M))
    if pads != args.pads:
        fail(f"{args.file} holds {pads} pad cells, not {args.pads}")
    if args.power and not re.search(r"\.vdd\(VDD\)", text):
        fail(f"{args.file} connects no supply pin")
    print(f"handoff check: {args.file} holds module {args.cell} with {len(ports)} ports and {pads} pad cells")


def check_spef(args):
    # Read the header, then count the nets and their ends
    # The file must end on the end of a whole net, and every net must end.
    with open(args.file, "rb") as handle:
        head = handle.read(4096).decode(errors="replace")
        handle.seek(0)
        nets = ends = 0
        last = b""
        for line in handle:
            if line.startswith(b"*D_NET"):
                nets += 1
            elif line.startswith(b"*END"):
                ends += 1
            if line.strip():
                last = line.strip()
    if not head.startswith("*SPEF"):
        fail(f"{args.file} does not begin with *SPEF")
    if not re.search(rf'^\*DESIGN\s+"{args.cell}"', head, re.M):
        fail(f"{args.file} is not of {args.cell}")
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", head, re.M)
    if not unit:
        fail(f"{args.file} has no capacitance unit")
    if last != b"*END" or nets != ends:
        fail(f"{args.file} is cut short: {nets} nets, {ends} ends, last line {last[:40]!r}")
    if nets < args.nets:
        fail(f"{args.file} holds {nets} nets, fewer than {args.nets}")
    print(f"handoff check: {args.file} is a SPEF of {args.cell} with {nets} nets, capacitance unit {unit.group(1)} pF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["gds", "lef", "liberty", "verilog", "spef"])
    parser.add_argument("file")
    parser.add_argument("--cell", default="kankan_corr")
    parser.add_argument("--ports", help="file of the ports that the view must hold")
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--openings")
    parser.add_argument("--pads", type=int, default=48)
    parser.add_argument("--power", action="store_true")
    parser.add_argument("--nets", type=int, default=1)
    args = parser.parse_args()
    if args.view in ("liberty", "verilog"):
        if not args.ports:
            fail(f"no list of ports for the {args.view} check")
        args.ports = read_text(args.ports).split()
        if not args.ports:
            fail("the list of ports is empty")
    {"gds": check_gds, "lef": check_lef, "liberty": check_liberty, "verilog": check_verilog, "spef": check_spef}[args.view](args)


if __name__ == "__main__":
    main()
