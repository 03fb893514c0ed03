#!/usr/bin/env python3
"""Average the probe's frame counts over each seed's full-beam frames."""
import re
import sys

COLUMNS = [
    ("total", "Frame"),
    ("emit_streaming", "Emitting pass, streaming"),
    ("drain", "Drain"),
    ("eps_pass", "Epsilon pass"),
    ("reload_in_eps", "Score reload (inside the epsilon pass)"),
    ("one_lane_eps", "Epsilon cycles with one lane streaming"),
    ("cutoff_swap", "Cutoff and swap"),
    ("stab_wait", "Stabilizer wait"),
    ("first_beat", "First emitting beat after the frame starts"),
    ("credit_stall", "Cycles with a beat held off by ready"),
    ("one_lane", "Emitting cycles with one lane streaming"),
    ("no_lane_emit", "Emitting cycles with no lane streaming"),
    ("survivor", "Request issue held by a full survivor queue"),
    ("commit", "Request issue held by a full commit queue"),
    ("no_token", "Request side without a token"),
    ("emit_beats", "Emitting beats"),
    ("eps_beats", "Epsilon beats"),
    ("empty_beats", "Empty beats"),
]


def graphs(path):
    """Split the probe's frames by stream, one stream a graph."""
    streams = []
    with open(path) as log:
        for line in log:
            if line.startswith("PROBE stream"):
                streams.append([])
                continue
            if not line.startswith("PROBE frame"):
                continue
            if not streams:
                sys.exit(f"probe_table: frame before the first stream in {path}")
            words = line.split()
            values = {}
            for index, word in enumerate(words[:-1]):
                if re.fullmatch(r"-?\d+", words[index + 1]) and not re.fullmatch(r"-?\d+", word):
                    values[word] = int(words[index + 1])
            streams[-1].append(values)
    streams = [rows for rows in streams if rows]
    if not streams:
        sys.exit(f"probe_table: no PROBE lines in {path}")
    return streams


def main():
    table = {}
    for path in sys.argv[1:]:
        seed = int(re.search(r"seed_(\d+)", path).group(1))
        for graph, rows in enumerate(graphs(path), start=seed):
            most = max(row["emit_requests"] for row in rows)
            full = [row for row in rows if row["emit_requests"] * 4 >= most * 3]
            averages = {}
            for key, _ in COLUMNS:
                samples = [row[key] for row in full if key in row]
                if len(samples) != len(full):
                    sys.exit(f"probe_table: field {key} missing in {path}")
                averages[key] = sum(samples) / len(samples)
            beats = averages["emit_beats"] + averages["eps_beats"] - averages["empty_beats"]
            averages["rate"] = beats / averages["total"]
            table[graph] = (len(full), averages)
            print(f"probe_table: graph {graph}, {len(full)} full-beam frames", file=sys.stderr)
    graphs_seen = sorted(table)
    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Cycles per full-beam frame (mean)")
    for graph in graphs_seen:
        print(f"     - Graph {graph}")
    for key, title in COLUMNS:
        print(f"   * - {title}")
        for graph in graphs_seen:
            print(f"     - {table[graph][1][key]:.0f}")
    print("   * - Arcs per cycle over these frames (empty beats left out)")
    for graph in graphs_seen:
        print(f"     - {table[graph][1]['rate']:.3f}")


main()
