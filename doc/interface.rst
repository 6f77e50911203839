.. ===========================================================================
.. interface.rst -- Bluethroat-DSB ports, words and registers
.. ===========================================================================

=============================
Bluethroat-DSB interface
=============================

1. Top-level ports
==================

The ports of ``dsb_top`` are listed below by interface. Input and output
delays are given against clk unless the row names tck.

================== ===== ====== ======= ===============================================
Port               Dir   Width  Edge    Function
================== ===== ====== ======= ===============================================
clk                in    1      west    core clock, 131.072 MHz (25 MHz in shift)
rst_n              in    1      west    core reset, asserted low, asynchronous
s_axis_tdata       in    32     west    chip word or configuration word
s_axis_tuser       in    1      west    1 for a configuration word
s_axis_tlast       in    1      west    ignored
s_axis_tvalid      in    1      west    word valid
s_axis_tready      out   1      west    word accepted when high with tvalid
m_axis_tdata       out   32     east    soft-symbol word
m_axis_tvalid      out   1      east    word valid
m_axis_tready      in    1      east    decoder ready
tck                in    1      south   test clock, 20 MHz
tms                in    1      south   test mode select
tdi                in    1      south   test data in
tdo                out   1      south   test data out, 0 when not shifting
trst_n             in    1      south   TAP reset, asserted low, asynchronous
test_mode          in    1      south   1 in scan test
scan_en            in    1      south   scan shift enable
scan_in            in    20     south   scan chain inputs
scan_out           out   20     south   scan chain outputs, 0 outside test mode
================== ===== ====== ======= ===============================================

The input stream holds 3.0 ns of outside delay in both directions, the output
stream 3.8 ns, and the test pins 22.5 ns, which is 45% of the TCK period.

2. Stream words
===============

2.1 Chip word
-------------

A chip word (``s_axis_tuser`` = 0) holds the two samples of one chip.

======= ================================
Bits    Content
======= ================================
7:0     I of sample 0 (on time)
15:8    Q of sample 0
23:16   I of sample 1 (half chip later)
31:24   Q of sample 1
======= ================================

2.2 Configuration word
----------------------

A configuration word (``s_axis_tuser`` = 1) writes the fields of one user
whose mask bits are set. A packet is one word, and ``s_axis_tlast`` is not
needed.

======= ============ ===================================================
Bits    Field        Content
======= ============ ===================================================
6:0     user         user ID, 0 to 127
7       reserved     ignored
9:8     mode         0 off, 1 training, 2 tracking, 3 off
13:10   step         ``mu``, 0 to 15
17:14   offset       window offset in chips, 0 to 15
18      write mode   1 to write the mode
19      write step   1 to write the step
20      write offset 1 to write the offset
31:21   reserved     ignored
======= ============ ===================================================

2.3 Soft-symbol word
--------------------

Each ``m_axis`` word carries one soft symbol. From release 1.3 the value
-128 (``8'h80``) never appears in either field; release 1.2 and earlier
may send it on a full-scale input.

======= ============ ===================================================
Bits    Field        Content
======= ============ ===================================================
7:0     I            soft symbol I, -127 to +127 (two's complement)
15:8    Q            soft symbol Q, -127 to +127 (two's complement)
22:16   user         user ID
23      pilot        1 when the job's error used the pilot point
31:24   end          chip index of the window's last chip
======= ============ ===================================================

3. Partition ports
==================

The ports of ``dsb_bank`` are listed below. Every port except clk, rst_n,
bank_id and the scan ports is registered inside the partition, and every
signal pin lies on the partition edge that faces the spine.

=============== ===== ====== =====================================================
Port            Dir   Width  Function
=============== ===== ====== =====================================================
clk             in    1      core clock
rst_n           in    1      reset from the top's synchronizer, re-synchronized
bank_id         in    2      bank number, tied at each instance
chip_valid      in    1      chip word valid, one cycle
chip_data       in    32     chip word as on s_axis
chip_index      in    8      chip index of the word
cfg_valid       in    1      configuration write, one cycle
cfg_lane        in    1      lane of the user
cfg_slot        in    4      slot of the user
cfg_mask        in    3      write mask: bit 0 mode, bit 1 step, bit 2 offset
cfg_mode        in    2      mode value
cfg_step        in    4      step value
cfg_offset      in    4      offset value
sym_valid       out   1      soft symbol valid, one cycle
sym_lane        out   1      lane of the user
sym_slot        out   4      slot of the user
sym_i           out   8      soft symbol I
sym_q           out   8      soft symbol Q
sym_pilot       out   1      the job used the pilot point
sym_end         out   8      chip index of the window's last chip
sym_drop        out   2      one pulse per dropped window, by lane
bist_en         in    1      BIST run active
bist_port       in    1      0 port A, 1 port B
bist_write      in    1      write the background to bist_addr
bist_read       in    1      read bist_addr
bist_addr       in    9      address, 256-word macros ignore 256 to 511
bist_data       in    1      background to write, repeated over 32 bits
bist_check      in    1      compare the data of this read with bist_expect
bist_expect     in    1      expected background, repeated over 32 bits
bist_fail       out   8      sticky fail flags, bit ``2m + p`` for macro m, port p
scan_in         in    4      scan chain inputs
scan_out        out   4      scan chain outputs
scan_en         in    1      scan shift enable
test_mode       in    1      1 in scan test
=============== ===== ====== =====================================================

The macros are numbered 0 (lane 0 tap memory), 1 (current-window history),
2 (previous-window history) and 3 (lane 1 tap memory). In the top's status
register the flag of bank ``b``, macro ``m`` and port ``p`` is bit
``8b + 2m + p``. Both lanes of a bank share the ``sym_`` port through a
two-entry skid buffer, which never overflows because each lane emits at most
one symbol in 32 cycles.

4. TAP registers
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture
value is ``0001``. The design has no boundary-scan register. Unlisted codes
select BYPASS. Data registers shift out least significant bit first.

====== ============== ====== ============================================================
Code   Name           Bits   Content
====== ============== ====== ============================================================
0001   IDCODE         32     ``0x1D5B0001``, selected after reset
1000   MBIST_CTRL     1      bit 0 start: a rising edge starts a run
1001   MBIST_STATUS   33     bit 0 done, bits 32:1 fail flags
1010   COUNTERS       49     bit 0 ready, bits 16:1 cfg_drops, 32:17 window_drops,
                             48:33 symbol_drops
1111   BYPASS         1      0 on capture
====== ============== ====== ============================================================

Update-IR loads the instruction, and Update-DR the written register, on the
falling edge of TCK, so TCK may stop low in any state. ``MBIST_CTRL`` is a
written register: Update-DR loads the shifted bit, and Capture-DR loads the
current value. ``MBIST_STATUS`` captures the TAP's own copy of done and the
fail flags. The copy is cleared by ``trst_n`` and by a rising edge of the
start bit, and loads when the synchronized done flag rises. The run's done
flag and fail flags are held on clk from the end of the run until the next
run starts or ``trst_n`` is asserted, and ``rst_n`` does not clear them.
Since ``trst_n`` clears the held result too, the copy does not load again
after ``trst_n``. The start bit is cleared in Test-Logic-Reset, whether that
state is reached through ``trst_n`` or through TMS.

The counters are 16-bit, saturate at 65,535 and are cleared by ``rst_n``.
Selecting ``COUNTERS`` in Update-IR raises a request that is synchronized into
clk, where the counters are copied into a hold register, and the
acknowledgement is synchronized back. Capture-DR takes the hold register with
ready set only when the acknowledgement is seen, so a host should spend at
least four TCK cycles in Run-Test/Idle between Update-IR and Capture-DR. The
hold register and its handshake are reset by ``trst_n`` and not by ``rst_n``,
so a snapshot stays readable across ``rst_n`` until the next Update-IR that
selects ``COUNTERS``.

5. Requests that meet
=====================

The outcome of every case where two requests can meet on one address or
resource is given below.

=========================================== =================================================================
Case                                        Outcome
=========================================== =================================================================
configuration write during a job            The job's write-back covers only error, pilot generator,
of the same user                            training count, last window and fresh flag, which no
                                            configuration word writes. The write takes effect by the rule
                                            of the specification, section 3.3.
two writes to one user that reach the same  Each field takes the last value written. A restart of
window                                      training happens if any of the words wrote mode 1.
chip write against history read             Never on one address in one cycle: a chip is read no earlier
                                            than the cycle after its write.
tap read against tap write                  Never on one address: the next read of a tap waits for the
                                            write of the same slot's previous job.
both lanes on one history read port         Lane 0 reads on even cycles and lane 1 on odd cycles.
both lanes finishing in one cycle           Lane 0's symbol leaves the bank first, lane 1's one cycle later.
eight lanes finishing in one cycle          The output arbiter serves the lanes round robin, one word a cycle.
``m_axis_tready`` low                       Each lane's FIFO holds eight symbols, then new symbols of that
                                            lane are dropped and counted. User state is not affected.
chip words faster than one in 32 cycles     Jobs queue up to two per user, and further windows are dropped
                                            and counted. A pending job whose window ended 128 chips before
                                            the latest chip is dropped and counted too (specification,
                                            sections 3.5 and 3.7).
user ID of ``64 * LANES`` or more           The word is dropped and counted in cfg_drops.
BIST run against traffic                    ``s_axis_tready`` is low for the whole run, jobs in the lanes
                                            are abandoned without a symbol and are not counted, and the
                                            output FIFOs drain.
start edge during a run                     Ignored.
=========================================== =================================================================
