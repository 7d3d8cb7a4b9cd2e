#!/usr/bin/env python3
# ============================================================================
# marker_latency.py : marker latency runs against their bounds
# ============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

TYPES = {"batch": 2, "clear": 3, "readout": 4}
NAMES = {"batch": "batch start", "clear": "bin clear", "readout": "readout"}
LATENCY = re.compile(r"^LATENCY link (\d) operation (\d+) type (\d+) capture [\d.]+ L ([\d.]+)$")
RUN_SECONDS = 300


def run(directory, depth, name, plusargs, extra):
    """One run at one depth: its latencies and its last bench line."""
    binary = os.path.join(directory, "depth%d" % depth, "obj", "qrr_tb")
    command = [binary, "+test=" + name, "+latency"] + plusargs + extra + ["+verilator+quiet"]
    log = os.path.join(directory, "logs", "%s.depth%d.log" % (name, depth))
    try:
        output = subprocess.run(command, cwd=directory, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS).stdout
    except subprocess.TimeoutExpired:
        output = "no end after %d s\n" % RUN_SECONDS
    except OSError as error:
        output = "cannot run: %s\n" % error
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    markers = []
    for line in output.splitlines():
        match = LATENCY.match(line)
        if match:
            markers.append((int(match.group(1)), int(match.group(2)), int(match.group(3)),
                            float(match.group(4))))
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    return markers, lines[-1] if lines else "no output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--depths", type=int, nargs="+", required=True)
    parser.add_argument("--batch", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--other", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plusargs", default="")
    options = parser.parse_args()
    options.dir = os.path.abspath(options.dir)
    bounds = {"batch": options.batch, "clear": options.other, "readout": options.other}

    # run list
    runs = []
    with open(os.path.join(options.dir, "runs.txt")) as listing:
        for line in listing:
            name, kind, markers, *plusargs = line.split()
            runs.append((name, kind, int(markers), plusargs))
    if not runs:
        sys.exit("MARKER LATENCY FAIL no runs listed")
    os.makedirs(os.path.join(options.dir, "logs"), exist_ok=True)

    # every run at every depth
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for depth in options.depths:
            for name, kind, count, plusargs in runs:
                jobs[(name, depth)] = pool.submit(run, options.dir, depth, name, plusargs,
                                                  options.plusargs.split())

    # checks
    failures = []
    table = collections.defaultdict(list)
    for depth in options.depths:
        for name, kind, count, plusargs in runs:
            markers, last = jobs[(name, depth)].result()
            where = "%s at FLUSH_DEPTH %d" % (name, depth)
            if last != "BENCH PASS":
                failures.append("%s: %s" % (where, last))
            links = sorted(link for link, _, _, _ in markers)
            if links != list(range(count)):
                failures.append("%s: %d markers measured on links %s, expected %d"
                                % (where, len(markers), links, count))
            low, high = bounds[kind]
            for link, number, kind_code, latency in markers:
                table[(kind, depth)].append((latency, name))
                if kind_code != TYPES[kind]:
                    failures.append("%s: link %d marker of type %d" % (where, link, kind_code))
                if not low <= latency <= high:
                    failures.append("%s: link %d L %.2f outside %g to %g"
                                    % (where, link, latency, low, high))

    # table
    print("Partition latency L in core_clk cycles, %d runs at each depth" % len(runs))
    print()
    print("%-12s %5s %5s %8s %8s %8s  %-11s %s"
          % ("Operation", "Depth", "Runs", "Markers", "Lmin", "Lmax", "Bounds", "Run at Lmax"))
    for kind in TYPES:
        for depth in options.depths:
            found = table.get((kind, depth), [])
            runs_of_kind = sum(1 for run_ in runs if run_[1] == kind)
            low, high = bounds[kind]
            if found:
                lowest = min(found)[0]
                highest, worst = max(found)
                print("%-12s %5d %5d %8d %8.2f %8.2f  %-11s %s"
                      % (NAMES[kind], depth, runs_of_kind, len(found), lowest, highest,
                         "%g to %g" % (low, high), worst))
            else:
                print("%-12s %5d %5d %8d %8s %8s  %-11s"
                      % (NAMES[kind], depth, runs_of_kind, 0, "-", "-", "%g to %g" % (low, high)))
                failures.append("%s at FLUSH_DEPTH %d: no marker measured" % (NAMES[kind], depth))
    print()
    for failure in failures:
        print("FAIL " + failure)
    print("MARKER LATENCY " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
