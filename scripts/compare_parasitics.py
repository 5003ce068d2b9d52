"""Compare estimated with extracted net capacitance of one kankan_corr netlist.

Reads the SPEF that estimate_parasitics -spef_file wrote at global route
and the nominal SPEF of the detailed-routed database of the same netlist,
and prints the ratio of extracted to estimated total capacitance by size
of net, and the nets with the largest excess.

    python3 scripts/compare_parasitics.py ESTIMATE.spef EXTRACTED.spef
"""

import re
import statistics
import sys

BINS = [(0.02, "under 0.02 pF"), (0.05, "0.02 to 0.05 pF"), (0.1, "0.05 to 0.1 pF"), (0.2, "0.1 to 0.2 pF"),
        (float("inf"), "0.2 pF and over")]


def read_spef(path):
    """Return {net: total capacitance in pF} from the D_NET lines."""
    names, caps, in_map, unit = {}, {}, False, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                else:
                    in_map = False
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                caps[names.get(name, name).replace("\\", "")] = float(cap)
    if unit is None or not caps:
        sys.exit(f"compare_parasitics: {path} has no capacitance unit or no net")
    return {name: cap * unit for name, cap in caps.items()}


def main():
    estimate, extracted = read_spef(sys.argv[1]), read_spef(sys.argv[2])
    nets = [name for name in estimate if name in extracted and estimate[name] > 0 and extracted[name] > 0.005]
    if len(nets) < 1000:
        sys.exit(f"compare_parasitics: only {len(nets)} nets in common")
    print(f"compare_parasitics: {len(nets)} nets of over 5 fF extracted, "
          f"median extracted over estimate {statistics.median(extracted[n] / estimate[n] for n in nets):.3f}")
    low = 0.0
    for high, label in BINS:
        ratios = sorted(extracted[n] / estimate[n] for n in nets if low <= estimate[n] < high)
        if ratios:
            print(f"compare_parasitics: estimate {label}: {len(ratios)} nets, median {ratios[len(ratios) // 2]:.3f}, "
                  f"10th percentile {ratios[len(ratios) // 10]:.3f}, 90th {ratios[9 * len(ratios) // 10]:.3f}, "
                  f"largest {ratios[-1]:.2f}")
        low = high
    for name in sorted(nets, key=lambda n: extracted[n] - estimate[n], reverse=True)[:10]:
        print(f"compare_parasitics: {name}: estimated {estimate[name]:.4f} pF, extracted {extracted[name]:.4f} pF")


if __name__ == "__main__":
    main()
