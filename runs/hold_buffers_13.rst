=====================================
Hold buffers of release 1.3 by class
=====================================

Release 1.3's layout left 5,612 hold buffers at global route, against 5,289
on the layout that releases 1.1 and 1.2 share. By the report's first rule,
which names a run of hold buffers after the pins at its end, the functional
class grew from 1,894 to 2,743 and the port class fell from 1,677 to 1,066.
This record traces where the change lies and why.

Runs
====

* 1.3: the layout that ``make signoff`` builds at 101bd03 and at 40d3444
  alike (final DEF sha256 42111f1c...), built on this machine at 8 threads.
* 1.1 and 1.2: a clean checkout of 9a15a92 built to global route on the same
  machine (``make build/layout/8_global_route.odb``, 8 threads). It gave the
  5,289 buffers and the split by class that release 1.1 recorded (its final
  DEF was not rebuilt to compare).
* Both global-route databases were read with the reports as they stand at
  40d3444 (``flow/report_hold_buffers.tcl`` and ``flow/report_macro_clocks.tcl``,
  which ``make report-hold-buffers`` runs; for 1.1 the same scripts with
  ``LAYOUT_DIR`` set to that checkout's build/layout). The split of the
  output-port runs by launching register came from a one-off trace in the
  same session, not committed.

What the first rule misses
==========================

A run of hold buffers that ends at a gate, not at a register, memory or port
pin, counts as functional. The report now follows such a run through up to
six gates to the registers, macros or ports behind it, and back from its
first buffer to the registers or ports that launch it:

=============================================  ======  ======
Run ends at                                    1.1     1.3
=============================================  ======  ======
an output port, at the port's net              1,088   483
an output port, behind gates                   53      729
an input port's run, at any end                589     583
a macro pin, at the pin                        982     1,019
a macro pin, behind gates                      1,168   1,448
registers, behind gates                        480     417
a scan input                                   724     775
a mix of the above (first rule or traced)      140     120
more than six gates deep                       65      38
total                                          5,289   5,612
=============================================  ======  ======

Output ports
============

The output ports took 1,141 buffers on 1.1 and 1,212 on 1.3 (+71). On 1.1
almost all sat on the port's own net. On 1.3, 687 of the 729 behind gates lie
in 98 runs that start at the egress skid buffer's registers (90 of them at
entry registers, 8 at its pointers and flags) and end in the gates in front
of the DFE outputs: the repair padded these outputs on the entry side of the
output multiplexers instead of on the port's net. Those multiplexers changed
with the read pointer's copies for each 32-bit slice (147fde1); why the
repair chose the entry side for these outputs was not traced further. The
outputs' budget is unchanged (-45 ps minimum output delay).

The trace that followed (output_hold_side) corrects this: 492 of the 687 sit
between each multiplexer's output and the port buffer, on the port's own path,
and count as functional only because their run ends at the port buffer's input.
The other 195 sit in front of the multiplexers, on the ports of slice 7 whose
setup at SS could not pay for padding at the port, because that slice's read
select drives the slowest path of the nine.

Memories
========

The macro inputs took 2,150 buffers on 1.1 and 2,467 on 1.3 (+317). By macro
(the macro's pins plus the runs traced to it alone; a run traced to several
macros is shared out among them):

==================  ======  ======  =====================  =====================
Macro               1.1     1.3     Clock at FF, 1.1       Clock at FF, 1.3
==================  ======  ======  =====================  =====================
u_bank0             101     234     -8.2 ps                -0.8 ps
u_bank1             67      237     -8.5 ps                -0.5 ps
u_bank2             334     337     -2.2 ps                -1.3 ps
u_bank3             411     349     +4.2 ps                -1.3 ps
u_symbol_buffer     566     588     +3.9 ps                -3.0 ps
u_twiddle           674     725     -7.0 ps                +0.3 ps
==================  ======  ======  =====================  =====================

The clock columns give each macro's clock arrival against the mean of the
clk registers at FF, with wires estimated from placement (10,755 registers
with a mean of 177.4 ps on 1.1, 12,073 with 184.4 ps on 1.3). On 1.1 the tree
clocked banks 0 and 1 and the twiddle memory 7 to 8.5 ps before the
registers that write them, which spared their inputs most hold padding; on
1.3 it clocks every macro within 3 ps of the mean. Banks 0 and 1 gained 303
buffers and bank 3, clocked 5.5 ps earlier than on 1.1, lost 62. The clock
tree's settings did not change between the two layouts (flow/cts.tcl is the
same file); the tree builder balanced 1.3's placement, with 1,318 more
registers, differently. The symbol buffer is clocked 6.9 ps earlier on 1.3
and still gained 22; its writes come from the transpose, whose registers
moved with the new placement.

The largest single group is the same on both layouts: 637 (1.1) and 627
(1.3) buffers between the core's copy of the register port's twiddle data
(``u_core_sync``) and the twiddle memory's write data, through the repair
buffers in front of its pins. The write data has no logic on the way, so
each bit needs the macro's 50 ps hold check in buffers.

Scan and registers
==================

Scan links took 51 more buffers (724 to 775) on 12% more registers on clk:
1,318 more flops, from the third rotator stage, the longer summation queue
and the pointer and reset copies, each a link of a chain. The runs between
registers fell from 480 to 417.

Cost at 800 ps
==============

The growth sits on macro inputs and output ports, not on near-critical
register paths: none of the five worst setup paths of any path group in
sign-off's functional report at SS passes a hold buffer (release run). The
report's first rule stays as it was, so its four classes still compare with
the earlier records.
