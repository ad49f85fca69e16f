========================================
ECO for 1.2: register map on spare gates
========================================

Release 1.2 changes what the register port reports (STATUS.ERROR,
INFO.REVISION, error counters that stop at 0xFFFF) as a metal-only ECO on
release 1.1's routed layout. The frozen RTL and flow still rebuild 1.1, and
``make eco-layout`` checks the rebuilt final DEF against 1.1's sha256
(2d52ab85fa071196...) before anything is patched. The function change itself
and its tests are recorded in `eco_function <eco_function.rst>`_.

The changed nets are green and the spare groups yellow in this view of the
west end of the core, below the first three memories:

.. image:: eco_layout.png

Working out the patch
=====================

The patched RTL was synthesized with the frozen script (58,189 cells; the
register names match 1.1's netlist). No tool computes a functional patch, so
we traced the fan-in cones of the changed registers in 1.1's netlist and
looked for nets that already carry the terms we need. The checks were run with
throw-away scripts that are not part of the repository: a bit-parallel
simulation of the netlist's gates over every value of the cone's inputs. The
result is proved by equivalence, not by those scripts.

* The counters' incrementers already hold the all-ones test of bits 0 to 14,
  as an OR chain of the inverted flop outputs (``u_core_sync._0210_`` and
  ``._0163_``). With the inverted bit 15 this gives "not full" in one gate.
* Every use of the descriptor error in its counter lies behind one inverter
  (``net331``), so gating that net with "not full" saturates the counter. An
  exhaustive simulation of the patched counter (16 state bits, the error and
  the reset) matched the new next state at every point.
* The length counter takes the error on two routes: behind an inverter
  (``net327``) and, as its hold term, straight from the long net of the
  ingress flop (``net3776``, on M5 to M7). Gating ``net327`` alone left 15
  bits wrong at the full count. The hold term is therefore rebuilt from the
  local inverted hold (``._0122_``), "full" and a local reset net (``net5137``,
  the core reset as the counter's own gates see it), which leaves
  ``net3776`` alone. A first attempt that gated only the hold terms of both
  counters left bits 7 and 9 (descriptor) and 11 (length) wrong, since those
  bits' AO332 gates take the error directly.
* STATUS bit 2 reuses the read decode (``u_reg_port._0161_``, no read this
  cycle or in reset), the upper-address test (``._0184_``) and the low-nibble
  decode of word 2 (``._0188_``); the four ERRORS flops give the OR.
* INFO bit 4 needs word 0, which no net decodes alone (bit 2's LANES value is
  folded into larger gates). The one net that decodes the low nibble
  (``._0181_``) runs on M6, so we built the term from the inverted address
  bits on M2/M3 instead, which holds M6 at the cost of two more gates.
* Each read-data bit ends in an AND5 of OR-AND terms and one more gate
  (a NAND2 for bit 2, an inverter for bit 4). The new term is ANDed into the
  AND5 input whose paths have the most slack (``._0228_`` with 199 ps more
  than the bit's worst, ``._0243_`` with 170 ps more), so that it lengthens
  no port's worst path.

The first routed version put the two read-data terms behind each flop's last
gate instead (an inverter and an AOI22 after bit 2's NAND2, an OAI22 in place
of bit 4's inverter, and a spare buffer on ``reg_addr[5]`` for hold). It
passed the block's sign-off in every layout and timing group, and the
hand-off models matched the routed netlist within 1.02 ps. The integration
top then failed: on five register-port inputs (``reg_req``, ``reg_we``,
``reg_addr[2]``, ``[3]``, ``[5]``) it read the time inside the block 12.6 ps
more pessimistic than the routed block, against a bound of 10 ps. The worst
paths of those inputs had become 47 ps longer, through the new gates, and the
router's timer, which writes the models, times such paths slower than the
open timer that the integration top uses: 9.07 ps on ``reg_addr[3]`` in 1.1,
12.64 ps after the first ECO, measured on the routed netlist alone at zero
slews. With the terms at the AND5 inputs that difference is 9.06 to 9.11 ps
again on every register-port input, and no buffer is needed for hold.

Spare gates
===========

Nineteen spare cells in three groups carry the patch. No spare flop is used,
and no cell is added, removed, moved or resized. Places are the cells'
origins; the distance is the largest Manhattan distance to a pin that the
gate drives or reads (from the patch stage's log).

=========================  ====================  ============  ==========
Spare cell                 Output net            At (um)       Farthest
=========================  ====================  ============  ==========
spare_40_aoi22x1_0         descriptor step_n     (19.5, 48.6)  68.8 um
spare_40_invx2_0           descriptor step       (17.0, 48.6)  68.4 um
spare_40_oai22x1_0         length step_n         (20.1, 48.6)  67.7 um
spare_40_invx2_1           length step           (17.2, 48.6)  62.0 um
spare_40_nor2x1_0          length full           (19.4, 48.9)  66.7 um
spare_40_nand2x1_0         length stop_n         (18.3, 48.9)  12.4 um
spare_40_nand2x1_1         length hold           (17.4, 48.9)  60.9 um
spare_30_nand2x1_0         errors 0 or 1         (18.4, 38.3)  49.8 um
spare_30_nand2x1_1         errors 2 or 3         (19.1, 38.1)  44.9 um
spare_30_nor2x1_0          word is STATUS        (18.7, 38.1)  47.1 um
spare_30_oai22x1_0         status error_n        (19.9, 38.1)  1.8 um
spare_30_aoi22x1_0         status gate_n         (19.4, 38.1)  41.4 um
spare_30_invx2_0           status gate           (18.0, 38.1)  30.9 um
spare_20_nand2x1_0         address 0 or 2        (18.3, 28.1)  45.3 um
spare_20_nor2x1_0          upper word, not 1     (18.7, 28.1)  57.1 um
spare_20_nor2x1_1          read, bits 0, 2 low   (19.5, 28.1)  51.5 um
spare_20_nand2x1_1         not an INFO read      (19.0, 28.1)  0.9 um
spare_20_oai22x1_0         info gate_n           (19.9, 28.1)  46.8 um
spare_20_invx2_0           info gate             (18.3, 28.4)  42.7 um
=========================  ====================  ============  ==========

By kind: 6 NAND2, 4 NOR2, 4 inverters, 3 OAI22, 2 AOI22; no buffer, XOR or
flop. Left unused: in group 40 a NOR2, the XOR and the buffers; in group 30
a NOR2, an inverter, the XOR and the buffers; in group 20 an inverter, the
AOI22, the XOR and the buffers.

The counters sit at the west edge (x 2 to 6 um, y 87 to 103 um) and the
register port beside them (x 6 to 10 um, y 52 to 108 um). The spare grid lies
below the memory row, so the nearest groups (40, 30 and 20) are 45 to 70 um
away. The two counters, on ``clk``, got the nearest group.

Connections
-----------

The patch stage connected the gates and moved the loads as listed below. These
lists stood in the ECO's settings (eco/settings.tcl) up to commit c1c8f61. They
name release 1.1's netlist, so the settings no longer hold them.

==================  =============================================  =====================
Spare cell          Inputs by pin                                  Output net
==================  =============================================  =====================
spare_40_aoi22x1_0  A1 net331, A2 u_core_sync._0210_,              eco_descriptor_step_n
                    B1 net331, B2 u_core_sync._0032_
spare_40_invx2_0    A eco_descriptor_step_n                        eco_descriptor_step
spare_40_oai22x1_0  A1 u_core_sync._0163_, A2 u_core_sync._0016_,  eco_length_step_n
                    B1 net327, B2 net327
spare_40_invx2_1    A eco_length_step_n                            eco_length_step
spare_40_nor2x1_0   A u_core_sync._0163_, B u_core_sync._0016_     eco_length_full
spare_40_nand2x1_0  A eco_length_full, B net5137                   eco_length_stop_n
spare_40_nand2x1_1  A u_core_sync._0122_, B eco_length_stop_n      eco_length_hold
spare_30_nand2x1_0  A u_reg_port._0083_, B u_reg_port._0084_       eco_errors_low
spare_30_nand2x1_1  A u_reg_port._0085_, B u_reg_port._0086_       eco_errors_high
spare_30_nor2x1_0   A u_reg_port._0184_, B u_reg_port._0188_       eco_status_word
spare_30_oai22x1_0  A1 eco_errors_low, A2 eco_errors_high,         eco_status_error_n
                    B1 eco_status_word, B2 eco_status_word
spare_30_aoi22x1_0  A1 u_reg_port._0228_, A2 eco_status_error_n,   eco_status_gate_n
                    B1 u_reg_port._0228_, B2 u_reg_port._0161_
spare_30_invx2_0    A eco_status_gate_n                            eco_status_gate
spare_20_nand2x1_0  A u_reg_port._0145_, B u_reg_port._0147_       eco_info_low_n
spare_20_nor2x1_0   A net6674, B u_reg_port._0184_                 eco_info_high
spare_20_nor2x1_1   A eco_info_low_n, B u_reg_port._0161_          eco_info_read_low
spare_20_nand2x1_1  A eco_info_high, B eco_info_read_low           eco_info_read_n
spare_20_oai22x1_0  A1 eco_info_read_n, A2 net6676,                eco_info_gate_n
                    B1 u_reg_port._0243_, B2 u_reg_port._0243_
spare_20_invx2_0    A eco_info_gate_n                              eco_info_gate
==================  =============================================  =====================

Loads moved onto the new nets:

=======================  ======================================  ===================
Net or pin               Loads moved                             New net
=======================  ======================================  ===================
``net331``               every load but spare_40_aoi22x1_0 A1    eco_descriptor_step
                         and B1
``net327``               every load but spare_40_oai22x1_0 B1    eco_length_step
                         and B2
``u_core_sync._0121_``   every load but u_core_sync._0513_ A     eco_length_hold
``u_reg_port._0895_/A``  that pin                                eco_status_gate
``u_reg_port._0911_/C``  that pin                                eco_info_gate
=======================  ======================================  ===================

Route and masks
===============

The patch stage lists 44 changed nets: the 19 gates' inputs and outputs, the
nets whose loads moved, and the three groups' tie nets. The route stage reads
the patched DEF in a scratch session, turns the other 75,976 signal nets into
special nets whose wire shapes stay as they are, and routes only the 44 on M2
to M5 (1,371 um of wire, 3 spacing faults on M2 mended in two passes, 0
left; the final stage finds no antenna violation). Their
wiring is then spliced into the patched DEF. M5 and V4 change in any case,
since the old wires of ``net331``, ``net327`` and ``u_reg_port._0184_`` reach
M5.

Wire shapes by layer, ``make eco-masks``:

=========  ========  ========  ======
Layer      Shapes    Removed   Added
=========  ========  ========  ======
M2         265,320   191       212
M3         216,332   119       208
M4         95,419    25        132
M5         69,267    3         52
M6         23,456    0         0
M7         8,658     0         0
V1         218,510   128       146
V2         268,372   131       191
V3         94,222    35        135
V4         52,366    6         102
V5         25,297    0         0
V6         14,436    0         0
=========  ========  ========  ======

So M2 to M5 and V1 to V4 change, and M1 with them: sign-off's frozen check
counts the M1 landing of each new or removed V1 via as a change of M1 (44 on
a first run that had listed M1 as held). Nine masks change. V5 to V8, M6 to
M9 and every base layer are unchanged, which the frozen check holds.

Timing before and after
=======================

Flow extraction, ``make eco-report``, worst slack of each changed endpoint
group in ps:

=============================  ==========  ==========  ==========  ==========
Endpoints                      Setup SS    Setup SS    Hold FF     Hold FF
                               1.1         1.2         1.1         1.2
=============================  ==========  ==========  ==========  ==========
DESCRIPTOR_COUNT (16 flops)    +275.5      +78.6       +38.0       +38.1
LENGTH_COUNT (16 flops)        +266.1      +83.3       +39.4       +39.6
reg_rdata[2]                   +4,393.2    +4,370.1    +44.1       +44.7
reg_rdata[4]                   +4,401.1    +4,384.9    +59.2       +48.2
=============================  ==========  ==========  ==========  ==========

Before routing, on placement estimates, the worst new path at SS had +95.8 ps
(``descriptor_errors[0]`` to ``[14]`` through the all-ones test and the spare
AOI22) and the worst at FF +48.8 ps of hold (``reg_addr[5]`` to
``reg_rdata[4]``). The whole block's worst setup at SS (+23.7 ps) and hold at
FF (+13.8 ps) are the same as 1.1's on the flow's extraction.

Clock tree: cells, places and sinks are unchanged. The new wires load the
clock nets slightly:

=================  ========================  ========================
Clock, corner      1.1 mean, spread (ps)     1.2 mean, spread (ps)
=================  ========================  ========================
clk, SS            275.8, -4.7 to +10.9      275.8, -4.7 to +10.9
clk, FF            163.9, -6.4 to +10.5      164.0, -6.4 to +10.5
reg_clk, SS        166.1, -2.9 to +1.8       166.5, -3.0 to +1.9
reg_clk, FF        97.5, -4.0 to +2.2        97.7, -4.1 to +2.4
=================  ========================  ========================

Equivalence
===========

The equivalence checker proved the ECO's routed netlist equal to the patched
RTL (``make eco-equiv``: EQUIVALENT, scan_en held at 0).

Sign-off
========

The ECO's configuration, signoff/tx_ifft_eco.toml, was signed off with
``--record`` at 63fa366 (runs/signoff.csv, rows tx_ifft_eco) and with the
release bars from a clean checkout of c1c8f61, whose ECO gave the same final
DEF (sha256 879b48fd3bce9d9e...). Lines of the release run::

  PASS  frozen       14 of 14 items passed, 597 s
  PASS  equiv        6 of 6 items passed, 348 s
  PASS  rtl          6 of 6 items passed, 654 s
  PASS  slack        36 of 36 items passed, 754 s
  PASS  drc          3 of 3 items passed, 1900 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tx_ifft_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=================================  ===============  ===============
Figure                             1.1 (respin)     1.2 (release)
=================================  ===============  ===============
Setup, func SS / TT / FF (ps)      +27.4 / +178.0   +27.4 / +177.6
                                   / +237.7         / +238.0
Hold, func SS / TT / FF (ps)       +30.4 / +21.4    +30.5 / +21.4
                                   / +13.4          / +13.4
Clock skew (ps)                    17.5             17.5
Port registers off the mean (ps)   10.5             10.5
Static IR drop                     1.30%            1.30%
Wire length (um)                   600,171          601,302
Cells added, removed, moved,       -                0, 0, 0, 0
resized
Nets rerouted                      -                44
=================================  ===============  ===============

Not run: a DRC of the whole merged GDS beyond sign-off's sampled windows (96
of 480), as for 1.1.
