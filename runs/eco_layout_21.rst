=========================================
Release 2.1 ECO: register map on spare gates
=========================================

Release 2.1 adds STATUS.COMMIT_READY and raises INFO.REVISION to 2 as a
metal-only ECO on release 2.0's routed layout. The frozen RTL and flow still
rebuild 2.0, and ``make eco-start`` checks the rebuilt final DEF against 2.0's
sha256 (00f805cecf8b7817...) before anything is patched. The function change
and its tests are in `eco_function_21 <eco_function_21.rst>`_. This record
covers the layout: the patch, its derivation, the route that keeps the old
wires, the masks, the DRC windows and the timing before and after. The runs
were made at commit 3e41268 and the scripts of the commits after it that
change no layout (the derivation targets and the window count).

The changed nets are green and the spare gates yellow in this view of the
register port, on the west edge of the core between the first memory and the
die edge (x 1 to 13 um, y 54 to 84 um):

.. image:: eco_layout_21.png

Working out the patch
=====================

The patched RTL was synthesized with the frozen script and three more covers
of joined inputs (tools/synth_eco.tcl, 60,716 cells in build/eco/synth; the
register names match 2.0's netlist). ``make eco-derive`` runs eco/derive.py,
which simulates both netlists on the same random register states and port
values, 16,384 of them, and lists the registers whose next state differs. To
reach the read-data terms often enough, ``reg_addr`` takes one of the register
addresses in three vectors of four, and the register port is held in a read
(state IDLE, ``reg_req`` 1, ``reg_we`` 0, out of reset). It then gives each
change as an AND of existing nets that covers it exactly::

  changed: u_reg_port.reg_rdata[3] (turns on in 87, off in 0 of 16384 states)
    on: \u_reg_port._0197_ & \u_reg_port._0144_ & \u_reg_port._0124_ & \u_reg_port._0191_
  changed: u_reg_port.reg_rdata[4] (turns on in 0, off in 1538 of 16384 states)
    off: ~\u_reg_port._0205_
  changed: u_reg_port.reg_rdata[5] (turns on in 1538, off in 0 of 16384 states)
    on: ~\u_reg_port._0205_

Only the three read-data bits change, and nothing else of the 12,702 registers
and outputs. From these terms we chose the gates by hand, in these steps:

1. Each read-data bit ends in an AND of OR terms (AND5 or AND4) and an
   inverter into its flop. A new term of bit 3 can be ORed in behind the AND5
   by an OAI22 with one input on the group's tie-low net:
   ``!((A1 | A2) & B1)`` is ``!AND5 | (!A1 & !A2)``.
2. The term of bit 3 under a read is IDLE, CORE_READY, the STATUS decode and
   !ENGINE_ENABLE. The read data of bits 0 and 1 (``._0191_`` and ``._0202_``,
   the D nets of their flops) give IDLE and CORE_READY at the STATUS decode,
   already qualified by the read. The full STATUS decode ``._0160_`` (the
   derivation's ``._0144_`` without the upper address bits) and the engine
   enable's QN ``._0124_`` give the rest. Two NAND2s feed the OAI22.
3. INFO's term in bit 4 is the B input of the OA21 ``._0911_``, on the INFO
   decode ``._0205_``. That input moves to a constant 1 from a spare inverter
   whose input stays on the tie-low net.
4. The same decode gives bit 5's new term, but ``._0205_`` is not qualified by
   the read, as the derivation's held read hides; the check below found bit 5
   set outside reads in a first version with a NAND2 on it. The term is
   therefore ``._0205_ | ._0189_`` (``._0189_``: no read this cycle), ANDed into
   input C of bit 5's AND4 through an OAI22 and an inverter. Bit 5's AND4
   output and its flop's D net stay as routed, because their wires reach M4: a
   version that moved the flop's D pin to a new gate had to remove a branch
   on M3, M4 and V3.
5. ``make check-eco-patch`` applies the gate list of eco/settings.tcl to 2.0's
   netlist in the script and holds every register and output to the
   resynthesized netlist, on three draws without the held read and one with
   it. Its self-test puts bit 5's read term on the constant 1 and fails with
   ``eco derive: FAIL the patched netlist differs from the resynthesized one in
   1 registers or outputs``. ``make eco-equiv`` then proves the routed netlist
   equal to the patched RTL (EQUIVALENT, exit 0), and sign-off's equiv and rtl
   checks do so again.

No gate takes one net on two inputs. Each OAI22 has one input on its group's
tie-low net, and the constant 1 is a spare inverter on that net.

Spare gates
===========

Six spare cells of the two groups beside the register port carry the patch.
No spare flop is used, and no cell is added, removed, moved or resized.
Places are the cells' origins; the distance is the largest Manhattan distance
to a pin that the gate drives or reads (from the patch stage's log).

====================  =======  ============  ==========  ========================================
Spare cell            Kind     Place (um)    Farthest    Function
====================  =======  ============  ==========  ========================================
spare_50_nand2x1_0    NAND2    (8.4, 80.2)   20.1 um     !(bit 0 read & bit 1 read)
spare_50_nand2x1_1    NAND2    (8.0, 80.2)   26.0 um     !(STATUS decode & !ENGINE_ENABLE)
spare_50_oai22x1_0    OAI22    (9.3, 79.7)    9.8 um     bit 3: !AND5 | COMMIT_READY term
spare_51_invx2_0      INV      (8.4, 79.9)   15.8 um     constant 1 for bit 4's OA21
spare_51_oai22x1_0    OAI22    (9.6, 80.2)   19.4 um     !(AND4 input C & (!INFO | no read))
spare_51_invx2_1      INV      (7.9, 79.9)   14.0 um     bit 5's AND4 input C
====================  =======  ============  ==========  ========================================

Release 1.2's spare gates lay 45 to 70 um from their loads. These lie 10 to
26 um from theirs, since 1.3 and 2.0 place two spare groups beside the
register port.

Route: the old wires stay
=========================

The patch stage (eco/patch.tcl) changes only connections and keeps every
wire. It lists, net by net, the pins gained and lost, with the M1 shapes of
every pin of a net that loses one. Then:

* eco/prune.py cuts from the patched DEF only the branch that served a lost
  pin. It follows the wire from the lost pin's via along wires and vias until
  a junction or a kept pin, cuts a wire that the branch leaves part-way back
  to the junction, and checks that the kept wires still join every kept pin.
* eco/route.tcl reads the cut-back DEF in a scratch session, turns every wire
  into a special wire of its net, and routes only the new connections on M2
  and M3: each new net whole, and each net that gains a pin only between the
  new pin and the net's pin nearest to it, with its kept wires in place.
* eco/splice.py adds the new wires to the cut-back DEF. The finish stage checks
  the spliced layout in the router (``ECO finish: 0 violations in the spliced
  layout``) and writes the final views.

==========================  ==========================================================
Net change                  Wires
==========================  ==========================================================
lost pins (5 nets)          spare_50_low: 7 V1 removed; spare_51_low: 1 M2 wire and
                            4 V1 removed; ``._0205_``: 1 M2, 1 M3, 1 V1, 1 V2 removed
                            (bit 4's OA21 branch); ``._0231_``: its M2 wire and V1
                            (old bit 3 inverter to the flop); ``._0245_``: its whole
                            route, 1 M2 and 1 M3 wire, 2 V1, 2 V2 and a patch
gained pins (8 nets)        a branch from the nearest pin, 7.0 to 20.7 um long
new nets (6)                routed whole
==========================  ==========================================================

The route session holds 78,080 nets and routes 14; its new wires total 154 um
(31 on M2, 122 on M3) with 111 vias. 17 nets are rerouted in all, which is
the patch's own count and the configuration's goal.

``make eco-masks`` counts the wire shapes that differ, layer by layer:

============  ========  =======  =====
Layer         Shapes    Removed  Added
============  ========  =======  =====
M2            264,320   5        57
M3            220,394   2        42
M4 to M7      199,806   0        0
V1            216,717   15       27
V2            273,776   3        84
V3 to V6      189,739   0        0
============  ========  =======  =====

Sign-off's frozen check holds V3 to M9 (12 layers) with every base layer, the
ports, pins, pin order, outline and clock tree, and passes (18 of 18 items).
The changed masks are M1 (a new or removed V1 via lands on M1), V1, M2, V2 and
M3: five, where release 1.2 changed nine (M1 to M5, V1 to V4) for 44 nets. No
wire above M3 changes.

DRC windows
===========

Sign-off's DRC checks 79 of the die's 392 windows in one draw, so the
changed shapes may fall outside it. ``checks/drc_windows.py`` finds each drawn
window from sign-off's clip of it (the die is cut into 28 by 14 windows of
9.72 by 9.874 um; a clip's vias lie within its window and 0.6 um) and lists
the windows that hold a changed shape. The same seed draws the same windows on
2.0's and 2.1's layouts (79 of 79 alike for the default draw). Each draw was
``signoff run signoff/tx_ifft_eco.toml --only drc -j N --seed S`` on the ECO's
layout, with its own ``--out``; every one of the 30 draws (the default and
seeds 2 to 30) passed, and together they drew 298 of the 392 windows.
Five windows hold changed shapes:

==========  ==================  =====================  ==============================
Window      Place (um)          Changed layers         Drawn and passed by
==========  ==================  =====================  ==============================
(0, 6)      x 0, y 59.25        M2, M3, V1, V2         seeds 3, 8, 10, 11, 13, 14, 16, 18, 20, 22, 24 to 26, 28, 29
(0, 7)      x 0, y 69.12        M2, M3, V1, V2         seeds 8, 9, 11, 13, 16 to 18, 21, 23, 25, 28 to 30
(0, 8)      x 0, y 78.99        M2, M3, V1, V2         default draw, seeds 5, 10, 11, 27
(1, 7)      x 9.72, y 69.12     M2, M3, V2             seed 3
(1, 8)      x 9.72, y 78.99     M2, M3, V1, V2         seed 30
==========  ==================  =====================  ==============================

The draws weight the windows by their standard cells: the windows over the
macro row (columns 1 to 15, rows 6 to 13) were drawn 0 to 4 times in the first
25 draws, those of the band below the memories 1 to 17 times. Window (1, 8)
lies mostly over the twiddle memory, and only the 30th draw took it; its
changed shapes, 24 wire pieces and vias of spare group 51's connections, lie
within 0.37 um of its west edge. Each draw took 13 to 30 minutes at two to
four threads. ``checks/drc_windows.py`` over the 30 run folders ends with::

  drc windows: 298 of 392 windows drawn and passed by the 30 runs together
  drc windows: 5 of 5 windows with changed shapes drawn

Timing before and after
=======================

Before routing, the patch stage reads the new paths on placement estimates
(``report_checks -through`` the spare outputs):

==============================  ==============  ===============
Path through the spares         Setup at SS     Hold at FF
==============================  ==============  ===============
to ``reg_rdata[3]``             +4,417.8 ps     +38.1 ps
to ``reg_rdata[5]``             +4,432.6 ps     +71.7 ps
==============================  ==============  ===============

On extracted wires (``make eco-report``, the flow's extraction) at 2.0's
layout and at the ECO's:

==============================  ======================  ======================
Endpoint or net                 Setup at SS (ps)        Hold at FF (ps)
                                2.0 / 2.1               2.0 / 2.1
==============================  ======================  ======================
``reg_rdata[0]``                4,485.3 / 4,456.0       44.8 / 55.6
``reg_rdata[1]``                4,515.0 / 4,490.1       32.8 / 44.5
``reg_rdata[3]``                4,429.8 / 4,390.7       51.7 / 43.9
``reg_rdata[4]``                4,441.5 / 4,441.1       62.9 / 63.0
``reg_rdata[5]``                4,459.1 / 4,407.3       57.2 / 58.5
through ``._0124_`` (enable)    9,697.1 / 9,574.3       19.7 / 32.0
through ``._0189_`` (no read)   4,483.9 / 4,476.0       32.8 / 38.8
block worst                     +26.3 / +26.3           +13.2 / +13.2
==============================  ======================  ======================

The clock arrivals are the same to 0.1 ps (``reg_clk`` at FF: mean 93.9 ps
before, 94.0 after, spread -4.8 to +2.3 ps in both; ``clk`` unchanged), as the
frozen clock tree requires. Sign-off's figures on the ECO's layout are in the
release notes.

What was not done or stays weak
===============================

* A net that gains a pin is routed from its nearest pin, not from the nearest
  point of its kept wire, so some branches are longer than they need to be
  (20.7 um on the engine enable's QN).
* The route session's own check reads 66 violations, all shorts and small
  areas between a net's kept wires, which are special in that session, and
  its pins that the session takes off it. The spliced layout checks clean in
  the router, and sign-off's DRC passes on every drawn window.
* The window count rests on the clips' extents, since sign-off writes no list
  of the windows it draws.
* The first synthesis of the patched copy stopped on three patterns of joined
  inputs that 2.0's script does not cover, after writing its netlist, and make
  took that netlist as built. The derivation and the working tree's first
  sign-off ran on it (the same function, with 7,266 joined gates not written
  again); the first record run on a clean checkout stopped there. The covers
  are in tools/synth_eco.tcl, a failed synthesis now leaves no netlist, and the
  derivation checks and the equivalence proof passed again on the complete
  netlist.
