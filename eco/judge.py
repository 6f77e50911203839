#!/usr/bin/env python3
# ============================================================================
# judge.py -- verdicts of the soft-clamp ECO checks
# ============================================================================

import argparse
import re
import sys

SOFT_LIMIT = 127


class Verdict(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Verdict(f"no log {path} ({error.strerror})")


def last_line(lines):
    for line in reversed(lines):
        if line.strip():
            return line.strip()
    return ""


def soft_range(lines):
    pattern = re.compile(r"^soft symbols: I (-?\d+) to (-?\d+), Q (-?\d+) to (-?\d+)$")
    found = [pattern.match(line) for line in lines]
    found = [match for match in found if match]
    if not found:
        raise Verdict("no soft-symbol range in the log")
    return [int(value) for value in found[-1].groups()]


def loaded_case(lines):
    found = [re.match(r"^case (\S+): (\d+) expected symbols$", line) for line in lines]
    found = [match for match in found if match]
    if not found or int(found[0].group(2)) == 0:
        raise Verdict(f"the bench loaded no case, last line '{last_line(lines)}'")
    return found[0].group(1)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_unittest(args):
    lines = read(args.log)
    ran = [re.match(r"^Ran (\d+) tests? in", line) for line in lines]
    ran = [int(match.group(1)) for match in ran if match]
    if args.status != 0 or not ran or not last_line(lines).startswith("OK"):
        raise Verdict(f"exit {args.status}, last line '{last_line(lines)}'")
    if ran[-1] == 0:
        raise Verdict("no test ran")
    return f"{ran[-1]} model tests passed"


def check_bench(args):
    lines = read(args.log)
    case = loaded_case(lines)
    if args.status != 0:
        raise Verdict(f"simulator exit {args.status}, last line '{last_line(lines)}'")
    if last_line(lines) != "BENCH PASS":
        failure = [line for line in lines if line.startswith("BENCH FAIL")]
        raise Verdict(failure[0] if failure else f"no verdict, last line '{last_line(lines)}'")
    low_i, high_i, low_q, high_q = soft_range(lines)
    if min(low_i, low_q) < -SOFT_LIMIT or max(high_i, high_q) > SOFT_LIMIT:
        raise Verdict(f"soft symbols I {low_i} to {high_i}, Q {low_q} to {high_q}")
    if args.reach and (low_i, low_q) != (-SOFT_LIMIT, -SOFT_LIMIT):
        raise Verdict(f"case {case} reaches only I {low_i} and Q {low_q}, not -{SOFT_LIMIT}")
    matched = [line for line in lines if line.startswith(f"run {case}:")]
    if not matched:
        raise Verdict("no run summary")
    return f"{matched[-1][len(case) + 6:]}, soft symbols I {low_i} to {high_i}, Q {low_q} to {high_q}"


# The frozen RTL must fail the directed case for the clamp itself, so a run
# that fails for any other reason, or does not run, is no proof.
def check_unpatched(args):
    lines = read(args.log)
    if args.status not in (0, 1):
        raise Verdict(f"simulator exit {args.status}, last line '{last_line(lines)}'")
    loaded_case(lines)
    if last_line(lines) == "BENCH PASS":
        raise Verdict("the bench passed, so the case does not tell the two bounds apart")
    if not any(line.startswith("BENCH FAIL") for line in lines):
        raise Verdict(f"no bench verdict, last line '{last_line(lines)}'")
    errors = [line for line in lines if line.startswith("ERROR")]
    top = sum(1 for line in errors if "of -128 on m_axis" in line)
    mismatch = sum(1 for line in errors if ": mismatch user" in line)
    if top + mismatch == 0:
        raise Verdict(f"failed for another reason: {errors[0] if errors else last_line(lines)}")
    low_i, _, low_q, _ = soft_range(lines)
    return (f"failed as it must: -128 {top} times on m_axis, "
            f"{mismatch} mismatches, soft symbols from I {low_i} and Q {low_q}")


CHECKS = {
    "unittest": check_unittest,
    "bench": check_bench,
    "unpatched": check_unpatched,
}


def main():
    parser = argparse.ArgumentParser(description="Print the verdict of one ECO check.")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--name", required=True, help="name printed with the verdict")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--reach", action="store_true",
                        help="the run must reach the lower bound on I and Q")
    args = parser.parse_args()
    try:
        summary = CHECKS[args.check](args)
    except Verdict as verdict:
        print(f"{args.name} FAIL: {verdict}")
        return 1
    print(f"{args.name} PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
