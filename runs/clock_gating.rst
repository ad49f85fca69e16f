================================
Clock gating of the routed block
================================

The block gates its clocks only where the RTL places a clock gate, through the
``clock_gate`` wrapper around the kit's ICGx1 cell. Synthesis infers none of its
own, so the routed netlist holds the 33 gates of the RTL: the lane clock, the
three read data registers of the bank multiplexer, the 16 transpose cells and
its output register, the summation pipeline and its six queue places, the
twiddle commit in the core and the four staging words of the register port.

We traced the clock pin of every flop in the routed netlist back through the
clock tree's buffers and inverters, either to a clock gate or to the clock
port, with ``make report-clock-gating`` (flow/report_clock_gating.py). The
script reads the routed netlist ``10_final.v`` of the layout of commit
3e013e1 (final DEF sha256 b65f8626...), takes flops, clock gates and
buffers from the kit's TT Liberty and pin directions from its LEF, and stops
on a line of the netlist that it does not parse, on a clock that reaches a
flop through any other cell, on a latch and on a netlist without flops.

Results
=======

8,266 of the 11,089 flops, **74.5%**, are behind a clock gate. No flop sees an
inverted clock, and every gate sits directly on the clock tree of its port
(none is behind another gate). The flop count is the synthesized netlist's.

=====================  ======  ======  ======  ========
Unit                   Flops   Gated   Share   Clock
=====================  ======  ======  ======  ========
u_clk_reset_sync       2       0       0%      clk
u_core_sync            277     136     49.1%   clk
u_egress               526     0       0%      clk
u_engine               5,734   5,024   87.6%   clk
u_ingress              1,023   0       0%      clk
u_reg_clk_reset_sync   2       0       0%      reg_clk
u_reg_port             357     128     35.9%   reg_clk
u_summation            3,168   2,978   94.0%   clk
Total                  11,089  8,266   74.5%
=====================  ======  ======  ======  ========

On the closure layout of commit 85ea7d8 (`route_closure <route_closure.rst>`_)
the same report gives 8,266 of 11,114 flops, 74.4%. The 25 more flops are the
spare flops, which sit at the top level on ``clk`` with no gate, since they
hold no state until an ECO connects them. The functional flops are gated as
above.

The engine by part:

==========================  ======  ======  ======
Part of u_engine            Flops   Gated   Share
==========================  ======  ======  ======
g_lane[0] to g_lane[3]      2,272   2,272   100%
u_read_shuffle              256     256     100%
u_twiddle_select            256     256     100%
u_write_shuffle             266     256     96.2%
u_transpose                 1,314   1,280   97.4%
u_bank_mux                  709     704     99.3%
u_read_issue                141     0       0%
u_sequencer                 413     0       0%
tag pipelines in u_engine   107     0       0%
==========================  ======  ======  ======

The lane gate alone clocks 3,040 flops (the four lanes, the read shuffle, the
twiddle selection and the write data), the summation pipeline gate 1,442, each
transpose cell 64, and each queue place of the summation 256. These counts
match the register widths in the RTL.

Ungated flops
=============

The 2,823 ungated flops fall in the groups below. The reasons are read from the
RTL. The report lists every register with its flop count in
``build/reports/clock_gating_registers.txt``.

================================  ========  =====  ==================================================
Module                            Clock     Flops  Reason
================================  ========  =====  ==================================================
u_clk_reset_sync,                 clk,      4      Reset synchronizers. They sample the raw reset on
u_reg_clk_reset_sync              reg_clk          every edge and act before any gate enable is known.
u_core_sync.u_*_sync              clk       6      Two-flop synchronizers of the configuration,
                                                   status and commit handshakes, which must sample
                                                   every cycle.
u_reg_port.u_*_sync               reg_clk   8      The same on the register side, with the core's
                                                   reset state.
u_ingress.u_skid,                 clk       1,046  Skid buffers of the two stream ports (two entries
u_egress.u_skid                                    of 257 and 260 bits, and the pointers). The free
                                                   entry under the write pointer loads on every
                                                   cycle, valid or not, so that ``s_axis_tvalid``
                                                   and ``m_axis_tready`` each drive one flop and no
                                                   enable. A gate per entry would still open for
                                                   one of the two on almost every cycle.
u_ingress                         clk       477    Frame load register (``load_data``, 256, with its
                                                   word and frame), descriptor fields, group
                                                   tracking state, the stream enables and the part
                                                   record. They load on each taken beat or
                                                   descriptor, or run the tracking every cycle.
u_ingress.u_crs_mask              clk       26     CRS residues, beat counter and the next beat's
                                                   mask, which step on every element beat.
u_engine (tag pipelines)          clk       107    Pass and transpose tags (valid, frame, row,
                                                   twiddle choice). They shift every cycle, and the
                                                   lane gate's enable is formed from ``pass_valid``,
                                                   so the tags must run on the ungated clock.
u_engine.u_bank_mux               clk       5      The three read-pending bits are the enables of
                                                   the read data gates, and the frame and swap bits
                                                   follow every request.
u_engine.u_read_issue             clk       141    Job and pass counters and the two address stages,
                                                   which change on every cycle of a job.
u_engine.u_sequencer              clk       413    Schedule state, frame quarters, the queue of part
                                                   records (144), the current record (48), group
                                                   phases (64) and the burst record (73). The state
                                                   must see every request, and the records load
                                                   once per part or burst.
u_engine.u_transpose              clk       34     Fill and emit control and the write addresses of
                                                   the gated cells and output register.
u_engine.u_write_shuffle          clk       10     Write valid, frame and row, whose valid must
                                                   clear after the last group of a pass while the
                                                   lane clock stops.
u_summation                       clk       190    Burst record (72) and counters, read addresses,
                                                   queue pointers and credits, and the valid stages,
                                                   which must clear after the last beat while the
                                                   pipeline clock stops.
u_core_sync                       clk       135    Configuration snapshot (49) and status word (34),
                                                   each loaded once per handshake, the error and
                                                   reset counters (39) and the handshake bits.
u_reg_port                        reg_clk   221    Register-port registers on reg_clk: the
                                                   registers of the map, the configuration copy
                                                   (49), read data, status copy and counters.
================================  ========  =====  ==================================================

Registers that load rarely and carry no handshake could still be gated: the
frame load register of the ingress (265 flops, loaded on 512 of about 6,640
cycles of a 15 kHz stream), the configuration snapshot and status word of
u_core_sync (83), and the record queue and burst records of the sequencer and
the summation (about 290). That is about 640 flops, which would raise the
share to about 80%. The RTL is frozen, so these stay as they are unless a power
figure asks for them.

Release 1.3
===========

Release 1.3 adds a third phase rotator stage, a seventh queue place in the
summation, the core reset in two copies and a read pointer copy for each
32-bit slice of the DFE skid buffer. We ran ``make report-clock-gating`` on
the routed netlist of the clean-checkout release run of 40d3444 (final DEF
sha256 42111f1c...), in a copy of its layout folder (6 s). For release 1.1
the same target read the routed netlist of 9a15a92, rebuilt to its final DEF
(sha256 2d52ab85..., see `memory_paths_13 <memory_paths_13.rst>`_), and gave
the 8,266 of 11,114 flops above.

::

  FIGURE clock_gated_flops 9562 of 12432
  FIGURE clock_gated_share_percent 76.9
  CLOCK GATING PASS

9,562 of the 12,432 flops, **76.9%**, are behind a clock gate, against 74.4%
on 1.1. No flop sees an inverted clock. The netlist holds 34 gates, those of
1.1 and the gate of the seventh queue place.

=====================  ======  ======  ======  ======  ======  ======
Unit                   Flops   Gated   Share   Flops   Gated   Share
                       1.1     1.1     1.1     1.3     1.3     1.3
=====================  ======  ======  ======  ======  ======  ======
(top)                  0       0       -       2       0       0%
spare cells            25      0       0%      25      0       0%
u_clk_reset_sync       2       0       0%      2       0       0%
u_core_sync            277     136     49.1%   277     136     49.1%
u_egress               526     0       0%      535     0       0%
u_engine               5,734   5,024   87.6%   5,734   5,024   87.6%
u_ingress              1,023   0       0%      1,023   0       0%
u_reg_clk_reset_sync   2       0       0%      2       0       0%
u_reg_port             357     128     35.9%   357     128     35.9%
u_summation            3,168   2,978   94.0%   4,475   4,274   95.5%
Total                  11,114  8,266   74.4%   12,432  9,562   76.9%
=====================  ======  ======  ======  ======  ======  ======

The 1,318 new flops lie where the register lists of the two runs differ:

==========================================  =====  =====================
Register                                    Flops  Clock
==========================================  =====  =====================
summation pipeline (third rotator stage)    1,040  pipeline gate (2,482)
summation queue place 6                     256    its own place gate
``u_summation`` valid5, lte_zero5,          11     clk, ungated
nr_zero5 and row2 (8)
``u_egress.u_skid.read_select`` (9 copies)  9      clk, ungated
``core_rst_n`` and ``port_rst_n``           2      clk, ungated
==========================================  =====  =====================

Of these, 1,296 are gated and 22 are not. The ungated ones follow the
reasons of the table above. The new stage's tags (its valid, the two zero
flags and the row) shift on ``clk`` beside the earlier stages' tags, which
must clear while the pipeline clock stops. The read pointer copies move with
the read pointer on every handshake, and the reset copies sample on every
edge. The registers that could still be gated are the ones named above, so
gating them would now raise the share to about 82%.

Self-test
=========

``make report-clock-gating-test`` feeds the report a missing netlist, a copy
of the routed netlist with its first wire declaration misspelt, and a module
without flops. It fails on each, with these messages::

  report-clock-gating fails on missing_netlist, as it must: CLOCK GATING FAIL no file build/reports/broken/none/10_final.v
  report-clock-gating fails on unparsed_netlist, as it must: CLOCK GATING FAIL build/reports/broken/unparsed/10_final.v line 46: unparsed line: wires _0001_;
  report-clock-gating fails on empty_netlist, as it must: CLOCK GATING FAIL build/reports/broken/empty/10_final.v: no flops

On release 1.3's netlist the same test fails on each case with the same
messages, the misspelt declaration now reading ``wires _00001_;``.

What was not checked
====================

The share counts flops, not clock power. How often each gate opens under the
workload was not measured, and the six memories, which take ``clk`` directly
and use their own enables, are not counted. The report reads the netlist as it
stands in ``build/layout`` and does not rebuild the layout. The layouts that
follow add spare flops on ``clk``, which the report lists as a unit of their
own (``spare cells``), ungated.

Release 2.0
===========

Release 2.0 lays out 1.3's RTL anew in a smaller core, from the synthesis
that rewrites gates with two inputs on one net. We ran
``make report-clock-gating`` on the routed netlist of ``make signoff`` at
8341855 (final DEF sha256 00f805ce...), in a copy of its layout folder (4 s).

::

  FIGURE clock_gated_flops 9562 of 12432
  FIGURE clock_gated_share_percent 76.9
  CLOCK GATING PASS

The result equals 1.3's. 9,562 of the 12,432 flops, **76.9%**, are behind one
of the same 34 gates, every unit has the flop and gated counts of the 1.3
column above, and the list of registers (``clock_gating_registers.txt``) is
the same file as 1.3's, line for line. The rewrite in synthesis touches
logic gates only, and the layout adds no flops besides the 25 spares.
``make report-clock-gating-test`` fails on the three broken inputs with the
messages above (3 s).
