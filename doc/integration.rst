=====================================================
Transmit IFFT and summation block: integration notes
=====================================================

``tx_ifft`` is handed over as a hard block of 272.16 x 138.24 um (release 2.0;
295.596 x 150.120 um up to release 1.3), routed flat on ASAP7 with six memories
inside. Its function, ports and registers are in the
specification and the interface description. These notes give the level that
places the block everything it needs in one place: the views and how they are
made, the pins, clocks, resets and modes, the boundary constraints, the supply,
the margins and the scan chains.

Release 2.0 changes the outline, the pins' places and the supply pins; its
section near the end gives them, and it replaces the earlier figures where they
differ. Release 2.1 is a metal-only change of 2.0 with the same outline, pins
and pin order; its section gives what differs for the level above. Release
2.1.1 repairs two faults of 2.1 and is laid out anew with the same outline,
pins and pin order; its section at the end gives what differs. The rest of these notes was written for releases 1.1 to 1.3. The views
of those releases were those of release 1.2: the respin layout of release 1.1, built
by ``make gds`` at commit 9cf120b, with the metal-only ECO of release 1.2 on
it (eco_layout), which changes what the register port reports. Release 1.2
is described in its own section below; everything else here holds for both
releases, and the figures in the other sections come from 1.1's layout unless
they say otherwise. Release 1.1's layout was signed off at 9cf120b. Every figure names its run, whose record
is in runs/ under that name. Unless a row names another run, sign-off figures
come from route_respin. Figures of the hand-off views and of their checks come
from ``make handoff`` and ``make checks`` on the respin layout. Memory-path
figures come from memory_hold, flop counts from clock_gating and hold buffers
from route_respin.

Hand-off views
==============

``make handoff`` writes every view into build/handoff from the routed
database (build/layout/10_final). Release 1.2's views were written by the same
scripts from the ECO's routed database, by ``make handoff`` at commit c1c8f61.
Timing sessions load one mode and one corner each, because a session with both
corners loaded gave the fast model the slow corner's clock to output.

======================  ==============================================  ==================================
File                    Content                                         Made by
======================  ==============================================  ==================================
tx_ifft.gds             routed layout with the standard cells merged,   flow/gds.py (copy of the final GDS)
                        the memories as black boxes
tx_ifft.lef             abstract: outline, signal pins, the M9 supply   flow/handoff.tcl
                        straps as pins, M1 to M9 blocked elsewhere
tx_ifft.v               scan-inserted netlist without fill and taps     flow/handoff.tcl
tx_ifft.spef            routed parasitics                               copy of the final SPEF
tx_ifft_func_ss.sdc     boundary constraints, functional mode, SS       flow/boundary_sdc.py
tx_ifft_func_tt.sdc     boundary constraints, functional mode, TT       flow/boundary_sdc.py
tx_ifft_func_ff.sdc     boundary constraints, functional mode, FF       flow/boundary_sdc.py
tx_ifft_shift_ss.sdc    boundary constraints, scan shift mode, SS       flow/boundary_sdc.py
tx_ifft_shift_tt.sdc    boundary constraints, scan shift mode, TT       flow/boundary_sdc.py
tx_ifft_shift_ff.sdc    boundary constraints, scan shift mode, FF       flow/boundary_sdc.py
tx_ifft_ss.lib          timing model, functional mode, SS (0.63 V,      flow/handoff.tcl
                        100 C)
tx_ifft_ff.lib          timing model, functional mode, FF               flow/handoff.tcl
tx_ifft_shift_ss.lib    timing model, scan shift mode, SS               flow/handoff.tcl
tx_ifft_shift_ff.lib    timing model, scan shift mode, FF               flow/handoff.tcl
tx_ifft_scan.txt        scan chains, traced in the final database       flow/scan_description.tcl
pin_order.txt           every signal pin in order, with its edge,       flow/handoff_pin_order.py
                        layer and position as built
======================  ==============================================  ==================================

Each model is written from the boundary SDC of its mode and corner, and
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
M1 to M7 open away from the pins, M9 open along the supply pins' tracks and
nowhere else, and each pin's shape and label in the GDS. It passes on the
hand-off LEF of the respin layout (637 signal pins, 28 supply pins on M9). An
earlier abstract, whose obstructions were grown from the shapes, left parts of
M1 to M7 open, so the views block M1 to M8 over the whole die and M9 between
the supply tracks (Supply).

Clocks and resets
=================

=========  ==============  ===============  ============================================
Clock      Period (func)   Period (shift)   Mean arrival at the registers (SS / TT / FF)
=========  ==============  ===============  ============================================
clk        889 ps          10 ns            254.1 / 191.2 / 155.5 ps
reg_clk    10 ns           10 ns            146.8 / 110.5 / 89.8 ps
=========  ==============  ===============  ============================================

The two clocks are asynchronous. The mean arrival is the block's insertion
delay from the clock pin, midway between early and late, over the rising-edge
registers (memories and clock gates left out), with no driver on the clock
pin. At SS every register of ``clk`` lies within 10.9 ps of that mean and
every register of ``reg_clk`` within 2.9 ps (``make handoff`` on the respin
layout). Sign-off finds the registers on port paths within 9.9 ps of the mean
on ``clk`` and 3.4 ps on ``reg_clk`` in the functional mode at SS, and within
10.5 ps in any mode and corner, against a limit of 5% of the clock period, at
least 30 ps: 44.45 ps on ``clk``, 500 ps on ``reg_clk`` (route_respin). The models carry the insertion as clock tree path arcs, so
the level above sees it once it propagates its clocks, and it should balance
its own clock to it.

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
by corner (254.1 ps at SS and 155.5 ps at FF on ``clk``), and no single number
serves both: with SS figures the FF hold checks would be about 99 ps
optimistic. The block is therefore handed over with one boundary SDC per mode
and corner, six files in all:

=======  ======================  ======================  ======================
Mode     SS                      TT                      FF
=======  ======================  ======================  ======================
func     tx_ifft_func_ss.sdc     tx_ifft_func_tt.sdc     tx_ifft_func_ff.sdc
shift    tx_ifft_shift_ss.sdc    tx_ifft_shift_tt.sdc    tx_ifft_shift_ff.sdc
=======  ======================  ======================  ======================

Each file is plain SDC, so any SDC reader takes it as it stands. It contains
standard constraint commands only, with every number written out and every
object named by ``get_ports``, ``get_clocks`` or ``get_pins``. There is no
variable, expression, proc, control flow or ``source`` in it. A level above
reads the file of the corner it times, beside the model of the same mode and
corner. For example, tx_ifft_func_ss.sdc gives the deframer data::

  set_input_delay -clock clk -max 609.1 [get_ports {s_axis_tlast s_axis_tvalid s_axis_tdata[*]}]

This is the 355 ps budget plus the mean arrival of 254.1 ps, so the data may
arrive 609.1 ps after the clock edge at the ``clk`` pin. In
tx_ifft_func_ff.sdc the same line gives 510.5 ps. An output's minimum delay
moves the same way: the DFE stream's -45 ps becomes::

  set_output_delay -clock clk -min -299.1 [get_ports {m_axis_tlast m_axis_tvalid m_axis_tdata[*] m_axis_tdest[*]}]

Every file contains, in this order:

* the two clocks, propagated, so that the block's insertion is counted from
  the models' clock tree path arcs or from the routed clock tree;
* the mode's case values (``scan_en`` 0 in func, none in shift);
* the input and output delays of each interface, counted from the mean arrival
  at the file's corner, which its header gives;
* a load of 5 fF on every output;
* the resets' and the crossings' exceptions, each group under the comment
  that the mode's constraints give it.

The files are written by a script from the routed database and the mode's own
constraints, so they follow whatever the mode sets. The timer first writes the
mode's constraints as it holds them, with every number and object resolved. A
second session per corner reads only their clocks and case analysis and takes
the mean arrival. flow/boundary_sdc.py then keeps the clocks, case analysis,
port delays, loads and exceptions, writes each budget out at the corner's mean
and fails on any constraint that names an object inside the block. A minimum
delay is moved by the mean just as a maximum delay is, whatever its sign.
``make handoff`` holds every file to plain SDC before it becomes a view, and
``make check-boundary-sdc`` runs the same check on the six views (Checks,
section "Boundary SDC").

Three things are left out on purpose: the driving cells, the on-chip variation
and the clock uncertainty. A driver on the clock pin is counted into every arc
of a model, and a model written with the block's derates and uncertainty took
part of them into some arcs and not into others, up to 27.4 ps optimistic on
the hold record's layout (handoff_model). The level above applies its own
drivers, derates (5%, 10% on the memories' delays and checks) and uncertainty
(27 ps setup, 8 ps hold) to the block's arcs. The driver matters, because it
moves every register's arrival later, which is why the mean is taken without
it. How far the specification's BUFx4 on ``clk`` moves it was not
measured.

=====================  ==============  ==========================  ==========================
Ports                  Clock           Input delay (max / min)     Output delay (max / min)
=====================  ==============  ==========================  ==========================
deframer stream        clk             355 / 0 ps + mean           355 / -45 ps - mean
DFE stream             clk             400 / 0 ps + mean           400 / -45 ps - mean
register port          reg_clk         5,000 / 0 ps + mean         5,000 / -45 ps - mean
scan pairs 1 to 15     clk             40% of the period / 0       40% of the period /
                                       + mean                      -45 ps - mean
scan pair 0            reg_clk         4,000 / 0 ps + mean         4,000 / -45 ps - mean
``scan_en``, shift     clk and         4,000 / 0 ps + mean         none
                       reg_clk
``rst_n``              clk             0                           none
``reg_rst_n``          reg_clk         0                           none
=====================  ==============  ==========================  ==========================

Forty percent of the period is 355.6 ps on ``clk`` in the functional mode and
4 ns in shift. The minimum output delay of -45 ps is the specification's
(Clocks, resets and test): the block holds every output until 45 ps after its
mean clock arrival, which leaves a receiving register of the kit its hold time
(at most 30.1 ps) and the level above 15 ps of clock spread. A level above
whose receiving registers are clocked later than that, or ask more hold, must
add delay on its side. Every output has a load of 5 fF. The resets and the crossings
between the two clocks keep the mode's ``set_max_delay -ignore_clock_latency``
of one core clock period (889 ps in func, 10 ns in shift) and have no hold
check.

Modes and case values
=====================

=======  =====================================  =========================================
Mode     Case values                            Use
=======  =====================================  =========================================
func     ``scan_en`` 0                          normal operation, ``clk`` at 889 ps
shift    none, ``scan_en`` is timed as an       scan shift, both clocks at 10 ns
         input of both clocks
=======  =====================================  =========================================

The shift constraints time ``scan_en`` as an input of both ``clk`` and
``reg_clk``, 4 ns max and 0 min against the mean arrival, with no case
analysis. The functional constraints keep it at 0. The shift boundary SDCs
carry both input delays of ``scan_en`` and no case analysis. The shift models
carry a setup and a hold arc of ``scan_en`` against each clock, while the
functional models list it as a pin without arcs. The flow repairs the hold of
``scan_en`` under the shift constraints after each functional repair
(route_closure).

Timing models and margins
=========================

``make check-handoff`` times every port of each model, in a top that holds the
block as one instance, and of the routed netlist with its parasitics, under the
mode's boundary SDC at the model's corner. It fails where the model is more
than 1 ps optimistic or 10 ps pessimistic on any port, or where a port has a
path in one view only. Both views are timed by the router's timer, which
from release 1.3 on times each input of a gate on its own, as the models are
written (section "Release 1.3"). It passes in both modes at both corners
(``make checks`` on the respin layout):

========  ======  ========  =====================================  ===================================
Mode      Corner  Compared  Worst optimism                         Worst pessimism
========  ======  ========  =====================================  ===================================
func      SS      1,260     0.00 ps (``s_axis_tdata[173]`` hold)   1.02 ps (``m_axis_tdata[112]`` setup)
func      FF      1,260     0.01 ps (``s_axis_tdata[114]`` setup)  0.61 ps (``m_axis_tdata[234]`` setup)
shift     SS      1,261     0.01 ps (``s_axis_tdata[106]`` setup)  1.03 ps (``m_axis_tdata[112]`` setup)
shift     FF      1,261     0.01 ps (``s_axis_tdata[114]`` setup)  0.61 ps (``m_axis_tdata[234]`` setup)
========  ======  ========  =====================================  ===================================

Some checks are listed and not compared: the setup of ``rst_n`` and
``reg_rst_n`` in both modes, and in shift also that of ``scan_en``, whose worst
paths end at a ``set_max_delay -ignore_clock_latency`` bound. A model folds
the clock insertion into its arcs and cannot ignore it, so it reads these
bounds optimistic by about the capture clock's insertion:

===============  =========  =========  =========  =========
Check            func SS    func FF    shift SS   shift FF
===============  =========  =========  =========  =========
``rst_n``        252.6 ps   151.7 ps   252.6 ps   151.7 ps
``reg_rst_n``    142.3 ps   87.7 ps    142.3 ps   87.7 ps
``scan_en``      no path    no path    29.4 ps    25.6 ps
===============  =========  =========  =========  =========

The block's sign-off holds these bounds, and the level above must not judge
them from the model. The hold of the resets has no check, ``scan_en`` has no
path in the functional mode, and ``reg_addr[0]`` and ``reg_addr[1]``, which the
block ignores, reach no register. Each has no path in either view. The models
were timed in OpenSTA only by the integration top (output_hold).

Worst port slack of the routed netlist under the boundary SDC, without drivers,
derates and uncertainty (``make check-handoff`` on the respin layout):

=================  =====================  =====================  =====================  =====================
Ports              func SS setup / hold   func FF setup / hold   shift SS setup / hold  shift FF setup / hold
=================  =====================  =====================  =====================  =====================
deframer stream    128.7 / 84.3 ps        326.7 / 45.6 ps        9,240 / 84.3 ps        9,438 / 45.6 ps
DFE stream         106.8 / 109.2 ps       272.1 / 55.5 ps        9,218 / 109.2 ps       9,383 / 55.5 ps
register port      4,416 / 65.5 ps        4,690 / 35.4 ps        4,416 / 65.5 ps        4,690 / 35.4 ps
scan in and out    258.6 / 72.3 ps        386.7 / 36.8 ps        5,725 / 72.3 ps        5,853 / 36.8 ps
``scan_en``        no path                no path                4,001 / 62.2 ps        4,801 / 36.3 ps
=================  =====================  =====================  =====================  =====================

The setup figures of ``scan_en`` are those of its crossing bound. The resets
are left out, as above.

The block's own sign-off, with the specification's drivers, derates and
uncertainty, inside paths included:

=========================  ==========================================  ==============================
Figure                     Value                                       Run
=========================  ==========================================  ==============================
setup, func                +27.4 ps at SS, +178.0 at TT, +237.7 at FF  route_respin
hold, func                 +30.4 / +21.4 / +13.4 ps at SS / TT / FF    route_respin
setup, shift               +3.873 ns at SS                             route_respin
hold, shift                +30.4 / +21.4 / +13.4 ps at SS / TT / FF    route_respin
port registers             within 10.5 ps of the mean arrival on       route_respin
                           ``clk`` at SS (limit 44.45 ps)
static IR drop             1.30%                                       route_respin
power at the workload      63.2 mW, 39.3 mW of it in the SRAMs (an     route_respin
                           estimate, from their typical-only view)
=========================  ==========================================  ==============================

The worst hold at FF is a scan link of the summation queue, from
``g_queue[3].entry[208]`` to ``entry[221]`` (route_respin). The flow left 5,289
hold buffers after global route, and the ECO stage found nothing to fix
(route_respin).

Memory-path margin
==================

The six SRAMs have a typical Liberty view only, so every figure of a path
through them is an estimate. The constraints derate the macros by 10% at every
corner, on their delays and on their setup and hold checks. The flow also
repairs the hold into the memories once more with their checks at 1.5 times
the typical view. ``make report-memory-paths`` on the respin layout scales
the macros' typical delays and checks until a memory path fails
(memory_hold):

==================================================  ===================================================
Sweep                                               Result
==================================================  ===================================================
setup at SS, clock to output and checks scaled up   meet up to 2.58 times the typical view, against
                                                    1.52 that the cells imply (1.449 x 1.05)
hold at FF, clock to output and checks scaled down  reads meet down to 0.126 times, against
                                                    0.70 that the cells imply (0.735 x 0.95)
hold at FF, hold checks alone scaled up             writes meet while the macros ask up to 1.83 times
                                                    their typical 50 ps of hold (92 ps)
==================================================  ===================================================

The thinnest memory input at FF is bank 0's ``addr_in[6]``, with +34.6 ps in
sign-off's extraction (route_respin). The memory path that limits a slower SS
view is now bank 2's write, whose hold buffers took it from +138.5 to +74.0 ps
of setup at SS.

Supply
======

M8 and M9 carry the block's supply mesh. Its M9 straps are the block's only
supply pins, and the level above joins the block on M9 alone, with straps of
its own on the same tracks:

==================  ===========================================================
Item                As handed over (block coordinates)
==================  ===========================================================
Pins                14 ``VDD`` and 14 ``VSS`` shapes on M9, vertical, 1.6 um
                    wide, from y 2.151 to 147.969 um
Tracks              pitch 21.6 um, ``VSS`` at x 6.76 um and ``VDD`` at
                    x 9.36 um first, 1.0 um apart, the last pair at x 287.56
                    and 290.16 um
Obstructions        M1 to M8 over the whole die, M9 in the 15 columns between
                    the tracks, each column 1.0 um clear of a track
==================  ===========================================================

Each pin's track is open from the south edge to the north edge. The level above
runs an M9 strap of the pin's width along the track, across the block's edge
and over the whole pin, and joins it to its own M8 straps with V8 vias outside
the outline. The 1.0 um clearance is M9's spacing for wide metal in the
technology LEF. The router takes a strap that touches an obstruction for a
short. The block's own M8 straps lie under the M9 pins and are not pins, so the
level above must place nothing on M8, V8 or off the tracks on M9 over the
block. Every one of the 28 pin shapes must be covered. ``check_power_grid``
counts a pin as joined once any one of its shapes is, so it does not show a
strap that misses a track.

``make check-lef`` holds the abstract to this. It fails where a supply pin
lies under an obstruction of its own layer, or where M8 or M9 is open beyond
1 um of a pin's track. Its self-test gives it the abstract with M9 blocked
over the whole die again, as the 1.0 release had it, and it fails with
``28 supply pin shapes on M9 lie under an obstruction of their layer``.

The specification's static drop limit is 3% of the supply on each rail. The
drops of the block and of the level above add, so the limit is shared:

=====================================  ==========  ==============
Part                                   Drop        Run
=====================================  ==========  ==============
The block, fed at its M9 pins          1.30%       route_respin
The level above, its supply to the     at most     (the rest)
block's M9 pins                        1.70%
=====================================  ==========  ==============

The block's figure is sign-off's, at the workload's activity. The sign-off
configuration sets no sources of its own, so sign-off feeds each supply net
over its block pins on their highest layer, which are the 28 M9 straps. The
split between ``VDD`` and ``VSS`` was not recorded for this layout. The sum
holds where the level above keeps the 28 pins close to one voltage. Fed from
one side only, the pins would differ, and the block's own drop would exceed its
1.30%.

The scratch integration top (``make integration``, commit cf45024) builds such
a grid. Its core grid repeats the block's own straps, with the M9 offset read
from the abstract's pins so that every M9 strap lies on a pin's track:

======  =============================  ========  ==============================
Layer   Width, spacing, pitch (um)     Offset    Shapes per net
======  =============================  ========  ==============================
M1, M2  0.018 rails along every row    rows      608 each
M5      0.12, 0.072, 5.4               2.7       115
M6      0.288, 0.096, 10.8             2.7       31
M7      0.544, 0.16, 21.6              5.4       30
M8      1.6, 1.0, 21.6                 5.4       16
M9      1.6, 1.0, 21.6                 20.52     44 (14 over the block's pins)
======  =============================  ========  ==============================

Offsets count from the top's core edge (2.16 um inside its die), and the
block's origin sits at (15.12, 15.12) um, so the first ``VSS`` strap lies at
x 21.88 um, on the block's first pin. pdngen stops every strap at the block's
halo, on the pins' own net and layer too, and reports the block cut off from
the grid (``PDN-0259``). The layout script therefore carries each of the 28 M9
straps across the block with one box of its width from its end south of the
block (y 14.08 um) to its start north of it (y 166.28 um). Each net has 46
M8-M9 via arrays, 45 M7-M8 and 75 M6-M7. The top's signals route with
0 violations. ``make integration`` then reads the routed DEF back and fails
unless both nets pass ``check_power_grid`` and every supply pin shape of
``u_block`` lies under one strap of the top:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Supply pins: u_block VDD 14 of 14 shapes under a strap of the top
   Supply pins: u_block VSS 14 of 14 shapes under a strap of the top
   SUPPLY PASS: VDD and VSS connected, every supply pin of u_block under a strap of the top

The GDS merge also finds metal of the block and a strap of the top on each of
the 28 shapes. Its second picture (build/integration/integration_top_supply.png)
shows the block's south-west corner on M7 to M9: the top's M8 straps run below
the block, its M9 straps rise from them through V8 vias, cross the block's edge
and continue as the block's pins, over the block's own M8 straps. The
self-test of the supply check moves one ``VDD`` pin shape 5 um off its strap,
and the check fails with ``1 of 14 pin shapes of u_block under no strap``.
The top's own drop was not analysed, since the scratch top has no supply
sources or pads.

Scan
====

``scan_en`` is active high at every scan flop and at the test enable of all 33
clock gates, through buffers only. Every one of the 11,089 scan flops is on one
of 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each of one clock. Chain 0
runs on ``reg_clk`` (359 flops) and chains 1 to 15 on ``clk`` (687 to 743
flops). The settings fix these clocks, and the constraints stop on a scan port
that reaches a flop of the other clock (route_closure). The 25 spare flops on
``clk`` (clock_gating) are on no chain. The scan flops have only an inverting
output, so the polarity of every flop and of each chain's output is given.
Shift runs at 100 MHz on both clocks.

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
``case shift none``                                         the case values of the shift mode, from
                                                            its constraints (none today, otherwise
                                                            ``case shift PORT VALUE``)
``chain 0 scan_in[0] scan_out[0] reg_clk 359 1``            chain, input and output port, clock,
                                                            length, and 1 where ``scan_out`` gives the
                                                            complement of the bit shifted in
``flop 0 0 NAME 0``                                         chain, position from ``scan_in`` (0
                                                            first), instance, and 1 where the flop
                                                            holds the complement of the bit shifted in
==========================================================  ==========================================

``make check-scan`` reads the same description for the stage whose netlist it
simulates (6_place in CI, the hand-off file for the final netlist in
``make signoff``). It traces the netlist, fails where the order, clock or
polarity differs from the description, and then shifts a pattern through every
chain. On the respin layout's final netlist all 16 chains shifted with their
lengths and contents as described (783 shift cycles).

Integration top
===============

A scratch integration top reads only these views (``make integration``). It
places the block from the abstract, registers every port outside it, builds
its supply grid onto the block's M9 pins and its clock trees against the
models' insertion, routes with no violation, times both modes at SS and FF
against the boundary SDCs and merges the block's GDS. On the respin's views
it ends in ``INTEGRATION PASS``: every budget outside the block is met, the
least on an output by 14.6 ps (register port, SS) and on an input by 8.1 ps
(deframer stream, FF), and in the top's context the models agree with the
routed block within 0.31 ps optimistic and 9.16 ps pessimistic on every
compared pin (output_hold). Its supply grid is described above (supply_grid).
The first runs, on release 1.0's views, are recorded in integration_top.

Weak points
===========

The block:

* The thinnest hold at FF is +13.4 ps, on a scan link of the summation queue.
  The memory inputs hold by +34.6 ps or more, with the macros' checks at their
  typical 50 ps plus 10%, and up to 1.83 times typical (memory_hold). That
  aim rests on an estimate, since the kit has no real FF view of the macros.
* Timing and power that involve the memories rest on their typical-only view,
  derated by 10% at every corner on delays and checks, and are estimates.
* The flow repairs timing at the slow and fast corners only. The typical
  corner is judged by sign-off and not repaired. At TT the worst setup path is
  the DFE output ``m_axis_tdest[2]`` (+178.0 ps), which the hold buffers of
  the -45 ps minimum output delay lengthen.
* Clock skew is 15.4 ps at SS and 17.5 ps at FF. The transpose's gated
  registers are the latest sinks, and the tree builder's balance of gated
  branches was not changed (clock_skew).
* The global route has little margin. A hold aim of 12 ps on the scan links
  overflowed one gcell edge (hold_classes), and three of four macro row trials
  that used the strip beside the symbol buffer overflowed too
  (floorplan_strip), which found no better row.
* The register port's nearest free spare buffers lie 80 to 100 um away.
* Group tracking loses more than one window after two losses in a row, as the
  specification states.

The views:

* The models cannot follow the ``set_max_delay -ignore_clock_latency`` bounds
  that end the worst setup paths of the resets and, in shift, of ``scan_en``.
  They read them optimistic by about the capture clock's insertion, as above.
* The abstract blocks M1 to M8 over the whole die, pins included, so only
  signal pins on the edge are reachable. M9 is open along the supply pins'
  tracks alone.
* The -45 ps minimum output delay assumes a receiving register of the kit in
  LVT or SLVT and at most 15 ps of clock spread at the level above. An RVT
  register asks up to 41.1 ps of hold at SS.
* There is no typical-corner model. The TT boundary SDCs serve a level above
  that times TT with its own views. The project checks them as plain SDC and
  against the other corners' files, but times nothing with them.
* The scratch integration top has no supply sources or pads, so its own drop
  was not analysed, and DRC and LVS of the merged GDS were not run.

Release 1.2
===========

Release 1.2 changes three register fields (INFO.REVISION, STATUS.ERROR and
counters that stop at 0xFFFF) on spare gates of 1.1's layout. For the level
above:

* The abstract (tx_ifft.lef), the pin-order file and the scan description are
  byte for byte release 1.1's, so the floorplan, pins, supply and scan
  stitching at the top do not change.
* The netlist, SPEF, GDS, timing models and boundary SDCs are new. The models'
  arcs of the register port's inputs change, since new gates sit on paths
  from ``reg_req``, ``reg_we`` and ``reg_addr`` to the read-data registers,
  and the boundary SDCs follow a 0.2 to 0.4 ps shift of ``reg_clk``'s mean
  arrival at the registers.
* ``make check-handoff`` passes on the 1.2 views in both modes at SS and FF,
  and ``make integration`` on them ends in INTEGRATION PASS (release run of c1c8f61: least budget +14.4 ps on an
  output and +8.1 ps on an input, models within 0.30 ps optimistic and 9.15 ps
  pessimistic, all 28 supply pins joined).

The router's timer, which writes the models, reads the register port's input
paths about 9.1 ps slower than the open timer of the integration top, so the
models there are 9.15 ps pessimistic against the routed block, inside the
10 ps that the integration check allows. A level above that times the block
flat with the open timer sees those paths that much faster.

Release 1.3
===========

Release 1.3 is the 1.25 GHz speed grade: ``clk`` at 800 ps, the same function,
ports, outline, pins and pin order as 1.2. For the level above:

* The abstract LEF and the pin-order file equal release 1.2's by checksum
  (release run of 40d3444), so the slot, pins and supply connections do not
  change. The netlist, SPEF, GDS, scan description, models and boundary SDCs
  are new with the new layout.
* Port budgets keep their time from 1.2: deframer 355 ps, DFE 400 ps, register
  port 5 ns, and the scan pairs on ``clk`` 355.6 ps in the functional mode;
  minimum output delay -45 ps; the level above clocks ``clk`` at 800 ps.
* Static drop: the block keeps 1.30% of the 3% per rail (1.02% in sign-off,
  1.028% with the macros' power scaled to 800 ps), and the level above keeps
  1.70%.
* The timing models are written, and ``make check-handoff`` times both its
  views, with each input of a gate timed on its own, as the sign-off timer and
  OpenSTA time it. With the router's default, which times inputs that share a
  net as switching together, the first release check at 101bd03 wrote models
  that the integration top read up to 11.24 ps pessimistic on deframer input
  hold checks, over the bound of 10 ps. By the router's reading the block's
  port slack is smaller than the models say, by up to:

  ===================  ================  ================
  Ports                SS hold / setup   FF hold / setup
  ===================  ================  ================
  deframer stream      11.55 / 8.11 ps   6.56 / 2.45 ps
  DFE stream           9.06 / 0.11 ps    3.37 / 0.07 ps
  register port        5.93 / 8.76 ps    2.42 / 4.76 ps
  scan                 0.11 / 0.10 ps    0.06 / 0.08 ps
  ===================  ================  ================

  (functional mode, the port slack by the router's timer with its default
  against OpenSTA on the same netlist, parasitics and boundary SDC, from the
  first release check at 101bd03). The block's own hold repair counts the
  effect inside the block. A level above whose timer does not count it
  should keep that margin at these ports; the integration top's least hold
  slack at the deframer inputs is +35.3 ps at FF with its derates and
  uncertainty.
* ``make check-handoff`` passes on the 1.3 views in both modes at SS and FF.
  ``make integration`` with the top's clock at 800 ps places and routes the
  top, joins 28 of 28 supply pin shapes and gives INTEGRATION PASS (release
  run of 40d3444): every budget outside the block is met (least +4.5 ps on a
  deframer input at FF), and the models are within 0.41 ps optimistic and
  0.97 ps pessimistic of the routed block on every compared check; the
  register port's inputs read 0.23 ps pessimistic (8.90 ps at 101bd03, 9.15
  ps in 1.2).

Release 2.0
===========

Release 2.0 is release 1.3's function, ports, clocks, modes and pin order in
the level above's smaller slot, laid out anew (commit 6b8e3e1). Its views
replace 1.3's in every file; the boundary budgets keep their time. For the
level above:

* The die is 272.16 x 138.24 um (37,623 um\ :sup:`2`), origin 0 0, a whole number
  of ``asap7sc7p5t`` sites (5,040 of 0.054 um across, 512 rows of 0.270 um).
  It fits the slot of 37,700 um\ :sup:`2` at 2:1 with the long edge south.
* The signal pins keep 1.3's order, edges, layers and fractions of each edge,
  so they stand closer together on the shorter south edge:

  ==========================  ======  =====  ======  ===============================  ==========
  Group                       Edge    Layer  Pins    Span (pin centres, um)           Pitch (um)
  ==========================  ======  =====  ======  ===============================  ==========
  deframer stream             south   M5     259     x 29.148 to 141.228              0.434
  DFE stream                  south   M5     262     x 152.364 to 264.444             0.429
  clocks, resets, register    west    M4     116     y 6.348 to 46.188                0.346
  port, scan
  ==========================  ======  =====  ======  ===============================  ==========

  pin_order.txt in the hand-off gives every pin's place.
* The supply pins follow the narrower core: 13 ``VDD`` and 13 ``VSS`` shapes on
  M9 (28 in 1.3), vertical, 1.6 um wide, from y 2.151 to 136.089 um, at a
  pitch of 21.6 um with ``VSS`` at x 6.76 um and ``VDD`` at x 9.36 um first and
  the last pair at x 265.96 and 268.56 um (left edges). M9 is open along the
  tracks and blocked in the 14 columns between them, M1 to M8 blocked over
  the whole die, as in 1.3. ``make check-lef`` and the integration top's
  supply check take the number of shapes from the abstract.
* Static drop: the block keeps its 1.30% of the 3% per rail, and the level
  above keeps 1.70%, now to 13 pins a net. Sign-off reads 1.105% on ``VDD``
  (7.73 mV) and 0.934% on ``VSS``; with the macros' power scaled to 800 ps the
  own check reads 1.129% and 0.951%. The worst ``VDD`` node lies at the top of
  the channel between banks 0 and 1 (69.5, 135.8 um). The block draws
  67.7 mW at the workload (1.3: 68.1 mW), so each pin carries about 7% more
  current than 1.3's 14, and the level above's drop to the pins must be held
  to its 1.70% with that.
* Port budgets keep their time from 1.3: deframer 355 ps, DFE 400 ps,
  register port 5 ns, the scan pairs on ``clk`` 355.6 ps in the functional
  mode; minimum output delay -45 ps; ``clk`` at 800 ps.
* The block's netlist holds no gate with two inputs on one net, so the
  router's two readings of the deframer inputs now agree within 1 ps (up to
  11.55 ps apart in 1.3). 82 port hold checks still read 1 to 8.36 ps apart,
  where one gate takes a register's output and its inverse; ``make
  check-port-readings`` lists them with their cause. By the router's reading
  the block's port slack is smaller than the models say, by up to:

  ===================  ================  ================
  Ports                SS hold           FF hold
  ===================  ================  ================
  deframer stream      under 1 ps        under 1 ps
  DFE stream           8.36 ps           3.72 ps
  ``s_axis_tready``    5.23 ps           2.51 ps
  register port        4.78 ps           2.29 ps
  ===================  ================  ================

  Setup reads within 1 ps on every port. A level above whose timer counts
  such inputs as switching together should keep that margin at these ports.
* ``make check-handoff`` passes on the 2.0 views in both modes at SS and FF.
  ``make integration``, with the integration top drawn for the new block and
  its clock at 800 ps, places and routes the top, joins 26 of 26 supply pin
  shapes (13 of 13 a net) and gives INTEGRATION PASS (release run of
  6b8e3e1): every budget outside the block is met in both modes at SS and FF,
  the least +7.8 ps on a scan input at FF (deframer inputs +9.0 ps; 1.3's least
  was +4.5 ps on a deframer input), and the models are within 0.31 ps
  optimistic (bound 1 ps) and 0.68 ps pessimistic (bound 10 ps) of the
  routed block on every compared check; the register port's inputs read
  0.42 ps pessimistic at SS.

Release 2.1
===========

Release 2.1 changes what the register port reports (STATUS.COMMIT_READY,
INFO.REVISION 2) by a metal-only ECO on 2.0's routed layout. ``make handoff``
at the 2.1 commit writes the views into build/eco/handoff from the ECO's
database (build/eco/layout/10_final); 2.0's views stay reachable with ``make
handoff-base``. For the level above:

* The abstract LEF (sha256 f28818f0...), the pin-order file (752d7217...) and
  the scan description (bf44e0cc...) are byte-equal to 2.0's, so a level above
  that has placed and joined 2.0 keeps its floorplan, pin access, supply grid
  and scan stitching. The netlist, parasitics, timing models, boundary SDCs and
  GDS are new, since six spare gates are connected and 17 nets rerouted on M2
  and M3; the release notes give their checksums.
* The boundary SDCs' budgets and the minimum output delay are 2.0's. The
  block's clock tree is unchanged, so the mean clock arrival that the budgets
  count from is the same to 0.1 ps.
* The register port's worst paths are up to 35 ps longer at SS (``reg_addr[5]``
  setup 4,528.9 to 4,493.6 ps of slack by the router's reading), far inside
  the 5 ns budget, and its hold checks are unchanged or longer.
* 85 port hold checks read 1 to 8.36 ps apart between the router's two
  readings (82 on 2.0); the three new ones are register port address hold
  checks at gates that take a decode and its inverse (gate-inverse), the
  largest 4.78 ps at SS. ``make check-port-readings`` passes them by their
  listed cause.
* ``make check-handoff`` passes on the 2.1 views in both modes at SS and FF.
  ``make integration`` on them gives INTEGRATION PASS in both modes at SS and
  FF (release run of 98da44e; the working tree's run on the same views gave
  the same reports): 26 of 26 supply pin shapes joined, the least budget left
  +7.8 ps on a scan input at FF, and the models within 0.32 ps optimistic
  (bound 1 ps) and 0.68 ps pessimistic (bound 10 ps) of the routed block.

Release 2.1.1
=============

Release 2.1.1 repairs two faults of 2.1 (a disable that hung with the
deframer stopped inside a packet, and the pass assertions after a short core
reset) and is laid out anew in 2.0's outline with 2.0's scripts. ``make
handoff`` writes the views into build/handoff. For the level above:

* The abstract LEF (sha256 f28818f0...) and the pin-order file (752d7217...)
  are byte-equal to 2.1's and 2.0's, so a level above that has placed and
  joined 2.1 keeps its floorplan, pin access and supply grid.
* The scan description is new, since the chains are stitched by location on
  the new placement: 16 chains on the same scan ports, traced in 887 shift
  cycles by the own scan check. A level above that stitches the chains must
  read it again.
* The netlist, parasitics, timing models, boundary SDCs and GDS are new; the
  release notes give their checksums. The boundary SDCs' budgets and the
  minimum output delay are 2.0's, counted from the new tree's mean clock
  arrival (229.4 ps at SS, 146.2 ps at FF on ``clk``).
* A disable now completes with the deframer stopped anywhere; the level above
  sees no change at the ports otherwise. The bench runs with the block's
  assertions on through core resets of 4 cycles and more.
* 102 port hold checks read 1 to 8.62 ps apart between the router's two
  readings, each of a listed cause; ``make check-port-readings`` passes them.
* ``make check-handoff`` passes on the 2.1.1 views in both modes at SS and FF.
  ``make integration`` on them gives INTEGRATION PASS in both modes at SS and
  FF (release run of 32750af): 26 of 26 supply pin shapes joined, the least
  budget left +7.7 ps on a scan input at FF (deframer inputs +10.4 ps), and
  the models within 0.30 ps optimistic (bound 1 ps) and 0.71 ps pessimistic
  (bound 10 ps) of the routed block.
