# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout of release 1.6, run T37](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of
release 1.6, built as release run R10 from a clean clone of commit
`4507557` with the build folder empty: the partition of run B14 and the
top of run T37. Release 1.6 repairs the early start of a user's next
window when two offset steps on consecutive chips put it more than 31
chips ahead, and lays both levels out afresh. Both levels pass the
sign-off command in every mode, and every own check passed on the same
layouts (Status, below). [runs/runs.rst](runs/runs.rst) lists every run,
and [runs/repair_1_6.rst](runs/repair_1_6.rst) records the repair's bench
results and its layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS (30 checks), top PASS (32 checks) | R10 |
| Idle latency | at most 50 cycles | 38 cycles with one lane finishing and 44 with all eight, over every chip spacing down to one a cycle (41 with one lane per bank); 24 with chips 32 cycles apart | testbench, latency and latency_close runs; `make sim-latency` (latency_spacing) |
| Windows after two offset steps on consecutive chips | by the specification, sections 3.3 and 3.6 | every lead of 32 to 44 chips, with a restart written after the steps and twelve other users of the lane: every symbol right, no window dropped | testbench, offset_lead run; `make sim-lanes1` (offset_lead_lanes1) |
| Soft symbol range | -127 .. +127, never -128 | -127 .. +127 on I and Q; no -128 on `m_axis` | testbench, soft_clamp run |
| Symbols after catch-up bursts | right by the specification, section 2.3, or dropped and counted | every symbol right, every missing window counted and legitimately dropped | testbench, history_burst and history_age runs |
| BIST result after `rst_n` | done and flags kept | kept for `rst_n` 0 to 15 cycles after the run, clean and with a planted fault | testbench, mbist_reset run and `make sim-mbist-reset` |
| Setup slack, slow corner | at least 0 ns | partition +0.020 ns, top +0.777 ns | R10 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.083 ns, top +0.079 ns | R10 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` (R10) |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.018 ns, hold +0.079 ns | R10, `make physical-checks` |
| Clock insertion delay, flat | at most 5.1 ns | 3.677 ns | R10, `make physical-checks` |
| Clock skew, flat, func and mbist | at most 0.7 ns | 0.403 ns (shift, not judged: 0.614 ns) | R10, `make physical-checks` |
| Partition pins against the partition's input and output model | within the model | 524 of 524 pins, the worst at 0.86 of its limit | R10, `make boundary-check` |
| Partition views against flat timing | | 1,040 pin rows compared at each corner, 4 timed in one model only | R10, `make compare-views` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.916% (VDD, top 0.614% and partition 0.118% at 1.0x) | R10, `make physical-checks` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.8% of the allowed current | R10, `make physical-checks` |
| Clock trunks | double width and spacing | every segment of 19 trunk nets | R10, `make trunk-check` |
| Placed utilization with halos | 62% +- 4 partition, 66% +- 4 top | 65.9%; top 69.6% (spares included) | R10, `make check-utilization` |
| Spare cells | about 400 in the partition, about 100 in the top, at most 0.5 points each | partition 444 cells, 0.46 points; top 115 cells, 0.32 points | R10, `make check-utilization` |
| Top global route | no overflow | none: no gcell over capacity after the last global route | T37, `groute.usage.rpt` |
| Instances after synthesis | about 28,000 and 17,000 | 28,680 per partition, 5,734 top | R10 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1; partition 1357.92 x 1100.00 um | R10 |
| DRC and LVS | clean, no waiver | clean at both levels | R10 |
| Power, workload at 1.0x | | 141.38 mW, of which 34.40 mW in each partition's own run | R10 |

## Status

**Release 1.6 is signed off by the sign-off command at both levels**
(release run R10, from a clean clone of `4507557`: partition 30 checks,
top 32 checks, the top's fault check included), and every own check of
`make signoff` passed on the same layouts. The sign-off command's
`--release` runs then passed on the same build, each into a folder of its
own: partition 31 checks, top 33, their records included. Closed in this
round:

- Two offset steps on consecutive chips can put a user's next end index up
  to 44 chips after the latest chip (specification, section 3.3). The
  scheduler's early candidates and early start, and the user state's load
  of written values, measured that lead in five bits, so a window 33 to 44
  chips ahead read as near: its lane started it at once on the values of
  the moment, lost the writes that section 3.3 gives to it, and held the
  lane while the lane's other windows waited and were dropped. The three
  leads are now six bits wide. The bench cases offset_lead and
  offset_lead_lanes1 cover every lead of 32 to 44 chips in both
  configurations, with a restart written after the steps and twelve other
  users of the lane; both fail on release 1.5 and pass now.
- The layout is a new run of the committed flow at both levels; no ECO
  was used. The committed hand-off views were written again from it. The
  top now places at 69.6%, within its target, and the utilization check
  holds it to 70% again without the waiver of release 1.5 (rerun on R10's
  layouts with the top's fault check, both passing).

Open:

- Setup margins are thin: +0.020 ns at the partition and +0.018 ns flat,
  on the read of a lane's tap SRAM into its capture register, which the
  new placement of the lane moved and the change does not touch; hold is
  +0.079 ns at the top. The partition places at 65.9% against 62% +- 4 and
  the top at 69.6% against 66% +- 4, both close to the upper bound.
- The top's pins are placed by the pin placer within their edge ranges at
  each layout, so they move with the netlist: 79 of the 119 signal pins
  (the output stream and the test pins) lie at other places than in
  release 1.5 (integration notes, section 13).
- The bench runs took 57 s in the sign-off command's simulator at the top
  and 65 s at the partition in R10, which shared the machine with a run of
  `.ci/run`, against its note of 40 s.
- Partition mutant 108 (a missed enable of the user state's configuration
  gate when a lone pending job ages out in a quiet cycle, 107 in release
  1.5) survives. Release 1.5's top mutant 33 (bit 0 of the latest chip
  index inverted where the lane computes the lead of its early windows) is
  not in the new draw, and a copy with it still passes the bench: it moves
  symbols in time only ([runs/mutants.rst](runs/mutants.rst)).
- From earlier releases: the top carries no spare flop, since its legal
  placement leaves no gap wide enough along the spine, and the top's first
  global route ends without overflow only after the router lets the two H
  legs' nets give up their double rule (the trunk stage redraws them at
  double width).

Closed before, in releases 1.0 to 1.5 ([doc/release_notes.rst](doc/release_notes.rst)):
the specification, interface, review table and integration notes; the
reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; spare cells at both levels; the hand-off views (`make
handoff`, committed under `views/` without netlists, and held to the
rebuilt ones by the sign-off command); the power integrity report
([doc/power_integrity.rst](doc/power_integrity.rst)); planted faults of
eleven own checks under the top's fault check; the strict antenna deck
([runs/antenna.rst](runs/antenna.rst)); the correlation of the routed
extraction with sign-off; the repairs of releases 1.4 and 1.5 (catch-up
bursts, the BIST result across `rst_n`, the TAP's update edge, the idle
latency and the top's port buffers, trunk access and TAP clock balance).
Not covered: metal fill and density, which the block leaves to the chip,
ATPG, and DRC and LVS of the merged layout as a whole. Both levels are
built with `make all THREADS=8`, the default.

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
the final netlists. `.ci/run` took 26 minutes for commit `4507557` in a
clean clone with an empty home folder on this machine, beside release run
R10. `make` builds every level from the committed files into `build/`, and
`make signoff` builds them and runs the whole sign-off of the partition,
then of the top, then every own check on their results (64 minutes in
release run R10).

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
