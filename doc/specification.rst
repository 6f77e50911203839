.. ===========================================================================
.. specification.rst -- Bluethroat-DSB specification
.. ===========================================================================

==============================
Bluethroat-DSB specification
==============================

1. Design
=========

Bluethroat-DSB is the adaptive MMSE despreader bank of a CDMA satellite
return-link gateway demodulator. It despreads 128 users from one shared
baseband stream and sends one soft symbol per user and symbol to the decoder.
It is built in IHP SG13G2 and runs at 131.072 MHz.

Chips arrive at 4.096 Mchip/s as one 32-bit word per chip, holding two
samples of 8-bit I and Q. One chip therefore arrives every 32 core cycles, and
one symbol of 16 chips lasts 512 cycles (the symbol period). Configuration
words travel on the same stream, tagged in TUSER.

Each user owns a fractionally spaced complex filter of 32 taps, one symbol
long. For every symbol the taps are first updated by LMS with the error of the
user's previous symbol and then applied to the current window, so an update
always reaches the very next symbol. A user trains on a known pilot sequence
and then switches itself to decision-directed tracking.

The design has two levels. The partition ``dsb_bank`` is hardened once and
placed four times. Each bank holds ``LANES`` lanes (planned 2, accepted range
1 to 2), and each lane serves 16 users at one tap per cycle. The top
``dsb_top`` holds the stream parser and fan-out, the configuration decoder,
the output merge, the memory BIST controller and an IEEE 1149.1 TAP.

2. Numbers and algorithm
========================

2.1 Sample and tap formats
--------------------------

All values are two's complement. The formats below are exact, and the
reference model follows them bit for bit.

=================== ======= ================= ================================
Quantity            Bits    Scale             Notes
=================== ======= ================= ================================
sample I, Q         8       1.0 = 128         from the chip word
tap I, Q            16      1.0 = 16384       saturating
accumulator I, Q    30      1.0 = 2^21        exact, never overflows
soft symbol I, Q    8       1.0 = 128         range -127 to +127
pilot, decision     8       +-64              QPSK points
error I, Q          9       1.0 = 128         range -191 to +191
update term I, Q    17      1.0 = 16384       before the step shift
=================== ======= ================= ================================

2.2 Window and taps
-------------------

Chips are numbered by an 8-bit chip index ``c`` that counts accepted chip
words from 0 after reset and wraps at 256. A window of a user is the 16 chips
that end at its end index ``E``. Tap ``k`` (0 to 31) multiplies sample
``k mod 2`` of chip ``E - 15 + floor(k/2)``, where sample 0 is the on-time
sample and sample 1 the half-chip sample.

2.3 Update, apply, decision and error
-------------------------------------

A job processes one window ``E`` of one user. ``L`` is the end index of the
window that the user processed last, ``x`` the current window, ``x'`` the
window ending at ``L`` and ``e`` the error that the previous job left. For
every tap, in order k = 0 to 31:

.. code-block:: text

   g_I   = e_I * x'_I + e_Q * x'_Q
   g_Q   = e_Q * x'_I - e_I * x'_Q
   w_I   = sat16(w_I + (g_I >>> mu))
   w_Q   = sat16(w_Q + (g_Q >>> mu))
   acc_I = acc_I + w_I * x_I - w_Q * x_Q
   acc_Q = acc_Q + w_I * x_Q + w_Q * x_I

``>>>`` is an arithmetic shift right, which rounds toward minus infinity, and
``mu`` is the user's step field (0 to 15). The updated tap is written back to
the tap memory and used in the apply step of the same job. After tap 31:

.. code-block:: text

   s_I = sat8s(acc_I >>> 14)             s_Q = sat8s(acc_Q >>> 14)
   d_I = (s_I < 0) ? -64 : +64           d_Q = (s_Q < 0) ? -64 : +64
   r   = pilot point while training, else d
   e_I = r_I - s_I                       e_Q = r_Q - s_Q

The job emits the soft symbol ``s`` and leaves ``e`` and ``L = E`` for the
user's next job. ``sat16`` clamps to the signed range of its width, and
``sat8s`` to -127 .. +127, so that the decoder's symmetric soft-input
mapping never sees -128. The decision and the error take the clamped
``s``.

2.4 Fresh taps
--------------

A user with its fresh flag set uses zero in place of every tap read from
memory and zero for ``e``, so its first job applies all-zero taps and emits a
zero symbol. The job writes every updated tap back, which initializes the
user's 32 words of tap memory, and clears the flag. The flag is set by reset,
at the end of a memory BIST run and by a restart of training (section 3.4). The
tap memories are never cleared and never return unwritten data to a lane.

2.5 Pilot sequence and training
-------------------------------

Each user has a 9-bit pilot generator, a Fibonacci shift register with the
polynomial x^9 + x^5 + 1. A restart of training loads it with ``{2'b01, u}``,
where ``u`` is the 7-bit user ID, so the value is never zero. Each training job
takes its pilot point from the register before stepping it (bit 0 gives I and
bit 1 gives Q, and a bit of 1 means -64), and then steps the register twice.
One step shifts left by one and enters ``s[8] ^ s[4]`` at bit 0.

A user in training mode counts its training jobs. The first 32 jobs after a
restart use the pilot point, and every later job uses the decision. The switch
to tracking is therefore made by the count and never changes the mode field,
so a configuration write and a job never write the same register. A user
configured to tracking uses the decision on every job.

3. Users, windows and jobs
==========================

3.1 User mapping
----------------

User ``u`` (0 to 127) maps to lane ``u[6]``, bank ``u[5:4]`` and slot
``u[3:0]``. With ``LANES = 1`` all four banks still carry users 0 to 63. A
configuration word for a user ID of ``64 * LANES`` or more is dropped and
counted in ``cfg_drops``.

3.2 Configuration fields
------------------------

Each user has the three configuration fields below. Reset sets every user to
off, step 0 and offset 0.

========= ====== =============================================================
Field     Bits   Meaning
========= ====== =============================================================
mode      2      0 off, 1 training, 2 tracking, 3 off
step      4      ``mu``, the right shift of the update term
offset    4      window offset in chips, 0 to 15
========= ====== =============================================================

A user's windows end at the chip indices ``E`` with
``(E - offset) mod 16 = 15``. After reset the next end index of every user is
15. An off user emits nothing, but its window marks keep advancing. When a
window completes while its user is off, a window of the user is dropped
(section 3.5) or an offset step passes over a window position (section 3.3),
the user's first job for a later window uses zero for ``e``, because the
window that it processed last may no longer be in the history.

3.3 When a configuration write takes effect
-------------------------------------------

A configuration word that is accepted on the stream after chip ``c`` and
before chip ``c + 1`` takes effect from the user's first window that ends at
chip ``c + 16`` or later. Windows that end at ``c + 15`` or earlier use the
old values, however late their job starts. The values of a window ending
at ``E`` are therefore final once chip ``E - 15`` has arrived, which leaves
an idle lane the time for a whole job ahead of the window's last chip
(section 3.6). The rule depends only on the order of words on the stream,
so the sender can predict it and the lane's backlog never changes it.
Writes that reach the same window combine, each field taking the last
value written.

In terms of chips, the user's written values are loaded at each chip
``c'`` after which the user's next end index, once the window ending at
``c'`` has been checked, still lies 15 chips or more ahead of ``c'``. A
write of the offset is applied there as a signed step ``new - old`` (-15 to
+15) to the next end index. If the stepped end index then lies less than 15
chips ahead of ``c'``, 16 is added to it, which passes over one window
position, and the user's first job for a later window then uses zero for
``e``. A step that passes over a window position leaves the next end
index up to 30 chips ahead of ``c'``, and a step at the next chip can then
put it up to 44 chips ahead of that chip. A write of the offset that the
user already has is no step. No window is skipped silently and no window is started twice, and a step never
leaves the next end index in the past. As the next end index is 15 after
reset and after a BIST run, and a step never brings it closer than 15
chips, every window ends at chip 15 or later and its chips have all been
received.

3.4 Restart of training
-----------------------

A write of mode 1 (training) restarts training, even for a user that is
already training. The first job of the user for a window ending at
``c + 16`` or later starts with fresh taps, zero error, a training count of
zero and the pilot generator loaded. Jobs for earlier windows run first, as
before the write.

3.5 Jobs and the queue
----------------------

When chip ``E`` arrives, every user whose window ends at ``E`` and whose mode
is training or tracking gets a pending job. A user can have two pending jobs.
A window that completes while two jobs of the same user are pending is
dropped and counted in ``window_drops``. A pending job whose window ended
128 chips or more before the latest chip received is dropped before it
starts and counted in the same way, so that no job reads chips that the
history may already have replaced. A restart of training that a dropped
window carried passes to the user's next window. Jobs of one user run in the
order of their windows.

Each lane runs one job at a time, one tap per cycle, back to back. Among the
pending jobs it takes the oldest window first, and among equal windows the
lowest slot. A job never starts while the previous job of the same slot is
still in the lane, because its error is not yet known. The lane then runs
another pending job, or waits when there is none.

3.6 Early start
---------------

A lane with no pending job starts early on the window that ends soonest
among those of its users that are on, once that window's values are final
(section 3.3), taking the lowest slot among equal windows. For a window
ending at ``E``, the job starts once chip ``E - 14`` has arrived, so that
its values were final before the latest chip, on the lane's next start
cycle (a lane starts jobs every other cycle). It starts only while no job
is pending and the user's previous job has left the lane, and no job
starts early while the soonest window's user still has its previous job
in the lane. The job takes the values that chip ``E - 15`` loaded. If the
window's last chip arrives first and queues the window as the lane's only
pending job, the job starts from the queue at once, without waiting for
the selection of section 3.5.

The job runs its taps in order, and before each even tap it waits, for
whole pairs of cycles, until the chip that the pair reads has been written
to the history. It reads every chip from the history by its chip index, so
a late chip can never be taken for another. When the window's last chip
arrives, the early-started window is not queued again. As no window of the
lane ends before the early one, no job can become pending while the early
job waits, so an early start costs no throughput.

3.7 Backlog and late chips
--------------------------

With 16 active users a lane is fully booked, and time lost to a late chip is
never recovered, so the backlog persists. The accumulated lateness is the
largest amount by which the time between two chip words falls short of 32
cycles for each chip between them. No window is lost while the accumulated
lateness stays below one symbol period (512 cycles). Beyond that, windows are
dropped as in section 3.5 and counted. The history holds 256 chips. A job
starts only on a window that ended less than 128 chips before the latest
chip. Its ``x'`` is the user's previous window, which ended at most 31 chips
earlier, unless a window in between was dropped, completed while the user
was off or was passed over by an offset step, and then the job uses zero for
``e`` (sections 3.2 and 3.3). Every chip that a job's result depends on is
therefore still in the history while the job runs, even when chips arrive
one a cycle.

3.8 Throughput and latency
--------------------------

A lane carries 16 users at 256 ksym/s each, so the design carries 128 users
and emits 128 soft symbols per symbol period in steady state.

The idle latency is measured from the cycle in which the last chip word of a
user's window (chip ``E``) is accepted on ``s_axis`` to the cycle in which
that user's soft symbol is presented on ``m_axis`` with ``m_axis_tready``
high, while the user's lane holds no other job from the arrival of chip
``E - 14`` on. Its limit is 50 cycles.

With chips 32 cycles apart, the early job has run taps 0 to 29 when chip
``E`` arrives, and the budget below holds when all eight lanes finish in
one cycle.

===================================================== ========
Stage                                                 Cycles
===================================================== ========
input register, parser and fan-out register           2
chip register in the bank                             1
history write, tap 30 on the lane's start phase       1 to 2
tap 31                                                1
tap read, update, apply, accumulate, scaling          6
lane output register                                  1
bank output, merge register, FIFO and pick register   4
m_axis output register                                1
wait behind seven lanes                               7
total                                                 24 to 25
===================================================== ========

When chips come closer together, the early job waits for fewer of them,
until its own 32 taps set the latency. The worst case is a window whose
last fifteen chips come one a cycle: the job starts 3 to 5 cycles after
chip ``E - 14`` reaches the bank and runs its taps without a wait. Over
every spacing that section 4.1 allows, the latency is at most 38 cycles
while one lane finishes at a time and at most 44 cycles when all eight
lanes finish in one cycle, 41 with ``LANES = 1`` (bench cases
``latency_close`` and ``latency_spacing``).

4. Streams
==========

4.1 Input stream
----------------

``s_axis`` carries one chip word or one configuration word per transfer.
``s_axis_tuser`` is 0 for a chip word and 1 for a configuration word.
``s_axis_tlast`` is accepted and ignored. ``s_axis_tready`` is high at all
times except during reset, during the eight cycles after ``rst_n`` is released
(which cover the release synchronizers of the top and of the partitions) and
during a memory BIST run. Chip words may come at any spacing down to one a
cycle; section 3.7 gives when windows are lost.

4.2 Output stream
-----------------

``m_axis`` carries one soft symbol per transfer. Each lane feeds an output
FIFO of eight entries, and up to three more symbols, of any lanes, wait
between the arbiter and ``m_axis``. An arbiter serves the lanes round robin. When a
lane's FIFO is full, a new symbol of that lane is dropped and counted in
``symbol_drops``. Dropping a symbol never changes the user's state. Symbols of
one user leave in the order of their windows, and the order between users is
free. ``m_axis_tvalid`` stays high until the word is taken and the word does
not change meanwhile.

The word formats are given in the interface specification.

5. Memories
===========

Every bank holds the macros below. Each sits behind a wrapper that ties
``A_DLY`` and ``B_DLY`` to 1, ties the functional byte masks high and joins
each port's ``CLK`` and ``BIST_CLK`` to one clock net.

============================ ================================== ===================== ===========================
Instance                     Macro                              Port A                Port B
============================ ================================== ===================== ===========================
lane tap memory (per lane)   RM_IHPSG13_2P_512x32_c2_bm_bist    read tap (slot*32+k)  write updated tap
current-window history       RM_IHPSG13_2P_256x32_c2_bm_bist    write chip            read, lanes alternate
previous-window history      RM_IHPSG13_2P_256x32_c2_bm_bist    write chip            read, lanes alternate
============================ ================================== ===================== ===========================

A tap word holds I in bits 15:0 and Q in bits 31:16. Both history copies hold
the same chips at address ``c``. Lane 0 reads the history on even cycles and
lane 1 on odd cycles, and each read returns both samples of one chip, which
serve two taps.

The ports never meet on one address. A tap is read on port A and written on
port B four cycles later, and the same tap is read again only by the next job
of that slot, which cannot start until the write has been made. A chip is
written on port A and read on port B no earlier than the cycle after the
write.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The two clocks are listed below.

======= ======= =============================== =================================
Clock   Port    Period                          Reaches
======= ======= =============================== =================================
clk     clk     7.6294 ns (func, mbist),        everything but the TAP,
                40 ns (shift)                   and the TAP too in test mode
tck     tck     50 ns, asynchronous to clk      the TAP and its data registers
======= ======= =============================== =================================

Every crossing between clk and tck is a one-bit control through a two-stage
synchronizer, or held data qualified by such a control.

6.2 Resets
----------

``rst_n`` resets the clk domain and is released through a two-stage
synchronizer in the top and again in each partition. ``trst_n`` resets the TAP
controller and its instruction register directly, without a release
synchronizer, because TMS is high while it is released and the controller
stays in Test-Logic-Reset. A host can therefore move the TAP on the first TCK
edge after ``trst_n`` rises. The TAP's data registers are released through a
two-stage synchronizer on tck. The memory BIST result and the counter
snapshot on clk are test logic: ``trst_n`` resets them through a two-stage
synchronizer on clk, and ``rst_n`` does not reach them.

The outcome of each reset alone is given below. No port accepts a transfer
while the logic behind it is in reset.

=================================== ==========================================================
Event                               Outcome
=================================== ==========================================================
``rst_n`` in mid-traffic            Every user is off with fresh taps, the chip index restarts
                                    at 0, pending jobs and output FIFOs are emptied and the
                                    counters are cleared. ``s_axis_tready`` is low until
                                    eight cycles after release, and ``m_axis_tvalid`` is low
                                    until a symbol is ready.
                                    The TAP is not disturbed, and a COUNTERS snapshot
                                    already taken is kept.
``rst_n`` during a BIST run         The run is abandoned. The TAP's status copy keeps its last
                                    value, and a start bit still set does not start a new run.
``rst_n`` after a finished run      As in mid-traffic, and no run is started although the start
                                    bit is still set. The TAP still reads the finished run.
``trst_n`` in mid-traffic           The TAP returns to Test-Logic-Reset with IDCODE selected and
                                    its start bit cleared. The BIST result and the COUNTERS
                                    snapshot are cleared. Traffic is not disturbed.
``trst_n`` during a BIST run        The run completes. If ``trst_n`` is released before the run
                                    ends, the TAP's status copy takes done and the fail flags
                                    once the done flag is synchronized.
=================================== ==========================================================

6.3 Modes
---------

The design has the three modes below.

======= ============== ========================================================
Mode    clk            Conditions
======= ============== ========================================================
func    131.072 MHz    ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
mbist   131.072 MHz    ``test_mode`` 0, ``scan_en`` 0, BIST enable 1
shift   25 MHz         ``test_mode`` 1, ``scan_en`` timed as an input
======= ============== ========================================================

In test mode the asynchronous resets are held inactive, the reset
synchronizers are bypassed and the TAP is clocked from clk through a test
clock multiplexer, so the whole design shifts on one clock. ``scan_out`` is forced
to 0 outside test mode, and each partition gates its ``scan_in`` pins with
``test_mode`` at its edge, so no functional path starts at a scan pin. In test
mode the output stream carries no symbols, because shifting scrambles the
datapath, and the decoder must ignore it. ``tdo`` is 0 whenever the TAP is not shifting, and it
is held at 0 in test mode, because in shift mode the TCK domain runs on the
40 ns clock and its output budget would leave a negative window.

7. Memory BIST
==============

A run is started by a rising edge of the start bit in the TAP's ``MBIST_CTRL``
register. The clk-side edge detector resets to the seen state, so a start bit
that is still set across ``rst_n`` does not start a second run. During a run
``s_axis_tready`` is low, the lanes are held and every macro is on its BIST
port.

The controller runs March C- on all macros in parallel, first through port A
and then through port B, so the two ports never write one word in one cycle.
March C- is the sequence w0 up, (r0, w1) up, (r1, w0) up, (r0, w1) down,
(r1, w0) down, r0, with solid data backgrounds. One pass covers 512
addresses in 5,120 cycles, and a run takes 10,240 cycles and a few cycles of
pipeline. The 256-word macros ignore addresses 256 to 511 and their compares
are masked there.

Each bank compares the read data at its capture registers with the expected
value and keeps a sticky fail flag for each macro and port. Flags are cleared
at the start of a run. At the end of a run every user in every bank returns to
its reset state (off, step 0, offset 0, next end index 15, fresh taps),
pending jobs are emptied and the chip index restarts at 0, because March C-
leaves zeros in the tap and history memories. A configuration word that has
not taken effect when the run starts is discarded. The drop counters keep
their values.

At the end of a run the controller holds done and the banks' fail flags on
clk until the next run starts or ``trst_n`` is asserted, and ``rst_n`` does
not clear them. The TAP keeps its own copy of both, taken when the
synchronized done flag rises, so it reads the finished run after any
``rst_n``.

8. Floorplan
============

Utilization is the standard-cell area over the placeable area, which is the
core less the macros and their 10 um halos. It starts at 62% in ``dsb_bank``
and 66% in the top's own area, and it fixes the outline at RTL freeze.

The die is a 2x2 array of banks with a horizontal spine of top logic between
the two rows. Data flows west to east along the spine: the input stream
enters at the west end beside the clock corner, the configuration decoder,
MBIST controller and TAP sit near the centre, and the output merge sits at
the east end beside the output pins. Plain channels carry wires and repeaters
only and are at most 60 um wide.

The banks are placed R0 (southwest), MY (southeast), MX (northwest) and R180
(northeast), so that every bank's pin edge faces the spine. Inside a bank the
four macros stand in one column along the bank's outer side, in pairs whose
pin edges face each other across a pin channel of 105 um. From the spine
side: lane 0 tap memory, channel A, current history, previous history,
channel B, lane 1 tap memory. The capture registers for read data sit in the
channels at the macro pins.

The plan's estimates below count 10 um halos and the pin channels. The
outline is set from the synthesized cell areas at RTL freeze.

====================================== ================================
Item                                   Estimate
====================================== ================================
macro column with two pin channels     703 x 943 um
bank outline                           1.36 x 1.10 mm
spine height                           185 um
die                                    2.86 x 2.40 mm (6.9 mm2), 1.19:1
====================================== ================================

The RTL was frozen at commit ``eec321f``, after the first full pass of both
levels through sign-off, and every later change of the RTL needs a reason
from a report, a review or a failing test. The outline that its synthesized
areas give is derived below. The partition's height is held by its macro
column and the port band above it, so only its width follows the cell area.
Flops count at the size of their scan twins.

========================================================== ========================
Partition quantity                                         Value
========================================================== ========================
standard-cell area after synthesis                         556,406 um2
macros with 10 um halos                                    565,236 um2
core height: four macros, two 105 um channels, port band   1,084.86 um
core width: (556,406 / 0.62 + 565,236) / 1,084.86          1,348.32 um
die, 1.49 mm2 at 1.23:1                                    1,357.92 x 1,100.00 um
========================================================== ========================

One change of the RTL followed the freeze. The output merge gained a pick
register between its arbiter and its output and skid registers, because the
merge's read path across the spine missed the period in flat timing by up to
0.9 ns once routed, and a later clock on the output registers that had met it
broke the skew budget. It adds one cycle of latency and no throughput loss.
The top's synthesized cell area grew from 190,634 to 192,600 um2, and the
outline stays as frozen, which puts the top's own utilization at 66.3%.

The top's own logic came to about a third of the plan's estimate, so the
spine is sized from its area rather than from the estimate. Placement adds
about 8% of buffers before the first legal placement.

============================================================== ========================
Top quantity                                                   Value
============================================================== ========================
standard-cell area after synthesis                             190,634 um2
area at first legal placement                                  205,884 um2
placeable area at 66%                                          311,945 um2
west channel, middle channel, edge margins                     30 um, 20 um, 10 um
rows in the west channel: 20 um x 2 x 1,100 um                 44,000 um2
core width: 30 + 2 x 1,357.92 + 20 + 10                        2,775.84 um
spine: (311,945 - 44,000) / 2,775.84 + 2 x 10, in whole rows   117.18 um
die, 6.53 mm2 at 1.18:1                                        2,780.64 x 2,347.38 um
============================================================== ========================

The plan's plain channels carry wires and repeaters only. The west
channel's rows are fenced for the clock trunk and the west edge's port
buffers from the core's south edge to 60 um short of the spine, so the
input stream's registers, clock gates and hold buffers sit at the spine's
west end. Left open below 500 um, beside the input pins, those rows took
them, and global route overflowed there (trials T31b and T31e). The
utilization figure still counts the fenced rows in its area.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1. The top routes signals up to TopMetal1 and keeps TopMetal2 for
power.

8.1 Spare cells
---------------

The plan gives both levels spare cells, so that a late change of about a hundred
gates can be made in metal alone. A patch at the lanes' output registers
(soft symbol and error) needs inverters, NAND2, NOR2, AND-OR and OR-AND
gates, wide NAND and NOR gates for a compare against a constant, A21O as an
OR of two terms, multiplexers and XNOR2 gates, and buffers for its longer
nets. The mix is weighted to that patch, and to its count: about 45 cells
for each lane, of which about 12 are A21O and 4 are NOR4. A metal-only
change cannot add an antenna diode, so each cluster carries two spare
diodes. Every input of a spare, the diodes' and the flops' clock and reset
included, is tied to its cluster's one tie cell; the spares' outputs are
left free.

=============================== ================================= =================================
Item                            ``dsb_bank``                      ``dsb_top``
=============================== ================================= =================================
clusters                        5 at each lane's output           5 along the spine at 0.25, 0.40,
                                registers, 10 spread over the     0.55, 0.70 and 0.88 of the die's
                                logic east of the macro column    width, alternately 25 um south
                                                                  and north of the trunk's line
lane and spine cluster (20)     4 INV, 3 NAND2, 2 NOR2, A21OI,    the lane cluster
                                O21AI, NAND4, 2 NOR4, 3 A21O,
                                MUX2, XNOR2, BUF
spread cluster (18)             the lane cluster less one NOR4    none
                                and one A21O
scan flops                      4, in the first two clusters of   none: the legal placement of the
                                each lane                         spine leaves no 16.8 um gap
gates and flops                 384                               100
tie cells, antenna diodes       20, 40                            5, 10
area                            4,119 um2                         1,025 um2
share of the placeable area     0.46 points of 904,557 um2        0.32 points of 322,780 um2
kept out                        the macro column and its pin      the trunk's row band (10 um each
                                channels                          side), the west channel's fence
                                                                  and the spine's west end
=============================== ================================= =================================

The spares are made after scan stitching, on free sites of the legal
placement nearest each cluster's centre, and placed FIXED, so that later
legalizations keep them where they are. The partition makes them at the
route stage, after the global-route repairs' legalization, which is its
last incremental placement before detailed routing; its clock tree and
timing views are therefore those of the same layout without them. The
top makes them after its first legal placement, ahead of its clock tree:
at the route stage no free site was left within 120 um of the westmost
spine cluster (trials T31a and T31c, runs/top_route.rst). The gates, ties
and diodes are dont_touch, so no repair removes or resizes them; the flops
are not, which the clock tree builder needs, and they join no clock tree
since their clock pins are tied. The scan stitchers skip every instance
named ``spare_*``, so a spare flop joins no chain. The utilization check
counts the spares in its figure and apart from it, and holds their share
to at most half a point; the partition's, made after placement, are read
from the routed layout.

9. Clock structure
==================

clk enters at the southwest corner. A trunk of placed buffers runs up the west
channel to the spine, east along the spine to the die centre, and splits into
an H whose four ends reach the bank clock pins at the middle of each bank's
spine edge. The trunk from the corner to each partition is routed at double
width and double spacing, because it carries long-life current at 125 C. The
top's own registers hang off the trunk through leaf trees balanced against the
partitions' insertion delay. In test mode the TAP's registers take clk
through the test clock mux, which stands at the middle of those registers
and takes clk from the trunk buffer nearest the TAP, with delay buffers
ahead of it that bring them to the mean arrival of the top's other
registers in shift mode. Fed from a leaf of the top's tree, they came 0.4
to 0.7 ns after the other registers, and the scan and capture paths
between them took about 600 hold buffers.

The clock budgets at the slow corner (1.08 V, 125 C) are given below.

=========================================== ======= ==================================
Budget                                      Limit   Plan
=========================================== ======= ==================================
insertion delay, clk pin to any clock pin   5.1 ns  trunk 1.6 ns, partition tree 1.4 ns
skew over every register and macro pin      0.7 ns  0.35 flop spread, 0.1 between
                                                    levels, 0.15 SRAM advance
=========================================== ======= ==================================

The 512x32 read takes 6.60 ns at the slow corner and 6.93 ns with OCV, so the
capture registers sit at the macro pins and the SRAM clock pins are taken
about 0.15 ns earlier than the flops. The SRAM inputs need 1.0 ns of hold at
the slow corner and 0.4 ns at the fast one, so hold is repaired at both
corners.

10. Power
=========

Each rail enters through six TopMetal2 taps, three on the north edge and
three on the south, at one sixth, one half and five sixths of the die width.
Vertical TopMetal2 trunks join each north tap to its south tap and horizontal
TopMetal2 straps join the trunks. The partition grid is TopMetal1 (vertical)
and Metal5 (horizontal) over Metal1 rails, and Metal5 stripes cross the SRAMs
to reach their Metal4 supply pins. ``VDDARRAY`` of every SRAM is joined to
``VDD``.

The peak workload is all 128 users in decision-directed tracking on a
full-scale noise input. The supply budgets at 1.25 times its power are shared
between the levels as below.

=============================== ================================= ======================================
Budget                          Limit                             Split
=============================== ================================= ======================================
static IR drop per rail         2%                                1.0% top, 1.0% partition
                                                                  (0.8% each at 1.0 times)
current in supply wires, vias   70% of the LEF DC limit derated   38.5% of the LEF value
                                to 55%                            (30.8% at 1.0 times)
=============================== ================================= ======================================

The LEF gives the cut layers' limit as one value per layer. The SG13G2
Process Specification (section 2.15, Maximum Current Densities) gives the same
values in mA per via, so the cut limits apply per cut. Both are rated for 11
years at 105 C, which the derating to 55% covers for 15 years at 125 C.

11. Test
========

Every flip-flop is a scan flop and every clock gate is an ``sg13g2_slgcp_1``
with its scan enable on ``scan_en``. Each partition has four chains. The top
has 20 chains: top chain ``4b + c`` runs through chain ``c`` of bank ``b``,
and chains 16 to 19 run through the top's own flops. No chain ends on the
first stage of a synchronizer. The TAP's TDO register, which takes the falling
edge of TCK, is clocked from the rising edge of clk in test mode, so every
flop shifts on one edge and no chain needs a lockup latch
(``sg13g2_dllrq_1``).

12. Change record
=================

The releases of the block and what each changed in this specification are
listed below.

======= ======================================================================
Release Change
======= ======================================================================
1.2     Spare cells at both levels (section 8.1).
1.3     Soft symbols clamp to -127 .. +127 (``sat8s``) in place of
        -128 .. +127 (``sat8``), and the error range becomes -191 to +191
        (section 2.3). The change is a metal-only ECO on release 1.2: no
        register is added or removed, and the top's logic is unchanged.
1.4     A pending job whose window ended 128 chips before the latest chip
        is dropped and counted, and a dropped window or an offset step that
        passes over a window position leaves zero error (sections 3.2, 3.3,
        3.5 and 3.7). The BIST result is held on clk until the next run or
        ``trst_n`` (sections 6.2 and 7). The input rate, the accumulated
        lateness and the symbols held beyond the output FIFOs are stated
        (sections 3.7, 4.1 and 4.2).
1.5     A configuration word after chip ``c`` takes effect from the window
        that ends at ``c + 16`` or later, in place of ``c + 2``, and an
        offset step waits while the next window's values are final
        (section 3.3). An idle lane starts early on its soonest window once
        that window's values are final, and waits for each chip that the
        job reaches before it arrives (section 3.6). No window ends before
        chip 15, so none is skipped for that reason (sections 3.3 and 3.5).
        The idle latency is at most 44 cycles over every chip spacing
        (section 3.8).
1.6     The lead of the next end index after two offset steps on
        consecutive chips, up to 44 chips, is stated (section 3.3). The
        behaviour is unchanged.
======= ======================================================================
