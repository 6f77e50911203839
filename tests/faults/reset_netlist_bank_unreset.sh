#!/bin/sh
# deliberate test bug: the banks of the top's synthesized netlist lose their
# reset input, so their outputs stay unknown after reset
# (caught by make check-reset-netlist)
set -e
netlist=${NETLIST:-build/dsb_top/synth.v}
grep -q '\.rst_n(' "$netlist"
sed -i 's/\.rst_n([^)]*)/.rst_n(1'"'"'b1)/' "$netlist"
