import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
# each rail's drop is read from its item text, because the report's figure is the worst rail only
DROP = re.compile(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")


def drops(path):
    if not os.path.isfile(path):
        raise LookupError(f"{path}: sign-off report missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise LookupError(f"{path}: cannot read the sign-off report ({error})")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise LookupError(f"{path}: no ir check in the report")

    found = {}
    for item in ir.get("items", []):
        match = DROP.match(item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            found[item["name"][len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise LookupError(f"{path}: no drop for {', '.join(missing)} (ir check {ir.get('status')})")

    # The worst rail must agree with the recorded figure, to catch a change in the item text.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(max(found.values()) - figure) > 0.001:
        raise LookupError(f"{path}: worst rail {max(found.values())} % disagrees with ir_drop_pct {figure}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        tile = drops(arguments.tile)
        top = drops(arguments.top)
    except LookupError as error:
        print(f"IR SPLIT FAIL  {error}")
        return 1

    passed = True
    for rail in RAILS:
        total = tile[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PCT else "fail"
        passed = passed and verdict == "pass"
        print(f"{rail}  tile {tile[rail]:.3f} % + top {top[rail]:.3f} % = {total:.3f} %, limit {LIMIT_PCT:g} %, {verdict}")
    print(f"IR SPLIT {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


sys.exit(main())
