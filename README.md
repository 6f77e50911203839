# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout, run T32](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of
release 1.3, made as release run R4 from a clean clone of commit
`692e1f7` with the build folder empty
([doc/release_notes.rst](doc/release_notes.rst)). Release 1.3 is
release 1.2 (the partition of run B11 and the top of run T32, release run
R3 from commit `ded300f`) with the soft symbol clamp made in metal alone
on the partition (run ECO1, [runs/eco.rst](runs/eco.rst)). R4 rebuilt
B11, T32 and ECO1 byte for byte and signed off all four configurations;
both ECO configurations then passed with `--release`, with their figures
recorded in `runs/signoff.csv`, and the own checks ran on the same
layouts. Where release 1.3 differs from release 1.2 the table gives both.
[runs/runs.rst](runs/runs.rst) lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | release 1.3: partition PASS, top PASS, both with `--release`; release 1.2 likewise (R3) | R4 (ECO1), R3 (B11, T32) |
| Soft symbol range | -127 .. +127, never -128 | -127 .. +127 on I and Q in the directed case; no -128 on `m_axis`; the frozen RTL fails the case | `make eco-check`, bench on the patched copy |
| Layers changed by the ECO | metal and via only | no cell added, removed, moved or resized; every layer below Metal1 equal to release 1.2's | R4, [frozen] and `make eco-base-layers` |
| Spares used, nets rerouted | the patch only; at most 130 nets | 48 spare gates a partition, every other spare tied and free; 120 nets | R4, `make eco-spare-report`, goal |
| Setup slack, slow corner | at least 0 ns | partition +0.106 ns, top +0.484 ns (as release 1.2) | R4 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.075 ns, top +0.084 ns (as release 1.2) | R4 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make eco-netlist-checks` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.105 ns, hold +0.075 ns, every mode and corner | R4, `make eco-physical-checks` |
| Clock insertion delay, flat | at most 5.1 ns | 3.699 ns (release 1.2: 3.697 ns) | R4, `make eco-physical-checks` |
| Clock skew, flat | at most 0.7 ns | 0.408 ns at the slow corner, 0.201 ns at the fast one (release 1.2: 0.406, 0.201) | R4, `make eco-physical-checks` |
| Partition pins against the partition's input and output model | within the model | 524 of 524 pins at both corners, worst 0.83 of a limit | R4, `make eco-boundary-check` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.903% (1.25 x (0.619% top + 0.103% partition)); release 1.2: 0.902% | R4, `make eco-physical-checks` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.8% of that, with the partitions' supply pins read | R4, `make eco-physical-checks` |
| Clock trunks | double width and spacing | 19 trunk nets, all segments at 2x or more | T32, `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 65.4%, 69.1% (spares included) | B11 and T32, `make check-utilization` |
| Spare cells | about 400 in the partition, about 100 in the top, at most 0.5 points each | partition 380 gates and 4 scan flops, 20 tie cells, 40 diodes, 0.46 points (48 gates wired by release 1.3); top 100 gates, 5 tie cells, 10 diodes, 0.32 points | B11 and T32, `make spare-report` |
| Top global route | no overflow | none: no gcell over capacity after the last global route (worst 100.0% in the spine) | T32, `groute.usage.rpt` |
| Instances after synthesis | about 28,000 and 17,000 | 27,157 per partition (27,109 and the patch's 48), 5,577 top | R4 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1; partition 1357.92 x 1100.00 um | R4 |
| DRC and LVS | clean, no waiver | clean at both levels | R4 |
| Power, workload at 1.0x | | 141.31 mW (34.36 mW per partition); release 1.2: 141.26 mW | R4 |

## Status

**Release 1.3 is made (run R4): both ECO configurations pass the sign-off
command with `--release` from a clean clone of `692e1f7`, and every own
check of `make signoff` passes on release 1.2's layouts and on the ECO's.**
Release 1.3 clamps soft symbols to -127 .. +127 by a metal-only ECO on
release 1.2 (specification, sections 2.3 and 12;
[eco/README.rst](eco/README.rst)). Closed in this round:

- The RTL, model, cases and bench change as a patch in `eco/` that make
  applies to a copy; the patched copy passes the bench with a directed
  case that reaches soft -127 and errors of 63 and 191, and the frozen RTL
  fails it. The frozen design's files are unchanged, and `make` still
  rebuilds release 1.2 byte for byte (R4).
- The patch is cut by hand at the lanes' output registers (48 cells a
  partition), proved equal to the patched RTL on release 1.2's synthesized
  netlist, and made on the rebuilt, routed partition with spare gates
  only: no cell added, removed, moved or resized, 120 nets rerouted, every
  layer below Metal1 equal to release 1.2's, and a GDS with one cell moved
  fails that comparison (`runs/dsb_bank_eco_spares.png`: the spares in
  green, the 48 wired in red).
- Both ECO configurations hold release 1.2's base layers, ports, pins and
  outline (partition) and ports, netlist and clock tree (top) under
  [frozen], state their own goals, and hold the views committed in
  `eco/views` to the rebuilt ones.
- Every own check runs on the ECO as on the base: flat timing, IR sum, EM,
  trunk, utilization, reset, scan shift, MBIST, boundary, correlation,
  the views against flat timing, the strict antenna deck, the spares that
  the patch wires and leaves, and the patched partition's flow check.
- Release notes 1.3 with the cells, nets and layers that changed, the
  figures against every target and the views' checksums; integration
  notes, section 13.

Open:

- The patch's last gates in lane 1 stand up to 314 um from their
  registers, since the stage takes spares nearest first. Those registers
  had more than 3 ns of setup slack before the patch, and the partition's
  worst setup slack after it is still +0.106 ns (R4).
- The bench checks -128 at `m_axis` only, since sign-off allows no bench
  to reach inside the design, and an error of 191 is reached only against
  a pilot point.
- The hand-off's SPEF files carry the time of writing, so their checksums
  change with every rebuild.
- From release 1.2: the top carries no spare flop, since its legal
  placement leaves no gap wide enough along the spine; the top's first
  global route ends without overflow only after the router lets the two H
  legs' nets give up their double rule (the trunk stage redraws them at
  double width); thin margins: top utilization 69.1% against 66% +- 4,
  top hold +0.084 ns and partition hold +0.075 ns at sign-off.

Closed for release 1.2 (run R3, [doc/release_notes.rst](doc/release_notes.rst)):
spare cells at both levels, made after the last incremental placement in
the partition; the TAP's test clock balanced in shift, which took the top's
hold buffers from about 1,100 to 131; the west channel fenced to the clock
trunk and port buffers, so the top's global route ends with no gcell over
capacity; and tie nets split by area. Closed before: the specification,
interface, review table and integration notes; the reference model, RTL and testbench (mutants answered in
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
change (specification, section 8). Both levels were built with
`make all THREADS=8`, the default.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks and the sign-off command's function checks
(lock, design, bench, coverage and mutants), the same on the soft clamp
ECO's patched copy with its directed case against the frozen RTL, then the
flow at full size through detailed routing at both levels with its own
check and equivalence with the RTL, the sign-off command's early constraint
checks, the floorplan and utilization checks, scan shift and MBIST on the
final netlists, and the ECO stage on the rebuilt release 1.2 partition with
its equivalence proof and its base-layer comparison. It takes about 40
minutes on this machine (37 minutes for commit `692e1f7` in a clean
clone with an empty home folder). `make` builds every level from the
committed files into `build/` and then the ECO, and `make signoff` builds
them and runs the whole sign-off of the partition, then of the top, then
every own check on their results, then the ECO's hand-off, the whole
sign-off of its two configurations and every own check on the ECO
(98 minutes in release run R4).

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
| `eco/` | the soft clamp ECO: the patch of RTL, model, cases and bench, the patch script for the netlist and the routed layout, and their make rules |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs, run records, layout pictures and sign-off figures |
