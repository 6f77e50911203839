# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout, run T33](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of
release 1.4, made as release run R5 from a clean clone of commit
`61b693b` with the build folder empty
([doc/release_notes.rst](doc/release_notes.rst)). Release 1.4 repairs
four defects of release 1.3 in the RTL and lays both levels out afresh
from it: the partition of run B12 and the top of run T33, which R5 built
and signed off. [runs/runs.rst](runs/runs.rst) lists every run, and
[runs/repair_1_4.rst](runs/repair_1_4.rst) records the repairs' bench
results and area trials.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS (30 checks), top PASS (32); with `--release`, PASS (31 and 33) | R5 |
| Soft symbol range | -127 .. +127, never -128 | -127 .. +127 on I and Q; no -128 on `m_axis` | testbench, soft_clamp run |
| Symbols after catch-up bursts | right by the specification, section 2.3, or dropped and counted | every symbol right, every missing window counted and legitimately dropped (release 1.3: 144 wrong) | testbench, history_burst and history_age runs |
| BIST result after `rst_n` | done and flags kept | kept for `rst_n` 0 to 15 cycles after the run, clean and with a planted fault | testbench, mbist_reset run and `make sim-mbist-reset` |
| TAP update edge | falling edge of TCK | run and snapshot taken while TCK is stopped low | testbench, tap_update run |
| Setup slack, slow corner | at least 0 ns | partition +0.086 ns, top +0.760 ns | R5 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.062 ns, top +0.074 ns | R5 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles with chips 32 cycles apart; 48 with the last chip close behind the one before; **56 when eight lanes finish together, not met**: the bench now judges every idle case and prints the worst, 56, as `idle_latency_cycles`, so the sign-off goal fails on the RTL of release 1.4 | testbench, latency and latency_close runs |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.085 ns, hold +0.062 ns, every mode and corner | R5, `make physical-checks` |
| Clock insertion delay, flat | at most 5.1 ns | 3.509 ns | R5, `make physical-checks` |
| Clock skew, flat | at most 0.7 ns | 0.468 ns at the slow corner, 0.233 ns at the fast one | R5, `make physical-checks` |
| Partition pins against the partition's input and output model | within the model | 524 of 524 pins at both corners, worst 0.84 of a limit | R5, `make boundary-check` |
| Partition views against flat timing | | slack within 0.030 ns at every partition pin, both corners | R5, `make compare-views` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.877% (1.25 x (0.612% top + 0.090% partition)) | R5, `make physical-checks` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.7% of that, with the partitions' supply pins read | R5, `make physical-checks` |
| Clock trunks | double width and spacing | 19 trunk nets, all segments at 2x or more | R5, `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 64.9%, 69.8% (spares included) | R5, `make check-utilization` |
| Spare cells | about 400 in the partition, about 100 in the top, at most 0.5 points each | partition 444 cells, 0.46 points; top 115 cells, 0.32 points | R5, `make spare-report` |
| Top global route | no overflow | none: no gcell over capacity after the last global route (worst 100.0% in the spine) | T33, `groute.usage.rpt` |
| Instances after synthesis | about 28,000 and 17,000 | 27,645 per partition, 5,720 top | R5 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1; partition 1357.92 x 1100.00 um | R5 |
| DRC and LVS | clean, no waiver | clean at both levels | R5 |
| Power, workload at 1.0x | | 141.07 mW (34.34 mW per partition) | R5 |

## Status

**Release 1.4 is made (run R5): both levels pass the sign-off command
from a clean clone of `61b693b`, again with `--release`, and every own
check of `make signoff` passes on their layouts.** Closed in this round:

- Queued jobs after a catch-up burst read history that later chips had
  replaced. A pending job whose window ended 128 chips before the latest
  chip is now dropped and counted, and a dropped window, or an offset step
  that passes over a window position, leaves zero error to the user's next
  job (specification, sections 3.2, 3.3, 3.5 and 3.7).
- `rst_n` in the first TCK periods after a BIST run lost its result or
  reported a failing run as passing. Done and the fail flags are now held
  on clk until the next run or `trst_n`, and the COUNTERS snapshot is kept
  across `rst_n` (specification, sections 6.2 and 7).
- The idle latency reached 52 to 53 cycles when a window's last chip
  closely followed the one before. An idle lane now chooses the window one
  chip ahead and starts it as soon as its configuration is final
  (specification, section 3.6): 48 cycles with one lane finishing.
- The TAP updated on the rising edge that leaves Update-DR and Update-IR;
  it now updates on the falling edge, so TCK may stop low in any state.
- The specification and interface state the input rate, the accumulated
  lateness, the zero-error rule, the configuration words discarded at a
  BIST run, the jobs abandoned by a BIST run, the symbols held beyond the
  output FIFO and the status copy after `trst_n`.
- The soft symbol clamp of release 1.3 is now in the RTL. The scripts,
  patch and sign-off configurations of release 1.3's metal-only ECO stay
  in `eco/`, outside the build and CI, and run at commit `7c3849b`.

Open:

- Idle latency with close-spaced chips and eight lanes finishing in one
  cycle: up to 56 cycles against 50 (latency_close run; 53 with one lane
  per bank). The bench judges every idle case against 50 and prints the
  worst of each run as `idle_latency_cycles`, the figure of the sign-off
  goal, so the sign-off command and `make sim-lanes1` fail on this RTL;
  signoff/pending lists the miss. A window's
  configuration is final only once the chip before its last one has
  arrived, so 32 taps remain after it, and the arbiter adds up to seven
  cycles. No change to the lanes' schedule meets this case.
- Partition mutant 100 (a missed enable of the user state's configuration
  gate when a lone pending job ages out in a quiet cycle) survives. It is
  reachable only with an offset step during a backlog, which the bench's
  scoreboard does not follow ([runs/mutants.rst](runs/mutants.rst)).
- The repairs' logic fits the fixed partition outline only because stage
  1 of the scheduler no longer holds constant slot numbers; the partition
  places at 64.9% against 62% +- 4, and the top at 69.8% against 66% +- 4.
- From earlier releases: the top carries no spare flop, since its legal
  placement leaves no gap wide enough along the spine; the top's first
  global route ends without overflow only after the router lets the two H
  legs' nets give up their double rule (the trunk stage redraws them at
  double width); hold margins stay thin (+0.062 ns flat).

Closed before, in releases 1.0 to 1.3 ([doc/release_notes.rst](doc/release_notes.rst)):
the specification, interface, review table and integration notes; the
reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; spare cells at both levels; the hand-off views (`make
handoff`, committed under `views/` without netlists, and held to the
rebuilt ones by the sign-off command); the power integrity report
([doc/power_integrity.rst](doc/power_integrity.rst)); planted faults of
eleven own checks under the top's fault check; the strict antenna deck
([runs/antenna.rst](runs/antenna.rst)); the correlation of the routed
extraction with sign-off. Not covered: metal fill and density, which the
block leaves to the chip, ATPG, and DRC and LVS of the merged layout as a
whole. Both levels are built with `make all THREADS=8`, the default.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks (reset from all-X, one lane per bank, the
BIST fault and the BIST result across `rst_n`) and the sign-off command's
function checks (lock, design, bench, coverage and mutants), then the flow
at full size through detailed routing at both levels with its own check
and equivalence with the RTL, the sign-off command's early constraint
checks, the floorplan and utilization checks, and scan shift and MBIST on
the final netlists. It took 26 minutes for commit `341cf56` in a clean
clone with an empty home folder on this machine. `make` builds every level from the committed files
into `build/`, and `make signoff` builds them and runs the whole sign-off
of the partition, then of the top, then every own check on their results
(72 minutes in release run R5).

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
