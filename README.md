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
release 1.2: the partition of run B11 and the top of run T32, built and
signed off from a clean clone of commit `ded300f` with the build folder
empty (release run R3, [doc/release_notes.rst](doc/release_notes.rst)).
Both passed the whole sign-off command, then again with `--release`, with
their figures recorded in `runs/signoff.csv`, and the own checks ran on the
same layouts. [runs/runs.rst](runs/runs.rst) lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS, top PASS, both with `--release` | B11, T32 |
| Setup slack, slow corner | at least 0 ns | partition +0.106 ns, top +0.484 ns | B11, T32 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.075 ns, top +0.084 ns | B11, T32 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.105 ns, hold +0.075 ns, every mode and corner | B11 and T32, `make flat-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 3.697 ns | B11 and T32, `make flat-timing` |
| Clock skew, flat | at most 0.7 ns | 0.406 ns at the slow corner, 0.201 ns at the fast one | B11 and T32, `make flat-timing` |
| Partition pins against the partition's input and output model | within the model | 524 of 524 pins at both corners, worst 0.83 of a limit | B11 and T32, `make boundary-check` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.902% (1.25 x (0.619% top + 0.103% partition)) | B11 and T32, `make ir-sum` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.8% of that, with the partitions' supply pins read | B11 and T32, `make em` |
| Clock trunks | double width and spacing | 19 trunk nets, all segments at 2x or more | T32, `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 65.4%, 69.1% (spares included) | B11 and T32, `make check-utilization` |
| Spare cells | about 400 in the partition, about 100 in the top, at most 0.5 points each | partition 380 gates and 4 scan flops, 20 tie cells, 40 diodes, 0.46 points; top 100 gates, 5 tie cells, 10 diodes, 0.32 points | B11 and T32, `make spare-report` |
| Top global route | no overflow | none: no gcell over capacity after the last global route (worst 100.0% in the spine) | T32, `groute.usage.rpt` |
| Instances after synthesis | about 28,000 and 17,000 | 27,109 per partition, 5,577 top | B11, T32 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1; partition 1357.92 x 1100.00 um | B11, T32 |
| DRC and LVS | clean, no waiver | clean at both levels | B11, T32 |
| Power, workload at 1.0x | | 141.3 mW (34.35 mW per partition) | B11, T32 |


## Status

**Release 1.2 is made (run R3): both levels pass the sign-off command with
`--release` from a clean clone of `ded300f`, with the spare cells in place
at both levels, and every own check of `make signoff` passes on the same
layouts.** Closed in this round:

- Spare cells at both levels, FIXED, kept by the repairs, skipped by the
  scan stitchers, and counted apart in the utilization figure
  (specification, section 8.1; `runs/dsb_bank_spares.png`,
  `runs/dsb_top_spares.png`). The partition makes its spares at the route
  stage, after the last incremental placement, so its clock tree and views
  are those of the same layout without them (run B11).
- The cause of the top's hold buffers at the spine's west end. The TAP's
  registers took clk in test mode through the test clock mux on a leaf of
  the top's tree and arrived 0.4 to 0.7 ns after the other registers, so
  the scan and capture paths between them took about 600 of 1,123 hold
  buffers (trial T31a). The mux now takes clk from the trunk buffer nearest
  the TAP, stands at the middle of its registers, and delay ahead of it
  brings them to the others' mean arrival in shift (`runs/top_route.rst`).
- The west channel's overflow. Its rows below 500 um were open to logic,
  and the parser's input registers, clock gates and hold buffers filled
  them. The channel is now fenced to the clock trunk and the west edge's
  port buffers from the core's south edge, as the plan has it, and global
  route ends with no gcell over capacity (T32: 131 hold buffers at the
  clock stage, against 478 on T30).
- One tie cell drove 2,216 constant pins, which the timing-driven placement
  buffered like a signal; a branch of 1,200 um broke the slew limit at
  sign-off on T31. Tie nets are now split by area after the first placement
  (T32).
- The fast-corner flat hold difference, the views without netlists, and
  `make signoff` running every own check, as on T30 before.

Open:

- The top carries no spare flop: its legal placement leaves no gap wide
  enough along the spine.
- The top's first global route ends without overflow only after the
  router lets the two H legs' nets give up their double rule (the trunk
  stage redraws them at double width).
- Thin margins: top utilization 69.1% against 66% +- 4, top hold +0.084 ns
  and partition hold +0.075 ns at sign-off.

### Release 1.3: soft symbol clamp ECO

Release 1.3 clamps soft symbols to -127 .. +127 by a metal-only ECO on
release 1.2 (specification, sections 2.3 and 12;
[eco/README.rst](eco/README.rst)). The RTL, model, cases and bench change
as a patch in `eco/` that make applies to a copy, and the patched copy
passes the bench with a directed case that the frozen RTL fails. The patch
is cut by hand at the lanes' output registers (48 cells a partition),
proved equal to the patched RTL on release 1.2's synthesized netlist, and
made on the rebuilt routed partition with spare cells only. On that
layout (run ECO1, [runs/eco.rst](runs/eco.rst)) both ECO configurations
pass the whole sign-off command: no cell added, removed, moved or resized,
the base layers, ports, pins and outline of release 1.2 kept, 120 nets
rerouted, setup +0.106 and +0.484 ns, hold +0.075 and +0.084 ns. Flat
timing, the physical, scan, MBIST and reset checks and the strict antenna
deck pass on it, and every layer below Metal1 of its GDS equals release
1.2's.

Open for release 1.3: no release run from a clean checkout with
`--release` on the ECO configurations, no release notes entry, and the
integration notes not yet updated for it; the boundary, correlation and
views checks were not run on ECO1.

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
its equivalence proof and its base-layer comparison. It takes about 45
minutes on this machine (43 minutes for commit `1cc8a9e` in a clean
clone, whose build gave the final DEF files of runs B11 and T32, T32's GDS
and the ECO's partition DEF byte for byte). `make` builds every level from the
committed files into `build/` and then the ECO, and `make signoff` builds
them and runs the whole sign-off of the partition, then of the top, then
every own check on their results, then the same for the ECO's two
configurations.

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
