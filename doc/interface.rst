========================================
Transmit IFFT and summation block: ports
========================================

The block has two AXI4-Stream ports of 256 bits on ``clk``, a request and
acknowledge register port on ``reg_clk``, and the scan ports. The function
behind them is given in the specification (doc/plan.rst).

Ports
=====

=================  ====  =====  =========  ==========================================
Port               Dir   Bits   Clock      Use
=================  ====  =====  =========  ==========================================
clk                in    1                 core clock, 1.25 GHz
rst_n              in    1      async      core reset, active low
reg_clk            in    1                 register clock, 100 MHz
reg_rst_n          in    1      async      register reset, active low
s_axis_tdata       in    256    clk        deframer data: descriptor or eight elements
s_axis_tvalid      in    1      clk        deframer beat valid
s_axis_tlast       in    1      clk        last beat of a packet
s_axis_tready      out   1      clk        the block takes the beat
m_axis_tdata       out   256    clk        DFE data: eight samples
m_axis_tvalid      out   1      clk        DFE beat valid
m_axis_tlast       out   1      clk        last beat of a burst
m_axis_tdest       out   3      clk        stream of the burst
m_axis_tready      in    1      clk        the DFE takes the beat
reg_req            in    1      reg_clk    access request, held until acknowledged
reg_we             in    1      reg_clk    1 for a write
reg_addr           in    12     reg_clk    byte address; bits 1:0 are ignored
reg_wdata          in    32     reg_clk    write data
reg_ack            out   1      reg_clk    access done, one cycle
reg_rdata          out   32     reg_clk    read data, valid with reg_ack
scan_en            in    1      clk        scan shift enable, 0 in functional use
scan_in            in    16     clk        scan chain inputs
scan_out           out   16     clk        scan chain outputs
=================  ====  =====  =========  ==========================================

Timing at the ports
-------------------

=====================  ==================  ==================  =================
Group                  Budget outside      Driver              Load
=====================  ==================  ==================  =================
deframer stream        355 ps of 800 ps    BUFx4_ASAP7_75t_L   5 fF per output
DFE stream             400 ps of 800 ps    BUFx4_ASAP7_75t_L   5 fF per output
register port          5 ns of 10 ns       BUFx4_ASAP7_75t_L   5 fF per output
=====================  ==================  ==================  =================

Budgets count from the mean clock arrival at the block's registers, and keep
their time from releases up to 1.2, which ran ``clk`` at 1.125 GHz (889 ps).
Both stream ports have a skid buffer, so ``s_axis_tvalid`` drives one register
and none of the pipeline's stall enables. ``m_axis_tready`` drives the DFE skid
buffer's read pointer and its nine copies (one for each 32-bit sample and one
for valid, last and dest), which sit beside the DFE pins, and no stall enable.

The pins of both streams sit on the south edge. The DFE pins follow the DFE's
frozen order: ``m_axis_tdata`` bit 0 to bit 255 (sample-major, I before Q, LSB
first), and the deframer pins lie beside them in the same order. The pin-order
file in flow/ is generated from this rule. The register port, clocks, resets and
scan sit on the west edge.

Streams
=======

Both streams follow AXI4-Stream: a beat moves in a cycle where valid and ready
are both high, and valid, data and last hold until then. The descriptor and
packet rules are in the specification. Within a burst the block sends a beat
every cycle while the DFE is ready. Between bursts it may idle.

``s_axis_tready`` is low while the core is in reset, until the first
configuration snapshot has arrived after it, and while the ingress waits for a
free frame. While the engine is disabled the block takes and drops every beat.

Register port
=============

A register access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
all four until ``reg_ack`` is high for one cycle, with ``reg_rdata`` valid in
that cycle. The master then drops ``reg_req``. The block takes the next access
only after it has seen ``reg_req`` low for a cycle. A local register acknowledges
within four cycles of the request, and a twiddle commit within 16, counted from
the first ``reg_clk`` edge that samples ``reg_req`` high to the edge that
samples ``reg_ack`` high.

While the register port is in reset ``reg_ack`` stays low, and a request waits
until the reset has ended. A request that is already raised in the first cycle
after the reset completes normally. The reset reaches the port through its
synchronizer, so ``reg_ack`` can still pulse in the first two ``reg_clk`` cycles
after ``reg_rst_n`` falls.

After a core reset the core needs about 128 ``clk`` cycles before it takes a
commit. CORE_READY rises when it can, and a commit before then ends with
CORE_IN_RESET, so software waits for CORE_READY. STATUS and the two counters read
0 for a few ``reg_clk`` cycles after a register reset, until the first status has
crossed. That first status sets no error bit.

Registers
---------

Addresses not listed read 0 and ignore writes, and are acknowledged like the
others.

=======  =================  ======  =========================================================
Offset   Name               Access  Fields
=======  =================  ======  =========================================================
0x000    INFO               RO      3:0 LANES, the number of butterfly lanes,
                                    7:4 REVISION of the register map (2 from release
                                    2.1)
0x004    CONTROL            RW      0 ENGINE_ENABLE, reset 0
0x008    STATUS             RO      0 IDLE (engine disabled and drained), 1 CORE_READY
                                    (core out of reset with a snapshot), 2 ERROR (a bit
                                    of ERRORS is set), 3 COMMIT_READY (from release
                                    2.1: IDLE and CORE_READY read 1 and ENGINE_ENABLE
                                    is 0)
0x00C    ERRORS             W1C     0 DESCRIPTOR, 1 LENGTH, 2 COMMIT_REFUSED,
                                    3 CORE_IN_RESET; sticky, a write of 1 clears a bit
0x010    DESCRIPTOR_COUNT   RO      15:0 descriptor errors, stopping at 0xFFFF; zero after
                                    a core reset
0x014    LENGTH_COUNT       RO      15:0 length errors, stopping at 0xFFFF; zero after a
                                    core reset
0x020    STREAM0            RW      0 ENABLE (reset 1), 3:1 CELL_SHIFT (reset 0),
                                    5:4 PORTS (reset 0)
0x024    STREAM1 to         RW      as STREAM0, for streams 1 to 7 at 0x024 to 0x03C
 ...     STREAM7
0x040    TWIDDLE_ADDRESS    RW      7:0 twiddle word to commit next, reset 0
0x044    TWIDDLE_DATA0      RW      staged twiddle word bits 31:0, reset 0
0x048    TWIDDLE_DATA1      RW      staged twiddle word bits 63:32, reset 0
0x04C    TWIDDLE_DATA2      RW      staged twiddle word bits 95:64, reset 0
0x050    TWIDDLE_DATA3      RW      staged twiddle word bits 127:96, reset 0
0x054    TWIDDLE_COMMIT     WO      a write commits the staged word; reads 0
=======  =================  ======  =========================================================

PORTS codes 0, 1 and 2 stand for one, two and four CRS ports, and code 3 turns
CRS zeroing off for the stream. CELL_SHIFT values 6 and 7 act as 0 and 1 (the
shift is taken modulo 6). Bits of a register that are not listed read 0.

REVISION, ERROR and the counters' stop at 0xFFFF are new in release 1.2. In
releases 1.0 and 1.1 INFO bits 7:4 and STATUS bit 2 read 0, and the counters
wrapped from 0xFFFF to 0. COMMIT_READY is new in release 2.1, and REVISION reads
2 from release 2.1 on. Releases 1.2 to 2.0 read REVISION as 1, and releases up
to 2.0 read STATUS bit 3 as 0.

COMMIT_READY comes from the same crossed status as IDLE and CORE_READY, in the
same read, so it is a hint and not a reservation. A twiddle commit is still
decided by the core when it arrives, and a CONTROL write or a core reset
between the read and the commit still gets it refused or not carried out, as
the table below gives (the specification's Commit readiness explains each
case). Software reads ERRORS after each commit as before.

The ERRORS bits DESCRIPTOR and LENGTH are set when the matching counter that
the core reports changes. A counter at 0xFFFF counts 65,535 errors or more and
no longer changes, so the error that takes it there sets its bit once and later
errors set it no more (see the specification's Error counters and status). A
commit that is accepted writes the staged word into
the twiddle table at TWIDDLE_ADDRESS and then adds one to TWIDDLE_ADDRESS, so a
table loads with 256 commits from address 0.

Where requests meet
===================

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
Twiddle commit while the engine is     Refused. The table is unchanged, TWIDDLE_ADDRESS
enabled or not yet drained             is unchanged, COMMIT_REFUSED is set, and the
                                       access is acknowledged normally.
Twiddle commit while idle              Accepted. The word is written, TWIDDLE_ADDRESS
                                       advances, and the ack follows the write.
Twiddle commit while the core is in    Not carried out. CORE_IN_RESET is set and the
reset, or the core enters reset        access is acknowledged without waiting for the
during the commit                      core. If the reset comes after the word was
                                       written, the word stays in the table while
                                       TWIDDLE_ADDRESS does not advance, so repeating
                                       the commit is harmless.
Read of STATUS or a counter while the  Answered from the last status that crossed over.
core is in reset                       CORE_READY reads 0, and so does COMMIT_READY,
                                       while IDLE may still read 1. Both stay 0 after
                                       the reset until CORE_READY rises again.
Read of STATUS in the first cycles     STATUS reads 0, COMMIT_READY included, until the
after a register reset                 first status has crossed. COMMIT_READY then reads
                                       1 once IDLE and CORE_READY do.
ENGINE_ENABLE written 1 and then 0     COMMIT_READY reads 0 from the write of 1 on,
within one status crossing             although IDLE may still read 1, and follows IDLE
                                       and CORE_READY again from the write of 0 on. If
                                       the core took the short enable, IDLE may read 0
                                       for a few cycles in between.
Engine disabled and draining           IDLE and COMMIT_READY read 0 until the engine has
                                       drained, then both read 1.
Twiddle commit after a read of         Refused with COMMIT_REFUSED once the enable has
COMMIT_READY at 1, with ENGINE_ENABLE  reached the core, which it has whenever one
written 1 between                      access lies between the write and the commit. A
                                       commit in the access right after the write can
                                       meet the enable in the same ``clk`` cycle and is
                                       then carried out, before the engine has read
                                       the table.
Twiddle commit after a read of         Not carried out, with CORE_IN_RESET, also when
COMMIT_READY at 1, with a core reset   the reset ended before the commit: the core
between                                takes no commit for 128 ``clk`` cycles after a
                                       reset.
Error that takes a counter from        The counter reads 0xFFFF, and its ERRORS bit and
0xFFFE to 0xFFFF                       STATUS.ERROR are set.
Error while a counter reads 0xFFFF     The counter stays at 0xFFFF, and its ERRORS bit is
                                       not set again.
Write of 1 to DESCRIPTOR or LENGTH     The bit clears and stays clear. STATUS.ERROR
after the counter has stopped          reads 0 once no bit of ERRORS is set.
Core reset while a counter reads       Both counters return to zero. The first status
0xFFFF                                 after the reset sets no bit, and the next error
                                       counts 1 and sets the bit again.
Register reset while a counter reads   ERRORS reads 0. Once the first status has
0xFFFF                                 crossed the counter reads 0xFFFF again. That
                                       status sets no bit, and neither do later errors.
Write to a STREAM register or CONTROL  The register changes at once. The core takes a
while the engine runs                  STREAM value when its next group opens, at that
                                       group's first descriptor, so a configuration
                                       change never takes effect inside a group. A
                                       change to ENGINE_ENABLE is taken as soon as it
                                       reaches the core, inside a packet too.
Engine disabled inside a group         The open group is closed with its missing parts
                                       as zero, its burst is sent, the engine drains
                                       and IDLE rises. A packet in progress is cut:
                                       its part is zero, and no error is counted.
                                       The rest of that packet and later beats are
                                       taken and dropped. Beats that the port has
                                       taken but the ingress has not yet processed
                                       when the disable reaches it count as later
                                       beats.
Engine enabled                         The ingress drops beats up to the next
                                       s_axis_tlast and starts at the next window.
DFE backpressure                       The burst pauses with m_axis_tvalid, data and
                                       last held. The engine goes on until a frame
                                       it needs is still held by the stalled
                                       summation, and s_axis_tready then falls.
Descriptor mismatch, malformed         As in the specification's group tracking:
descriptor, wrong packet length        missing parts are zero, every enabled stream
                                       still gets one burst a window, and the matching
                                       counter advances.
Core reset in mid-traffic              Both streams stop at once, and an open burst
                                       has no last beat. rst_n must also reset the
                                       DFE's stream receiver. After it, the block
                                       starts at the next full window.
Register reset in mid-traffic          The core goes on with its last snapshot until
                                       the reset ends, then takes the engine enable's
                                       reset value, 0, at once, closes its open group
                                       and stops.
=====================================  ===================================================
