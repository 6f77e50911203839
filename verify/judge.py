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


def check_bench(args):
    lines = read(args.log[0])
    bench_passed(lines, args.status[0], "run")
    runs = [line for line in lines if line.startswith("run ")]
    return runs[-1] if runs else "BENCH PASS"


def check_lanes1(args):
    """The single-lane case, then every further case, all judged before the verdict."""
    problems = []
    for path, status in zip(args.log[1:], args.status[1:]):
        try:
            bench_passed(read(path), status, f"single-lane {path}")
        except Verdict as verdict:
            problems.append(str(verdict))
    try:
        summary = check_single_lane(read(args.log[0]), args.status[0])
    except Verdict as verdict:
        problems.insert(0, str(verdict))
    if problems:
        raise Verdict("; ".join(problems))
    more = f", {len(args.log) - 1} more cases passed" if len(args.log) > 1 else ""
    return summary + more


def check_single_lane(lines, status):
    bench_passed(lines, status, "single-lane run")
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


RESET_RUN = re.compile(r"^mbist: rst_n (\d+) cycles after the run for \d+ cycles, done (\d), fail flags ([0-9a-fA-F]{8})$")
RESET_RUNS = 16


def reset_runs(lines, what):
    runs = [match.groups() for match in map(RESET_RUN.match, lines) if match]
    if len(runs) != RESET_RUNS:
        raise Verdict(f"{what}: {len(runs)} runs with rst_n after the end, expected {RESET_RUNS}")
    return [(int(delay), int(done), int(flags, 16)) for delay, done, flags in runs]


def check_mbist_reset(args):
    """Both runs are judged, so that a lost done flag and lost fail flags show together."""
    problems = []
    try:
        lines = read(args.log[0])
        check_mbist_clean(lines, args.status[0], "run without fault")
        reset_runs(lines, "run without fault")
    except Verdict as verdict:
        problems.append(str(verdict))
    expected = 1 << args.flag
    try:
        lines = read(args.log[1])
        if args.status[1] not in (0, 1):
            raise Verdict(f"run with fault: simulator exit {args.status[1]}")
        reference = [int(match.group(1), 16) for match in
                     (re.match(r"^mbist: done 1 .*fail flags ([0-9a-fA-F]{8})", line) for line in lines) if match]
        if reference != [expected]:
            raise Verdict(f"run with fault: reference run flags {[f'{value:08x}' for value in reference]}, "
                          f"expected {expected:08x}")
        runs = reset_runs(lines, "run with fault")
        lost_done = [delay for delay, done, flags in runs if not done]
        lost_flags = [(delay, flags) for delay, done, flags in runs if done and flags != expected]
        if lost_done or lost_flags:
            found = ", ".join(sorted({f"{flags:08x}" for _, flags in lost_flags}))
            raise Verdict(f"run with fault: done lost with rst_n {lost_done} cycles after the run, fail flags "
                          f"{found or 'right'} in place of {expected:08x} with rst_n "
                          f"{[delay for delay, _ in lost_flags]} cycles after it")
    except Verdict as verdict:
        problems.append(str(verdict))
    if problems:
        raise Verdict("; ".join(problems))
    return f"done and fail flags {expected:08x} kept across rst_n 0 to 15 cycles after the run, clean runs pass"


CHECKS = {
    "bench": check_bench,
    "mbist-reset": check_mbist_reset,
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
