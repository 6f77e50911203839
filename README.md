# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout of release 1.5, run T36](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of
release 1.5, built as release run R8 from a clean clone of commit
`527e0e1` with the build folder empty: the partition of run B13 and the
top of run T36. Release 1.5 changes when a configuration word takes effect
and how an idle lane starts its early job, which brings the idle latency
under 50 cycles at every chip spacing, and lays both levels out afresh.
Both levels pass the sign-off command in every mode, and every own check
passed on the same layouts (Status, below).
[runs/runs.rst](runs/runs.rst) lists every run, and
[runs/repair_1_5.rst](runs/repair_1_5.rst) records the repair's bench
results, area trials and the top's layout repairs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS (30 checks), top PASS (32 checks) | R8 |
| Idle latency | at most 50 cycles | 38 cycles with one lane finishing and 44 with all eight, over every chip spacing down to one a cycle (41 with one lane per bank); 24 with chips 32 cycles apart | testbench, latency and latency_close runs; `make sim-latency` (latency_spacing) |
| Soft symbol range | -127 .. +127, never -128 | -127 .. +127 on I and Q; no -128 on `m_axis` | testbench, soft_clamp run |
| Symbols after catch-up bursts | right by the specification, section 2.3, or dropped and counted | every symbol right, every missing window counted and legitimately dropped | testbench, history_burst and history_age runs |
| BIST result after `rst_n` | done and flags kept | kept for `rst_n` 0 to 15 cycles after the run, clean and with a planted fault | testbench, mbist_reset run and `make sim-mbist-reset` |
| Setup slack, slow corner | at least 0 ns | partition +0.114 ns, top +0.284 ns | R8 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.083 ns, top +0.074 ns | R8 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` (R8) |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.113 ns, hold +0.074 ns | R8, `make physical-checks` |
| Clock insertion delay, flat | at most 5.1 ns | 3.480 ns | R8, `make physical-checks` |
| Clock skew, flat, func and mbist | at most 0.7 ns | 0.465 ns (shift, not judged: 0.889 ns) | R8, `make physical-checks` |
| Partition pins against the partition's input and output model | within the model | 524 of 524 pins, the worst at 0.77 of its limit | R8, `make boundary-check` |
| Partition views against flat timing | | 1,040 pin rows compared at each corner, 4 timed in one model only | R8, `make compare-views` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.848% (VDD, top 0.613% and partition 0.066% at 1.0x) | R8, `make physical-checks` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.0% of the allowed current | R8, `make physical-checks` |
| Clock trunks | double width and spacing | every segment of 19 trunk nets | R8, `make trunk-check` |
| Placed utilization with halos | 62% +- 4 partition, 66% +- 4 top | 65.6%; **top 70.4%, not met**, waived in the check up to 71% (spares included) | R8, `make check-utilization` |
| Spare cells | about 400 in the partition, about 100 in the top, at most 0.5 points each | partition 444 cells, 0.46 points; top 115 cells, 0.32 points | R8, `make check-utilization` |
| Top global route | no overflow | none: no gcell over capacity after the last global route | T36, `groute.usage.rpt` |
| Instances after synthesis | about 28,000 and 17,000 | 28,450 per partition, 5,688 top | R8 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1; partition 1357.92 x 1100.00 um | R8 |
| DRC and LVS | clean, no waiver | clean at both levels | R8 |
| Power, workload at 1.0x | | 139.85 mW, of which 34.00 mW in each partition's own run | R8 |

## Status

**Release 1.5 is signed off by the sign-off command at both levels**
(release run R8, from a clean clone of `527e0e1`: partition 30 checks,
top 32 checks, the top's fault check included), and every own check of
`make signoff` passed on the same layouts, with the top's utilization
waived (below). The sign-off command's `--release` runs then passed on the
same build, each into a folder of its own: partition 31 checks, top 33,
their records included. Closed in this round:

- The idle latency reached 53 cycles with one lane and 56 to 59 with
  every lane when a window's last chip followed the one before within a
  few cycles, because a window's values were final only at its chip
  before last. A configuration word after chip `c` now takes effect from
  the window that ends at `c + 16` or later, and an idle lane starts its
  soonest window from chip `E - 14` on, waiting for each chip that the
  job reaches before it arrives (specification, sections 3.3, 3.6 and
  3.8). The worst idle latency is 44 cycles over every lane, slot, start
  phase and spacing of the last chip from 1 to 31 cycles, and over bursts
  of one chip a cycle.
- The bench judges every idle case against 50 cycles, and the figure of
  the sign-off goal, `idle_latency_cycles`, is the worst over every case
  of a run.
- The top's flow was repaired where release runs R6 and R7 failed its
  sign-off: a port that a setup repair leaves without its buffer gets a
  new one beside its pin, the trunk's Metal3 access inside the test clock
  mux stays as routed, and the TAP's registers are balanced on `clk`'s
  arrival in the shift mode, with two delay cells ahead of the mux
  ([runs/repair_1_5.rst](runs/repair_1_5.rst), sections 5 and 6).

Open:

- The top places at 70.4% against 66% +- 4, with the same top RTL
  and flow that placed 69.8% in release 1.4: with the new partition views
  its repairs rebuffer more long nets. Area recovery after the placement
  brought it under 70% but left the merge's arbiter path 0.2 to 2.1 ns
  short of setup after routing, and a placement without the placer's own
  repair buffers could not be routed, so the utilization check waives the
  top up to 71% for this release and prints WAIVED with the figure
  ([runs/repair_1_5.rst](runs/repair_1_5.rst), section 4). The spine is
  close to full west of 1,300 um, and the merge's arbiter path, whose
  cells span 2.1 mm of it, met setup by +0.284 ns in R8 but missed in
  trials that changed the layout around the TAP (section 6 there). The
  partition places at 65.6% against 62% +- 4, and fits its fixed outline
  only with the offset step from an effective offset and a six-bit
  pass-over compare. Hold margins stay thin (+0.074 ns at the top).
- The bench runs took 69 s in the sign-off command's simulator at the top
  and 75 s at the partition in R8, whose partition run shared the machine
  with a run of `make ci` (51 s in R6), against its note of 40 s. The
  history_age case ends a burst on each of the 16 slots, and the latency
  cases hold the close-chip inputs.
- Top mutant 33 (bit 0 of the latest chip index inverted where the lane
  computes the lead of its early windows) moves early starts by one chip
  and symbols in time, but changes no symbol, and the bench judges symbol
  times only against the latency limit. Partition mutant 107 (a missed
  enable of the user state's configuration gate when a lone pending job
  ages out in a quiet cycle) survives as in release 1.4
  ([runs/mutants.rst](runs/mutants.rst)).
- From earlier releases: the top carries no spare flop, since its legal
  placement leaves no gap wide enough along the spine, and the top's first
  global route ends without overflow only after the router lets the two H
  legs' nets give up their double rule (the trunk stage redraws them at
  double width).

Closed before, in releases 1.0 to 1.4 ([doc/release_notes.rst](doc/release_notes.rst)):
the specification, interface, review table and integration notes; the
reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; spare cells at both levels; the hand-off views (`make
handoff`, committed under `views/` without netlists, and held to the
rebuilt ones by the sign-off command); the power integrity report
([doc/power_integrity.rst](doc/power_integrity.rst)); planted faults of
eleven own checks under the top's fault check; the strict antenna deck
([runs/antenna.rst](runs/antenna.rst)); the correlation of the routed
extraction with sign-off; the repairs of release 1.4 (catch-up bursts,
the BIST result across `rst_n`, the TAP's update edge). Not covered: metal
fill and density, which the block leaves to the chip, ATPG, and DRC and
LVS of the merged layout as a whole. Both levels are built with `make all
THREADS=8`, the default.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks (reset from all-X, one lane per bank, the
idle latency over every chip spacing in both configurations, the BIST
fault and the BIST result across `rst_n`) and the sign-off command's
function checks (lock, design, bench, coverage and mutants), then the flow
at full size through detailed routing at both levels with its own check
and equivalence with the RTL, the sign-off command's early constraint
checks, the floorplan and utilization checks, and scan shift and MBIST on
the final netlists. `.ci/run` took 32 minutes for commit `527e0e1` in a
clean clone with an empty home folder on this machine, beside release run
R8. `make` builds every level from the committed files into `build/`, and
`make signoff` builds them and runs the whole sign-off of the partition,
then of the top, then every own check on their results (77 minutes in
release run R8).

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
| `eco/` | release 1.3's soft clamp ECO, kept for the record: its patch, patch scripts, make rules and sign-off configurations, which run at commit `7c3849b` |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs, run records, layout pictures and sign-off figures |
