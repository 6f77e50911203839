# Bluethroat-DSB

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
4.096 Mchip/s baseband stream, each with a 32-tap fractionally spaced complex
filter that trains by LMS on a pilot and then tracks on its own decisions, and
sends one 8-bit soft symbol per user and symbol to the decoder. It is built in
IHP SG13G2 at 131.072 MHz as four hardened `dsb_bank` partitions, each with
two lanes and four two-port SRAMs, under the `dsb_top` level.

![dsb_top layout, run T26](runs/dsb_top_layout.png)

The table below holds the targets against the measured results of the
current layouts: the partition of run B9 and the top of run T26, built from
commit `ea30d07` with the hand-off views committed in `faa1cec` (a rebuild
at `782f16d` gave the same files byte for byte). Both passed the whole
sign-off command with their figures recorded in `runs/signoff.csv`, and the
own checks ran on the same layouts. [runs/runs.rst](runs/runs.rst) lists
every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every mode | SIGNOFF PASS | partition PASS, top PASS | B9, T26 |
| Setup slack, slow corner | at least 0 ns | partition +0.105 ns, top +0.302 ns | B9, T26 |
| Hold slack, slow and fast corners | at least 0 ns | partition +0.097 ns, top +0.074 ns | B9, T26 |
| Throughput | 128 symbols per period | 128 | testbench, workload run |
| Idle latency | at most 50 cycles | 27 cycles | testbench, latency run |
| Memory BIST | 16 macros pass | 16, on RTL and on the final netlists | testbench, `make mbist-netlist` |
| Flat setup and hold across the hierarchy | at least 0 ns | setup +0.122 ns, hold +0.016 ns, every mode and corner | B9 and T26, `make flat-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 3.739 ns | B9 and T26, `make flat-timing` |
| Clock skew, flat | at most 0.7 ns | 0.487 ns at the slow corner, 0.230 ns at the fast one | B9 and T26, `make flat-timing` |
| Partition pins against the partition's input and output model | within the model | 524 of 524 pins at both corners, worst 0.96 of a limit | B9 and T26, `make boundary-check` |
| Static IR drop per rail at 1.25x peak | at most 2% | 0.868% (1.25 x (0.591% top + 0.103% partition)) | B9 and T26, `make ir-sum` |
| Supply current at 1.25x peak | 70% of the LEF limit derated to 55% | 72.4% of that, with the partitions' supply pins read | B9 and T26, `make em` |
| Clock trunks | double width and spacing | 19 trunk nets, 118 segments, all at 2x or more | T26, `make trunk-check` |
| Placed utilization with halos | 62% partition, 66% top | 65.0%, 68.9% | B9 and T26, `make check-utilization` |
| Instances after synthesis | about 28,000 and 17,000 | 27,109 per partition, 5,585 top | B9, T26 |
| Outline | about 6.6 mm2 at 1.2:1 | 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1; partition 1357.92 x 1100.00 um | B9, T26 |
| DRC and LVS | clean, no waiver | clean at both levels | B9, T26 |
| Power, workload at 1.0x | | 141.4 mW (34.35 mW per partition) | B9, T26 |


## Status

**Both levels pass the sign-off command, and every own check passes on the
same layouts (runs B9 and T26).** The partition (run B9) and the top (run
T26) pass their whole sign-off in func, mbist and shift at the slow and
fast corners, DRC and LVS included, with their figures recorded. Flat
timing across the hierarchy, the boundary check, the correlation of the
flow with sign-off, the trunk rule, IR drop, electromigration,
utilization, scan shift, MBIST and reset on the final netlists, and the
strict antenna deck pass on the same layouts
([runs/own_checks.rst](runs/own_checks.rst)). No item is open in
[signoff/pending](signoff/pending).

Closed in this round: the boundary check. The partition's inputs are now
timed behind `sg13g2_buf_4` fed the library's 2.5 ns max_transition, with
65% of the period for the inputs and 80% for the chip data, and the top
places an `sg13g2_buf_8` repeater beside every switching partition pin;
every one of the 524 pins is within the model at both corners
([runs/boundary.rst](runs/boundary.rst)). The top's setup, which the
repeaters had broken in earlier trials, was met by letting the top's
repairs spend area (12.5% of it had been left free) and by giving its
placement estimate the routed extraction's capacitance on the spine's long
nets ([runs/correlation.rst](runs/correlation.rst), run C4). Four fixes
came on the way: the partition's outline is held at its frozen width
(run B7 failed its die area goal); the partition's routed repair now meets
the slew and capacitance limits on sign-off's reading, with a buffer where
a driver has no stronger size (run B8 failed two pins over the slew
limit); every stage of the top now depends on the partition's views, so
that an incremental build equals a clean one; and the top's clock stage
keeps 0.4 ns of setup in hand instead of 0.8 ns, since its estimate is
now scaled (at 0.8 ns its repair filled the spine and global route failed,
run T25).

Weaknesses that stay: flat hold at the fast corner is +0.016 ns, on the
top's paths from the output merge to the `m_axis_tdata` ports, which the
top's own sign-off reads at +0.074 ns or more; the difference was not
traced. The partition's configuration inputs use up to 96% of their input
budget (0.21 ns left). The top's global route leaves 95 tracks over (T18:
4), and the top routed or failed at global route by small changes of the
partition's views (T25 against T26); its placed utilization is 68.9%
against a target of 66% +- 4. The top's placement and global-route
estimates still read the output merge's read path across the spine about
1 ns better than routing makes it; the clock stage's 0.4 ns margin is an
allowance within the estimate's measured spread, not a residual measured
on paths, and the 0.8 ns margin of the global route stage stays. The
hand-off figures of the integration notes (clock arrivals, supply taps,
scan chains) were read on runs B6 and T18 and were not read again on B9
and T26, except where they name those runs. Release 1.1 (run R2,
[doc/release_notes.rst](doc/release_notes.rst)) holds the layouts of B6
and T18; no release run was made of B9 and T26.

Closed before: the specification, interface, review table and integration
notes; the reference model, RTL and testbench (mutants answered in
[runs/mutants.rst](runs/mutants.rst)); constraints by level and mode; the
flow at both levels; the hand-off views (`make handoff`, committed under
`views/`, netlists included, and held to the rebuilt ones by the sign-off
command); the power integrity report
([doc/power_integrity.rst](doc/power_integrity.rst)); planted faults of
eleven own checks under the top's fault check; the strict antenna deck
([runs/antenna.rst](runs/antenna.rst)); the flat skew (run T17); the
correlation of the routed extraction with sign-off (run C3). Not covered:
metal fill and density, which the block leaves to the chip, ATPG, and DRC
and LVS of the merged layout as a whole. The RTL was frozen at commit
`eec321f`, with one later change (specification, section 8). Both levels
of B9 and T26 were built with `make all THREADS=8`, and 8 threads is now
the default.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, checks that the generated test cases are
current, runs the own RTL checks and the sign-off command's function checks
(lock, design, bench, coverage and mutants), then the flow at full size
through detailed routing at both levels with its own check and equivalence
with the RTL, the sign-off command's early constraint checks, the floorplan
and utilization checks, and scan shift and MBIST on the final netlists. It
takes about 20 minutes on this machine (19 minutes for commit `1d29d83` in a clean clone, whose build gave the final files of runs B9 and T26 byte for byte). `make` builds every level from the committed files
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
