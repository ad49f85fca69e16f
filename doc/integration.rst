=====================================================
Transmit IFFT and summation block: integration notes
=====================================================

``tx_ifft`` is handed over as a hard block of 295.596 x 150.120 um, routed flat
on ASAP7 with six memories inside. Its function, ports and registers are in the
specification and the interface description. These notes give the level that
places the block everything it needs in one place: the views and how they are
made, the pins, clocks, resets and modes, the boundary constraints, the supply,
the margins and the scan chains.

Unless a row names another run, layout and sign-off figures come from the
hold record (runs/route_hold.rst), whose whole sign-off wrote
runs/signoff.csv. Figures of the hand-off views and their checks come from
``make handoff``, ``make checks`` and ``make checks-selftest`` at commit
6ddffce on that same layout.

Hand-off views
==============

``make handoff`` writes every view into build/handoff from the routed database
(build/layout/10_final) and the committed scripts. Timing sessions load one
mode and one corner each, because a session with both corners loaded gave the
fast model the slow corner's clock to output.

======================  ==============================================  ==================================
File                    Content                                         Made by
======================  ==============================================  ==================================
tx_ifft.gds             routed layout with the standard cells merged,   flow/gds.py (copy of the final GDS)
                        the memories as black boxes
tx_ifft.lef             abstract: outline, signal pins, the M9 supply   flow/handoff.tcl
                        straps as pins, M1 to M9 blocked elsewhere
tx_ifft.v               scan-inserted netlist without fill and taps     flow/handoff.tcl
tx_ifft.spef            routed parasitics                               copy of the final SPEF
tx_ifft_func.sdc        boundary constraints, functional mode           flow/boundary_constraints.tcl,
tx_ifft_shift.sdc       boundary constraints, scan shift mode           flow/boundary_arrival.tcl,
                                                                        flow/boundary_sdc.py
tx_ifft_ss.lib          timing model, functional mode, SS (0.63 V,      flow/handoff.tcl
                        100 C)
tx_ifft_ff.lib          timing model, functional mode, FF               flow/handoff.tcl
tx_ifft_shift_ss.lib    timing model, scan shift mode, SS               flow/handoff.tcl
tx_ifft_shift_ff.lib    timing model, scan shift mode, FF               flow/handoff.tcl
tx_ifft_scan.txt        scan chains, traced in the final database       flow/scan_description.tcl
pin_order.txt           every signal pin in order, with its edge,       flow/handoff_pin_order.py
                        layer and position as built
======================  ==============================================  ==================================

Each model is written from the boundary SDC of its mode, and
``make check-handoff`` times it against the routed netlist under that same
file.

Outline and pins
================

The die is 295.596 x 150.120 um with its origin at 0 0, a whole number of
``asap7sc7p5t`` sites (5,474 of 0.054 um across, 556 rows of 0.270 um). Signal
pins lie on two edges:

==========================  ======  =====  ======  ======================================
Group                       Edge    Layer  Pins    Span (pin centres, um)
==========================  ======  =====  ======  ======================================
deframer stream             south   M5     259     x 31.548 to 153.372
DFE stream                  south   M5     262     x 165.516 to 287.388
clocks, resets, register    west    M4     116     y 6.732 to 50.076
port, scan
==========================  ======  =====  ======  ======================================

On the south edge the deframer pins come first from the west, then the DFE
pins. Each stream runs ``tdata`` bit 0 to bit 255, which is the DFE's frozen
order (sample-major, I before Q, LSB first), followed by its control pins.
The west edge holds, from the south, scan pairs 0 to 7, the register port
with ``reg_clk`` and ``reg_rst_n``, ``rst_n``, ``clk``, ``scan_en`` and scan
pairs 8 to 15.

pin_order.txt has one line a pin, in that order::

  # group pin direction edge layer x y
  deframer s_axis_tdata[0] input south M5 31.548 0.096

The position is the centre of the pin shape in um from the die's lower left
corner, taken from the routed DEF.

``make check-lef`` holds the abstract LEF to the routed DEF, the GDS and
pin_order.txt: outline and site, every signal pin's edge, layer, shape and
place, the order along both edges and the stream bit order, supply pins on M8
and M9 only and equal to the routed ones, obstructions that leave nothing of
M1 to M7 open away from the pins, and each pin's shape and label in the GDS.
It passes on the hand-off LEF. The first abstract, whose obstructions were
grown from the shapes, left between 3,300 and 26,400 um\ :sup:`2` of each of
M1 to M7 open, so the views now block every layer in use over the whole die.

Clocks and resets
=================

=========  ==============  ===============  ========================================
Clock      Period (func)   Period (shift)   Mean arrival at the registers (SS / TT / FF)
=========  ==============  ===============  ========================================
clk        889 ps          10 ns            237.4 / 179.5 / 147.1 ps
reg_clk    10 ns           10 ns            121.7 / 91.6 / 74.3 ps
=========  ==============  ===============  ========================================

The two clocks are asynchronous. The mean arrival is the block's insertion
delay from the clock pin, midway between early and late, over the rising-edge
registers (memories and clock gates left out), with no driver on the clock
pin. Every register of ``clk`` lies within 10.3 ps of that mean at SS. The
models carry the insertion as clock tree path arcs, so the level above sees it
once it propagates its clocks, and it should balance its own clock to it.

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized
inside. Each must be held for at least four cycles of its clock, with the
clock running. A core reset ends an open DFE burst without ``m_axis_tlast``, so
``rst_n`` must also reset the DFE's stream receiver, which then discards the
open burst. The deframer always sends all eight groups of a window, disabled
streams included, with the window start on stream 0.

Boundary constraints
====================

The block's sign-off counts each port budget from the mean clock arrival at its
registers. Its constraints do this with ``-reference_pin`` on a register near
that mean, a pin the level above cannot see. The boundary SDC instead times
every port against the clock pin. It adds the mean arrival to each input
budget, since the register outside launches at that time, and takes it off
each output budget, since the register outside captures then. The mean differs
by corner (237.4 ps at SS and 147.1 ps at FF on ``clk``), and no single number
serves both: with SS figures the FF hold checks would be about 90 ps
optimistic. The file therefore writes the mean of each clock at each corner as
a number and picks it by the Tcl variable ``tx_ifft_corner`` (``slow``,
``typical`` or ``fast``), which must be set before the file is read. For
example, at SS the deframer data get::

  set_input_delay -clock clk -max [expr {355 + $clk_arrival}] [get_ports {s_axis_tlast s_axis_tvalid s_axis_tdata[*]}]

with ``clk_arrival`` 237.4, so the data may arrive 592.4 ps after the clock
edge at the ``clk`` pin.

The file is written by a script from the routed database and the mode's own
constraints, so it follows whatever the mode sets. The timer first writes the
mode's constraints as it holds them, with every number and object resolved.
A second session per corner reads only their clocks and case analysis and
takes the mean arrival. flow/boundary_sdc.py then keeps the clocks, case
analysis, port delays, loads and exceptions, and fails on any constraint that
names an object inside the block. The file has no ``source`` and no proc.

Three things are left out on purpose: the driving cells, the on-chip variation
and the clock uncertainty. A driver on the clock pin is counted into every arc
of a model, and a model written with the block's derates and uncertainty took
part of them into some arcs and not into others, up to 27 ps optimistic
(runs/handoff_model.rst). The level above applies its own drivers, derates
(5%, 10% on the memories) and uncertainty (27 ps setup, 8 ps hold) to the
block's arcs. The driver matters: the specification's BUFx4 on ``clk`` moves
every register's arrival 19 ps later at SS, which is why the mean is taken
without it.

================  =======  ==========================  ==========================
Ports             Clock    Input delay (max / min)     Output delay (max / min)
================  =======  ==========================  ==========================
deframer stream   clk      355 / 0 ps + mean           355 / 0 ps - mean
DFE stream        clk      400 / 0 ps + mean           400 / 0 ps - mean
register port     reg_clk  5,000 / 0 ps + mean         5,000 / 0 ps - mean
scan in func      as the   40% of the period / 0       40% of the period / 0
mode and shift    chain    + mean                      - mean
``rst_n``         clk      0                           none
``reg_rst_n``     reg_clk  0                           none
================  =======  ==========================  ==========================

Every output has a load of 5 fF. The resets and the crossings between the two
clocks keep the mode's ``set_max_delay -ignore_clock_latency`` of one core
clock period and have no hold check.

Modes and case values
=====================

=======  ====================================  =========================================
Mode     Case values                           Use
=======  ====================================  =========================================
func     ``scan_en`` 0                         normal operation, ``clk`` at 889 ps
shift    as the shift constraints set them;    scan shift, both clocks at 10 ns
         today ``scan_en`` 1
=======  ====================================  =========================================

The shift constraints are being changed to time ``scan_en`` as a data input
(4 ns max, 0 min against the mean arrival) with no case analysis. The boundary
SDC and the shift models follow once they are rebuilt, since both are written
from the mode's constraints. Until then the shift models carry no arc on
``scan_en``. We tried the scripts on this layout with the changed constraints
of commit a580ad4, its scan clocks set to this layout's chains. The boundary
SDC then times ``scan_en`` on both clocks, the shift models carry its arcs,
and ``check-handoff`` passed within the same 0.71 ps. Hold from ``scan_en``
missed by 16.9 ps at SS and 5.7 ps at FF on this layout, which was never
repaired for that path.

Timing models and margins
=========================

``make check-handoff`` times every port of each model, in a top that holds the
block as one instance, and of the routed netlist with its parasitics, under the
mode's boundary SDC at the model's corner. It fails where the model is more
than 1 ps optimistic or 10 ps pessimistic on any port, or where a port has a
path in one view only. Both views are timed by the router's timer. OpenSTA
itself leaves the registers behind a clock gate whose test enable is held at 1
unclocked, so in shift mode at FF it found no path at 76 port checks
(``reg_wdata`` and seven scan pairs) that the model and the router's timer both
time.

========  ======  ========  ==========================  ===================================
Mode      Corner  Compared  Worst optimism              Worst pessimism
========  ======  ========  ==========================  ===================================
func      SS      1,258     0.01 ps (``reg_rdata[7]``)  0.71 ps (``m_axis_tdata[40]`` setup)
func      FF      1,258     0.01 ps (``reg_addr[8]``)   0.53 ps (``m_axis_tdest[2]`` setup)
shift     SS      1,258     0.01 ps                     0.71 ps (``m_axis_tdata[40]`` setup)
shift     FF      1,258     0.01 ps                     0.53 ps (``m_axis_tdest[2]`` setup)
========  ======  ========  ==========================  ===================================

Three checks a mode and corner are listed and not compared: the setup of
``rst_n``, ``reg_rst_n`` and ``scan_in[10]``, whose worst paths end at a
``set_max_delay -ignore_clock_latency`` bound. A model folds the clock
insertion into its arcs and cannot ignore it, so it reads these bounds
optimistic by about the capture clock's insertion (228.8 ps on ``rst_n`` at
SS). The block's sign-off holds them, and the level above must not judge them
from the model. Timed in OpenSTA under the same constraints, the functional
models were at most 7.4 ps (SS) and 4.3 ps (FF) pessimistic, both on
``reg_wdata[2]`` setup.

Worst port slack of the routed netlist under the boundary SDC, without drivers,
derates and uncertainty (``make check-handoff``, commit 6ddffce):

=================  =====================  =====================  =====================  =====================
Ports              func SS setup / hold   func FF setup / hold   shift SS setup / hold  shift FF setup / hold
=================  =====================  =====================  =====================  =====================
deframer stream    233.2 / 89.1 ps        368.6 / 46.0 ps        9,344 / 89.1 ps        9,480 / 46.0 ps
DFE stream         163.7 / 96.1 ps        303.1 / 47.5 ps        9,275 / 96.1 ps        9,414 / 47.5 ps
register port      4,484 / 46.7 ps        4,716 / 25.4 ps        4,484 / 46.7 ps        4,716 / 25.4 ps
scan in and out    341.1 / 44.9 ps        436.3 / 37.0 ps        5,808 / 44.9 ps        5,903 / 37.0 ps
=================  =====================  =====================  =====================  =====================

The block's own sign-off, with the specification's drivers, derates and
uncertainty, inside paths included:

=========================  ==========================================  ==============================
Figure                     Value                                       Run
=========================  ==========================================  ==============================
setup, func                +38.7 ps at SS, +246.6 at TT, +302.9 at FF  runs/route_hold.rst, README
hold, func                 +17.3 / +17.4 / +9.7 ps at SS / TT / FF     runs/route_hold.rst
setup, shift               +4.41 ns at SS                              runs/route_hold.rst
port registers             within 7.3 ps of the mean arrival at SS     runs/route_hold.rst
                           (limit 44.5 ps)
=========================  ==========================================  ==============================

Memory-path margin
==================

The memory-path margin is given in runs/memory_margin.rst.

Supply
======

M8 and M9 carry the block's supply mesh. Its M9 straps are the block's only
supply pins: 14 for VDD and 14 for VSS, vertical, 1.6 um wide, from y 2.151 to
147.969 um, on a 21.6 um pitch with VSS at x 6.76 and VDD at x 9.36 first. The
LEF gives each strap as a pin shape and blocks M1 to M9 everywhere else, so the
level above connects its grid on M9 over those straps and routes nothing
across the block.

The specification gives the block the whole static drop limit of 3% on each
rail. With its supply taken at the M9 straps, the block uses 1.48% on VDD and
1.36% on VSS at the workload's activity (runs/route_hold.rst). Whatever the
level above drops on the way to the straps comes on top.

Scan
====

``scan_en`` is active high at every scan flop and at the test enable of all 33
clock gates, through buffers only. Every one of the 11,089 flops is on one of
16 chains, ``scan_in[i]`` to ``scan_out[i]``, each of one clock. In the final
layout chain 10 runs on ``reg_clk`` (359 flops) and the others on ``clk``
(715 to 718 flops). The scan flops have only an inverting output, so the
polarity of every flop and of each chain's output is given. Shift runs at
100 MHz on both clocks.

tx_ifft_scan.txt is written by flow/scan_description.tcl, which traces the
chains through the final database's connections from each ``scan_in`` through
buffers and inverters, so it follows any later re-stitch. It is plain text,
one record a line, ``#`` starting a comment:

==========================================================  ==========================================
Line                                                        Meaning
==========================================================  ==========================================
``design tx_ifft``, ``stage 10_final``                      the design and the layout stage traced
``chains 16 flops 11089``                                   number of chains and of scan flops
``enable scan_en active high flops 11089 clock_gates 33``   polarity of the scan enable, and the scan
                                                            flops and clock gates it reaches
``case shift scan_en 1``                                    a case value of the shift mode, from its
                                                            constraints (``case shift none`` without
                                                            one)
``chain 10 scan_in[10] scan_out[10] reg_clk 359 1``         chain, input and output port, clock,
                                                            length, and 1 where ``scan_out`` gives the
                                                            complement of the bit shifted in
``flop 10 0 NAME 0``                                        chain, position from ``scan_in`` (0
                                                            first), instance, and 1 where the flop
                                                            holds the complement of the bit shifted in
==========================================================  ==========================================

``make check-scan`` reads the same description for the stage whose netlist it
simulates (6_place in CI, the hand-off file for the final netlist in
``make signoff``). It traces the netlist, fails where the order, clock or
polarity differs from the description, and then shifts a pattern through every
chain. On the final netlist all 16 chains shifted with their lengths and
contents as described.

Weak points
===========

* The boundary SDC needs ``tx_ifft_corner`` set, and a reader that runs no
  Tcl (``if``, ``dict``, ``expr``) cannot take it.
* The models read the reset bounds and the ``scan_in[10]`` crossing bound
  optimistic by the clock insertion, as above.
* In the present constraints ``scan_in[10]``, the input of the ``reg_clk``
  chain, is budgeted on ``clk``: their trace from the port gives up after four
  buffers. Its path is bounded by the crossing's one-period ``set_max_delay``.
* The shift models have no ``scan_en`` arc until the shift constraints time
  ``scan_en`` as data.
* There is no typical-corner model. The boundary SDC carries the typical mean
  arrival for a level above that times TT with its own views.
* The abstract blocks M1 to M9 over the whole die, pins included. No level
  above has routed to the pins or joined the supply straps yet.
* Hold at FF passes sign-off by 9.7 ps on a ``reg_wdata`` path, the block's
  thinnest margin. A level above that times the block flat sees hold inside a
  block a few ps worse than the block does alone.
* Timing that involves the memories rests on their typical-only view, derated
  by 10% at every corner.
