"""Closing rounds of kankan_corr in every mode."""

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift", "bist"]
OUT = os.environ["FLOW_OUT"]
REPORTS = os.environ["FLOW_REPORTS"]
THREADS = int(os.environ["FLOW_THREADS"])
# Rounds repair antennas too where MODES_ANTENNAS is 1: the rounds after
# the antenna stage must not leave a rerouted net over the ratio.
ANTENNAS = os.environ.get("MODES_ANTENNAS", "0")
if ANTENNAS not in ("0", "1"):
    sys.exit(f"modes: MODES_ANTENNAS must be 0 or 1, not {ANTENNAS}")


def openroad(script, env, log, threads):
    """Run one OpenROAD session and stop the stage when it fails."""
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), script]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"modes: {script} failed, see {log}")


def extract(name):
    """Extract a database in a session of its own."""
    print(f"modes: extracting {name}", flush=True)
    openroad("flow/extract.tcl", {"EXTRACT_ODB": f"{OUT}/{name}.odb", "EXTRACT_SPEF": f"{OUT}/{name}"},
             f"{REPORTS}/{name}_extract.log", THREADS)


def read_report(path):
    """Read a mode_timing report into a dict of figures."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"modes: unreadable line in {path}: {line.strip()}")
            figures[fields[0]] = fields[1]
    for key in ("mode", "setup_slow_ns", "hold_fast_ns", "recovery_slow_ns", "removal_fast_ns", "electrical_slow"):
        if key not in figures:
            sys.exit(f"modes: {path} has no {key}")
    return figures


def time_modes(name):
    """Time the three modes of a database side by side and return their figures."""
    threads = max(1, THREADS // len(MODES))

    def one(mode):
        report = f"{REPORTS}/{name}_{mode}_timing.txt"
        openroad("flow/mode_timing.tcl", {"TIMING_ODB": f"{OUT}/{name}.odb", "TIMING_SPEF": f"{OUT}/{name}",
                                          "TIMING_MODE": mode, "TIMING_REPORT": report},
                 f"{REPORTS}/{name}_{mode}_timing.log", threads)
        return read_report(report)

    with ThreadPoolExecutor(len(MODES)) as pool:
        return dict(zip(MODES, pool.map(one, MODES)))


def misses(figures):
    """List the failing checks of each mode as (mode, check)."""
    failing = []
    for mode, values in figures.items():
        for key, value in values.items():
            if key.endswith("_ns") and value != "none" and float(value) < 0:
                failing.append((mode, key))
        if int(values["electrical_slow"]) or int(values["electrical_fast"]):
            failing.append((mode, "electrical"))
    return failing


def round_antennas(name):
    """Read the count of nets over the antenna ratio from a round's summary."""
    path = f"{REPORTS}/{name}_summary.txt"
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "antenna_violations":
                return int(fields[1])
    sys.exit(f"modes: {path} has no antenna_violations")


def signature(figures, failing):
    """Name the misses with their figures, so that a round that changed them counts as new.

    In the release candidate's retime stage at ffcf3fe the first round took
    two flip-flop outputs over 300 fF down to one buffer output 0.02 pF over
    its limit (after the round's own diodes) and left one net over the
    antenna ratio, but the misses kept their names, so the stage stopped
    with them after one of its four rounds.
    """
    named = []
    for mode, key in sorted(failing):
        values = figures[mode]
        if key == "electrical":
            named.append((mode, key, values["electrical_slow"], values["electrical_fast"]))
        else:
            named.append((mode, key, values[key]))
    return tuple(named)


def next_round(failing, tried=frozenset(), named=None):
    """Choose the mode and kind of the next round, or None when all is clean.

    A round already run on the same failing checks is passed over, so that
    a miss that a func round cannot repair does not keep the hold rounds of
    the other modes from running: in the clean clone at 5c864fd the clock
    nets' fanout misses stopped the stage after two func rounds, with
    shift's hold at -0.191 ns never repaired.
    """
    candidates = []
    late = [mode for mode, key in failing if key.startswith(("setup", "recovery", "electrical", "antennas"))]
    if any(mode in ("func", "bist") for mode in late):
        candidates.append(("func", 1))
    for mode in MODES:
        if any(m == mode and key.startswith(("hold", "removal")) for m, key in failing):
            candidates.append((mode, 0))
    if named is None:
        named = tuple(sorted(failing))
    for action in candidates:
        if (action, named) not in tried:
            return action
    return None


def report(name):
    """Time the three modes of a database already extracted, for the record."""
    figures = time_modes(name)
    failing = misses(figures)
    with open(f"{REPORTS}/{name}_modes.txt", "w") as handle:
        for mode in MODES:
            handle.write(" ".join([mode] + [f"{key}={value}" for key, value in figures[mode].items() if key != "mode"]) + "\n")
        handle.write(f"failing {len(failing)} {' '.join(f'{mode}:{key}' for mode, key in sorted(failing))}\n")
    print(open(f"{REPORTS}/{name}_modes.txt").read(), flush=True)


def main():
    if sys.argv[1] == "--report":
        report(sys.argv[2])
        return
    source, output, rounds = sys.argv[1], sys.argv[2], int(sys.argv[3])
    extract(source)
    current = source
    history = []
    tried = set()
    for number in range(rounds + 1):
        figures = time_modes(current)
        failing = misses(figures)
        if ANTENNAS == "1" and current != source:
            # A round's reroute can leave a net over the antenna ratio (one
            # in the release candidate's retime stage at ffcf3fe), which the
            # timing does not show: it fails the round's database too.
            antennas = round_antennas(current)
            figures["func"]["antennas"] = str(antennas)
            if antennas:
                failing.append(("func", "antennas"))
        history.append((current, figures, failing))
        print(f"modes: {current}: {len(failing)} failing checks {sorted(failing)}", flush=True)
        named = signature(figures, failing)
        action = next_round(failing, tried, named)
        if action is None and failing:
            # Every round that could help has run on these same misses
            print("modes: the rounds changed none of the failing checks, stopping", flush=True)
        if action is None or number == rounds:
            break
        tried.add((action, named))
        mode, setup = action
        name = f"{output}_{number + 1}"
        print(f"modes: round {number + 1} in {mode}, {'setup and hold' if setup else 'hold alone'}, {current} to {name}",
              flush=True)
        # A round that stops with an error leaves the last database as the
        # stage's result, and the stage's summary and the final timing keep
        # its misses: the second retime round on the trial's antenna-stage
        # database at fb71453 stopped with DPL-0033 (an overlap after the
        # legalization of a resized flip-flop) after the first had left
        # func clean.
        try:
            openroad("flow/eco.tcl", {"ECO_MODE": mode, "ECO_INPUT": current, "ECO_OUTPUT": name,
                                      "ECO_ANTENNAS": ANTENNAS, "ECO_SETUP": str(setup)},
                     f"{REPORTS}/{name}.log", THREADS)
        except SystemExit as stop:
            print(f"modes: round {number + 1} stopped ({stop}), {current} is kept", flush=True)
            break
        current = name

    # Keep the database with the fewest failing checks, the latest of
    # those, and its extraction under the stage's name: a round may also
    # make things worse (on the trial's antenna-stage database at fb71453 a
    # second func round took setup from +0.001 to -0.002 ns).
    best = min(range(len(history)), key=lambda index: (len(history[index][2]), -index))
    if history[best][0] != current:
        print(f"modes: {history[best][0]} has fewer failing checks than {current} and is kept", flush=True)
        current = history[best][0]
    for suffix in (".odb", "_slow.spef", "_fast.spef", ".spef"):
        shutil.copyfile(f"{OUT}/{current}{suffix}", f"{OUT}/{output}{suffix}")
    with open(f"{REPORTS}/modes_summary.txt", "w") as handle:
        for name, figures, failing in history:
            for mode in MODES:
                values = figures[mode]
                handle.write(" ".join([name, mode] + [f"{key}={value}" for key, value in values.items() if key != "mode"]) + "\n")
            handle.write(f"{name} failing {len(failing)}\n")
    print(open(f"{REPORTS}/modes_summary.txt").read(), flush=True)
    print(f"modes: {output} from {current}, {len(history[best][2])} failing checks left", flush=True)


if __name__ == "__main__":
    main()
