================================
First routed layout of the block
================================

``make gds`` on the synthesized netlist of commit 21e406e (LANES 4), with the
layout stages of commit 9866224: the placement of the first placement record
with the channel and gap blockages of `route_overflow <route_overflow.rst>`_
and a buffer on every port, clock trees on clk and reg_clk, repair at SS and
FF after each of the clock tree and global route stages, detailed route on M2
to M7 with pin access on M1, fill, and the GDS merged by KLayout. A build from
a clean checkout gave a final DEF with the same checksum.

.. image:: route_first.png

Clock trees
===========

The memories stay on the clock net, and the tree builder balanced their clock
pins with the registers. A first try that took them off the net and hung each
on the nearest ungated leaf clocked the symbol buffer 200 ps late, since no
such leaf lay within 100 um of it. The tree was built with a skew limit of
25 ps, a sink slew aim of 45 ps at SS and clock wires priced on M5.

=============================  ================================================
Item                           Result
=============================  ================================================
clk, at the tree stage (SS)    10,736 sinks, 401 buffers, latency 281 to 297 ps,
                               skew 15 ps, slew at most 45 ps
reg_clk, at the tree stage     359 sinks, 45 buffers, latency 155 to 157 ps,
                               skew 2 ps
clk, routed                    mean 255 ps at SS and 154 ps at FF, registers
                               within 10 ps of the mean, memories within 6 ps
Sign-off clocks                skew 16.8 ps, port registers within 8.1 ps of
                               the mean (limit 44.45), clock slew 35 ps at TT
                               (limit 60), latency 259 / 194 / 157 ps at
                               SS / TT / FF
=============================  ================================================

Timing and layout
=================

The stages' own figures are on placement estimates at the tree stage, global
routes at the global route stage and extracted wires at the route stage, after
each stage's repair. Sign-off extracts its own.

=============================  ==========  ===========  ==========  ===========
Stage                          Setup SS    Hold SS      Setup FF    Hold FF
=============================  ==========  ===========  ==========  ===========
Clock tree                     +25.9       +18.2        +244.6      +5.2
Global route, before repair    +24.2       +13.9        +242.2      +2.2
Global route                   +27.6       +21.4        +242.2      +6.3
Detailed route                 +33.2       +15.1        +266.2      +5.3
Sign-off, functional mode      +38.8       +8.8         +273.5      +4.3
=============================  ==========  ===========  ==========  ===========

TNS is 0 at every stage and corner. At TT sign-off reads +223.6 ps of setup
and +10.5 ps of hold, and the shift mode has over 4.4 ns of setup slack.

=============================  ================================================
Item                           Result
=============================  ================================================
Hold buffers                   3,579 at the tree stage, 1,450 on global routes
Port buffers                   320 on inputs, 311 on outputs
Global route                   no overflowing gcell edge, 0 antenna violations
                               (the kit has no antenna rules)
Detailed route                 0 violations, 566,713 um of wire, 654,823 vias,
                               nothing above M7
Sign-off drc, lvs, routing     0 markers judged (47,650 in rules that stock
                               blocks break too), lvs and routing pass
Static drop                    1.46% at sign-off (limit 3%), 1.9% on VDD by
                               ``make ir-final`` at a flat activity of 0.2,
                               against 5.8% at placement
Power                          63.0 mW, 39.3 mW of it in the memories
Area                           42,468 um2 of core, 10,597 um2 of standard cells
                               (without fill and taps), 48.5% utilization
=============================  ================================================

Runtime on 8 threads, in seconds: floorplan 0.7, grid 0.4, scan swap 0.3,
global placement 7.8, scan stitch 0.7, placement 10.5, clock tree 23.9, global
route 9.8, detailed route 10.2, fill and final views 3.6, and 65 for the GDS
merge. Each stage takes a further few seconds to load and report.

Sign-off
========

``signoff run signoff/tx_ifft.toml --record --out build/signoff-full`` took
17.5 minutes, with 23.6 GB of memory in use on the machine at its peak and
12.7 GB in its largest process. Every check passed but the rows of
signoff/pending that still named the missing layout, which the checks report
as stale. Those rows were removed and the run's figures recorded in
runs/signoff.csv. ``--only slack,electrical,clocks`` on the same layout took
14 minutes and agreed.

``make signoff`` in a clean checkout of commit 21e406e then synthesized, laid
out and streamed the block and ran the whole sign-off in 22.4 minutes, with
22.7 GB in use at the peak. It ended in SIGNOFF PASS: 29 checks passed, the
record check among them, and frozen, antenna, rebuilt, levels and faults do
not apply.

What is open
============

Hold at FF is met by 4.3 ps, the thinnest margin of the run. The repair's hold aim was
raised afterwards, which took it to 9.7 ps (`route_hold <route_hold.rst>`_). The typical
corner was not repaired, only judged by sign-off. The hand-off views in
build/handoff were written but not yet read by a level above. Their sessions,
whose inputs have no driving cell, read -6.3 ps of hold at SS from scan_in[12]
to the first flop of its chain, where sign-off, with the specification's
driver on the port, reads +8.8 ps. The model carries that hold check, and the
level above judges it with its own driver.
