#!/usr/bin/env python3
# ============================================================================
# chain_lengths.py -- top chain lengths from the chain order files
# ============================================================================

import argparse
import collections
import sys

TOP_CHAINS = 20
BANK_CHAINS = 4
BANK_LINKED = 16


def count(path):
    lengths = collections.Counter()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                lengths[int(fields[0])] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Print the top chain lengths as plusargs.")
    parser.add_argument("bank_order", help="partition chain order, one line per flop: chain instance")
    parser.add_argument("top_order", help="top chain order in the same form")
    args = parser.parse_args()
    try:
        bank = count(args.bank_order)
        top = count(args.top_order)
    except (OSError, ValueError) as error:
        print(f"unreadable chain order file: {error}", file=sys.stderr)
        return 1
    if sorted(bank) != list(range(BANK_CHAINS)):
        print(f"partition chains {sorted(bank)}, expected 0 to {BANK_CHAINS - 1}", file=sys.stderr)
        return 1

    # Top chain 4b + c runs through chain c of bank b
    plusargs = []
    for chain in range(TOP_CHAINS):
        length = top[chain] + (bank[chain % BANK_CHAINS] if chain < BANK_LINKED else 0)
        if length == 0:
            print(f"top chain {chain} has no flops", file=sys.stderr)
            return 1
        plusargs.append(f"+length_{chain}={length}")
    print(" ".join(plusargs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
