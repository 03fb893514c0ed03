#!/usr/bin/env python3
"""Workload rates by graph and fetch latency"""
import argparse
import pathlib
import re
import sys

LATENCIES = (32, 48, 64)
SEEDS = (1, 6, 11, 16, 21)
GRAPHS_PER_SEED = 5

RATE = re.compile(r"workload graph (\d+): (\d+) full-beam frames, (\d+) arc beats and (\d+) empty beats "
                  r"in (\d+) cycles, (\d+\.\d+) arcs per cycle, (\d+) lane cycles with a beat held off by ready")
WORST = re.compile(r"workload graph (\d+): worst full-beam frame (\d+), (\d+) arc beats and (\d+) empty beats "
                   r"in (\d+) cycles, (\d+\.\d+) arcs per cycle")
LATENCY = re.compile(r"PROBE fetch latency (\d+) cycles")
# Lines of the register check that ECO 1's testbench adds. A mismatch there
# is a BENCH FAIL line, which fails the run.
FRAME_LOAD = re.compile(r"workload graph \d+: FRAME_LOAD (?:[0-9a-f]{8} after the stream, \d+ windows closed"
                        r"|matched the port count after each of the \d+ windows)")


def read_log(path, latency, seed, errors):
    """Return {graph: (rate, worst frame, worst rate)} for one run."""
    if not path.is_file():
        errors.append(f"{path}: missing")
        return {}
    rates = {}
    worst = {}
    latencies = []
    last = ""
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        line = line.rstrip()
        if line and not line.startswith("- "):
            last = line
        if line.startswith("BENCH FAIL"):
            errors.append(f"{path}:{number}: {line}")
        found = LATENCY.match(line)
        if found:
            latencies.append(int(found.group(1)))
        if not line.startswith("workload graph "):
            continue
        # check each rate against its own beats and cycles
        found = RATE.fullmatch(line) or WORST.fullmatch(line)
        if found and abs(float(found.group(6)) - int(found.group(3)) / max(int(found.group(5)), 1)) > 0.0006:
            errors.append(f"{path}:{number}: rate does not match its arc beats and cycles: {line}")
        found = RATE.fullmatch(line)
        if found:
            graph = int(found.group(1))
            if graph in rates:
                errors.append(f"{path}:{number}: second rate line for graph {graph}")
            rates[graph] = float(found.group(6))
            continue
        found = WORST.fullmatch(line)
        if found:
            graph = int(found.group(1))
            if graph in worst:
                errors.append(f"{path}:{number}: second worst-frame line for graph {graph}")
            worst[graph] = (int(found.group(2)), float(found.group(6)))
            continue
        if FRAME_LOAD.fullmatch(line):
            continue
        errors.append(f"{path}:{number}: unparsed line: {line}")

    # the run must end well, at the latency asked for, with each of its graphs
    if last != "BENCH PASS":
        errors.append(f"{path}: last line is '{last}', not BENCH PASS")
    wanted = [latency] if latency != 32 else []
    if latencies != wanted:
        shown = ", ".join(str(value) for value in latencies) or "none"
        errors.append(f"{path}: fetch latency lines {shown}, expected {wanted or 'none'}")
    graphs = {}
    for graph in range(seed, seed + GRAPHS_PER_SEED):
        if graph not in rates or graph not in worst:
            errors.append(f"{path}: graph {graph} has no rate line or no worst-frame line")
            continue
        graphs[graph] = (rates[graph], worst[graph][0], worst[graph][1])
    for graph in sorted(set(rates) | set(worst)):
        if not seed <= graph < seed + GRAPHS_PER_SEED:
            errors.append(f"{path}: graph {graph} does not belong to seed {seed}")
    return graphs


def lowest(results):
    graph = min(results, key=lambda g: (results[g][0], g))
    return graph, results[graph][0]


def cell(results, graph, index, form):
    return form.format(results[graph][index]) if graph in results else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path)
    parser.add_argument("--threshold", type=float, default=1.2)
    parser.add_argument("--rst", type=pathlib.Path)
    args = parser.parse_args()

    # read every run
    errors = []
    results = {latency: {} for latency in LATENCIES}
    for latency in LATENCIES:
        for seed in SEEDS:
            path = args.logs / f"latency_{latency}_seed_{seed}.log"
            results[latency].update(read_log(path, latency, seed, errors))
    expected = len(SEEDS) * GRAPHS_PER_SEED
    for latency in LATENCIES:
        if len(results[latency]) != expected:
            errors.append(f"{len(results[latency])} graphs at latency {latency}, expected {expected}")

    # table by graph
    graphs = sorted(set().union(*results.values()))
    header = ("Graph", "Rate at 32", "Worst frame", "Its rate", "Rate at 48", "Rate at 64")
    rows = []
    for graph in graphs:
        rows.append((str(graph), cell(results[32], graph, 0, "{:.3f}"), cell(results[32], graph, 1, "{}"),
                     cell(results[32], graph, 2, "{:.3f}"), cell(results[48], graph, 0, "{:.3f}"),
                     cell(results[64], graph, 0, "{:.3f}")))
    print("  ".join(f"{title:>11}" for title in header))
    for row in rows:
        print("  ".join(f"{value:>11}" for value in row))

    # lowest graph at each latency
    lows = {}
    for latency in LATENCIES:
        if results[latency]:
            lows[latency] = lowest(results[latency])
            print(f"lowest at latency {latency}: {lows[latency][1]:.3f} arcs per cycle, on graph {lows[latency][0]}"
                  f" ({len(results[latency])} graphs)")

    if args.rst:
        write_rst(args.rst, args.logs, header, rows, lows)

    for error in errors:
        print(f"graph_rates: {error}")
    if errors:
        print(f"graph_rates: FAIL, {len(errors)} problems in the logs")
        return 1
    print(f"FIGURE graph_rate_lowest {lows[32][1]:.3f}")
    if lows[32][1] < args.threshold:
        print(f"graph_rates: FAIL, graph {lows[32][0]} gives {lows[32][1]:.3f} at latency 32, below {args.threshold}")
        return 1
    print(f"graph_rates: PASS, every graph at least {args.threshold} at latency 32")
    return 0


def write_rst(path, logs, header, rows, lows):
    lines = [f".. Generated by tests/perf/graph_rates.py from the workload logs in {logs}.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Fetch latency (cycles)")
    lines.append("     - Lowest rate (arcs per cycle)")
    lines.append("     - Graph")
    for latency, (graph, rate) in sorted(lows.items()):
        lines.extend([f"   * - {latency}", f"     - {rate:.3f}", f"     - {graph}"])
    path.write_text("\n".join(lines) + "\n")


sys.exit(main())
