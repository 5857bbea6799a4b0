#!/usr/bin/env python3
import argparse
import json
import os
import sys


class IrError(Exception):
    pass


# The worst static drop of one level, from the ir check of its sign-off run
def level_drop(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise IrError(f"{path} is missing: run sign-off on this level first")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise IrError(f"{path} cannot be read: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise IrError(f"{path} has no ir check: the run left it out")
    figure = check.get("figures", {}).get("ir_drop_pct")
    if figure is None or figure.get("value") is None:
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise IrError(f"{path} has no IR figure (ir check {check.get('status')}{': ' + reasons if reasons else ''})")
    millivolts = check.get("figures", {}).get("ir_drop_mv", {}).get("value")
    return report.get("name", folder), check.get("status"), float(figure["value"]), millivolts


def main():
    parser = argparse.ArgumentParser(description="Sum the worst static IR drop of the top and of the partition.")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--limit", type=float, default=3.0, help="limit on the sum, percent of the supply")
    args = parser.parse_args()

    levels = []
    errors = []
    for folder in (args.top, args.partition):
        try:
            levels.append(level_drop(folder))
        except IrError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"IR SUM FAIL: {error}")
        return 1

    print(f"{'level':<12} {'ir check':<9} {'drop %':>7} {'drop mV':>8}")
    for name, status, percent, millivolts in levels:
        shown = f"{millivolts:.1f}" if millivolts is not None else "-"
        print(f"{name:<12} {status:<9} {percent:7.2f} {shown:>8}")
    total = sum(level[2] for level in levels)
    print(f"{'sum':<12} {'':<9} {total:7.2f}")
    if total > args.limit:
        print(f"IR SUM FAIL: {total:.2f}% is above {args.limit:.2f}%")
        return 1
    print(f"IR SUM PASS: {total:.2f}% within {args.limit:.2f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except IrError as error:
        print(f"IR SUM FAIL: {error}")
        sys.exit(1)
