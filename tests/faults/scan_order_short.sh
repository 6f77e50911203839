#!/bin/sh
# deliberate test bug: the partition's chain order file loses its first
# flop, so chain 0 of every bank looks one flop shorter than it shifts
# (caught by make scan-shift)
set -e
order=${ORDER:-build/dsb_bank/scan_chains.txt}
test -s "$order"
sed -i 1d "$order"
