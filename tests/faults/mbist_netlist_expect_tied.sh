#!/bin/sh
# deliberate test bug: every bank of the top's final netlist compares its
# BIST reads against ones, so the netlist run must see all macros fail
# (caught by make mbist-netlist)
set -e
netlist=${NETLIST:-build/dsb_top/final.v}
grep -q '\.bist_expect(' "$netlist"
sed -i 's/\.bist_expect([^)]*)/.bist_expect(1'"'"'b1)/' "$netlist"
