#!/usr/bin/env python3
# Static IR drop per rail, partition and top added, from the reports of the signoff command

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
BUDGETS = {"txe_port": 0.5, "txe_top": 2.5}

failures = 0


def fault(message):
    global failures
    print(f"FAIL ir_levels: {message}")
    failures += 1


def rail_drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fault(f"cannot read {path}: {error}")
        return {}
    if report.get("name") != level:
        fault(f"{path} is the report of {report.get('name')}, not of {level}")
        return {}
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fault(f"{path} has no ir check with items")
        return {}

    # Each rail is an item such as drop/VDD with the text "0.42643 % (at most 0.5), 2.98 mV at ..."
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not value:
            fault(f"{level} {item['name']}: no figure in '{item.get('text', '')}'")
            continue
        drops[match.group(1)] = float(value.group(1))

    # The check's own figure is the worst rail, so a parsed rail must reach it
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if drops and worst is not None and abs(max(drops.values()) - worst) > 0.001:
        fault(f"{level}: worst rail {max(drops.values()):.4f}% does not match the ir figure {worst:.4f}%")
    return drops


def main():
    if len(sys.argv) != 3:
        print("usage: ir_levels.py PORT_REPORT TOP_REPORT")
        return 2
    levels = {"txe_port": rail_drops(sys.argv[1], "txe_port"), "txe_top": rail_drops(sys.argv[2], "txe_top")}

    print(f"{'rail':6} {'txe_port %':>11} {'txe_top %':>10} {'sum %':>8}   limit")
    for rail in RAILS:
        port = levels["txe_port"].get(rail)
        top = levels["txe_top"].get(rail)
        for level, value in (("txe_port", port), ("txe_top", top)):
            if value is None:
                fault(f"no {rail} drop in the {level} report")
            elif value > BUDGETS[level]:
                print(f"note: {level} {rail} {value:.3f}% is over its own budget of {BUDGETS[level]}%")
        if port is None or top is None:
            continue
        total = port + top
        print(f"{rail:6} {port:11.3f} {top:10.3f} {total:8.3f}   {LIMIT_PCT} at most")
        print(f"figure ir_drop_{rail}_levels_pct {total:.3f} limit {LIMIT_PCT} at most")
        if total > LIMIT_PCT:
            fault(f"{rail} {port:.3f}% + {top:.3f}% = {total:.3f}%, over {LIMIT_PCT}%")

    if failures:
        print(f"ir_levels: {failures} failures")
        return 1
    print("ir_levels: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
