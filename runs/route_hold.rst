===============================
Hold margin of the routed block
===============================

The first routed layout (`route_first <route_first.rst>`_) met hold at FF by
4.3 ps, its thinnest margin. A level above that times the block flat sees hold
inside a block a few ps worse than the block does alone, so that margin was too
thin to hand off. The flow's timing repair after the clock tree and after
global route aimed hold only 2 ps above the limit. This record follows the
repair aim through 10 and 15 ps on the same netlist and placement.

Each run is ``make gds`` on the synthesized netlist of commit 1fd6cf9 (LANES 4),
with the hold aim of ``flow/settings.tcl`` as the only change. The DEFs up to
placement came out with the same checksums in all three. The 2 ps run is the
clean-checkout ``make signoff`` of commit 1fd6cf9 on this machine, which
reproduced the first routed layout's final DEF.

Figures
=======

Stage figures are the flow's own, at SS and FF, after each stage's repair: on
placement estimates at the clock tree, global routes at global route, and
extracted wires after detailed route. Sign-off extracts its own. Slacks in ps.

==============================  ===============  ===============  ===============
Item                            Aim 2 ps         Aim 10 ps        Aim 15 ps
==============================  ===============  ===============  ===============
Commit                          1fd6cf9          not committed    a9ec2a8
Hold buffers, clock tree        3,579            4,205            6,336
Hold buffers, global route      1,450            1,575            1,188
Clock tree, hold SS / FF        +18.2 / +5.2     +24.6 / +9.3     +28.8 / +15.0
Global route, hold SS / FF      +21.4 / +6.3     +24.0 / +10.0    +26.0 / +15.0
Detailed route, hold SS / FF    +15.1 / +5.3     +19.5 / +8.0     +22.0 / +8.1
Sign-off hold, SS               +8.8             +16.1            +17.3
Sign-off hold, TT               +10.5            +11.4            +17.4
Sign-off hold, FF               +4.3             +6.7             +9.7
Sign-off setup, SS              +38.8            +38.4            +38.7
Design area, um2                20,591           20,667           20,806
==============================  ===============  ===============  ===============

The 10 ps and 15 ps sign-off figures for slack come from ``signoff run
--only slack,corners,electrical``; the 15 ps run then had the whole sign-off
below. Design area is the flow's figure: the macros and the standard cells
with taps, without fill.

Diagnosis
=========

Detailed routing and sign-off's extraction take hold back from the aim at FF:
2 ps at the 2 ps aim, 3.3 ps at 10 and 5.3 ps at 15. Worst at sign-off are
paths whose data wire is short on extracted wires:

* At the 10 ps aim: ``u_engine.u_transpose.write_data[106]`` to the symbol
  buffer's ``wd_in[106]`` at FF, +6.7 ps, where the macro's typical view asks
  50 ps of hold (derated by 10%).
* At the 15 ps aim: ``reg_wdata[18]`` to ``u_reg_port.staging[0].value[18]``
  at FF, +9.7 ps. On global routes no hold path at FF had under 15.0 ps; after
  detailed route the port paths from ``reg_wdata`` were the worst, at 8.1 ps
  in the flow's extraction, and the paths into the symbol buffer had
  11.7 ps.

The 15 ps aim was kept. It doubles the worst hold margin at FF and gives
+17 ps at SS and TT, for 2,495 more hold buffers than the 2 ps aim, 1% more
design area and no loss of setup. Global route still ended with no
overflowing gcell edge, and detailed route with no violation.

Whole sign-off
==============

``signoff run signoff/tx_ifft.toml --record --out build/signoff-full`` on the
layout of commit 7ffe385 (the same netlist and layout as a9ec2a8) took
32.4 minutes and wrote its figures to runs/signoff.csv. Its verdict lines,
with the timings left out::

  PASS  lock, size, design, structure, bench, coverage, crossings, equiv,
        placement, rtl, grid, macros, lvs, electrical, parasitics, corners,
        slack, gatesim, mutants, power, routing, drc, exceptions,
        constrained, clocks, sdc, ir, goals
  N/A   frozen, rebuilt, antenna, levels, faults, record (figures written,
        not compared)
  figures: ... cell_area_um2=10812 wire_length_um=5.689e+05 power_mw=63.132
           period_ns=0.889 setup_slack_ns=0.038706 hold_slack_ns=0.009653
  SIGNOFF PASS tx_ifft: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

=============================  ================================================
Item                           Result
=============================  ================================================
Setup, func                    +38.7 ps at SS (rotator of summation lane 5),
                               +246.6 at TT, +4.41 ns in shift mode at SS
Hold, func                     +17.3 / +17.4 / +9.7 ps at SS / TT / FF
Clocks                         port registers within 7.3 ps of the mean clock
                               arrival at SS (limit 44.45), clock slew 35.2 ps
                               at TT (limit 60)
Static drop                    1.48% on VDD, 1.36% on VSS (limit 3%)
Power                          63.1 mW at TT on the workload run
Routing, LVS                   0 violations, 0 opens, 0 shorts, nothing above
                               M7
DRC                            0 markers judged; 48,254 in 13 rules that stock
                               blocks break too, on 96 of 480 windows
Cells                          57,961 counted by sign-off (buffers and ties
                               aside); 70,192 placed standard cells in the
                               final DEF without fill and taps (67,696 before)
Wire                           568,902 um
=============================  ================================================

``make signoff`` from a clean checkout of commit 3beafaa then rebuilt the
block to GDS in 44.9 minutes, with a final DEF of the same checksum. It ended
in SIGNOFF PASS with 29 checks passed, the record check among them, and the
project's own checks, the hand-off model check among them, passed on the
routed design: SLVT on 6.15% of the 70,192 placed cells, 48.57% utilization
without taps, clock skew 16.9 ps at SS and 14.2 ps at FF.

The picture is the routed layout of this run.

.. image:: route_hold.png

What is open
============

Hold at FF, +9.7 ps on a port path from ``reg_wdata``, is still the thinnest
margin, and the typical corner is judged by sign-off, not repaired. The
hand-off sessions, whose inputs have no driving cell, read hold from the scan
inputs a few ps short, as in the first routed layout's record.
