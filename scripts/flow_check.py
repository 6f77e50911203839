#!/usr/bin/env python3
# ============================================================================
# flow_check.py -- verdict on the flow's own reports and logs
# ============================================================================

import argparse
import pathlib
import re
import sys

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "mbist", "shift")
TIMING_CORNERS = ("slow", "fast")
# Stages that may run the detailed router, in flow order, each as the stem
# of its log and of its router report; and the stage whose scene table
# gives the final timing. A metal-only ECO names its own.
ROUTED_STAGES = "detail,repair,final"
TIMING_STAGE = "final"

# Reader warnings on an object that is missing, or a command left with nothing
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|no objects)")


class Verdict:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0

    def waived(self, key):
        return any(key == row or key.startswith(row + ":") or key.startswith(row + "/")
                   for row in self.pending)

    def item(self, key, count, detail=""):
        if count == 0:
            state = "PASS"
        elif self.waived(key):
            state = "PENDING"
        else:
            state = "FAIL"
            self.failures += 1
        print(f"{state:8s} {key:46s} {count:6d}  {detail}".rstrip())

    def missing(self, key, path):
        print(f"{'FAIL':8s} {key:46s} {'-':>6s}  {path} missing or unreadable")
        self.failures += 1


def read_pending(path):
    if not path.is_file():
        return []
    rows = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            rows.append(line.split()[0])
    return rows


def read_text(path):
    try:
        return path.read_text(errors="replace")
    except OSError:
        return None


# ----------------------------------------------------------------------------
# Checks of one block
# ----------------------------------------------------------------------------
def check_block(verdict, build, block, routed_stages, timing_stage):
    reports = build / block / "reports"

    # Constraints and endpoints, one session a mode
    items = {}
    for mode in MODES:
        log_path = reports / f"flow_check.{mode}.log"
        text = read_text(log_path)
        if text is None or f"flow_check: unconstrained {mode} end" not in text:
            verdict.missing(f"{block}:flow_check/{mode}", log_path)
            continue
        section = text.split(f"flow_check: constraints {mode} begin", 1)[1]
        section = section.split(f"flow_check: constraints {mode} end", 1)[0]
        unmatched = [line.strip() for line in section.splitlines() if UNMATCHED.search(line)]
        verdict.item(f"{block}:constraints/{mode}", len(unmatched), "; ".join(unmatched[:3]))
        section = text.split(f"flow_check: unconstrained {mode} begin", 1)[1]
        section = section.split(f"flow_check: unconstrained {mode} end", 1)[0]
        # An input that drives nothing is no endpoint. The interface defines
        # such inputs (s_axis_tlast), and sign-off's structure check lists them.
        unread = set(re.findall(r"flow_check: unread input (\S+)", text))
        names = []
        for line in section.splitlines():
            if line.startswith("  ") and line.strip() and line.strip() not in unread:
                names.append(line.strip())
        detail = " ".join(names[:5])
        if unread:
            detail = (detail + " " if detail else "") + "(unread inputs left out: " + " ".join(sorted(unread)) + ")"
        verdict.item(f"{block}:unconstrained/{mode}", len(names), detail)
        if mode == MODES[0]:
            for found in re.finditer(r"flow_check: item (\S+)\s+(\d+)  ?(.*)", text):
                items[found.group(1)] = (int(found.group(2)), found.group(3).strip())

    # Macros, supplies and routing from the func session
    for name in ("macros_unplaced", "macros_off_grid", "macros_outside", "macros_overlap",
                 "supply_unconnected", "supply_grid", "nets_unrouted", "nets_open"):
        if name in items:
            verdict.item(f"{block}:{name.replace('_', '/', 1)}", *items[name])
        else:
            verdict.missing(f"{block}:{name.replace('_', '/', 1)}", reports / "flow_check.func.log")

    # Router violations of the last stage that routed, from its log and report
    routed = None
    for log_stem, report_stem in routed_stages:
        counts = re.findall(r"Number of violations = (\d+)", read_text(build / block / f"{log_stem}.log") or "")
        if counts:
            routed = (log_stem, report_stem, int(counts[-1]))
    if routed is None:
        verdict.missing(f"{block}:route/drc", build / block / f"{routed_stages[0][0]}.log")
    else:
        log_stem, report_stem, count = routed
        verdict.item(f"{block}:route/drc", count, f"last router pass in {log_stem}.log")
        drc_path = reports / f"{report_stem}.drc.rpt"
        text = read_text(drc_path)
        if text is None:
            verdict.missing(f"{block}:route/drc_report", drc_path)
        else:
            entries = len(re.findall(r"^\s*violation type", text, re.M | re.I))
            if text.strip() and entries == 0:
                entries = 1
            verdict.item(f"{block}:route/drc_report", entries, drc_path.name)

    # Final timing, scene by scene
    scenes_path = reports / f"{timing_stage}.scenes.rpt"
    text = read_text(scenes_path)
    rows = re.findall(r"^(\w+)_(slow|typ|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$",
                      text or "", re.M)
    found = {(mode, corner) for mode, corner, *_ in rows}
    for mode in MODES:
        for corner in TIMING_CORNERS:
            if (mode, corner) not in found:
                verdict.missing(f"{block}:slack/{mode}/{CORNER_NAMES[corner]}", scenes_path)
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in rows:
        for check, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
            failing = float(wns) < 0.0
            key = f"{block}:slack:{check}/{mode}/{CORNER_NAMES[corner]}"
            verdict.item(key, 1 if failing else 0, f"wns {float(wns):.3f} tns {float(tns):.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--routed-stages", default=ROUTED_STAGES,
                        help="stages that route, in order, each LOG or LOG:REPORT")
    parser.add_argument("--timing-stage", default=TIMING_STAGE)
    parser.add_argument("blocks", nargs="+")
    arguments = parser.parse_args()

    routed_stages = []
    for entry in arguments.routed_stages.split(","):
        log_stem, _, report_stem = entry.partition(":")
        routed_stages.append((log_stem, report_stem or log_stem))
    verdict = Verdict(read_pending(pathlib.Path(arguments.pending)))
    for block in arguments.blocks:
        check_block(verdict, pathlib.Path(arguments.build), block, routed_stages, arguments.timing_stage)
    print(f"flow check: {verdict.failures} failing items")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
