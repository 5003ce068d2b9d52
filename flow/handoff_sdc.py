# Hand-off constraints of each mode

import argparse
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+\.sdc)\s*$")


def inline(path, dropped, depth=0):
    """Return the lines of an SDC file with every sourced SDC file written in its place."""
    if depth > 4:
        sys.exit(f"handoff sdc: FAIL sources nest too deep at {path}")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"handoff sdc: FAIL {error}")
    out = []
    for line in lines:
        match = SOURCE.match(line)
        if match:
            out.append(f"# Begin {match.group(1)}")
            out += inline(match.group(1), dropped, depth + 1)
            out.append(f"# End {match.group(1)}")
        elif dropped and line.strip().startswith(tuple(dropped)):
            out.append(f"# Left out of this copy: {line.strip()}")
        else:
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode_sdc")
    parser.add_argument("out")
    parser.add_argument("--drop", action="append", default=[], help="leave out commands that begin with this word")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    # Write the mode's file with its sourced files in place
    # The copy stands alone, so it reads the same outside this repository.
    lines = inline(args.mode_sdc, args.drop)
    commands = [line for line in lines if line.strip() and not line.strip().startswith("#")]
    if not commands:
        sys.exit(f"handoff sdc: FAIL {args.mode_sdc} holds no command")
    header = [f"# {args.title}", f"# Written by flow/handoff_sdc.py from {args.mode_sdc}, with each sourced file in place", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"handoff sdc: {args.out}, {len(commands)} commands from {args.mode_sdc}")


if __name__ == "__main__":
    main()
