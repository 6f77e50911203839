# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout, run T18](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of the
current layouts: the partition of run B6 and the top of run T18, both built
from commit `be62540`. Both passed the whole sign-off command with their
figures recorded in `runs/signoff.csv`, and the own checks ran on the same
layouts. [runs/runs.rst](runs/runs.rst) lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS, top PASS | B6, T18 |
| Setup slack, slow corner | at least 0 ns | partition +0.155 ns, top +0.193 ns | B6, T18 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.088 ns, top +0.088 ns | B6, T18 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.154 ns, hold +0.063 ns, every mode and corner | B6 and T18, `make flat-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 3.864 ns | B6 and T18, `make flat-timing` |
| Clock skew, flat | at most 0.7 ns | 0.432 ns at the slow corner, 0.239 ns at the fast one | B6 and T18, `make flat-timing` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.879% (1.25 x (0.631% top + 0.073% partition)) | B6 and T18, `make ir-sum` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.2% of that, with the partitions' supply pins read | B6 and T18, `make em` |
| Clock trunks | double width and spacing | 19 trunk nets, 108 segments, all at 2x or more | T18, `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 64.8%, 64.2% | B6 and T18, `make check-utilization` |
| Instances after synthesis | about 28,000 and 17,000 | 27,363 per partition, 5,556 top | B6, T18 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1 | T18 |
| DRC and LVS | clean, no waiver | clean at both levels | B6, T18 |
| Power, workload at 1.0x | | 141.1 mW (34.3 mW per partition) | B6, T18 |


## Status

**Release 1.1 (run R2, [doc/release_notes.rst](doc/release_notes.rst)):
both levels pass the sign-off command with `--release`, and every own check
but one passes on the same layouts.** The partition (run B6) and the top
(run T18) pass their whole sign-off in func, mbist and shift at the slow and
fast corners, DRC and LVS included, and the release run rebuilt both from a
clean clone of commit `5acee1a` with the same layouts. Flat timing across the hierarchy, the
correlation of the flow with sign-off, the trunk rule, IR drop,
electromigration, utilization, scan shift, MBIST and reset on the final
netlists, and the strict antenna deck pass on the same layouts
([runs/own_checks.rst](runs/own_checks.rst)). Open, in
[signoff/pending](signoff/pending):

- the boundary check: the partition's inputs are modelled with an
  `sg13g2_buf_4` driver at about 0.06 ns of transition, while the top drives
  them through shared spine nets (335 of 524 pins outside the model on T18;
  [runs/boundary.rst](runs/boundary.rst)); flat timing, which times the real
  drivers, passes. Trials with a repeater beside every partition pin and a
  model fed 2.5 ns met the model at every pin (T19e), but the top's setup
  then failed in three of four routed trials, and met again once the
  repeaters were taken out (T19f), so the change was not taken into the
  flow.

Closed in this round: the correlation of the flow with sign-off. Every
routed extraction of the flow, its views and the hand-off SPEF files are now
made by the extractor that sign-off runs, with its settings, so the flow's
routed reading equals sign-off's (0.000 ns over the 1000 worst endpoints at
both levels; [runs/correlation.rst](runs/correlation.rst), run C3), and the
top's final report reads +0.189 ns where sign-off reads +0.193 ns. The
partition's views now read the pins within 0.034 ns of flat timing, where
those of B5 read input setup up to 0.126 ns better
([runs/views_correlation.rst](runs/views_correlation.rst)). The boundary
check reads the model and the top at the same cells.

Closed before: the specification, interface, review table and integration
notes; the reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; the hand-off views (`make handoff`, committed under
`views/`, netlists included, and held to the rebuilt ones by the sign-off
command); the power integrity report
([doc/power_integrity.rst](doc/power_integrity.rst)); planted faults of
eleven own checks under the top's fault check; the strict antenna deck
([runs/antenna.rst](runs/antenna.rst)); the flat skew (run T17); release 1.0
(run R1), on the layouts of B5 and T17, which this round has replaced. Also open: metal fill and
density, which the block leaves to the chip, ATPG, and DRC and LVS of the
merged layout as a whole. The RTL was frozen at commit `eec321f`, with one
later change (specification, section 8). Both levels of B6 and T18 were
built with `make all THREADS=8`.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks and the sign-off command's function checks
(lock, design, bench, coverage and mutants), then the flow at full size
through detailed routing at both levels with its own check and equivalence
with the RTL, the sign-off command's early constraint checks, the floorplan
and utilization checks, and scan shift and MBIST on the final netlists. It
takes about 30 minutes on this machine (32 minutes for commit `be62540` in a clean clone). `make` builds every level from the committed files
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
