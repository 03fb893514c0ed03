#!/usr/bin/env python3
"""Tables of where the full-beam frames' cycles go, from the cause probe"""
import argparse
import pathlib
import re
import sys

GRAPHS_PER_SEED = 5
LOG_NAME = re.compile(r"latency_(\d+)_seed_(\d+)\.log")
KINDS = ("frame", "lanes", "banks", "requests", "inserts")


def numbers(words):
    """Read 'name value ...' pairs into lists of integers."""
    values = {}
    name = None
    for word in words:
        if re.fullmatch(r"-?\d+", word):
            if name is None:
                return None
            values.setdefault(name, []).append(int(word))
        else:
            name = word.removeprefix("snap_")
    return values


def read_log(path):
    """Return one list of frames for each stream of the log."""
    streams = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        if line == "CAUSE stream":
            streams.append({})
            continue
        if not line.startswith("CAUSE "):
            continue
        words = line.split()
        kind = words[1]
        if kind not in KINDS or not streams:
            sys.exit(f"cause_table: {path}:{number}: unparsed line: {line}")
        first = 2 if kind == "frame" else 3
        if len(words) <= first or words[first - 1] != "frame" or not words[first].isdigit():
            sys.exit(f"cause_table: {path}:{number}: unparsed line: {line}")
        values = numbers(words[first + 1:])
        if values is None:
            sys.exit(f"cause_table: {path}:{number}: unparsed line: {line}")
        frame = int(words[first])
        streams[-1].setdefault(frame, {})[kind] = values
    result = []
    for frames in streams:
        rows = []
        for frame in sorted(frames):
            if set(frames[frame]) != set(KINDS):
                sys.exit(f"cause_table: {path}: frame {frame} lacks a line")
            row = frames[frame]
            # the cycles from the previous frame's drain to its end place this frame's reload
            before = frames.get(frame - 1)
            row["after_drain"] = None if before is None else (
                before["frame"]["total"][0] - before["frame"]["t_drain_end"][0])
            row["before_total"] = None if before is None else before["frame"]["total"][0]
            rows.append(row)
        if rows:
            result.append(rows)
    return result


def full_beam(rows):
    """Frames with at least three quarters of the most emitting requests."""
    most = max(row["frame"]["emit_requests"][0] for row in rows)
    return [row for row in rows if row["frame"]["emit_requests"][0] * 4 >= most * 3]


def figures(row):
    """The table's figures for one frame."""
    f = {k: v[0] for k, v in row["frame"].items()}
    lanes = row["lanes"]
    banks = row["banks"]
    ins = row["inserts"]
    total = f["total"]
    parts = {
        "to_request": f["t_first_request"],
        "to_beat": f["t_first_beat"] - f["t_first_request"],
        "streaming": f["t_last_beat"] - f["t_first_beat"] + 1,
        "drain": f["t_drain_end"] - f["t_last_beat"] - 1,
        "eps": f["t_cutoff"] - f["t_drain_end"],
        "swap": total - f["t_cutoff"],
    }
    if sum(parts.values()) != total:
        sys.exit(f"cause_table: parts {parts} do not add up to the frame's {total} cycles")
    out = {"total": total, **parts}
    # the reload that feeds a frame starts in the frame before it
    if row["after_drain"] is None or not -row["before_total"] <= f["t_reload_start"] <= 0 \
            or f["t_reload_end"] < f["t_reload_start"] + 255:
        sys.exit(f"cause_table: frame {f} has no previous frame or no reload in it")
    out["reload_after_drain"] = row["after_drain"] + f["t_reload_start"]
    out["reload_end"] = f["t_reload_end"]
    out["beat_after_reload"] = f["t_first_beat"] - f["t_reload_end"]
    out["tail"] = f["t_last_beat"] - f["t_last_request"]
    out["emit_beats"] = f["emit_beats"]
    out["eps_beats"] = f["eps_beats"]
    out["rate"] = (f["emit_beats"] + f["eps_beats"]) / total
    out["stream_rate"] = f["emit_beats"] / parts["streaming"]
    for name in ("beat", "held_credit", "held_request", "held_other", "due_other_lane", "due_no_token", "due_pruned",
                 "due_blocked", "due_other", "idle_no_token", "idle_other"):
        out["lc_" + name] = sum(lanes[name])
    if sum(out["lc_" + name] for name in ("beat", "held_credit", "held_request", "held_other", "due_other_lane",
                                          "due_no_token", "due_pruned", "due_blocked", "due_other", "idle_no_token",
                                          "idle_other")) != 2 * parts["streaming"]:
        sys.exit("cause_table: lane-cycle classes do not add up to the streaming time")
    for name in ("takes", "pruned", "commit_pops", "survivor_pops", "ref_alloc", "ref_commit", "ref_inc", "ref_dec",
                 "ref_sweep", "ref_idle", "free_empty"):
        out[name] = row["requests"][name][0]
    requests = lanes["requests"]
    out["req_lane"] = requests[0] + requests[1]
    for name in ("port_busy", "blocked", "pruned", "no_token", "other"):
        out["req_" + name] = lanes[name][0]
    out["lane_cycles"] = 2 * parts["streaming"]
    out["outstanding"] = sum(lanes["outstanding_sum"]) / max(1, 2 * parts["streaming"])
    out["lane_beat_gap"] = abs(lanes["beat"][0] - lanes["beat"][1])
    held = banks["held_cycles"][0]
    out["held_cycles"] = held
    out["held_multi"] = banks["held_multi"][0]
    shorts = sum(banks["short"])
    out["short_bank_cycles"] = shorts
    out["short_queue_fill"] = banks["held_queue_sum"][0] / max(1, shorts)
    for use in ("read", "write", "eps", "idle"):
        out["short_" + use] = sum(banks["short_" + use])
        out["stream_" + use] = sum(banks["stream_" + use])
    out["stream_port_cycles"] = sum(out["stream_" + use] for use in ("read", "write", "eps", "idle"))
    for name in ("new", "new_reads", "new_writes", "resident", "resident_reads", "resident_writes", "bound", "bound_reads",
                 "blocked_survivor", "blocked_commit", "blocked_port", "blocked_lane",
                 "eps_latency_wait", "eps_bank_busy", "eps_lane_busy", "tail_cycles", "tail_latency_wait"):
        out[name] = ins[name][0]
    return out


ROWS = [
    ("Frame, cycles", "total", "{:.0f}"),
    ("Frame start to first emitting request", "to_request", "{:.0f}"),
    ("First request to first emitting beat", "to_beat", "{:.0f}"),
    ("Lanes streaming (first to last emitting beat)", "streaming", "{:.0f}"),
    ("Drain (last emitting beat to epsilon pass)", "drain", "{:.0f}"),
    ("Epsilon pass", "eps", "{:.0f}"),
    ("Cutoff, swap and wait", "swap", "{:.0f}"),
    ("Score reload starts, cycles after the previous drain", "reload_after_drain", "{:.0f}"),
    ("Score reload ends, cycles after the frame starts", "reload_end", "{:.0f}"),
    ("First emitting beat, cycles after the reload ends", "beat_after_reload", "{:.0f}"),
    ("Emitting and epsilon arcs", "arcs", "{:.0f}"),
    ("Arcs per cycle, frame", "rate", "{:.3f}"),
    ("Emitting arcs per cycle while streaming", "stream_rate", "{:.3f}"),
    ("Emitting requests", "requests", "{:.0f}"),
    ("Lane-cycles while streaming", "lane_cycles", "{:.0f}"),
    ("  with a beat", "lc_beat", "{:.0f}"),
    ("  beat held off: a bank queue short under the credit rule", "lc_held_credit", "{:.0f}"),
    ("  beat held off: the lane's next request not known open", "lc_held_request", "{:.0f}"),
    ("  beat held off: other", "lc_held_other", "{:.0f}"),
    ("  no beat, requests out, port a latency earlier: request to the other lane", "lc_due_other_lane", "{:.0f}"),
    ("  no beat, requests out, port a latency earlier: no token from the scan", "lc_due_no_token", "{:.0f}"),
    ("  no beat, requests out, port a latency earlier: token pruned", "lc_due_pruned", "{:.0f}"),
    ("  no beat, requests out, port a latency earlier: issue blocked", "lc_due_blocked", "{:.0f}"),
    ("  no beat, requests out, port a latency earlier: other", "lc_due_other", "{:.0f}"),
    ("  no beat, no request out, no token from the scan", "lc_idle_no_token", "{:.0f}"),
    ("  no beat, no request out, other", "lc_idle_other", "{:.0f}"),
    ("Mean outstanding requests per lane while streaming", "outstanding", "{:.1f}"),
    ("Difference of the two lanes' beats", "lane_beat_gap", "{:.0f}"),
    ("Request port cycles of the emitting pass", "req_cycles", "{:.0f}"),
    ("  request taken", "req_lane", "{:.0f}"),
    ("  request waiting at the port", "req_port_busy", "{:.0f}"),
    ("  issue blocked (survivor, commit or lane queue full)", "req_blocked", "{:.0f}"),
    ("  survivor, commit, lane queue full", "blocked", "{}"),
    ("  scanned token pruned", "req_pruned", "{:.0f}"),
    ("  no token from the scan", "req_no_token", "{:.0f}"),
    ("  token in the request pipeline", "req_other", "{:.0f}"),
    ("Tokens taken from the scan in the emitting pass", "takes", "{:.0f}"),
    ("  of which pruned by the beam, cutoff or forced move", "pruned", "{:.0f}"),
    ("Commit queue pops in the emitting pass", "commit_pops", "{:.0f}"),
    ("Reference pipelines' operations over the frame: COMMIT", "ref_commit", "{:.0f}"),
    ("  ALLOC", "ref_alloc", "{:.0f}"),
    ("  INC", "ref_inc", "{:.0f}"),
    ("  SWEEP", "ref_sweep", "{:.0f}"),
    ("  DEC", "ref_dec", "{:.0f}"),
    ("  pipeline-cycles without an operation", "ref_idle", "{:.0f}"),
    ("Cycles of the frame with the free list empty", "free_empty", "{:.0f}"),
    ("Survivor queue pops in the emitting pass", "survivor_pops", "{:.0f}"),
    ("Cycles with a beat held off and a bank short", "held_cycles", "{:.0f}"),
    ("  mean fill of a short bank's queue (of 16)", "short_queue_fill", "{:.1f}"),
    ("  short banks' port cycles: probe read", "short_read", "{:.0f}"),
    ("  short banks' port cycles: insert write", "short_write", "{:.0f}"),
    ("  short banks' port cycles: idle", "short_idle", "{:.0f}"),
    ("Bank port cycles while streaming, four banks", "stream_port_cycles", "{:.0f}"),
    ("  probe read", "stream_read", "{:.0f}"),
    ("  insert write", "stream_write", "{:.0f}"),
    ("  idle", "stream_idle", "{:.0f}"),
    ("Inserts of new states", "new", "{:.0f}"),
    ("  reads and writes per new state", "new_access", "{:.2f}"),
    ("Inserts of resident states", "resident", "{:.0f}"),
    ("  reads and writes per resident state", "resident_access", "{:.2f}"),
    ("Accesses per insert, all", "all_access", "{:.2f}"),
    ("Emitting tail, last request to last beat", "tail", "{:.0f}"),
    ("Epsilon pass cycles waiting on the fetch latency", "eps_latency_wait", "{:.0f}"),
]


def mean_figures(rows):
    """Mean of each figure over the frames, with the derived ratios."""
    frames = [figures(row) for row in rows]
    mean = {key: sum(frame[key] for frame in frames) / len(frames) for key in frames[0]}
    mean["arcs"] = mean["emit_beats"] + mean["eps_beats"]
    mean["requests"] = sum(row["frame"]["emit_requests"][0] for row in rows) / len(rows)
    mean["req_cycles"] = sum(mean["req_" + k] for k in ("lane", "port_busy", "blocked", "pruned", "no_token", "other"))
    new_access = sum(f["new_reads"] + f["new_writes"] for f in frames)
    resident_access = sum(f["resident_reads"] + f["resident_writes"] for f in frames)
    bound_access = sum(f["bound_reads"] for f in frames)
    mean["new_access"] = new_access / max(1, sum(f["new"] for f in frames))
    mean["resident_access"] = resident_access / max(1, sum(f["resident"] for f in frames))
    mean["all_access"] = (new_access + resident_access + bound_access) / max(
        1, sum(f["new"] + f["resident"] + f["bound"] for f in frames))
    mean["blocked"] = " / ".join(f"{mean[k]:.0f}" for k in ("blocked_survivor", "blocked_commit", "blocked_port", "blocked_lane"))
    mean["frames"] = len(frames)
    return mean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs")
    parser.add_argument("--graphs", default="2,9,14,25,4")
    args = parser.parse_args()
    wanted = [int(g) for g in args.graphs.split(",")]
    tables = {}
    for path in sorted(pathlib.Path(args.logs).glob("latency_*_seed_*.log")):
        found = LOG_NAME.fullmatch(path.name)
        latency, seed = int(found.group(1)), int(found.group(2))
        for index, rows in enumerate(read_log(path)):
            graph = seed + index
            if index >= GRAPHS_PER_SEED:
                sys.exit(f"cause_table: {path}: more than {GRAPHS_PER_SEED} streams")
            if graph in wanted:
                tables.setdefault(latency, {})[graph] = mean_figures(full_beam(rows))
    if not tables:
        sys.exit("cause_table: no probe lines found")
    print(f".. Generated by tests/perf/cause_table.py from the cause probe's logs in {args.logs}.")
    print()
    for latency in sorted(tables):
        graphs = [g for g in wanted if g in tables[latency]]
        missing = [g for g in wanted if g not in tables[latency]]
        if missing:
            sys.exit(f"cause_table: latency {latency}: no frames of graphs {missing}")
        title = f"Fetch latency {latency} cycles, mean of each graph's full-beam frames"
        print(title)
        print("-" * len(title))
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Figure")
        for graph in graphs:
            print(f"     - Graph {graph} ({tables[latency][graph]['frames']} frames)")
        for label, key, form in ROWS:
            print(f"   * - {label}")
            for graph in graphs:
                print(f"     - {form.format(tables[latency][graph][key])}")
        print()


if __name__ == "__main__":
    main()
