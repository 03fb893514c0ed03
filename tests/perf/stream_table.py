#!/usr/bin/env python3
"""Tables of the pool, the sweeper, the reference pipelines and the stabilizer over long streams"""
import argparse
import pathlib
import re
import subprocess
import sys

BLOCK = 10
ALLOC_LAG = 3
POOL_SIZE = 2048
LAST_FRAMES = 50
LINES = ("frame", "pool", "sweep", "ops", "waits", "port", "emit", "stab")
PORT_USES = ("write", "stabilizer", "visit", "dec", "idle")
SWEEP_CLASSES = ("visit", "no_stream", "dec_read", "free_full", "pipe_commit_scan", "pipe_commit_alloc", "pipe_alloc",
                 "pipe_inc", "pipe_dec", "pipe_row", "in_flight", "row_wait", "skip", "port_write", "port_stabilizer",
                 "other")
POOL_CLASSES = ("in_stable", "in_ancestor", "in_tag", "in_count", "in_allocated", "in_freeable", "in_queued")
OP_KINDS = ("commit_scan", "commit_alloc", "alloc", "inc", "dec", "sweep", "row")
DECODER_KINDS = ("commit_scan", "commit_alloc", "alloc", "inc")
STAB_PHASES = ("idle", "chain", "surv", "top", "emit", "final")
STAB_READS = ("reads_chain", "reads_surv", "reads_top", "reads_emit")
HEADER = re.compile(r"stream_rate graph (\d+): (\d+) frames, fetch latency (\d+) cycles")
BENCH_FRAME = re.compile(r"stream_rate graph \d+: frame (\d+), \d+ requests, (\w+) beam, (\d+) arc beats in (\d+) cycles")
LAP = re.compile(r"STREAM lap (\d+) ends frame (\d+) cycle (\d+) length (\d+)")
PIPELINES = re.compile(r"STREAM rtl pipelines (\d+)")


class Unreconciled(Exception):
    pass


def numbers(words):
    """Read 'name value ...' pairs, a name taking every number after it."""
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


def read_log(path):
    """Return the stream's settings, its frames, its laps and the bench's frame windows."""
    try:
        text = path.read_text(errors="replace").splitlines()
    except OSError as problem:
        sys.exit(f"stream_table: {path}: {problem.strerror}")
    stream = {"path": path, "frames": {}, "laps": [], "bench": {}, "pipelines": None}
    for number, line in enumerate(text, start=1):
        if match := HEADER.match(line):
            stream["graph"], stream["length"], stream["latency"] = map(int, match.groups())
        elif match := BENCH_FRAME.match(line):
            stream["bench"][int(match[1]) - 1] = (match[2] == "full", int(match[3]), int(match[4]))
        elif match := LAP.match(line):
            stream["laps"].append(tuple(map(int, match.groups())))
        elif match := PIPELINES.match(line):
            stream["pipelines"] = int(match[1])
        elif line.startswith("STREAM ") and line != "STREAM stream":
            words = line.split()
            kind = "frame" if words[1] == "frame" else words[1]
            first = 2 if kind == "frame" else 3
            values = numbers(words[first + 1:]) if len(words) > first else None
            if kind not in LINES or words[first - 1] != "frame" or not words[first].isdigit() or values is None:
                sys.exit(f"stream_table: {path}:{number}: unparsed line: {line}")
            stream["frames"].setdefault(int(words[first]), {})[kind] = {k: v[0] if len(v) == 1 else v
                                                                        for k, v in values.items()}
    if "graph" not in stream or not stream["frames"] or stream["pipelines"] not in (1, 2):
        sys.exit(f"stream_table: {path}: no stream header, no pipeline count or no probe lines")
    for index, lines in stream["frames"].items():
        if set(lines) != set(LINES):
            sys.exit(f"stream_table: {path}: frame {index} lacks a line")
    return stream


def check(stream):
    """Fail unless the counts of every frame and of the stream reconcile."""
    frames = stream["frames"]
    pipelines = stream["pipelines"]
    order = sorted(frames)
    if order != list(range(len(order))):
        raise Unreconciled("frames missing from the sequence")
    whole = 0
    for index in order:
        f = frames[index]["frame"]
        pool = frames[index]["pool"]
        sweep = frames[index]["sweep"]
        ops = frames[index]["ops"]
        stab = frames[index]["stab"]
        where = f"frame {index}"
        total = f["total"]

        # the parts of the frame
        times = ("t_first_request", "t_first_beat", "t_last_beat", "t_drain_end", "t_cutoff")
        if all(f[name] >= 0 for name in times):
            parts = parts_of(f)
            if sum(parts.values()) != total or min(parts.values()) < 0:
                raise Unreconciled(f"{where}: parts {parts} do not add up to its {total} cycles")
            whole += 1

        # one sweeper class a cycle
        if sum(sweep[name] for name in SWEEP_CLASSES) != total:
            raise Unreconciled(f"{where}: sweeper classes add up to {sum(sweep[n] for n in SWEEP_CLASSES)}, "
                               f"not its {total} cycles")
        if sweep["visit"] != sweep["visits"]:
            raise Unreconciled(f"{where}: {sweep['visit']} visit cycles against {sweep['visits']} visits")

        # every entry passed is read or skipped, and a lap is the pool's size
        moved = POOL_SIZE * sweep["laps_ended"] + sweep["position_end"] - sweep["position_start"]
        if sweep["visits"] + sweep["skipped"] != moved:
            raise Unreconciled(f"{where}: {sweep['visits']} visits and {sweep['skipped']} skipped, but the sweeper "
                               f"moved {moved} entries")
        if sweep["skipped_full"] > sweep["skipped"] or sweep["sweeps"] > sweep["visits"] + 4:
            raise Unreconciled(f"{where}: {sweep['sweeps']} SWEEPs and {sweep['skipped_full']} skipped on full laps "
                               f"do not fit {sweep['visits']} visits and {sweep['skipped']} skipped")

        # an operation or an idle cycle on each pipeline's count SRAM in every cycle
        for sram in (0, 1):
            used = sum(ops[kind][sram] for kind in OP_KINDS) + ops["idle"][sram]
            if used != total:
                raise Unreconciled(f"{where}: count SRAM {sram} has {used} operation and idle cycles, not {total}")
        busy = sum(sum(ops[kind]) for kind in OP_KINDS)
        if busy != total - ops["pipe_idle"] + ops["pipe_both"] or ops["pipe_idle"] > min(ops["idle"]):
            raise Unreconciled(f"{where}: {busy} operations, {ops['pipe_idle']} cycles with none and "
                               f"{ops['pipe_both']} with two do not fit its {total} cycles")
        if pipelines == 1 and (ops["pipe_both"] or sum(ops["row"]) or sweep["skipped"]):
            raise Unreconciled(f"{where}: two operations in a cycle, a ROW or a skipped visit on one pipeline")
        # each row pair's ROWs go to the even count SRAM first, then the odd one
        if abs(ops["row"][0] - ops["row"][1]) > 1:
            raise Unreconciled(f"{where}: ROWs of {ops['row'][0]} and {ops['row'][1]} on the two count SRAMs")

        # one use of the backpointer SRAM port a cycle
        port = frames[index]["port"]
        if sum(port[name] for name in PORT_USES) != total or port["visit"] != sweep["visits"]:
            raise Unreconciled(f"{where}: port uses {port} do not add up to its {total} cycles and {sweep['visits']} visits")
        emit = frames[index]["emit"]
        if emit["decoder_ops"] + emit["sweeper_ops"] + emit["idle"] != 2 * emit["cycles"] or emit["cycles"] > total \
                or sum(emit["port_" + name] for name in PORT_USES) != emit["cycles"] \
                or (pipelines == 1 and emit["decoder_ops"] + emit["sweeper_ops"] + emit["both_idle"] != emit["cycles"]):
            raise Unreconciled(f"{where}: emitting-pass operations {emit} do not add up to its cycles")

        # every entry in one pool class
        if sum(pool[name] for name in POOL_CLASSES) != POOL_SIZE:
            raise Unreconciled(f"{where}: pool classes hold {sum(pool[n] for n in POOL_CLASSES)} entries")
        if pool["in_queued"] != pool["queued_start"]:
            raise Unreconciled(f"{where}: queued class and queued count differ")

        # queued entries move only by frees and allocations, the free list by pushes and pops
        if pool["queued_end"] - pool["queued_start"] != sweep["frees_applied"] - sweep["allocs_applied"]:
            raise Unreconciled(f"{where}: queued entries went from {pool['queued_start']} to {pool['queued_end']} "
                               f"with {sweep['frees_applied']} freed and {sweep['allocs_applied']} allocated")
        if pool["free_end"] - pool["free_start"] != sweep["pushes"] - sweep["pops"]:
            raise Unreconciled(f"{where}: free list went from {pool['free_start']} to {pool['free_end']} "
                               f"with {sweep['pushes']} pushes and {sweep['pops']} pops")
        # an ALLOC shows in the count SRAM a few cycles after the pipeline takes it
        if abs(sweep["allocs_applied"] - sum(ops["alloc"])) > ALLOC_LAG:
            raise Unreconciled(f"{where}: {sum(ops['alloc'])} ALLOCs against {sweep['allocs_applied']} applied")

        # one stabilizer phase a cycle, and its reads are the port's stabilizer grants
        if sum(stab[name] for name in STAB_PHASES) != total:
            raise Unreconciled(f"{where}: stabilizer phases add up to {sum(stab[n] for n in STAB_PHASES)}, not {total}")
        reads = sum(stab[name] for name in STAB_READS)
        if reads != port["stabilizer"] or abs(reads - stab["returns"]) > 1:
            raise Unreconciled(f"{where}: {reads} stabilizer reads, {port['stabilizer']} port grants and "
                               f"{stab['returns']} returns")
        if stab["walk_cycles"] > pipelines * stab["surv"] or (pipelines == 1 and stab["two_walks"]):
            raise Unreconciled(f"{where}: {stab['walk_cycles']} walk-cycles in {stab['surv']} survivor-walk cycles")

        # survivors move from the requester's queue through the filter and the stabilizer's queue
        if pool["survivors"] - stab["arrivals"] != stab["level_end"] - stab["level_start"]:
            raise Unreconciled(f"{where}: requester queue went from {stab['level_start']} to {stab['level_end']} "
                               f"with {pool['survivors']} survivors in and {stab['arrivals']} out")
        if stab["arrivals"] != stab["filtered"] + stab["queued"]:
            raise Unreconciled(f"{where}: {stab['arrivals']} survivors arrived, {stab['filtered']} filtered and "
                               f"{stab['queued']} queued")
        if stab["queued"] - stab["taken"] - stab["settled"] != stab["stab_queue_end"] - stab["stab_queue_start"]:
            raise Unreconciled(f"{where}: stabilizer queue went from {stab['stab_queue_start']} to "
                               f"{stab['stab_queue_end']} with {stab['queued']} in, {stab['taken']} taken and "
                               f"{stab['settled']} settled")
        if not 0 <= stab["t_stab_idle"] <= total:
            raise Unreconciled(f"{where}: stabilizer idle at {stab['t_stab_idle']} of {total} cycles")

        if index + 1 in frames:
            after = frames[index + 1]
            if after["pool"]["queued_start"] != pool["queued_end"] or after["pool"]["free_start"] != pool["free_end"] \
                    or after["sweep"]["position_start"] != sweep["position_end"] \
                    or after["stab"]["level_start"] != stab["level_end"] \
                    or after["stab"]["stab_queue_start"] != stab["stab_queue_end"]:
                raise Unreconciled(f"{where}: its end sample differs from the next frame's start sample")

    # over the stream: freed equals allocated, give or take the queued entries' change
    first = frames[order[0]]["pool"]
    last = frames[order[-1]]["pool"]
    freed = sum(frames[i]["sweep"]["frees_applied"] for i in order)
    allocated = sum(frames[i]["sweep"]["allocs_applied"] for i in order)
    if freed - allocated != last["queued_end"] - first["queued_start"]:
        raise Unreconciled(f"{freed} entries freed and {allocated} allocated, but the queued entries went from "
                           f"{first['queued_start']} to {last['queued_end']}")
    pushes = sum(frames[i]["sweep"]["pushes"] for i in order)
    results = sum(frames[i]["sweep"]["freed"] for i in order)
    if abs(pushes - results) > 4 or abs(pushes - freed) > 4:
        raise Unreconciled(f"{pushes} pushes against {results} freeing sweep results and {freed} frees applied")
    reads = sum(sum(frames[i]["stab"][name] for name in STAB_READS) for i in order)
    returns = sum(frames[i]["stab"]["returns"] for i in order)
    if abs(reads - returns) > 1:
        raise Unreconciled(f"{reads} stabilizer reads against {returns} returns")
    return {"freed": freed, "allocated": allocated, "pushes": pushes, "queued_first": first["queued_start"],
            "queued_last": last["queued_end"], "whole": whole, "frames": len(order), "reads": reads}


def parts_of(f):
    """Split a frame as the cause probe's table does."""
    return {
        "to_request": f["t_first_request"],
        "to_beat": f["t_first_beat"] - f["t_first_request"],
        "streaming": f["t_last_beat"] - f["t_first_beat"] + 1,
        "drain": f["t_drain_end"] - f["t_last_beat"] - 1,
        "eps": f["t_cutoff"] - f["t_drain_end"],
        "swap": f["total"] - f["t_cutoff"],
    }


def blocks(stream):
    """Per-frame means of each block of frames, with the laps that end in it."""
    frames = stream["frames"]
    order = sorted(frames)
    rows = []
    for start in range(0, len(order), BLOCK):
        members = order[start:start + BLOCK]
        count = len(members)
        row = {"first": members[0] + 1, "last": members[-1] + 1, "count": count}
        lines = [frames[i] for i in members]
        cycles = sum(x["frame"]["total"] for x in lines)
        row["cycles"] = cycles / count

        # rate by the bench's own windows
        windows = [stream["bench"][i] for i in members if i in stream["bench"]]
        beats = sum(w[1] for w in windows)
        span = sum(w[2] for w in windows)
        row["rate"] = beats / span if span else None
        row["parts"] = {}
        for name in ("to_request", "to_beat", "streaming", "drain", "eps", "swap"):
            row["parts"][name] = sum(parts_of(x["frame"])[name] for x in lines) / count
        row["emit_beats"] = sum(x["frame"]["emit_beats"] for x in lines) / count

        # pool at the frames' starts
        row["pool"] = {name: sum(x["pool"][name] for x in lines) / count for name in POOL_CLASSES}
        row["pool"]["free_list"] = sum(x["pool"]["free_start"] for x in lines) / count
        row["pool"]["survivors"] = sum(x["pool"]["survivors"] for x in lines) / count
        row["pool"]["ancestors_freeable"] = sum(x["pool"]["ancestors_freeable"] for x in lines)

        # sweeper
        sweep = {name: sum(x["sweep"][name] for x in lines) for name in SWEEP_CLASSES}
        row["sweep"] = {name: value / cycles for name, value in sweep.items()}
        visits = sum(x["sweep"]["visits"] for x in lines)
        skipped = sum(x["sweep"]["skipped"] for x in lines)
        freed = sum(x["sweep"]["pushes"] for x in lines)
        row["visits"] = visits / count
        row["skipped"] = skipped / count
        row["visit_rate"] = visits / cycles
        row["freed"] = freed / count
        row["freed_per_visit"] = freed / visits if visits else 0.0
        row["passed_per_freed"] = (visits + skipped) / freed if freed else None
        row["allocs"] = sum(x["sweep"]["allocs_applied"] for x in lines) / count
        totals = {i: frames[i]["frame"]["total"] for i in order}
        laps = [lap for lap in stream["laps"] if members[0] <= lap[1] <= members[-1]]
        ends = [lap_position(stream, lap, totals) for lap in stream["laps"]]
        lengths = []
        for lap in laps:
            k = stream["laps"].index(lap)
            before = ends[k - 1] if k > 0 else 0.0
            lengths.append((lap[3], ends[k] - before))
        row["laps"] = len(laps)
        row["lap_cycles"] = sum(x[0] for x in lengths) / len(lengths) if lengths else None
        row["lap_frames"] = sum(x[1] for x in lengths) / len(lengths) if lengths else None

        # reference pipeline
        row["ops"] = {kind: sum(sum(x["ops"][kind]) for x in lines) / count for kind in OP_KINDS}
        row["ops"]["idle"] = sum(x["ops"]["pipe_idle"] for x in lines) / count
        row["ops"]["both"] = sum(x["ops"]["pipe_both"] for x in lines) / count
        row["sram"] = [sum(sum(x["ops"][kind][s] for kind in OP_KINDS) for x in lines) / count for s in (0, 1)]
        operations = sum(sum(sum(x["ops"][kind]) for kind in OP_KINDS) for x in lines)
        row["ops_per_freed"] = operations / freed if freed else None
        row["sweeper_ops_per_freed"] = (sum(sum(sum(x["ops"][kind]) for kind in ("sweep", "dec", "row")) for x in lines)
                                        / freed if freed else None)

        # waits on the pool
        row["waits"] = {name: sum(x["waits"][name] for x in lines) / count
                        for name in ("free_empty", "pool_wait", "pool_wait_banks", "credit_lanes", "credit_pool_lanes",
                                     "commit_full", "commit_wait", "commit_wait_empty")}
        row["port"] = {name: sum(x["port"][name] for x in lines) / count for name in PORT_USES}
        row["emit"] = {name: sum(x["emit"][name] for x in lines) / count
                       for name in ("cycles", "visits", "pushes", "pops", "decoder_ops", "sweeper_ops", "idle",
                                    "both_idle", "free_empty") + tuple("port_" + use for use in PORT_USES)}

        # stabilizer
        stab = {name: sum(x["stab"][name] for x in lines) / count
                for name in STAB_PHASES + STAB_READS + ("walk_cycles", "two_walks", "starved", "refused", "arrivals",
                                                        "filtered", "taken", "settled", "emit_arrivals", "emit_taken",
                                                        "level_emit_end", "commits_emit_end", "stab_queue_emit_end",
                                                        "level_peak", "t_stab_idle", "handoff_wait", "stab_hold")}
        drained = [x["stab"]["t_drained"] for x in lines if x["stab"]["t_drained"] >= 0]
        stab["t_drained"] = sum(drained) / len(drained) if drained else None
        stab["eps"] = row["parts"]["eps"]
        stab["reads"] = sum(stab[name] for name in STAB_READS)
        stab["walks"] = stab["walk_cycles"] / stab["surv"] if stab["surv"] else 0.0
        row["stab"] = stab
        rows.append(row)
    return rows


def lap_position(stream, lap, totals):
    """A lap's end in frames from the first frame's start."""
    frame, cycle = lap[1], lap[2]
    return frame + cycle / max(1, totals.get(frame, 1))


def table(title, header, rows, note=None):
    """One list-table."""
    out = [title, "~" * len(title), ""]
    if note:
        out += [note, ""]
    out += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    out.append("")
    return out


def fmt(value, digits=0):
    if value is None:
        return "-"
    return f"{value:.{digits}f}"


def stream_section(stream, rows, totals):
    """The tables of one stream."""
    title = f"Graph {stream['graph']}, fetch latency {stream['latency']} cycles"
    out = [title, "-" * len(title), ""]
    windows = [stream["bench"][i] for i in sorted(stream["bench"])]
    tail = windows[-LAST_FRAMES:]
    rate = sum(w[1] for w in windows) / max(1, sum(w[2] for w in windows))
    tail_rate = sum(w[1] for w in tail) / max(1, sum(w[2] for w in tail))
    pipes = "one reference pipeline" if stream["pipelines"] == 1 else "two reference pipelines"
    out.append(f"The RTL has {pipes}. {totals['frames']} frames of {stream['length']} are counted. Over them "
               f"{totals['freed']} entries were freed and {totals['allocated']} allocated, and the queued entries "
               f"went from {totals['queued_first']} to {totals['queued_last']}. The bench's frames ran at "
               f"{rate:.3f} arcs per cycle, and the last {len(tail)} at {tail_rate:.3f}. Each row gives the "
               f"per-frame mean of a block of frames, with the pool sampled at the frames' starts.")
    out.append("")
    block = [f"{r['first']}-{r['last']}" for r in rows]

    header = ["Frames", "Cycles", "Arcs per cycle", "Streaming", "Epsilon pass", "Other parts", "Free list empty",
              "Word heads on the pool (bank-cycles)", "Lane-cycles held by credit (on the pool)",
              "Commit queue full", "Commits waiting"]
    body = []
    for name, r in zip(block, rows):
        p = r["parts"]
        w = r["waits"]
        body.append([name, fmt(r["cycles"]), fmt(r["rate"], 3), fmt(p["streaming"]), fmt(p["eps"]),
                     fmt(p["to_request"] + p["to_beat"] + p["drain"] + p["swap"]), fmt(w["free_empty"]),
                     fmt(w["pool_wait_banks"]), f"{fmt(w['credit_lanes'])} ({fmt(w['credit_pool_lanes'])})",
                     fmt(w["commit_full"]), fmt(w["commit_wait"])])
    out += table("Frame time and waits", header, body)

    header = ["Frames", "Stable", "Ancestors of survivors", "Recent tag", "Count above 0", "Allocated",
              "Freeable, not yet visited", "Queued (free list)", "Survivors"]
    body = []
    for name, r in zip(block, rows):
        p = r["pool"]
        body.append([name, fmt(p["in_stable"]), fmt(p["in_ancestor"]), fmt(p["in_tag"]), fmt(p["in_count"]),
                     fmt(p["in_allocated"]), fmt(p["in_freeable"]), f"{fmt(p['in_queued'])} ({fmt(p['free_list'])})",
                     fmt(p["survivors"])])
    out += table("Pool at the frame start", header, body)

    header = ["Frames", "Laps ended", "Lap cycles", "Lap frames", "Visits", "Skipped", "Visits per cycle", "Freed",
              "Freed per visit", "Entries passed per freed", "Pipeline: COMMIT scan, eps, ALLOC, INC, DEC, ROW (%)",
              "Visits in flight (%)", "ROW wait, rest skipped (%)", "Port: write, stabilizer (%)", "DEC read (%)",
              "Free list full (%)", "Other (%)"]
    body = []
    for name, r in zip(block, rows):
        s = {k: 100 * v for k, v in r["sweep"].items()}
        body.append([name, r["laps"], fmt(r["lap_cycles"]), fmt(r["lap_frames"], 1), fmt(r["visits"]),
                     fmt(r["skipped"]), fmt(r["visit_rate"], 3), fmt(r["freed"]), fmt(r["freed_per_visit"], 2),
                     fmt(r["passed_per_freed"], 1),
                     ", ".join(fmt(s[k]) for k in ("pipe_commit_scan", "pipe_commit_alloc", "pipe_alloc", "pipe_inc",
                                                   "pipe_dec", "pipe_row")),
                     fmt(s["in_flight"]), f"{fmt(s['row_wait'])}, {fmt(s['skip'])}",
                     f"{fmt(s['port_write'])}, {fmt(s['port_stabilizer'])}", fmt(s["dec_read"]),
                     fmt(s["free_full"]), fmt(s["other"] + s["no_stream"])])
    out += table("Sweeper", header, body, "Visits count the backpointer reads started, and skipped entries end "
                 "their visits unread. The percentages are of the frames' cycles, those without a visit start "
                 "charged to the first reason that held.")

    header = ["Frames", "COMMIT scan", "COMMIT eps", "ALLOC", "INC", "DEC", "SWEEP", "ROW", "Both idle", "Both busy",
              "SRAM 0", "SRAM 1", "Operations per freed entry (sweeper's)"]
    body = []
    for name, r in zip(block, rows):
        o = r["ops"]
        body.append([name] + [fmt(o[k]) for k in OP_KINDS + ("idle", "both")] + [fmt(r["sram"][0]), fmt(r["sram"][1]),
                     f"{fmt(r['ops_per_freed'], 1)} ({fmt(r['sweeper_ops_per_freed'], 1)})"])
    out += table("Reference pipeline operations per frame", header, body,
                 "Each count SRAM column gives the cycles in which its pipeline took an operation. With one "
                 "pipeline for both SRAMs, both are never busy in one cycle.")

    header = ["Frames", "Port: write, stabilizer, visit, DEC read, idle", "Emitting pass", "Its port uses",
              "Free list empty", "Visits", "Pushes", "Pops", "Decoder operations", "Sweeper operations",
              "Idle pipeline-cycles (both idle)"]
    body = []
    for name, r in zip(block, rows):
        e = r["emit"]
        body.append([name, ", ".join(fmt(r["port"][k]) for k in PORT_USES), fmt(e["cycles"]),
                     ", ".join(fmt(e["port_" + k]) for k in PORT_USES)]
                    + [fmt(e[k]) for k in ("free_empty", "visits", "pushes", "pops", "decoder_ops", "sweeper_ops")]
                    + [f"{fmt(e['idle'])} ({fmt(e['both_idle'])})"])
    out += table("Backpointer SRAM port per frame, and the emitting pass", header, body,
                 "Decoder operations are COMMIT, ALLOC and INC, and sweeper operations are SWEEP, DEC and ROW. "
                 "Operations and idle cycles are counted on each pipeline, so they add up to twice the pass's cycles.")

    header = ["Frames", "Busy until", "Chain", "Survivor walks (walks busy)", "Finding S'", "Emission",
              "Reads: chain, walks, S', emission", "Reads refused", "Walks starved"]
    body = []
    for name, r in zip(block, rows):
        t = r["stab"]
        body.append([name, fmt(t["t_stab_idle"]), fmt(t["chain"]), f"{fmt(t['surv'])} ({fmt(t['walks'], 2)})",
                     fmt(t["top"]), fmt(t["emit"]), ", ".join(fmt(t[k]) for k in STAB_READS), fmt(t["refused"]),
                     fmt(t["starved"])])
    out += table("Stabilizer per frame", header, body,
                 "Busy until is the cycle of the frame at which the stabilizer went idle. The phase columns give "
                 "cycles, and walks busy is the mean number of survivor walks under way in the survivor-walk phase. "
                 "Reads are port grants, and refused reads lost the port to an allocation's write. Walks starved "
                 "counts survivor-walk cycles with no walk and an empty stabilizer queue.")

    header = ["Frames", "Survivors arrived (in the emitting pass)", "Filtered on arrival", "Taken by walks (in the "
              "emitting pass)", "Settled at the head", "Queued at the emitting pass's end: survivors, commits, "
              "stabilizer", "Survivor queue peak", "Queues drained after", "Epsilon pass", "Epsilon pass held",
              "Frame held", "Waiting on the stabilizer"]
    body = []
    for name, r in zip(block, rows):
        t = r["stab"]
        body.append([name, f"{fmt(t['arrivals'])} ({fmt(t['emit_arrivals'])})", fmt(t["filtered"]),
                     f"{fmt(t['taken'])} ({fmt(t['emit_taken'])})", fmt(t["settled"]),
                     ", ".join(fmt(t[k]) for k in ("level_emit_end", "commits_emit_end", "stab_queue_emit_end")),
                     fmt(t["level_peak"]), fmt(t["t_drained"]), fmt(t["eps"]), fmt(t["handoff_wait"]),
                     fmt(t["stab_hold"]), fmt(t["handoff_wait"] + t["stab_hold"])])
    out += table("Survivor hand-over", header, body,
                 "Queues drained after gives the cycles from the emitting pass's end until the arc requester's "
                 "survivor and commit queues were first empty. The epsilon pass is held while its lanes and banks "
                 "are drained but the scan has not been handed over, and the frame is held while it waits for the "
                 "stabilizer after the swap. Their sum is the frame's wait on the stabilizer.")
    return out


def source_note(paths, rtl):
    """Name the logs and the RTL they were taken on."""
    names = ", ".join(p.name for p in paths)
    if rtl is None:
        try:
            commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                    check=True).stdout.strip()
            dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "sim"], capture_output=True, text=True,
                                   check=True).stdout.strip()
            rtl = f"the working tree after commit {commit}" if dirty else f"commit {commit}"
        except (OSError, subprocess.CalledProcessError):
            rtl = "an unnamed RTL"
    return f".. Generated by tests/perf/stream_table.py from the stream probe's logs of {rtl}: {names}."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", help="the RTL that the logs were taken on, for the first line")
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="logs of run_stream_probe.sh, one stream each")
    args = parser.parse_args()

    out = [source_note(args.logs, args.rtl), ""]
    title = "Pool, sweeper, reference pipelines and stabilizer over long streams"
    out += ["=" * len(title), title, "=" * len(title), ""]
    status = 0
    for path in args.logs:
        stream = read_log(path)
        try:
            totals = check(stream)
        except Unreconciled as problem:
            print(f"stream_table: {path}: counts do not reconcile: {problem}", file=sys.stderr)
            status = 1
            continue
        print(f"stream_table: {path.name}: {totals['frames']} frames reconcile, {totals['whole']} with every part",
              file=sys.stderr)
        out += stream_section(stream, blocks(stream), totals)
    if status:
        sys.exit(1)
    print("\n".join(out))


if __name__ == "__main__":
    main()
