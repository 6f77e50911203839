# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout, run T30](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of the
current layouts: the partition of run B9r (B9's layout, rebuilt, with the
GDS merge of `75ad8da`) and the top of run T30, built from commit `9e4f648`
with the hand-off views committed in `06a4656`. Both passed the
whole sign-off command with their figures recorded in `runs/signoff.csv`,
and the own checks ran on the same layouts. [runs/runs.rst](runs/runs.rst)
lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS, top PASS | B9r, T30 |
| Setup slack, slow corner | at least 0 ns | partition +0.105 ns, top +0.351 ns | B9r, T30 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.097 ns, top +0.067 ns | B9r, T30 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.122 ns, hold +0.070 ns, every mode and corner | B9r and T30, `make flat-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 3.718 ns | B9r and T30, `make flat-timing` |
| Clock skew, flat | at most 0.7 ns | 0.461 ns at the slow corner, 0.221 ns at the fast one | B9r and T30, `make flat-timing` |
| Partition pins against the partition's input and output model | within the model | 524 of 524 pins at both corners, worst 0.95 of a limit | B9r and T30, `make boundary-check` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.861% (1.25 x (0.585% top + 0.103% partition)) | B9r and T30, `make ir-sum` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.7% of that, with the partitions' supply pins read | B9r and T30, `make em` |
| Clock trunks | double width and spacing | 19 trunk nets, all segments at 2x or more | T30, `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 65.0%, 69.3% (spares included) | B9r and T30, `make check-utilization` |
| Spare cells | about 400 in the partition, about 100 in the top, at most 0.5 points each | **partition none (open)**; top 100 gates, 5 tie cells, 10 diodes, 0.32 points | T30, `make spare-report` |
| Top global route | no overflow | none: no gcell over capacity after the last global route (worst 100.0% in the spine) | T30, `groute.usage.rpt` |
| Instances after synthesis | about 28,000 and 17,000 | 27,109 per partition, 5,585 top | B9r, T30 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1; partition 1357.92 x 1100.00 um | B9r, T30 |
| DRC and LVS | clean, no waiver | clean at both levels | B9r, T30 |
| Power, workload at 1.0x | | 141.2 mW (34.35 mW per partition) | B9r, T30 |


## Status

**Both levels pass the sign-off command (runs B9r and T30), and every own
check passes on the same layouts but the spare report, since the
partition carries no spare cells yet.** Release 1.2 is not made. Closed in
this round, on these layouts:

- The top's global route overflow. T26's 95 tracks lay under the TopMetal1
  straps east of the spine's centre, where the via stacks from every rail
  straight up to TopMetal1 took Metal3 and Metal5 tracks that the merge's
  buses needed. The rails now reach TopMetal1 through Metal4 straps, the
  route stage reports the usage of every gcell and of the spine
  (`runs/top_route.rst`, with the congestion map of T26 in
  `runs/dsb_top_congestion_t26.png`).
- The fast-corner flat hold on the output merge to `m_axis_tdata`. Flat
  timing took its port budgets against a partition register (the mean
  clock arrival over all registers of the flat design), where the top's
  sign-off takes them against the top's own; it now chooses as sign-off
  does, and reads +0.133 ns on `m_axis_tdata[0]` where it read +0.016 ns
  (`runs/own_checks.rst`).
- Spare cells at the top: 100 gates in five clusters along the spine, with
  their tie cells and spare antenna diodes, FIXED, kept by the repairs and
  skipped by the scan stitchers (`runs/dsb_top_spares.png`; specification,
  section 8.1). The utilization check counts them in its figure and apart.
- views/ holds no netlist; `make handoff` builds the netlists and lists them
  with their checksums.
- `make signoff` runs every own check that the table names.
- The top's GDS renames its via cells before the partition's GDS is read,
  which had changed the partition's Metal4 in the top's copy (lvs failed on
  T29's first run), and GDS files are written without timestamps.
- Each of the top's clock gates is placed at the middle of its registers:
  on T29 the parser's chip data gate stood 600 um from most of its
  registers and flat skew failed (0.753 ns against 0.7); on T30 it reads
  0.461 ns.

Open:

- The partition's spare cells (384 gates and flops, 0.46 points) are built
  by the flow when its settings ask for them but are not in the layouts.
  With them the partition's clock tree reached its registers 0.07 to
  0.22 ns sooner and its chip data inputs asked for up to 0.05 ns more
  hold, and every top built on those views put 850 to 1,400 hold buffers
  in its clock stage at the spine's west end and overflowed the west
  channel (trials T27b to T28b, `runs/top_route.rst`). The top carries no
  spare flop: its legal placement leaves no gap wide enough.
- The top's first global route ends without overflow only after the
  router lets the two H legs' nets give up their double rule (as in T26;
  the trunk stage redraws them at double width).
- Top hold is +0.067 ns at sign-off (T26: +0.074 ns).
- Release 1.2: no release run, and the integration notes' hand-off figures
  are still those of B6 and T18; the power integrity tables were not
  regenerated on these layouts.
- Still from earlier rounds: the partition's configuration inputs use up to
  98% of their budget; top utilization is 69.5% against 66% +- 4; the
  clock stage's 0.4 ns margin is an allowance within the estimate's spread.

Closed before: the specification, interface, review table and integration
notes; the reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; the hand-off views (`make handoff`, committed under
`views/` without netlists, and held to the rebuilt ones by the sign-off
command); the power integrity report
([doc/power_integrity.rst](doc/power_integrity.rst)); planted faults of
eleven own checks under the top's fault check; the strict antenna deck
([runs/antenna.rst](runs/antenna.rst)); the correlation of the routed
extraction with sign-off (run C3). Not covered: metal fill and density,
which the block leaves to the chip, ATPG, and DRC and LVS of the merged
layout as a whole. The RTL was frozen at commit `eec321f`, with one later
change (specification, section 8). Both levels of B9r and T30 were built
with `make all THREADS=8`, the default. Release 1.1 (run R2,
[doc/release_notes.rst](doc/release_notes.rst)) holds the layouts of B6
and T18.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks and the sign-off command's function checks
(lock, design, bench, coverage and mutants), then the flow at full size
through detailed routing at both levels with its own check and equivalence
with the RTL, the sign-off command's early constraint checks, the floorplan
and utilization checks, and scan shift and MBIST on the final netlists. It
takes about 20 minutes on this machine (17 minutes for commit `d58530b` in a clean clone, whose build gave the final DEF files of runs B9r and T30 and T30's GDS byte for byte). `make` builds every level from the committed files
into `build/`, and `make signoff` builds them and runs the whole sign-off of
the partition, then of the top, then every own check on their results; it
ends in failure while the two own checks above fail.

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
