#!/usr/bin/env python3
# IR drop at 1.25 times the workload's power

import argparse
import json
import re
import sys

SUPPLY_MV = 630.0
LIMIT_PCT = 3.0
SCALE = 1.25

DROP_TEXT = re.compile(r"^\s*([-+\d.eE]+)\s*%.*?,\s*([-+\d.eE]+)\s*mV\b")


def fail(text):
    print(f"ir_report: FAIL {text}")
    sys.exit(1)


def figure(check, name):
    entry = check.get("figures", {}).get(name)
    if isinstance(entry, dict):
        entry = entry.get("value")
    return entry if isinstance(entry, (int, float)) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with power and ir")
    args = parser.parse_args()

    # read the report
    print(f"ir_report: reading {args.report}")
    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        fail("the report has no checks")
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"the report has no {name} check; run sign-off with power and ir")

    # workload power
    power = checks["power"]
    power_mw = figure(power, "power_mw")
    if power_mw is None:
        fail(f"no power_mw figure (power check {power.get('status')})")
    notes = power.get("notes", []) + checks["ir"].get("notes", [])
    estimate = any("estimate" in note for note in notes) or (figure(power, "macro_power_mw") or 0) > 0
    mark = " (estimate)" if estimate else ""
    print(f"ir_report: workload power {power_mw:.4g} mW{mark}, at {SCALE:g} times {SCALE * power_mw:.4g} mW{mark}")

    # drop of each rail
    ir = checks["ir"]
    rails = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"{name}: no drop figure in '{item.get('text', '')}'")
        rails[name[len("drop/"):]] = (float(match[1]), float(match[2]))
    if not rails:
        fail(f"no drop per rail (ir check {ir.get('status')})")
    if figure(ir, "ir_drop_pct") is None or figure(ir, "ir_drop_mv") is None:
        fail("no ir_drop_pct or ir_drop_mv figure")

    # scale each drop with the current
    limit_mv = SUPPLY_MV * LIMIT_PCT / 100
    print(f"ir_report: limit {LIMIT_PCT:g}% of {SUPPLY_MV / 1000:g} V, {limit_mv:.3g} mV per rail, at {SCALE:g} times the power")
    print(f"ir_report: {'rail':<8} {'drop mV':>9} {'drop %':>7} {'x1.25 mV':>9} {'x1.25 %':>8}")
    worst = 0.0
    for rail, (pct, mv) in sorted(rails.items()):
        scaled = SCALE * mv
        worst = max(worst, scaled)
        verdict = "over" if scaled > limit_mv else "within"
        print(f"ir_report: {rail:<8} {mv:9.3f} {pct:7.3f} {scaled:9.3f} {100 * scaled / SUPPLY_MV:8.3f}  {verdict}{mark}")
    if estimate:
        print("ir_report: the power and drops rest on the SRAM power estimates")

    if worst > limit_mv:
        fail(f"worst drop at {SCALE:g} times the power is {worst:.3f} mV, over {limit_mv:.3g} mV")
    print(f"ir_report: PASS worst drop at {SCALE:g} times the power is {worst:.3f} mV, within {limit_mv:.3g} mV")


if __name__ == "__main__":
    main()
