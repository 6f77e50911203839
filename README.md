# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout, run T17](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of the
current layouts: the partition of run B5 (commit `a2c31d1`) and the top of
run T17 (commit `f921c70`). Both passed the whole sign-off command with their
figures recorded in `runs/signoff.csv`, and the own checks ran on the same
layouts. [runs/runs.rst](runs/runs.rst) lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS, top PASS | B5, T17 |
| Setup slack, slow corner | at least 0 ns | partition +0.155 ns, top +0.217 ns | B5, T17 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.080 ns, top +0.069 ns | B5, T17 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.154 ns, hold +0.028 ns, every mode and corner | B5 and T17, `make flat-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 3.960 ns | B5 and T17, `make flat-timing` |
| Clock skew, flat | at most 0.7 ns | 0.494 ns at the slow corner, 0.206 ns at the fast one | B5 and T17, `make flat-timing` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.873% (1.25 x (0.625% top + 0.073% partition)) | `make ir-sum` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.2% of that, with the partitions' supply pins read | `make em` |
| Clock trunks | double width and spacing | 19 trunk nets, 115 segments, all at 2x or more | `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 64.8%, 64.4% | `make check-utilization` |
| Instances after synthesis | about 28,000 and 17,000 | 27,363 per partition, 5,579 top | B5, T17 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1 | T17 |
| DRC and LVS | clean, no waiver | clean at both levels | B5, T17 |
| Power, workload at 1.0x | | 140.9 mW (34.3 mW per partition) | B5, T17 |


## Status

**Release 1.0 (run R1, [doc/release_notes.rst](doc/release_notes.rst)):
both levels pass the sign-off command with `--release`; two of the
project's own checks still fail and are listed below.** The partition (run
B5) and the top (run T17) pass their whole sign-off in func, mbist and shift
at the slow and fast corners, DRC and LVS included, and the release run
rebuilt both from a clean clone of commit `e84a196` with the same layouts. Flat timing across the hierarchy, the
trunk rule, IR drop, electromigration, utilization, scan shift, MBIST and
reset on the final netlists, and the strict antenna deck pass on the same
layouts ([runs/own_checks.rst](runs/own_checks.rst)). Open, in
[signoff/pending](signoff/pending):

- the boundary check: the partition's inputs are modelled with the
  `sg13g2_buf_4` driver that the sign-off command requires, about 0.06 ns at
  the pin, while the top drives them through shared spine nets (327 of 524
  pins outside the model; [runs/boundary.rst](runs/boundary.rst)); flat
  timing, which times the real drivers, passes;
- the correlation check: the platform's extraction, which the top's first
  routed pass still reads, is up to 0.79 ns more optimistic than sign-off;
  the corrected reading on which the routed repairs judge is within
  +0.016 ns at the top and +0.085 ns in the partition
  ([runs/correlation.rst](runs/correlation.rst), run C2).

Closed in this round: the top's setup miss on the output merge and the
trunk rule, by ending the routed repair with setup and hold rounds on the
corrected extraction and with a redrawn trunk (run T16); the flat skew, from
1.059 ns to 0.494 ns, by clock gates placed at their loads, no extra buffer
on a built gate tree and a top tree balanced for its routed drift (run T17);
the power integrity report and integration notes on runs B5 and T17; the
netlists among the committed views; release 1.0 from a clean clone (run
R1), after which `make all` also writes the placed DEF files that the top's
fault check reads.

Closed before: the specification, interface, review table and integration
notes; the reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; the hand-off views (`make handoff`, committed under
`views/`, netlists included, and held to the rebuilt ones by the sign-off
command); the power integrity
report ([doc/power_integrity.rst](doc/power_integrity.rst)); planted faults
of eleven own checks under the top's fault check; the strict antenna deck
([runs/antenna.rst](runs/antenna.rst)). Also open: metal fill and density,
which the block leaves to the chip, ATPG, and DRC and LVS of the merged
layout as a whole. The
RTL was frozen at commit `eec321f`, with one later change (specification,
section 8). The partition of B5 was built with `make all THREADS=10` and the
top of T17 with `THREADS=8`; the release run rebuilt both at eight threads
with the same DEF and netlists.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks and the sign-off command's function checks
(lock, design, bench, coverage and mutants), then the flow at full size
through detailed routing at both levels with its own check and equivalence
with the RTL, the sign-off command's early constraint checks, the floorplan
and utilization checks, and scan shift and MBIST on the final netlists. It
takes about 30 minutes on this machine (27 minutes for commit `dbe2055` in a clean clone). `make` builds every level from the committed files
into `build/`, and `make signoff` builds them and runs the whole sign-off of
the partition, then of the top, then the own checks on their results.

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit in `$PDK_ROOT`. The tools that run synthesis, placement and
routing, simulation and equivalence, and the steps each one runs, are listed
in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, power integrity report and release notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | self-checking testbench, generated cases and planted faults |
| `verify/`, `checks/`, `scripts/` | the project's own simulation and physical checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts by level |
| `tools/` | tool commands, the synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs, run records, layout pictures and sign-off figures |
