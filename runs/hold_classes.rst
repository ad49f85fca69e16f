================================
Hold buffers by class of endpoint
================================

The hold record (`route_hold <route_hold.rst>`_) raised the flow's hold aim
to 15 ps and left 7,524 hold buffers in the routed block, 11% of its cells. We
wanted to know which endpoints they serve before deciding any aim, so
``make report-hold-buffers`` (flow/report_hold_buffers.tcl) now sorts every
hold buffer of the clock tree and global route stages by the pins at the end
of its run of hold buffers: a scan input (a scan link from the previous flop's
QN), an SRAM input, a port path (a run that starts at an input port or ends at
an output port) or any other register input. Mixed runs serve two classes.

Cause
=====

Scan links took 71% of the buffers. The chains were stitched after the first
global placement, by location, so a link often joined flops under two leaves
of the clock tree or behind two clock gates. At FF such a link gets the skew of
the two branches and the early and late derate on both, which the common path
does not take back. A typical case at FF on the 3beafaa layout::

  u_engine.u_transpose.g_row[3].g_column[0].stored[24]/CLK   142.1  (launch, early)
  u_engine.u_transpose.g_row[1].g_column[0].stored[24]/CLK   168.2  (capture, late)
  clock reconvergence pessimism                              -10.6
  library hold time                                            7.0
  one hold buffer (hold12796) for +19.4 ps of slack

Under one leaf buffer the two clock pins share all but the last few um of the
tree, and the QN-to-SI delay alone (about 28 ps at FF) covers the 7 ps hold
time and the 8 ps uncertainty.

Fixes
=====

* The clock tree stage stitches the chains again right after the tree is
  built, before any repair (flow/scan_reorder.tcl). Each chain takes whole
  leaves: a domain's leaves are cut by height into bands of about equal flop
  count, one band a chain, and each chain runs east through the lower half of
  its leaves and back west through the upper half. Chains keep their clocks,
  numbers, port nets and scan output buffers. The stitch now also fixes chain
  0 on ``reg_clk`` and chains 1 to 15 on ``clk`` (``scan_chain_clocks``).
* The port paths were already buffered once at the port: the 256
  ``s_axis_tdata`` bits feed 512 register inputs and took 719 hold buffers,
  2.8 a bit, all on the trunk ahead of the split.
* The ECO stage on the routed block (flow/eco.tcl) puts a spare buffer in front
  of each register input that stays under 11 ps at FF on extracted wires.

Aim by class
============

We measured how much hold each class loses between the global route stage
(estimated wires) and the routed block (the flow's extraction), at FF, on
the layout of commit a580ad4, over every endpoint within 25 ps of the limit
at global route:

============  =========  =============  ===========
Class         Endpoints  Loss, 99th %   Loss, most
============  =========  =============  ===========
Scan link     9,124      1.9 ps         9.5 ps
Functional    789        5.1 ps         7.1 ps
SRAM input    135        12.0 ps        12.4 ps
Port path     369        11.9 ps        13.3 ps
============  =========  =============  ===========

Scan links lose little, so we tried a smaller aim for them. Two runs from the
same placement, with the flow repairing the other classes first with the scan
inputs' checks switched off and the scan inputs after:

* Both aims at 15 ps: 3,143 hold buffers after global route, against 2,594
  when one repair sees every class at once. A buffer that one repair puts on
  a QN net serves the functional load and the scan link together; two
  repairs buffer them apart.
* Scan links at 12 ps: the global route stage stopped with one overflowing
  gcell edge after its repair.

So the flow keeps one repair with one aim of 15 ps. That aim leaves the scan
and functional endpoints at +13.5 and +14.1 ps after routing. The SRAM and port
endpoints lose up to 13 ps, but only a handful do, so instead of raising their
class's aim by 13 ps, which would add a buffer to hundreds of paths, the ECO
stage fixes those few on extracted wires. On the final layout it took five
``reg_wdata`` paths into the register port's staging registers, from 8.7 to
10.8 ps, to 11.0 ps or more.

Before and after
================

Hold buffers by class. The 3beafaa layout is the hold record's. The final
layout (commit 85ea7d8) also derates the SRAMs' hold checks by 10% and repairs
the hold of ``scan_en`` under the shift constraints, whose buffers count as
port paths.

==================  ===========  ===========  ===========  ===========
Class               3beafaa      3beafaa      85ea7d8      85ea7d8
                    clock tree   global rte   clock tree   global rte
==================  ===========  ===========  ===========  ===========
Scan link           4,830        5,363        466          664
SRAM input          351          530          292          356
Port path           607          779          678          946
Functional          500          799          737          968
Mixed               48           53           2            2
Total               6,336        7,524        2,175        2,936
==================  ===========  ===========  ===========  ===========

The ECO stage adds five spare buffers, which were placed already.

Hold at sign-off, in ps, with the shift mode as a figure of its own:

=====================  ============  ===============
Mode and corner        3beafaa       85ea7d8
=====================  ============  ===============
func, SS               +17.3         +22.7
func, TT               +17.4         +20.8
func, FF               +9.7          +10.2
shift, SS              +17.3         +22.7
shift, TT              +17.4         +20.8
shift, FF              +9.7          +10.2
=====================  ============  ===============

The worst hold at FF moved from a ``reg_wdata`` port path to the symbol
buffer's ``wd_in[172]``, whose 50 ps check now carries the 10% derate. Setup
at SS went from +38.7 to +36.1 ps. The sign-off figures are the closure run's
(`route_closure <route_closure.rst>`_).
