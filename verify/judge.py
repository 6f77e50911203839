#!/usr/bin/env python3
# ============================================================================
# judge.py -- verdict of one simulation check from its logs
# ============================================================================

import argparse
import re
import sys


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Verdict(f"no log {path} ({error.strerror})")


class Verdict(Exception):
    pass


def last_line(lines):
    for line in reversed(lines):
        if line.strip():
            return line.strip()
    return ""


def bench_passed(lines, status, what):
    if status != 0:
        raise Verdict(f"{what}: simulator exit {status}, last line '{last_line(lines)}'")
    if last_line(lines) != "BENCH PASS":
        failure = [line for line in lines if line.startswith("BENCH FAIL")]
        raise Verdict(f"{what}: {failure[0] if failure else 'no BENCH PASS'}")


def figures(lines, name):
    pattern = re.compile(rf"^FIGURE {name} (\d+)$")
    return [int(match.group(1)) for match in map(pattern.match, lines) if match]


def own_verdict(lines, status, tag):
    passed = [line for line in lines if line.startswith(f"{tag} PASS")]
    failed = [line for line in lines if line.startswith(f"{tag} FAIL")]
    if failed:
        details = [line for line in lines if line.startswith(tag) and "PASS" not in line]
        raise Verdict("; ".join(details[:4]))
    if status != 0 or not passed:
        raise Verdict(f"simulator exit {status}, last line '{last_line(lines)}'")
    return passed[-1][len(tag) + 6:]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_reset(args):
    return own_verdict(read(args.log[0]), args.status[0], "RESET")


def check_scan(args):
    return own_verdict(read(args.log[0]), args.status[0], "SCAN")


def check_lanes1(args):
    lines = read(args.log[0])
    bench_passed(lines, args.status[0], "single-lane run")
    users = set()
    for line in lines:
        match = re.match(r"^symbol ([0-9a-fA-F]{8}) at cycle", line)
        if match:
            users.add((int(match.group(1), 16) >> 16) & 0x7F)
    missing = sorted(set(range(64)) - users)
    extra = sorted(user for user in users if user >= 64)
    if missing:
        raise Verdict(f"no symbol from users {missing[:8]}")
    if extra:
        raise Verdict(f"symbols from users {extra[:8]}, which one lane does not carry")
    drops = [int(value) for line in lines for value in re.findall(r"cfg_drops (\d+)", line)]
    if not drops or max(drops) < 1:
        raise Verdict("the configuration word of user 64 was not counted as dropped")
    return f"users 0 to 63 produced symbols, user 64 dropped (cfg_drops {max(drops)})"


def check_mbist_clean(lines, status, what):
    bench_passed(lines, status, what)
    passed = figures(lines, "mbist_macros_passed")
    if not passed or any(value != 16 for value in passed):
        raise Verdict(f"{what}: mbist_macros_passed {passed}, expected 16")
    return len(passed)


def check_mbist_netlist(args):
    runs = check_mbist_clean(read(args.log[0]), args.status[0], "netlist run")
    return f"{runs} BIST runs on the netlists, 16 macros passed, BENCH PASS"


def check_mbist_fault(args):
    runs = check_mbist_clean(read(args.log[0]), args.status[0], "run without fault")
    lines = read(args.log[1])
    if args.status[1] not in (0, 1):
        raise Verdict(f"run with fault: simulator exit {args.status[1]}")
    expected = 1 << args.flag
    flags = [int(match.group(1), 16) for match in
             (re.match(r"^mbist: done 1 .*fail flags ([0-9a-fA-F]{8})", line) for line in lines) if match]
    if not flags:
        raise Verdict("run with fault: no finished BIST run")
    wrong = [value for value in flags if value != expected]
    if wrong:
        raise Verdict(f"run with fault: fail flags {wrong[0]:08x}, expected {expected:08x} (bit {args.flag} alone)")
    passed = figures(lines, "mbist_macros_passed")
    if not passed or any(value != 15 for value in passed):
        raise Verdict(f"run with fault: mbist_macros_passed {passed}, expected 15")
    return f"planted fault flagged alone as bit {args.flag} in {len(flags)} runs, clean run 16 macros"


CHECKS = {
    "reset": check_reset,
    "lanes1": check_lanes1,
    "mbist-fault": check_mbist_fault,
    "mbist-netlist": check_mbist_netlist,
    "scan": check_scan,
}


def main():
    parser = argparse.ArgumentParser(description="Print the verdict of a simulation check.")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--name", required=True, help="name printed with the verdict")
    parser.add_argument("--log", action="append", required=True)
    parser.add_argument("--status", action="append", type=int, required=True,
                        help="simulator exit status, one per log")
    parser.add_argument("--flag", type=int, default=0, help="fail flag the planted fault must set")
    args = parser.parse_args()
    try:
        if len(args.status) != len(args.log):
            raise Verdict("one exit status is needed for each log")
        summary = CHECKS[args.check](args)
    except Verdict as verdict:
        print(f"{args.name} FAIL: {verdict}")
        return 1
    print(f"{args.name} PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
