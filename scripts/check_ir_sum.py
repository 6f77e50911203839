#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py -- static IR drop per rail summed over levels
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

PEAK_SCALE = 1.25
LIMIT_PCT = 2.0
SUPPLY_V = 1.2

# Name in the verdict lines, changed by scripts that import this one
CHECK = "ir-sum"


def fail(text):
    print(f"FAIL  {CHECK}: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Worst drop per rail from one level's report
# ----------------------------------------------------------------------------
def rail_drops(folder):
    return {rail: percent for rail, (percent, _) in rail_items(folder).items()}


def rail_items(folder):
    """Drop in percent and the item's own text, per rail."""
    report_path = Path(folder) / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check in {report_path} did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        # The item reads like "0.42 % (at most 0.8), 5.04 mV at INSTANCE (x, y)"
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not value:
            fail(f"{report_path} item {item['name']} has no drop: {item.get('text')!r}")
        drops[match.group(1)] = (float(value.group(1)), item["text"])
    if not drops:
        fail(f"{report_path} has no drop per rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--bank", required=True, help="sign-off folder of the partition")
    arguments = parser.parse_args()

    top = rail_drops(arguments.top)
    bank = rail_drops(arguments.bank)
    if set(top) != set(bank):
        fail(f"the levels have different rails: top {sorted(top)}, partition {sorted(bank)}")

    results = []
    for rail in sorted(top):
        total = PEAK_SCALE * (top[rail] + bank[rail])
        results.append((total, rail, top[rail], bank[rail]))
    words = "; ".join(
        f"{rail} {total:.3f}% ({total * SUPPLY_V * 10:.1f} mV) = {PEAK_SCALE} x ({top_pct:.3f} top + {bank_pct:.3f} partition)"
        for total, rail, top_pct, bank_pct in results)
    worst = max(results)
    verdict = "PASS" if worst[0] <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  ir-sum: worst {worst[1]} {worst[0]:.3f}% of {SUPPLY_V} V at {PEAK_SCALE}x peak "
          f"(at most {LIMIT_PCT}%); {words}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
