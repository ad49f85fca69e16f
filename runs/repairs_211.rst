=================================================================
Release 2.1.1: disable inside a packet, and the pass assertions
=================================================================

Release 2.1 had two faults that show at the ports. A disable hung when the
deframer stopped inside a packet of an open group, and a legal core reset
shorter than the pass pipeline fired an RTL assertion. The bench of 2.1
(with its ECO patch folded in, commit 58abcd5) holds a check of each in its
resets and disable runs, and both fail there. This record gives the cause and
fix of each and the runs that show them, at commit 1896164.

Disable inside a packet
=======================

The ingress looked at the engine enable only in DESCRIPTOR and, outside a
group, in SKIP. LOAD, and SKIP inside a group, waited for the next beat
without looking at it. So when the deframer stopped inside a packet of an
open group, the disable never reached the ingress: STATUS read 0x2, a twiddle
commit was refused, and a register reset could not end it either, since the
enable's reset value waited in the same way. This happens while a present
part is loaded and while a part is consumed as zero (a mismatched or
malformed packet, a disabled stream's packet, an absent part sent with
elements, or the surplus of a length overrun). A malformed or out-of-order
packet inside an open group had a second fault: its SKIP was entered from
DECODE, which counted as outside a group, so a disable there went straight
to DISABLED and left the group open.

The fix takes the enable in every state that waits on the deframer. DESCRIPTOR
and SKIP go to a new state, STOP, which closes the open group with its missing
parts as zero and then goes to DISABLED, or goes to DISABLED at once where no
group is open. LOAD cuts the load: its record comes out as a zero part, with no
length error, after the usual settling cycles, and then STOP. LOAD and SKIP
take no beat in the cycle of the disable, so every beat from there on, the
rest of the packet included, is dropped in DISABLED. The model takes the
enable at once as well.

Locked bench, disable run, on the fold and on the repair::

   58abcd5  disable: STATUS read 111 times while the engine drained after the disable inside a group
            BENCH FAIL disable: STATUS 0x00000002 never showed IDLE after a disable with the deframer stopped inside a packet
   1896164  disable-1    2.96 s  BENCH PASS

Pass assertions after a short core reset
========================================

``a_write_follows_read`` and ``a_read_before_write`` in the engine tested
``rst_n`` LATENCY cycles back and in the current cycle only. A reset that
starts after a pass read and ends before that read's write cycle (4 to 7
cycles at four lanes, 4 to 8 at three) is seen at neither point, so the
assertion expected a write that the reset had rightly dropped. Both now
require ``rst_n`` high in every cycle from the read to the write, by a
``let`` of ``$past(rst_n, k)`` for k up to 10, the bound that
``a_latency_limit`` holds. The bench's simulator takes no sequence
repetition (``[*N]``), so the window is spelled out. Synthesis reads no
assertion, so this part adds no logic. The repaired RTL synthesizes to
60,778 cells against 60,716 for the fold, at 12,407 flops in both; the
difference comes from the ingress, with the rest spread by optimization
across the units' borders.

Locked bench, resets run::

   58abcd5  [194657000] %Error: ifft_engine.sv:413: Assertion failed in tx_ifft_tb.dut.u_engine.a_write_follows_read: 'assert' failed.
   1896164  resets-1     3.02 s  BENCH PASS

A small test of the same form, run in the bench's simulator and in the
four-state simulator, showed the old form failing after a 4-cycle reset in
the window and the new form holding, with a read after the reset still
checked.

Tests
=====

======================================  ======================================  =========================
Test                                    On 2.1's RTL                            On the repair
======================================  ======================================  =========================
Bench, 12 runs at LANES 4 and 3         resets stops at the assertion, disable  every run passes at both
                                        waits for IDLE                          lane counts
Model self-test                         5 new tests, 4 fail on the old model    87 passed, 0 failed
                                        (the fifth, outside a group, was the
                                        old rule too)
Ingress unit test, ten new cases        9 of 10 fail (450 errors); the case     548 records, 14
                                        before a window start was the old       descriptor and 6 length
                                        rule                                    errors, PASS
Planted fault of review row C5          caught by the disable run: 2 bursts     (the fault)
(enable held at 1 in an open group)     of 3 after 40,001 quiet cycles
Case files from the model               byte-identical to the locked cases      byte-identical
======================================  ======================================  =========================

The ingress unit test (``make unit-ingress``) had not built since the ingress
gained its port reset; it now ties that reset to the core's, as the top does,
and runs in ``make ci`` with the CRS mask and summation unit tests.

Sign-off's mutant draw on the repair leaves one survivor in the new logic,
number 100: the disable's branch in LOAD stuck on for the overrun flag, so a
loaded part that runs past its size no longer skips its surplus. No bench run
catches it. The ingress unit test catches the same change in two cases (the
overrun surplus, and the surplus of a group's last part), with the change
made by hand to a copy of the RTL::

   failed: overrun surplus
   failed: surplus of a last part
   FAIL ingress: 3 errors

Not checked: the beat not taken in the cycle of a disable is seen by the unit
test in LOAD only, since in SKIP that beat is dropped either way.
