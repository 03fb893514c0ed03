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


def fields(words):
    """Read 'name value ...' pairs, keeping every number that follows a name."""
    values = {}
    name = None
    for word in words:
        if re.fullmatch(r"-?\d+", word):
            if name is None:
                return None
            values.setdefault(name, []).append(int(word))
        else:
            name = word
    return values


def graphs(path):
    """Split the probe's frames by stream, one stream a graph."""
    streams = []
    with open(path) as log:
        for number, line in enumerate(log, start=1):
            if line.startswith("PROBE stream"):
                streams.append([])
                continue
            if line.startswith("PROBE pool"):
                values = fields(line.split()[2:])
                if values is None or not streams or not streams[-1]:
                    sys.exit(f"probe_table: {path}:{number}: pool line without its frame")
                if values["frame"] != [streams[-1][-1]["frame"]]:
                    sys.exit(f"probe_table: {path}:{number}: pool line of another frame")
                streams[-1][-1]["pool"] = values
                continue
            if not line.startswith("PROBE frame"):
                continue
            if not streams:
                sys.exit(f"probe_table: frame before the first stream in {path}")
            values = fields(line.split()[1:])
            if values is None:
                sys.exit(f"probe_table: {path}:{number}: unparsed frame line")
            streams[-1].append({key: numbers[0] for key, numbers in values.items()})
    streams = [rows for rows in streams if rows]
    if not streams:
        sys.exit(f"probe_table: no PROBE lines in {path}")
    return streams


def full_beam(rows):
    """Frames with at least three quarters of the most emitting requests."""
    most = max(row["emit_requests"] for row in rows)
    return [row for row in rows if row["emit_requests"] * 4 >= most * 3]


def main():
    if sys.argv[1:2] == ["--pool"]:
        pool_main(sys.argv[2:])
        return
    table = {}
    for path in sys.argv[1:]:
        seed = int(re.search(r"seed_(\d+)", path).group(1))
        for graph, rows in enumerate(graphs(path), start=seed):
            full = full_beam(rows)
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


def ratio(top, bottom):
    return top / bottom if bottom else 0.0


POOL_ROWS = [
    ("Frame cycles", lambda f, p: f["total"]),
    ("Emitting pass cycles", lambda f, p: f["emit_pass"]),
    ("Free list length, lowest", lambda f, p: p["free_min"][0]),
    ("Free list length, mean", lambda f, p: f"{ratio(p['free_sum'][0], f['emit_pass']):.1f}"),
    ("Cycles with an empty free list", lambda f, p: p["free_zero"][0]),
    ("Live entries at the pass start (queued among them)",
     lambda f, p: f"{p['live_start'][0]} ({p['queued_start'][0]})"),
    ("Live entries at the frame end (queued among them)",
     lambda f, p: f"{p['live_end'][0]} ({p['queued_end'][0]})"),
    ("Dead entries off the free list at the pass start (FREE among them)",
     lambda f, p: f"{p['expired_start'][0] + p['free_state_start'][0]} ({p['free_state_start'][0]})"),
    ("Dead entries off the free list at the frame end (FREE among them)",
     lambda f, p: f"{p['expired_end'][0] + p['free_state_end'][0]} ({p['free_state_end'][0]})"),
    ("Sweeper busy cycles", lambda f, p: p["sweep_busy"][0]),
    ("Sweeper cycles waiting for a read grant", lambda f, p: p["sweep_read_wait"][0]),
    ("Sweeper cycles waiting on the reference pipeline", lambda f, p: p["sweep_ref_wait"][0]),
    ("Sweeper cycles waiting for a sweep result", lambda f, p: p["sweep_result_wait"][0]),
    ("Sweeper cycles idle with a full free list", lambda f, p: p["sweep_full_idle"][0]),
    ("Sweeper visits", lambda f, p: p["sweep_visits"][0]),
    ("Sweeper visits per cycle", lambda f, p: f"{ratio(p['sweep_visits'][0], f['emit_pass']):.3f}"),
    ("Entries returned", lambda f, p: p["sweep_pushes"][0]),
    ("Sweeper visits, whole frame", lambda f, p: p["frame_visits"][0]),
    ("Entries returned, whole frame", lambda f, p: p["frame_pushes"][0]),
    ("Prefetch requests, whole frame", lambda f, p: p["prefetch_requests"][0]),
    ("Prefetch grants, whole frame", lambda f, p: p["prefetch_grants"][0]),
    ("Word candidates taken at a queue head, whole frame", lambda f, p: p["word_heads"][0]),
    ("Words allocated (ALLOC operations), whole frame", lambda f, p: p["alloc_ops"][0]),
    ("Words allocated in the emitting pass", lambda f, p: p["emit_alloc_ops"][0]),
    ("Words lost", lambda f, p: p["lost_words"][0]),
    ("Cycles a word waits at a queue head without a prefetched entry, banks 0 to 3",
     lambda f, p: " / ".join(str(value) for value in p["hold_no_prefetch"])),
    ("Bank cycles of those with an empty free list", lambda f, p: p["hold_free_empty"][0]),
    ("Cycles a word waits at a queue head with a prefetched entry, banks 0 to 3",
     lambda f, p: " / ".join(str(value) for value in p["hold_other"])),
    ("Credit stall cycles, lane 0 / lane 1", lambda f, p: " / ".join(str(value) for value in p["lane_stall"])),
    ("Stall cycles while a bank holds a word at its head", lambda f, p: p["stall_behind_word"][0]),
    ("Reference pipeline busy cycles", lambda f, p: p["ref_busy"][0]),
    ("COMMIT operations (repeats dropped)", lambda f, p: f"{p['ref_commits'][0]} ({p['ref_repeats'][0]})"),
    ("INC operations", lambda f, p: p["ref_increments"][0]),
    ("SWEEP and DEC operations", lambda f, p: p["ref_sweeps"][0]),
]


def pool_summary(full):
    """Means over a graph's full-beam frames, for the cause reading."""
    count = len(full)

    def mean(get):
        return sum(get(f, f["pool"]) for f in full) / count

    return {
        "frames": count,
        "cycles": mean(lambda f, p: f["total"]),
        "emit": mean(lambda f, p: f["emit_pass"]),
        "free_zero": mean(lambda f, p: p["free_zero"][0]),
        "free_mean": mean(lambda f, p: ratio(p["free_sum"][0], f["emit_pass"])),
        "held": mean(lambda f, p: p["live_start"][0] - p["queued_start"][0]),
        "dead": mean(lambda f, p: p["expired_start"][0] + p["free_state_start"][0]),
        "dead_end": mean(lambda f, p: p["expired_end"][0] + p["free_state_end"][0]),
        "words": mean(lambda f, p: p["alloc_ops"][0]),
        "emit_words": mean(lambda f, p: p["emit_alloc_ops"][0]),
        "visits": mean(lambda f, p: p["sweep_visits"][0]),
        "visit_rate": mean(lambda f, p: ratio(p["sweep_visits"][0], f["emit_pass"])),
        "pushes": mean(lambda f, p: p["sweep_pushes"][0]),
        "read_wait": mean(lambda f, p: p["sweep_read_wait"][0]),
        "ref_wait": mean(lambda f, p: p["sweep_ref_wait"][0]),
        "full_idle": mean(lambda f, p: p["sweep_full_idle"][0]),
        "hold": mean(lambda f, p: sum(p["hold_no_prefetch"])),
        "hold_empty": mean(lambda f, p: p["hold_free_empty"][0]),
        "hold_other": mean(lambda f, p: sum(p["hold_other"])),
        "stall": mean(lambda f, p: sum(p["lane_stall"])),
        "stall_word": mean(lambda f, p: p["stall_behind_word"][0]),
        "lost": mean(lambda f, p: p["lost_words"][0]),
        "ref_busy": mean(lambda f, p: p["ref_busy"][0]),
        "ref_commits": mean(lambda f, p: p["ref_commits"][0]),
        "ref_increments": mean(lambda f, p: p["ref_increments"][0]),
        "ref_sweeps": mean(lambda f, p: p["ref_sweeps"][0]),
    }


def cause(graph, rate, full):
    """Name the cause that the counts point to, with its numbers.

    A pool full of live entries leaves fewer dead entries than a pass
    allocates. A slow refill empties the free list while dead entries wait for
    the sweeper. Words held at the queue heads count as the cause only when the
    free list never empties and they cost the lanes 100 cycles a frame or more.
    """
    summary = pool_summary(full)
    dry = [f for f in full if f["pool"]["free_zero"][0] > 0]
    other = [f for f in full if f["pool"]["free_zero"][0] == 0]

    def mean(rows, get):
        return sum(get(f) for f in rows) / len(rows) if rows else 0.0

    returned = sum(f["pool"]["sweep_pushes"][0] for f in full)
    visited = sum(f["pool"]["sweep_visits"][0] for f in full)
    text = [f"Graph {graph} ({rate:.3f} arcs per cycle):"]
    text.append(f"the free list is empty in {len(dry)} of {len(full)} full-beam frames,"
                f" for {summary['free_zero']:.0f} cycles of the {summary['emit']:.0f}-cycle emitting pass on average.")
    text.append(f"At the pass start {summary['held']:.0f} of 2048 entries are live and not queued,"
                f" and {summary['dead']:.0f} dead entries wait for the sweeper,"
                f" against {summary['emit_words']:.0f} words allocated in the pass.")
    text.append(f"The sweeper visits {summary['visit_rate']:.3f} entries a cycle and returns {ratio(returned, visited):.2f}"
                f" entries a visit. It waits {summary['ref_wait']:.0f} cycles a pass on the reference pipeline,"
                f" which is busy {summary['ref_busy']:.0f} cycles with {summary['ref_commits']:.0f} COMMIT,"
                f" {summary['ref_increments']:.0f} INC and {summary['emit_words']:.0f} ALLOC operations,"
                f" and {summary['read_wait']:.0f} cycles for a read grant.")
    if dry and other:
        text.append(f"Frames with an empty free list take {mean(dry, lambda f: f['total']):.0f} cycles against"
                    f" {mean(other, lambda f: f['total']):.0f}, and their lanes stall"
                    f" {mean(dry, lambda f: f['pool']['stall_behind_word'][0]):.0f} cycles behind a held word against"
                    f" {mean(other, lambda f: f['pool']['stall_behind_word'][0]):.0f}.")
        usual = mean(other, lambda f: f["pool"]["stall_behind_word"][0])
        excess = sum(max(f["pool"]["stall_behind_word"][0] - usual, 0) for f in dry)
        beats = sum(f["emit_beats"] + f["eps_beats"] - f["empty_beats"] for f in full)
        cycles = sum(f["total"] for f in full)
        text.append(f"Without those {excess:.0f} extra stall cycles the graph would give about"
                    f" {beats / (cycles - excess):.3f} arcs per cycle.")
    if summary["dead"] < summary["emit_words"]:
        verdict = "a pool full of live entries"
    elif dry:
        verdict = "a refill that is too slow"
    elif summary["stall_word"] >= 100:
        verdict = "candidates waiting behind a word at the queue head, with the free list never empty"
    else:
        verdict = (f"none of the three, since the free list never empties and the lanes stall only"
                   f" {summary['stall_word']:.0f} cycles a frame behind a held word")
    text.append(f"Cause: {verdict}.")
    return " ".join(text), verdict.split(",")[0]


def pool_main(arguments):
    limit = 1.26
    if arguments[:1] == ["--below"]:
        limit = float(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        sys.exit("probe_table: no probe logs given")
    print(f".. Generated by tests/perf/probe_table.py --pool from {', '.join(arguments)}.")
    print()
    chosen = []
    for path in arguments:
        seed = int(re.search(r"seed_(\d+)", path).group(1))
        for graph, rows in enumerate(graphs(path), start=seed):
            full = full_beam(rows)
            missing = [row["frame"] for row in full if "pool" not in row]
            if missing:
                sys.exit(f"probe_table: graph {graph} in {path} has no pool line for frames {missing}")
            beats = sum(row["emit_beats"] + row["eps_beats"] - row["empty_beats"] for row in full)
            rate = beats / sum(row["total"] for row in full)
            print(f"probe_table: graph {graph}, {len(full)} full-beam frames, {rate:.3f} arcs per cycle",
                  file=sys.stderr)
            if rate < limit:
                chosen.append((graph, rate, full))
    if not chosen:
        sys.exit(f"probe_table: no graph below {limit} in the logs")

    # one table a graph, one column a full-beam frame
    for graph, rate, full in chosen:
        title = f"Graph {graph}, {rate:.3f} arcs per cycle"
        print(title)
        print("-" * len(title))
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Full-beam frame")
        for row in full:
            print(f"     - {row['frame']}")
        for name, get in POOL_ROWS:
            print(f"   * - {name}")
            for row in full:
                print(f"     - {get(row, row['pool'])}")
        print()

    # means by graph
    print("Means over the full-beam frames")
    print("-------------------------------")
    print()
    summaries = [(graph, rate, pool_summary(full)) for graph, rate, full in chosen]
    names = [
        ("frames", "Full-beam frames", "{:.0f}"),
        ("cycles", "Frame cycles", "{:.0f}"),
        ("emit", "Emitting pass cycles", "{:.0f}"),
        ("free_zero", "Cycles with an empty free list", "{:.0f}"),
        ("free_mean", "Free list length, mean", "{:.1f}"),
        ("held", "Live entries at the pass start, not queued", "{:.0f}"),
        ("dead", "Dead entries off the free list at the pass start", "{:.0f}"),
        ("dead_end", "Dead entries off the free list at the frame end", "{:.0f}"),
        ("words", "Words allocated a frame", "{:.0f}"),
        ("emit_words", "Words allocated in the emitting pass", "{:.0f}"),
        ("visits", "Sweeper visits in the emitting pass", "{:.0f}"),
        ("visit_rate", "Sweeper visits per cycle", "{:.3f}"),
        ("pushes", "Entries returned in the emitting pass", "{:.0f}"),
        ("read_wait", "Sweeper cycles waiting for a read grant", "{:.0f}"),
        ("ref_wait", "Sweeper cycles waiting on the reference pipeline", "{:.0f}"),
        ("full_idle", "Sweeper cycles idle with a full free list", "{:.0f}"),
        ("hold", "Bank cycles with a word held without a prefetched entry", "{:.0f}"),
        ("hold_empty", "Bank cycles of those with an empty free list", "{:.0f}"),
        ("hold_other", "Bank cycles with a word held with a prefetched entry", "{:.0f}"),
        ("stall", "Credit stall cycles, both lanes", "{:.0f}"),
        ("stall_word", "Stall cycles while a bank holds a word at its head", "{:.0f}"),
        ("lost", "Words lost", "{:.1f}"),
        ("ref_busy", "Reference pipeline busy cycles", "{:.0f}"),
        ("ref_commits", "COMMIT operations", "{:.0f}"),
        ("ref_increments", "INC operations", "{:.0f}"),
        ("ref_sweeps", "SWEEP and DEC operations", "{:.0f}"),
    ]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mean a frame")
    for graph, rate, _ in summaries:
        print(f"     - Graph {graph} ({rate:.3f})")
    for key, name, form in names:
        print(f"   * - {name}")
        for _, _, summary in summaries:
            print(f"     - {form.format(summary[key])}")
    print()

    print("Cause by graph")
    print("--------------")
    print()
    verdicts = {}
    for graph, rate, full in chosen:
        text, verdict = cause(graph, rate, full)
        verdicts.setdefault(verdict, []).append(str(graph))
        print(text)
        print()
    print("Over all graphs below {}: {}.".format(
        limit, "; ".join(f"{verdict} on graph{'s' if len(graphs) > 1 else ''} {', '.join(graphs)}" for verdict, graphs in verdicts.items())))


main()
