# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout](runs/dsb_top_layout.png)

The table below holds the targets against the measured results. The
sign-off figures come from the whole runs B4 and T5, a clean rebuild of
commit `fa0a2a5` at both levels; the own checks ran on the layouts of B3 and
T4, which gave the same figures. Run T6 (commit `437d29d`) routed the top
with the pick register that the flat timing rows come from. The current
commit's layouts have not been signed off (see Status).
[runs/runs.rst](runs/runs.rst) lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | PASS at both levels | B4, T5 |
| Setup slack, slow corner | at least 0 ns | partition +0.018 ns, top +0.113 ns | B4, T5 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.044 ns, top +0.059 ns | B4, T5 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.017 ns, hold +0.044 ns in every mode | T6, `make flat-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 3.767 ns | T6, `make flat-timing` |
| Clock skew, flat | at most 0.7 ns | 0.459 ns | T6, `make flat-timing` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.902% (top 0.642%, partition 0.079% at 1.0x) | `make ir-sum` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.3% of that with macro pins read (44.1% without) | T5, `make em` |
| Clock trunks | double width and spacing | all 19 trunk nets | `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 65.0%, 63.7% | `make check-utilization` |
| Instances after synthesis | about 28,000 and 17,000 | 27,378 per partition, 5,554 top | B4, T5 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1 | T5 |
| DRC and LVS | clean, no waiver | clean at both levels | B4, T5 |
| Power, workload at 1.0x | | 141.2 mW (34.3 mW per partition) | T5 |


## Status

**The design is not signed off.** The last whole sign-off that passed at both
levels is runs B4 and T5 (commit `fa0a2a5`). Since then the output merge
gained a pick register, which removed the later clock on its output
registers, and flat timing passed in every mode and corner on the top routed
with it (run T6): the flat skew and mbist misses are closed. The partition's
boundary constraints and its routed extraction were then changed, and these
layouts (commit `d3de39f`) were built but not run through the sign-off
command. [signoff/pending](signoff/pending) lists that, the partition pins
whose input transition the top does not yet hold to the partition's model,
and the top's flow, which still repairs with a 0.6 ns margin because its
extraction reads optimistic. The RTL was frozen at commit `eec321f`, with
one later change (specification, section 8).

Closed: the specification, interface, review table and integration notes;
the reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; the hand-off views (`make handoff`, committed under
`views/` and held to the rebuilt ones by the sign-off command); the power
integrity report ([doc/power_integrity.rst](doc/power_integrity.rst)); the
strict antenna deck on both layouts of T5 (no violation,
[runs/antenna.rst](runs/antenna.rst)); planted faults of eleven own checks
under the top's fault check; the extraction correlation record
([runs/correlation.rst](runs/correlation.rst)). Open: the items in
`signoff/pending`, metal density, and release 1.0, which was not run.


## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks and the sign-off command's function checks
(lock, design, bench, coverage and mutants), then the flow at full size
through detailed routing at both levels with its own check and equivalence
with the RTL, the sign-off command's early constraint checks, the floorplan
and utilization checks, and scan shift and MBIST on the final netlists. It
takes about 45 minutes. `make` builds every level from the committed files
into `build/`, and `make signoff` builds them and runs the whole sign-off of
the partition, then of the top, then the own checks on their results.

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit in `$PDK_ROOT`. The tools that run synthesis, placement and
routing, simulation and equivalence, and the steps each one runs, are listed
in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | self-checking testbench, generated cases and planted faults |
| `verify/`, `checks/`, `scripts/` | the project's own simulation and physical checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts by level |
| `tools/` | tool commands, the synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs, run records, layout pictures and sign-off figures |
