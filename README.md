# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of the
current layouts: the partition of run B5 (whole sign-off passed, figures
recorded in `runs/signoff.csv`) and the top of run T15 (commit `524b92e`),
whose whole sign-off fails on one setup path, and the own checks on both.
The top's rows of `runs/signoff.csv` are still those of run T5, since no
later top run passed. [runs/runs.rst](runs/runs.rst) lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS; top FAIL (slack, one endpoint) | B5, T15 |
| Setup slack, slow corner | at least 0 ns | partition +0.155 ns, top -0.156 ns | B5, T15 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.080 ns, top +0.045 ns | B5, T15 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup -0.158 ns (func, mbist, slow), hold +0.045 ns | B5 and T15, `make flat-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 4.499 ns | B5 and T15, `make flat-timing` |
| Clock skew, flat | at most 0.7 ns | 1.044 ns at the slow corner, 0.470 ns at the fast one | B5 and T15, `make flat-timing` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.871% (1.25 x (0.624% top + 0.073% partition)) | `make ir-sum` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.3% of that, with the partitions' supply pins read | `make em` |
| Clock trunks | double width and spacing | 19 trunk nets; 8 segments under 2x width and 2 under 2x spacing (FAIL) | `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 64.8%, 64.4% | `make check-utilization` |
| Instances after synthesis | about 28,000 and 17,000 | 27,363 per partition, 5,579 top | B5, T15 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1 | T15 |
| DRC and LVS | clean, no waiver | clean at both levels | B5, T15 |
| Power, workload at 1.0x | | 141.2 mW (34.3 mW per partition) | B5, T15 |


## Status

**The design is not signed off.** The partition passes its whole sign-off
(run B5). The top's whole sign-off (run T15) passes 30 checks, DRC and LVS
among them, and fails three: slack, which misses setup by 0.156 ns at one
endpoint of the output merge in func and mbist at the slow corner, where the
flow's own extraction reads +0.216 ns; faults, whose trunk fault cannot be
judged while the trunk check fails on the clean layout; and record, whose
figures differ from the last recorded top run (T5). The project's flat timing fails on the same path and on clock
skew (1.044 ns against 0.7 ns, from the output merge's gated clock branches),
the clock trunk check fails on ten segments near the trunk's ends, and the
partition pins do not hold to the partition's input model. These
items stand in [signoff/pending](signoff/pending) with their figures. The
RTL was frozen at commit `eec321f`, with one later change (specification,
section 8).

Closed in this round: the partition's inputs are driven by the
specification's `sg13g2_buf_4` again, which continuous integration's early
constraint check asked for, and the partition's setup margin rose from
+0.018 ns to +0.155 ns; the top's routed repair judges slew and capacitance
on sign-off's reading (every electrical limit met) and holds the clock tree
in place while it repairs; the boundary check and its record
([runs/boundary.rst](runs/boundary.rst)), including a tried repeater at
every partition pin that was taken out again.

Closed before: the specification, interface, review table and integration
notes; the reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; the hand-off views (`make handoff`, committed under
`views/` and held to the rebuilt ones by the sign-off command); the power
integrity report ([doc/power_integrity.rst](doc/power_integrity.rst), whose
figures are those of runs B4 and T5); planted faults of eleven own checks
under the top's fault check; the extraction correlation record
([runs/correlation.rst](runs/correlation.rst)). Open: the items in
`signoff/pending`, metal density, release 1.0, which was not run since
the top is not signed off, and the figures of the integration notes and the
power integrity report, which are still those of runs B4, T5 and T6. The
partition of B5 was built with `make all THREADS=10` and the top of T15 with
`THREADS=8`; a rebuild at other thread counts was not compared with them.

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
