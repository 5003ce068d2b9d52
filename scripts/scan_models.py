#!/usr/bin/env python3
# Simulation copy of the kit's cell models for Icarus

import argparse
import re
import sys

# Delay of every flip-flop and latch output, in the models' nanoseconds
# With zero delay a flip-flop behind more clock buffers or a clock gate
# samples its neighbour's new value and the chain loses a bit.
OUTPUT_DELAY_NS = 0.1

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl(?!ygate))")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # Drop ifnone paths and delay sequential outputs
    # Icarus rejects an ifnone on an edge-sensitive path, and the paths carry
    # no delay, so the simulation loses nothing.
    kept = []
    module = None
    skipped = 0
    delayed = {}
    sequential = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^module\s+(\w+)", line)
        if match:
            module = match.group(1)
            if SEQUENTIAL.match(module):
                sequential.add(module)
        if line.strip() == "ifnone":
            following = lines[index + 1].strip() if index + 1 < len(lines) else ""
            if not following.startswith("("):
                print(f"scan models: FAIL unexpected line after ifnone in {module}: {following}")
                return 1
            skipped += 1
            index += 2
            continue
        match = OUTPUT_BUFFER.match(line)
        if match:
            if module not in sequential:
                print(f"scan models: FAIL output buffer in combinational cell {module}")
                return 1
            line = f"{match.group(1)}buf #({OUTPUT_DELAY_NS}) ({match.group(2)}, {match.group(3)});"
            delayed[module] = delayed.get(module, 0) + 1
        kept.append(line)
        index += 1

    # Check that every flip-flop and latch got its delay
    undelayed = sorted(sequential - set(delayed))
    if not sequential or undelayed or not skipped:
        print(f"scan models: FAIL sequential cells {len(sequential)}, without delay {undelayed}, ifnone paths {skipped}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept))
    print(f"scan models: {len(sequential)} sequential cells delayed by {OUTPUT_DELAY_NS} ns, {skipped} ifnone paths dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
