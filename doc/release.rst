=====================
tx_ifft release notes
=====================

``tx_ifft`` is the LTE/NR transmit IFFT and summation block of the radio unit
ASIC: eight 20 MHz antenna-carrier streams from the fronthaul deframer in, CRS
zeroing, one memory-based IFFT engine with four radix-2 lanes, LTE and NR
summed sample by sample with NR's phase compensation and each cyclic prefix,
and 2,192- or 2,208-sample bursts out to the DFE. It is a hard block on
ASAP7, routed flat with six SRAM macros, of 272.16 x 138.24 um from release
2.0 on and 295.596 x 150.120 um up to release 1.3, with its core clock at
800 ps (1.25 GHz) from release 1.3 on, 889 ps (1.125 GHz) up to release 1.2,
at SS, and its register port at 100 MHz.

Release 2.1.1
=============

Version 2.1.1 is commit 32750af. It is release 2.1's function with two
repairs, and the RTL, bench and model of 2.1, which stood as patches in eco/,
are now the sources' own. It is laid out anew in 2.0's outline at 800 ps, by
2.0's flow and floorplan scripts, unchanged. INFO.REVISION stays 2, and the
abstract LEF and pin-order file are byte-equal to 2.1's, so it drops in for
2.1. Release 2.1 stays buildable at 98da44e, where eco/ holds its ECO.

**2.1.1 is released.** On a clean checkout of 32750af, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilds the block from the RTL to GDS and gives
SIGNOFF PASS on signoff/tx_ifft.toml, and the own checks, ``make handoff``
and ``make integration`` pass there (release211).

.. image:: ../runs/release211.png

The repairs
-----------

Both faults show at the ports of 2.1, and the bench holds a check of each in
its resets and disable runs. repairs_211 gives the cause, fix and runs of
each.

* **A disable completes when the deframer stops inside a packet.** The
  ingress took the engine enable only between packets, so a disable with the
  deframer stopped inside a packet of an open group never completed: STATUS
  read 0x2 with no end, a commit was refused, and a register reset did not
  end it. The enable is now taken in every state that waits on the deframer.
  The packet in progress counts its part as zero, the open group closes with
  its missing parts as zero and its burst goes out, IDLE and COMMIT_READY
  rise, and no error is counted. The rest of the packet and every later beat
  are dropped. A malformed or out-of-order packet inside an open group no
  longer leaves that group open on a disable. The specification (Clocks,
  resets and test), the interface rows on a STREAM or CONTROL write and on a
  disable inside a group, the model and review row C5 state the rule.
* **No assertion fires on a short core reset.** ``a_write_follows_read`` and
  ``a_read_before_write`` now require ``rst_n`` high over the whole window
  from a pass read to its write, so a legal reset of 4 to 8 cycles in the
  passes no longer stops a simulation with the assertions on. The logic is
  unchanged by this repair.

The documents also gain eight corrections and closed points, each stating what
the design already does: the port timing of a core reset (both stream ports
low just after the third ``clk`` edge), two losses in a row, a malformed
descriptor while the block waits, the register port's acknowledge count,
when a STREAM write reaches the next group, the reset of TWIDDLE_DATA0 to 3,
a burst that may leave before a long packet's last beat, and beats held in
the port at a disable.

What changed in the build
-------------------------

* 2.1's patches are folded into rtl/, tb/, model/ and tb/unit (58abcd5), and
  tb/tx_ifft_runs.svh is the bench with the two new checks. 2.1's ECO left
  the build and CI there: ``make signoff``, ``make handoff`` and ``make
  integration`` are the base flow's again.
* Synthesis covers four more patterns of gate inputs on one net (7847f98):
  the three that 2.1's patched copy needed, and one that the repaired ingress
  maps to (AOI221 with A1 and B1 joined).
* The ingress unit test builds again and holds ten disable cases, and runs
  in ``make ci`` with the CRS mask and summation unit tests (1896164).
* The port readings list names this layout's differences (e7d38eb).

Figures
-------

=============================  ==========================  ==========================
Figure                         2.1 (ECO on 2.0)            2.1.1
=============================  ==========================  ==========================
Setup SS / TT / FF             +33.0 / +149.9 / +197.9 ps  +32.6 / +141.3 / +193.0 ps
Hold SS / TT / FF              +33.2 / +21.2 / +12.7 ps    +31.6 / +21.8 / +13.7 ps
Shift setup at SS              +4.119 ns                   +4.222 ns
Clock skew, port skew          21.9 ps, 13.6 ps            16.1 ps, 9.3 ps
Static IR drop                 1.105%                      1.184%
Power at the workload          67.7 mW                     67.7 mW
Cells, synthesized / routed    60,710 / 70,416             60,772 / 70,928
Routed utilization             59.45%                      59.54%
SLVT share, routed             5.89%                       7.95%
Memory setup scale at SS       2.263                       2.298
Memory hold check growth, FF   1.671                       1.751
DRC windows drawn              298 of 392 (30 draws)       206 of 392 (6 draws)
=============================  ==========================  ==========================

The memory figures of 2.1 are 2.0's layout's, which the ECO kept.

Views
-----

``make handoff`` writes the views into build/handoff. The abstract LEF
(f28818f0...) and the pin-order file (752d7217...) are byte-equal to 2.1's
and 2.0's. The scan description, boundary SDCs, netlist, parasitics, timing
models and GDS are new, since the block is placed, stitched and routed anew.

The views of the release run:

======================  ================================================================
View                    sha256
======================  ================================================================
tx_ifft.gds             a989b2a1ac5c39831a386520bb4fc5ba71d3a8ba9c3cdcd021754b12df3716a7
tx_ifft.lef             f28818f016759c72aed017dd3ecf417baec06ca4a29bffd392269eebfa7793f4
tx_ifft.v               58a1e6d66a2c89dd2d04753169ba4ef8c3c4809675861925418f7ee9e47a617c
tx_ifft.spef            e2fd0e643225f86322cf8617d14e48d9fe695ad2c97303dcad8832c538454de4
tx_ifft_func_ss.sdc     e6323137544e088f398736c0fd119f10dcfbfc38fecf64f3019cd670602da23f
tx_ifft_func_tt.sdc     4d95d763cab415561f4aa56b456ea8783bdf95f790c64114e09a61387643b10b
tx_ifft_func_ff.sdc     7969d6874b7f20faccd08e39ca6cfa53685f36092c6c799a0f52725c4da7e7c2
tx_ifft_shift_ss.sdc    5def8a451da94140918be26a9bebd4e110f1c123ada4a5745a5f1c65e0316db4
tx_ifft_shift_tt.sdc    aeb49f0a3ab7c5df40b027c069c8286d772c3d9da11aa791b6d2139194b984dc
tx_ifft_shift_ff.sdc    1f2b818479f9ac04ae7dbecafeb94f86e2187f6c8c01401c3bf80e923c8b39fb
tx_ifft_ss.lib          ed0f2197e85d9af81360bcdd67c25da18b4eb0e8b387c3b1fe53fb02f061e1f6
tx_ifft_ff.lib          b68fa6cfb029f02945e9706adb41453f972249d7baf4fbdd0b3e53c26fc6e62c
tx_ifft_shift_ss.lib    26480623aef1d0926cc0a58d614d9cb8c4cee19793739d9f337c2b22516acab0
tx_ifft_shift_ff.lib    04e924b7503a5470a16f99005223bce57a17135a70b89d108fd380fa81875cf6
tx_ifft_scan.txt        87e7b83a3faa32386b2f7f6a6fc5f0a3bfbc6c8abdedb6f2b5c39ffa979275aa
pin_order.txt           752d7217299d76aeba384008de42bf4f031fde60c157a5f523c74290426c0d9a
======================  ================================================================

Release check
-------------

release211 has the runs and their excerpts. The record run of a clean
checkout of e7d38eb gave SIGNOFF PASS and wrote runs/signoff.csv, which
32750af pins. On a clean checkout of 32750af, ``make gds handoff``, then
``make signoff SIGNOFF_FLAGS=--release`` and ``make integration`` side by
side gave SIGNOFF PASS (30 checks; bench 16 of 16 items, faults 20 of 20,
goals 6 of 6, record 23 of 23), every own check passing with each of its 30
self-test cases failing as it must, and INTEGRATION PASS: 26 of 26 supply pin
shapes joined, every budget met in both modes at SS and FF, the least
+7.7 ps on a scan input at FF (deframer inputs +10.4 ps; 2.1: +7.8 and +9.0 ps), and the models within 0.30 ps optimistic (bound 1 ps) and
0.71 ps pessimistic (bound 10 ps) of the routed block. The final DEF's
sha256 is b9e844b4... in all three runs and the working tree's trial. CI
passed on a clean clone of 32750af in 1,802 s.

Open points
-----------

* Sign-off's mutant draw has a new survivor in the repaired ingress (number
  100, the disable's branch stuck on for the load's overrun flag), which no
  bench run catches; the ingress unit test catches the same change.
* Sign-off's DRC drew 206 of the 392 windows in six draws (the default and
  seeds 2 to 6), each clean; the other 186 were not drawn.
* The bench checks the cut group's burst for framing only. That the cut part
  counts as zero is checked by the model's tests and the ingress unit test's
  records, not at the ports.
* Left as they were, since this release repairs two faults and does no other
  work: the floorplan trials of 2.0 (one seed, one thread count), the flow's
  own Liberty reading and ``frozen_core`` (Q3, Q4), and the nearest-pin
  branches of 2.1's ECO route (N4).
* A commit raised in the access right after ENGINE_ENABLE is written 1 can
  still be carried out (K9), as in every earlier release.

Commits after 32750af
---------------------

These change README.md, doc/ and runs/: the release notes, README,
integration notes and the release record with its DRC draws and CI result.
One more changes tb/unit/ingress_tb.sv, which is outside the layout and
sign-off: its ten disable cases share one resume step in place of seven lines
written out in each, and the unit test gives the same records, errors and
failures on the earlier RTL as before.

Release 2.1
===========

Version 2.1 is commit 98da44e. It is release 2.0 with one more status bit
and a new register map revision, made as a metal-only ECO on 2.0's routed
database, the block's second after release 1.2's. Release 2.0 stays buildable
from 6b8e3e1, and at 98da44e as ``make signoff-base``, ``make handoff-base``
and ``make integration-base``; its notes below stand as written.

**2.1 is released.** On a clean checkout of 98da44e, ``make signoff``
rebuilds release 2.0, shows by its final DEF's sha256 that it is 2.0's,
applies the ECO and signs off the ECO's configuration with the release bars;
the own checks, ``make handoff`` and ``make integration`` pass there.

.. image:: ../runs/eco_layout_21.png

The change in function
----------------------

Software that loads the twiddle table had to read STATUS and CONTROL and
combine three bits to know whether a commit would be taken. From 2.1 on:

* STATUS bit 3, COMMIT_READY, reads 1 when STATUS.IDLE and STATUS.CORE_READY
  read 1 and CONTROL.ENGINE_ENABLE is 0, and 0 otherwise. It is formed from the
  same crossed status as IDLE and CORE_READY, so it is a hint: a CONTROL write
  or a core reset between the read and the commit still gets the commit
  refused or not carried out. Releases up to 2.0 read STATUS bit 3 as 0.
* INFO bits 7:4, REVISION, read 2 (1 in releases 1.2 to 2.0); LANES stays in
  bits 3:0.

The specification (Commit readiness) and the interface description give the
cases at the limit, and the review table has rows K1 to K9 for them with the
tests that cover them. One case is 2.0's behaviour and stays so: a commit
raised in the access right after ENGINE_ENABLE is written 1 can meet the
enable in the core in the same ``clk`` cycle and is then carried out (K9).

The RTL change is eco/rtl.patch and the bench, model and unit test change is
eco/bench.patch; ``make eco-source`` applies both to a copy in
build/eco/source, and rtl/, tb/, model/ and tests/cases stay as 2.0 signed
them off. The bench gained checks of both points and of each case in its
existing runs (12 runs, 19.6 s in sign-off's bench), and the amended checks,
each new check's failure on 2.0's RTL or on a fault of the new logic,
coverage, mutants and the planted faults are in eco_function_21.

The ECO
-------

=======================  =========================================================
Item                     2.1
=======================  =========================================================
Start                    2.0's final DEF as make rebuilds it, sha256 00f805ce...,
                         checked before anything is patched
Spare cells              six of the two groups beside the register port: two
                         NAND2, one OAI22 (group 50, at 8.0 to 9.3, 79.7 to
                         80.2 um); two INV, one OAI22 (group 51, at 7.9 to 9.6,
                         79.9 to 80.2 um); 10 to 26 um from their pins (1.2: 45
                         to 70 um); no spare flop
Existing logic reused    the read data of bits 0 and 1 at the STATUS decode
                         (IDLE and CORE_READY), the STATUS and INFO decodes, the
                         read qualifier, the engine enable's QN, and bit 3's and
                         bit 5's AND terms
Loads moved              ``reg_rdata[3]``'s D pin, bit 4's OA21 input (to a
                         constant 1 from a spare inverter on the tie-low net),
                         and bit 5's AND4 input C
Nets rerouted            17, the patch's own count (goal: at most 17); 1.2: 44
Wires                    every wire that still serves kept; the branches of
                         lost pins cut; 154 um of new wire on M2 and M3, every
                         other wire held
Masks changed            five: M1 (V1 landings), V1, M2, V2, M3; 1.2: nine
                         (M1 to M5, V1 to V4)
Frozen figures           cells added, removed, moved, resized: 0, 0, 0, 0; base
                         layers, ports, pins, pin order, outline, clock tree and
                         V3 to M9 unchanged (18 of 18 items)
Derivation               eco/derive.py on 2.0's netlist and the resynthesized
                         patched RTL (``make eco-derive``), the steps in
                         eco_layout_21, ``make check-eco-patch`` with its
                         self-test, and sign-off's equiv and rtl
DRC windows              the five 10 um windows that hold changed shapes, each
                         checked clean by draws of sign-off's DRC on the ECO's
                         layout (30 draws, default and seeds 2 to 30, 298 of
                         the 392 windows together; window (1, 8) by seed 30
                         alone)
=======================  =========================================================

Timing before and after
-----------------------

Sign-off on 2.0's layout (release run of 6b8e3e1) and on 2.1's (release run
of 98da44e):

=================================  ========================  ========================
Figure                             2.0                       2.1
=================================  ========================  ========================
Setup at SS / TT / FF              +33.0 / +149.9 / +197.9   +33.0 / +149.9 / +197.9
Hold at SS / TT / FF               +33.2 / +21.2 / +12.7     +33.2 / +21.2 / +12.7
Shift setup at SS                  +4.117 ns                 +4.119 ns
Clock skew                         21.9 ps                   21.9 ps
Port registers, mean arrival       13.6 ps                   13.6 ps
Static drop                        1.105%                    1.105%
Power at the workload              67.7 mW                   67.7 mW
=================================  ========================  ========================

The changed read-data paths lost up to 52 ps of their 4.4 ns of setup slack at
SS and kept at least +43.9 ps of hold at FF (eco_layout_21, on the flow's
extraction), and the clock arrivals are the same to 0.1 ps.

Hold at FF and skew, which 2.0 had left at +12.7 ps and 21.9 ps of the tree
builder's 25 ps, are the same after the ECO to 0.1 ps: no clock wire or clock
cell changed, and the new paths end at register port flops with more than
40 ps of hold at FF.

Release check
-------------

A first record run on a clean checkout of 53a3ab9 stopped in the synthesis of
the patched copy: the patched RTL maps to three patterns of joined inputs that
2.0's script does not cover. In the working tree the same failure had written
its netlist first and make had taken it as built, so the working tree's
derivation and sign-off had run on the netlist before the rewrite of joined
inputs (the same function). 7e796d6 adds the three covers for the patched copy
alone (tools/synth_eco.tcl), leaves 2.0's script as it is, and has a failed
synthesis leave no netlist. The derivation checks and the equivalence proof
passed again on the complete netlist.

A clean checkout of 6697506 then ran ``make signoff SIGNOFF_FLAGS=--record``:
it rebuilt 2.0 to its final DEF sha256 (00f805ce...), built the ECO's final
DEF (baf0f5d9..., the same as the working tree's), gave SIGNOFF PASS with 30
checks and wrote the ECO configuration's rows of runs/signoff.csv; its own
checks and their self-tests passed. 98da44e pins those rows and the ECO's
final DEF sha256. A clean checkout of 98da44e with an empty build folder then
ran, in turn::

  make signoff SIGNOFF_FLAGS=--release
  make handoff
  make integration

``make signoff`` rebuilt release 2.0 to its final DEF sha256 (00f805ce...),
built the ECO's final DEF to its pinned sha256 (baf0f5d9...), and gave
**SIGNOFF PASS** with the release bars: 31 checks passed, lock, frozen (18 of
18 items), goals (11 of 11: 2.0's period, drop and slot goals, the cell goals
and nets rerouted at most 17), faults (20 of 20, planted on the ECO's
configuration and reaching the patched copy) and record among them; antenna,
rebuilt and levels not applicable. With both layouts, the sign-off and the
own checks it took 36 minutes on 15 cores, beside other runs. The own checks
passed in the same run on the ECO's netlist, layout and views, with the
patched RTL and bench, and each of their 31 self-test cases failed on its bad
input:

=======================  =========================================================
Check                    Result in the release run
=======================  =========================================================
check-scan               12,407 flops on 16 chains of the ECO's netlist
check-reset-x            no control output unknown after reset, patched RTL and
                         its netlist
check-cell-mix           SLVT on 5.89% of the routed cells (limit 35%)
check-clock-tree         2.0's tree, which the ECO keeps (frozen clock_tree item)
check-throughput         3,342 cycles a transform and read to write in 8 cycles
                         at four lanes; 4,288 and 9 at three, patched RTL and
                         bench
check-handoff            the 2.1 models against the routed netlist, both modes,
                         SS and FF
check-boundary-sdc       the six boundary SDCs are plain SDC
check-lef                the abstract agrees with the ECO's DEF and GDS
check-length-saturation  LENGTH_COUNT reaches 0xFFFF and stays there, patched RTL
check-ir-scaled          1.129% with the macros at 800 ps power (limit 1.30%)
check-ingress-records    no granted LTE record closes its group, depth 16
check-port-readings      85 port checks over 1 ps, each of a listed cause,
                         largest 8.36 ps
check-eco-patch          the spare-gate list agrees with the resynthesized patched
                         RTL on every register and output, three draws and a held
                         read
=======================  =========================================================

``make handoff`` then had nothing to do, since ``make signoff`` had written
the views, and they equal the working tree's by checksum. ``make
integration`` placed and routed the integration top from the 2.1 views,
joined all 26 supply pin shapes, and gave **INTEGRATION PASS**: every budget
outside the block met in both modes at SS and FF (least +7.8 ps on a scan
input at FF, +9.0 ps on a deframer input), and the models within 0.32 ps
optimistic (bound 1 ps) and 0.68 ps pessimistic (bound 10 ps) of the routed
block on every compared check; the register port's inputs read 0.42 ps
pessimistic at SS, as on 2.0. It took 52 minutes, beside the sign-off run.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 98da44e in
552 s.

Views
-----

``make handoff`` wrote 2.1's views into build/eco/handoff. The abstract LEF,
the pin-order file and the scan description are byte-equal to 2.0's, and so
are the six boundary SDCs, since the clock tree and the ports' budgets are
2.0's. The GDS, netlist, parasitics and timing models are new.

======================  ================================================================
View                    sha256
======================  ================================================================
tx_ifft.gds             1ed2d02e459e5a5d9f633036615e72e9d6311134b6157fca56ce8900924310ae
tx_ifft.lef             f28818f016759c72aed017dd3ecf417baec06ca4a29bffd392269eebfa7793f4
tx_ifft.v               82da258896e84ce2935d7516fa03bc2dd44e5279dcdbb26aef9ed677076f1154
tx_ifft.spef            6993d1f68e3f78c4a1a55f173a2059bc9beb54c2576f12cbd292f4408f53f806
tx_ifft_func_ss.sdc     2d6f6a1d6fd6e650733c4bdf7d56302bbc9d2c074f3bfa6d9dacd5cf87f9c638
tx_ifft_func_tt.sdc     8da9dcd58a92ee7e9b94ece3a193c14a4450d0d05ac67d6b97b5c33035c83041
tx_ifft_func_ff.sdc     aa02274d23dfc1959b8a0a09de34e50866ad10225b49a3726ae85e47116a5727
tx_ifft_shift_ss.sdc    45689bd2de4426d676891cf61f096f2271ab2e56aec59bafc4972f0bcff125ca
tx_ifft_shift_tt.sdc    59697bf994296a689986e3227aadf0354f0b2463036eb442db86025c8f34028e
tx_ifft_shift_ff.sdc    441db28f0d9cb87ca983f9c70dc960623a0379d3db79403b60a096817e356786
tx_ifft_ss.lib          7dccf7d74ab03b2242d0e20c8cca8de9696a983a66ad9d546bcabc288c250eea
tx_ifft_ff.lib          5e39c834c0ab62088b9ea46918ac7df0ffea82a8c20ce2b94c3972f11e142ca8
tx_ifft_shift_ss.lib    88c3f59ecf28a27405b797d6caf42ee0ad28d001cf65929d26745c2cdc4cd673
tx_ifft_shift_ff.lib    09cd7db0aefc41c5cd032e4519e25bdfae7fedf71b3b1723cd092ae7062fa845
tx_ifft_scan.txt        bf44e0cc716756fc3699efbdc2a6666720130cb722dc081525a6bd0642dc9dfe
pin_order.txt           752d7217299d76aeba384008de42bf4f031fde60c157a5f523c74290426c0d9a
======================  ================================================================

The reading of 2.0 (Q1 to Q5)
-----------------------------

* Q1: each row of checks/port_readings_list.txt names its cause, and the
  check passes a difference only where every gate with shared inputs on the
  path has that cause; a self-test puts the ready gate's two inputs on one
  net, a listed port with another cause, which fails at both corners
  (port_readings_causes).
* Q2: hold at FF and skew before and after are in the table above.
* Q3: 2.0's floorplan trials ran one seed at one thread count; 2.1 moves no
  cell, so this stays open for the next layout that moves cells.
* Q4: one reading of the Liberty groups for the checks (checks/liberty.tcl),
  one count of supply pin shapes for both self-tests
  (checks/lef_pin_shapes.awk), one netlist instance parser in checks/
  (checks/netlist_instances.py), and each gate traced once in the port
  readings script, each with the checks' verdicts unchanged on 2.0. flow/
  stays as it builds 2.0, so its own Liberty list and ``frozen_core`` stay
  open.
* Q5: 2.0's four draws of sign-off's DRC cover 178 of the 392 windows
  together, counted from sign-off's window clips (added to release20).

Release 1.2's reading (W1 to W6)
--------------------------------

* W1: the ECO keeps every wire that still serves and routes only the new
  connections, so five masks change where 1.2 changed nine.
* W2: the spare groups beside the register port carry the patch, 10 to
  26 um from their pins.
* W3: the ECO's configuration plants the 20 faults (P2).
* W4: the derivation is kept as ``make eco-derive`` and ``make
  check-eco-patch`` with the steps in eco_layout_21.
* W5: 1.2's notes said that no more than 45 changed nets were rerouted, while
  its goal and record gave 44; 44 is right. 2.1's goal and record give 17.
* W6: the models read the register port's inputs within 0.42 ps of the routed
  block on 2.0 and within 0.42 ps on 2.1 (bound 10 ps).

Commits after 98da44e
---------------------

All but two touch doc/, README.md and runs/ only, and none is an input of the
layout or of sign-off; the two change ECO scripts with the same results:

* fcea1e0: the release 2.1 records (README status and table, this section,
  the integration notes' Release 2.1, the review rows K1 to K9, P1 to P4 and
  Q1 to Q5, runs/eco_layout_21.rst with its picture and DRC windows,
  runs/release21.rst and its picture, the run table, and the union of 2.0's
  four DRC draws in runs/release20.rst).
* d80ea71: this list and the README's note of CI's result.
* The commit after it: five more draws of sign-off's DRC on the ECO's layout
  (seeds 26 to 30), of which seed 30 took window (1, 8), so that each of the
  five windows with changed shapes is checked clean.
* 27c21dd: eco/prune.py and eco/splice.py share one writer of a net's DEF
  lines and one replacement of net entries; the cut-back DEF and the final
  DEF come out byte-equal (sha256 baf0f5d9..., the release's, which make
  signoff checks).
* 3904e40: eco/derive.py reads its netlists with the checks' instance parser
  (checks/netlist_instances.py); the derivation's terms are the same, and
  check-eco-patch and its self-test give the same verdicts.
* The commit after them: this list and the README's note of it.

Open
----

* A net that gains a pin is routed from its pin nearest to the new one, not
  from the nearest point of its kept wire; the longest new branch is 20.7 um.
* COMMIT_READY is a hint, and a commit raised in the access right after
  ENGINE_ENABLE is written 1 can still be carried out (K9), as in every
  earlier release.
* 85 port hold checks read 1 to 8.36 ps apart between the router's two
  timings (82 on 2.0), each at a gate of its listed cause.
* Hold at FF is +12.7 ps and skew 21.9 ps of the tree builder's 25 ps, as on
  2.0.
* Sign-off's mutant draw holds no mutant in the new logic; four bench faults
  and six unit-test faults of it stand in (eco_function_21).
* For the next layout that moves cells: 2.0's floorplan trials' seeds and
  thread counts (Q3), the flow's own Liberty list and ``frozen_core`` (Q4).
* checks/README.rst does not list checks/drc_windows.py, which the 2.1
  records use; its use is in its own docstring and in eco_layout_21.
* In the ECO's second make, flow/flow.mk and eco/eco.mk both give rules for the
  ECO's final database, GDS and picture, and make warns that it takes
  eco/eco.mk's; the ``-o`` options keep both from running there.
* The points listed for 2.0 and before still hold where they concern the
  flow, the models and the bench.

Release 2.0
===========

Version 2.0 is commit 6b8e3e1. It is the compact derivative of release 1.3
for a slot at the level above that is 15% smaller: release 1.3's function,
RTL, ports, clocks, modes and pin order at 800 ps, in a die of
272.16 x 138.24 um (37,623 um\ :sup:`2`, within the slot's 37,700 um\ :sup:`2`),
laid out anew on every layer. For 2.0 the outline replaces the
specification's 46% start and the outline frozen at RTL freeze; release 1.3
keeps both and is built from 40d3444.

**2.0 is released.** On a clean checkout of 6b8e3e1 its sign-off passes with
the release bars, and its own checks, ``make handoff`` and ``make
integration`` pass. The target outline closed with the first floorplan that
left no overflow, so no larger outline was needed, and the slot's goal passes.

.. image:: ../runs/release20.png

Outline and floorplan
---------------------

The core is 267.84 x 133.92 um (4,960 sites by 496 rows), the largest 2:1 core
on the grid in the slot, with 1.3's margin of 2.16 um. 2.0's first
scan-inserted netlist fills it to 56.39% at the start (ceiling 57%), and the
routed block to 59.45% (1.3: 47.33% and 49.82%).

The macro row keeps 1.3's order and orientations, since the data flow is the
same. The spaces from the west edge are 10, 10, 15, 24 and 15 um, which leaves
a strip of 75.7 um between bank 3 and the symbol buffer (99 um in 1.3) and a
band of 49.9 um below the macros (61.8 um). The bank channels are 15 um, 3 um
wider than 1.3's, taken from the gap between the pairs; global placement runs
at a density of 0.70 in place of 0.60. The specification's Floorplan section
gives the drawing and the reasons. Six floorplans were built to global route
(floorplan_20):

=====  ====================================  ===================  =============
Trial  Settings                              Overflow after       Setup at
                                             repair (edges)       global route
=====  ====================================  ===================  =============
A      1.3's spacing and density 0.60        1                    (+16.3 before
                                                                  repair)
B      compact row (gap 16 um, west 4 um)    3                    (+0.6)
C      A with the input gates fenced at      68                   (+8.7)
       their macro pins
D      channels 15 um, gap 24 um             1                    (+3.0)
E      A with density 0.70                   0                    +1.3
F      D with density 0.70 (2.0)             0                    +24.8
=====  ====================================  ===================  =============

With 1.3's density the sequencer and read issue were pushed out of the
denser band into the top corners of the macro row, beside the memories'
address pins, and their wires crossed the row on M6 at its top, where one
edge overflowed whatever the spacing. The wider channels took the near-full
edges off the pin edges of banks 2 and 3 and gave 23 ps of setup.

What changed and why
--------------------

* **Outline and floorplan** (d1b463f, 96f9784), as above. The configuration
  holds the die to the slot by a goal of its own (``slot_die_area_um2``, at
  most 37,700 um\ :sup:`2`, 95b8aa6), and the locked goal of 44,375 um\ :sup:`2`
  stays.
* **Gates with two inputs on one net** (b552863). 1.3's routed netlist held
  5,339 of them outside the spare cells (the mapper takes a gate with joined
  inputs as a cell of the smaller function, and an AO32x1 is smaller than an
  AO22x1), and the router timed their inputs as switching together where
  sign-off times each on its own. Synthesis now writes each such gate again
  as the cell of its reduced function or as two cells, with no gate left and
  0.65% more cell area, under the equivalence proof (joined_inputs).
* **Port readings check** (e81a247, 723ecf0). ``make check-port-readings``
  compares the router's two readings of every port check on the hand-off
  netlist. On 2.0 the deframer inputs agree within 1 ps, and 82 hold checks
  of the DFE outputs, ``s_axis_tready`` and the register port address read up
  to 8.36 ps apart where a gate takes a register's output and its inverse;
  each is listed with its cause (1.3: 268 checks, 11.56 ps).
* **Supply pins** follow the narrower core: 13 M9 straps a net (26, 28 in
  1.3), at 1.3's pitch and offset. The grid's layers, widths and pitches are
  1.3's; sign-off's drop is 1.105%, within the block's 1.30%. The self-tests
  of the abstract and of the integration top's supply check take the number
  of pin shapes from the abstract (e15f497).
* **Spare cells, clock tree and hold repair** keep 1.3's settings and follow
  the new placement: 740 spare cells in 55 groups, a grid of 10 by 5 groups
  below the memories and five groups beside the register port (6.0, 79.7 um),
  the status counters (7.2, 88.8 um) and the sequencer (113.5, 28.7 um); the
  tree's skew bound of 25 ps (21.9 ps in sign-off); the hold repair's 15 ps
  aim and the memories' 1.5 times check (4,659 hold buffers at global route).
  In 2.0 the register port sits in the strip west of the twiddle memory, beside
  its write path, and its spare groups with it.
* **Own checks**: the ingress record proof behind mutant survivor 98
  (32bfd10, 634b404), and self-tests of the scan and cell-mix checks that no
  longer depend on one netlist (ed41f15).

The RTL and the bench are 1.3's. The review table has rows Z1 to Z6 for the
reading of 1.3 and T1 to T5 for the request's own review.

Release check
-------------

A clean checkout of 8341855 ran ``make signoff SIGNOFF_FLAGS=--record``:
SIGNOFF PASS with 29 checks, and runs/signoff.csv written. Its own checks then
stopped at the scan check's self-test, which expected 1.3's message for a flop
whose scan enable is tied low; the self-test was made independent of the
netlist in ed41f15. 6b8e3e1 pins the record run's runs/signoff.csv and its
final DEF (sha256 00f805ce...) as the ECO stages' start. A clean checkout of
6b8e3e1 with an empty build folder then ran, in turn::

  make signoff SIGNOFF_FLAGS=--release
  make handoff
  make integration

``make signoff`` built the layout (final DEF sha256 00f805ce..., the same as
the record run's) and gave **SIGNOFF PASS** with the release bars: 30 checks
passed, lock, goals (6 of 6, the slot's die goal and the locked 44,375 um\ :sup:`2`
among them), faults (20 of 20, planted on this configuration) and record
among them; frozen, antenna, rebuilt and levels not applicable. With the
layout and the own checks it took about 27 minutes on 15 cores. The own
checks passed in the same run, and each failed on its bad input:

=======================  =========================================================
Check                    Result in the release run
=======================  =========================================================
check-scan               12,407 flops on 16 chains
check-reset-x            no control output unknown after reset, RTL and netlist
check-cell-mix           SLVT on 5.89% of the routed cells (limit 35%)
check-clock-tree         register spread 16.1 ps at SS (25 ps)
check-throughput         3,342 cycles a transform and read to write in 8 cycles
                         at four lanes; 4,288 and 9 at three
check-handoff            models against the routed netlist, both modes, SS and FF
check-boundary-sdc       the six boundary SDCs are plain SDC
check-lef                the abstract agrees with the DEF and GDS, 26 supply pins
check-length-saturation  LENGTH_COUNT reaches 0xFFFF and stays there
check-ir-scaled          1.129% with the macros at 800 ps power (limit 1.30%)
check-ingress-records    no granted LTE record closes its group, depth 16, 14 s
check-port-readings      82 port checks over 1 ps, all listed, largest 8.36 ps
=======================  =========================================================

``make handoff`` passed, and its views equal, by checksum, those from which
the integration top below was first built in the working tree. ``make
integration`` placed and routed the integration top drawn for the new block
with its clock at 800 ps, joined all 26 supply pin shapes, and gave
**INTEGRATION PASS**: every budget outside the block met in both modes at SS
and FF (least +7.8 ps on a scan input at FF, +9.0 ps on a deframer input),
and the models within 0.31 ps optimistic (bound 1 ps) and 0.68 ps pessimistic
(bound 10 ps) of the routed block on every compared check.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 6b8e3e1 in
452 s.

Figures
-------

From the release run of 6b8e3e1 (the record run of 8341855 built the same
final DEF and gave the same sign-off figures), beside 1.3's release run of
40d3444. Slacks in ps.

==================================  ==========================  ==========================
Item                                1.3                         2.0
==================================  ==========================  ==========================
Die                                 295.596 x 150.120 um,       272.16 x 138.24 um,
                                    44,375 um2                  37,623 um2
Utilization, start / routed         47.33% / 49.82%             56.39% / 59.45%
Setup, functional, SS / TT / FF     +33.2 / +147.6 / +199.5     +33.0 / +149.9 / +197.9
Hold, both modes, SS / TT / FF      +32.8 / +21.7 / +14.0       +33.2 / +21.2 / +12.7
Setup, shift mode at 100 MHz,       +4,140 / +4,576 / +4,669    +4,117 / +4,564 / +4,661
SS / TT / FF
Clock skew (sign-off)               17.8                        21.9
Mean insertion, SS / FF             292.5 / 174.2               275.6 / 165.2
Port registers off the mean clock   9.9                         13.6 (limit 40 on clk)
Synthesized / placed cells          59,599 / 70,795             60,716 / 70,416
Hold buffers at global route        5,612                       4,659
SLVT share, routed                  6.86%                       5.89%
Wire length                         630,630 um                  591,925 um
Static IR drop (sign-off)           1.02%; 1.028% with the      1.105%; 1.129% with the
                                    macros at 800 ps power      macros at 800 ps power
Power at the workload               68.1 mW, 41.3 in SRAMs      67.7 mW, 41.3 in SRAMs
Workload and its energy             159,353 ns, 10,853 nJ       159,353 ns, 10,793 nJ
Memory paths, setup / hold scale    2.212 / 1.754 (bank 0)      2.263 / 1.671 (bank 0)
Clock gating                        76.9% of flops              76.9% of flops
DRC, LVS, router                    0 judged, passes, 0         0 judged, passes, 0
Bench, mutants                      12 runs; 29/30, 19/20       12 runs; 29/30, 19/20
Coverage, lines / branches          99.6% / 98.5%               99.6% / 98.5%
Transform, window (cycles)          3,342, 56,139               3,342, 56,139
==================================  ==========================  ==========================

Power and energy rest on the SRAMs' typical-only view and sign-off's locked
macro power, so both are estimates. The five worst setup paths at SS run
inside the lanes' twiddle multipliers, from the partial product registers to
the high product registers (+33.0 to +40.0 ps). The smaller core shortened the
wires by 6% and cost no setup. Hold at FF lost 1.3 ps and the skew grew by
4.1 ps, with the denser placement.

Hold buffers by class at global route (``make report-hold-buffers``,
hold_buffers_20), beside 1.3's:

===============================  ======  ======  ==========================================
Class                            1.3     2.0     Where 2.0 differs, and why
===============================  ======  ======  ==========================================
scan                             775     749
memory, at the macro pin         1,019   1,035   the symbol buffer's own write branch is
                                                 padded (417 to 612) in place of the split
                                                 towards the banks; every buffer on its
                                                 inputs counted, 862 to 824
port, input                      583     592     stream data +25, register write data -12
port, output                     483     493     DFE ports' own nets +58, register read
                                                 data -51 (its path is 24 ps longer)
functional                       2,743   1,783   the egress run 687 to 79, shared transpose
                                                 runs -166, the twiddle rows +53
mixed                            9       7
total                            5,612   4,659
===============================  ======  ======  ==========================================

Of the egress run's 79 buffers, 47 sit between the multiplexer and the port
buffer and 32 in front of the multiplexers on 16 ports (1.3: 492 and 195,
output_hold_side), since slice 7's select path now has 111.6 ps of setup
before the tree's repair (68.1 ps in 1.3).

Supply and signal pins
----------------------

The signal pins keep 1.3's order, edges, layers and fractions of each edge:
259 deframer pins on M5 at 0.434 um (x 29.148 to 141.228 um), 262 DFE pins
on M5 at 0.429 um (x 152.364 to 264.444 um), 116 west pins on M4 at 0.346 um
(y 6.348 to 46.188 um); 1.3's south pitch was 0.472 um. The supply pins are
13 ``VDD`` and 13 ``VSS`` straps on M9 (28 in 1.3), 1.6 um wide, every
21.6 um from ``VSS`` at x 6.76 um. The integration notes, section Release
2.0, give the places and the drop split for them.

Hand-off views
--------------

``make handoff`` wrote 2.0's views into build/handoff. Every view is new with
the new layout; the abstract LEF and the pin-order file carry the new outline
and pin places, the pin order itself is 1.3's. Each Liberty view is written in
a session of its own corner.

======================  ================================================================
View                    sha256
======================  ================================================================
tx_ifft.gds             ec2357c0f1dd84ecb40d9cecb511789d896a3e5ca056024780e68fe0d800c06e
tx_ifft.lef             f28818f016759c72aed017dd3ecf417baec06ca4a29bffd392269eebfa7793f4
tx_ifft.v               d3608a4ec464085c13333d5e930f3c8bcdf3b0199beb989a12cc3c5302189897
tx_ifft.spef            7b4626e078833eabe921b90df18d0effff5ec164edb109f89243ecb2fe9f411f
tx_ifft_func_ss.sdc     2d6f6a1d6fd6e650733c4bdf7d56302bbc9d2c074f3bfa6d9dacd5cf87f9c638
tx_ifft_func_tt.sdc     8da9dcd58a92ee7e9b94ece3a193c14a4450d0d05ac67d6b97b5c33035c83041
tx_ifft_func_ff.sdc     aa02274d23dfc1959b8a0a09de34e50866ad10225b49a3726ae85e47116a5727
tx_ifft_shift_ss.sdc    45689bd2de4426d676891cf61f096f2271ab2e56aec59bafc4972f0bcff125ca
tx_ifft_shift_tt.sdc    59697bf994296a689986e3227aadf0354f0b2463036eb442db86025c8f34028e
tx_ifft_shift_ff.sdc    441db28f0d9cb87ca983f9c70dc960623a0379d3db79403b60a096817e356786
tx_ifft_ss.lib          9bd35991c67264ed3b003310037d0393dc78fefb066623cbbfb62b2652b02da8
tx_ifft_ff.lib          b0de678288ed284c057f4172c4c848389e926641c18ce651d4551c74c135f02a
tx_ifft_shift_ss.lib    fe180641839bad39e2c141a67f14a9f4f7f28795f3c2b845979041428a4951ba
tx_ifft_shift_ff.lib    838fa03f37d26daef7b061cce7e1c526a669f6d2087aa5ec6664962da742672c
tx_ifft_scan.txt        bf44e0cc716756fc3699efbdc2a6666720130cb722dc081525a6bd0642dc9dfe
pin_order.txt           752d7217299d76aeba384008de42bf4f031fde60c157a5f523c74290426c0d9a
======================  ================================================================

Commits after 6b8e3e1
---------------------

Each touches doc/, README.md and runs/ only, and none is an input of the
layout or of sign-off:

* 155a653: the release 2.0 records (README status and table, this section,
  the integration notes' Release 2.0, the review rows Z1 to Z6 and T1 to T5,
  the run table, runs/release20.rst and its picture, and the correction of
  1.3's hold buffer record on the output padding).
* 0ae2386 and the commits after it: this list, the README's note of it and
  of CI's result, three more draws of sign-off's DRC windows in
  runs/release20.rst, and a note in floorplan_20 on which scripts build the
  fence trial.

Open
----

* 82 port hold checks read 1 to 8.36 ps apart between the router's two
  timings, where one gate takes a register's output and its inverse; the
  models carry sign-off's reading, and a level above whose timer counts such
  inputs as switching together should keep that margin (integration notes,
  Release 2.0).
* Hold at FF is +12.7 ps and skew 21.9 ps of the tree builder's 25 ps; the
  denser core took 1.3 ps of hold and 4.1 ps of skew from 1.3's.
* The least budget left at the integration top is +7.8 ps, on a scan input at
  FF.
* The level above joins 13 supply pins a net instead of 14, each carrying
  about 7% more current; its 1.70% share must hold with them.
* Sign-off's DRC ran on 79 of the die's 392 windows, as it draws them; three
  more draws (seeds 2, 3 and 4) passed on 79 windows each (release20).
* Power and the drop use the SRAMs' typical-only view; sign-off's drop counts
  the locked full-rate macro power, and only the own check scales it.
* The points listed for 1.3 and before still hold where they concern the
  flow, the models and the bench.

Release 1.3
===========

Version 1.3 is commit 40d3444. It is a 1.25 GHz speed grade of release 1.2:
the same function, ports, outline, pin places and pin order, with the core
clock at 800 ps at SS, 0.63 V, 100 C, and every other target of the
specification as it stands. It is a new implementation on every layer.
Release 1.2 is built from commit c1c8f61, 1.1 from 9a15a92 and 1.0 from
653f0b0; a sign-off run at those commits compares today's locked bench, so its
lock check fails there for that reason alone, and their records stand.

**1.3 is released.** Its sign-off passes with the release bars, its own
checks, ``make handoff`` and ``make integration`` pass on a clean checkout
of 40d3444. A first release check at 101bd03 built the same layout and
passed all but ``make integration``, whose timing models read two deframer
input hold checks 11.24 ps pessimistic against the check's 10 ps; 40d3444
writes the models as sign-off times the block (below) and changes nothing
else that the layout or sign-off reads.

What changed and why
--------------------

* **Release 1.2 folded into the sources** (commit cd0d56e). The ECO's RTL,
  bench and model patches are applied to rtl/, tb/, model/ and design.json,
  so tb/ equals the locked sign-off bench; the patched copy, its
  configuration and its target redirection are gone (0f402a1). The metal-only
  ECO stages stay as the block's ECO flow; their start is a setting, now 1.3's
  final DEF (sha256 42111f1c...).
* **Phase rotators in three stages** (147fde1). On release 1.2's sign-off
  timing at SS, 457 of the 646 endpoints under 89 ps of setup slack were the
  rotators' sum, carry and floor registers (worst ``real_floor[17]`` at
  +27.4 ps), and 1.2's netlist timed at 800 ps missed by 65 ps at the
  rotator's final add. The rotator now registers three vectors of the
  products, then the last 3:2 level with the low 15-bit add, then the high
  18-bit add. The LTE read, the summation's valid and zero flags and the
  queue move one cycle later (seven queue places), so LTE samples still meet
  the NR samples of their beat. The rotators sit after the IFFT, so the stage
  costs latency only, not a cycle of the bank read-to-write loop.
* **Reset gating of the stream ports** (147fde1). The worst DFE outputs and
  ``s_axis_tready`` started at the core reset synchronizer on the west edge
  (``s_axis_tready`` +89.5 ps at 889 ps, -28 ps at 800 ps on 1.2's netlist).
  The core reset now passes one more register after its synchronizer, in two
  copies: one for the core, one placed by the south edge that gates the
  ingress and egress skid buffers. Assertion through the synchronizer's
  asynchronous reset stays immediate; release comes one cycle later on both
  copies alike, never before the logic behind the ports.
* **Read pointer copies in the DFE skid buffer** (147fde1). The data outputs
  started at the read pointer, one flop that drove 257 multiplexers (-50 ps
  at 800 ps on 1.2's netlist). The pointer now has a copy for each 32-bit
  slice of the outputs.
* **The butterfly lanes' multipliers are unchanged.** At 800 ps on 1.2's
  netlist they missed by 63 ps; resynthesized at 800 ps they meet (the
  layout's worst path at SS is +33.2 ps), so no stage was added to the
  read-to-write loop, which stays at 8 cycles at four lanes and 9 at three.
* **Constraints at 800 ps** (7fd8c96). ``clk`` is 0.8 ns in the constraints
  and design.json; the port budgets keep their time (355 ps, 400 ps, 5 ns;
  the scan pairs on ``clk`` 355.6 ps in the functional mode); the
  configuration's goals hold ``period_ns`` at most 0.800 and ``ir_drop_pct``
  at most 1.3.
* **Supply grid** (a0fc33c). M7 straps every 10.8 um instead of 21.6 um, at
  the same width. On 1.2's layout at 800 ps power the drop fell from 1.49%
  to 1.09% (ir_drop). A new own check, ``check-ir-scaled``, solves the final
  layout's grid with the macros' power scaled to the clock (3.33 mW per
  256x128, 5.56 mW for the 256x256) and holds it to 1.30%.
* **Timing models as sign-off times the block** (c1a84d1, e8eb0b9). The
  router times the inputs of a gate that carry one signal as switching
  together, the sign-off timer and OpenSTA each on its own. At 101bd03 the
  models carried the router's reading: an AO32x1 in the ingress skid buffer,
  whose A2 and A3 share a net, fell in 18.86 ps instead of 30.19 ps, and the
  integration top read ``s_axis_tdata[113]`` hold 11.24 ps pessimistic. The
  views and ``make check-handoff`` now time each input on its own; the
  layout keeps the router's reading, so its hold repair still counts such
  inputs as switching together. On the ports the two readings differ by up to
  11.55 ps of hold and 8.76 ps of setup at SS, 6.56 and 4.76 ps at FF
  (tools/README.rst, section "Timing of the hand-off views").
* **Spare cells**: 740 cells in 55 groups, the five new groups beside the
  register port (2), the status counters (2) and the sequencer (1), as well as
  the grid.

The change went through the specification's design review before its RTL;
the review table has its rows (Y1 to Y7), the findings of the speed grade's
request (X1 to X4) and of the reading of release 1.2 (W1 to W6).

Release check
-------------

A clean checkout of 214df58 ran ``make signoff SIGNOFF_FLAGS=--record``
(SIGNOFF PASS, 29 checks, own checks pass, 32 minutes at 8 threads) to
record 1.3's figures in runs/signoff.csv (149405d). A clean checkout of
40d3444 with an empty build folder then ran, in turn::

  make signoff SIGNOFF_FLAGS=--release
  make handoff
  make integration

``make signoff`` built the layout (final DEF sha256 42111f1c..., the same as
the record run's and 101bd03's) and gave **SIGNOFF PASS** with the release
bars: 30 checks passed, lock, goals, faults (20 of 20, planted on this
configuration) and record among them; frozen, antenna, rebuilt and levels
not applicable. It took 27 minutes on 15 cores. The own checks passed in the
same run, and each failed on its bad input:

=======================  =========================================================
Check                    Result in the release run
=======================  =========================================================
check-scan               12,407 flops on 16 chains, 359 to 820 a chain
check-reset-x            no control output unknown after reset, RTL and netlist
check-cell-mix           SLVT on 6.86% of the routed cells (limit 35%)
check-clock-tree         register spread 13.6 ps at SS, 17.0 ps at FF (25 ps)
check-throughput         3,342 cycles a transform and read to write in 8 cycles
                         at four lanes; 4,288 and 9 at three
check-handoff            models against the routed netlist, both modes, SS and FF
check-boundary-sdc       the six boundary SDCs are plain SDC
check-lef                the abstract agrees with the DEF and GDS
check-length-saturation  LENGTH_COUNT reaches 0xFFFF and stays there
check-ir-scaled          1.028% with the macros at 800 ps power (limit 1.30%)
=======================  =========================================================

``make handoff`` passed. ``make integration`` placed and routed the
integration top with its clock at 800 ps, joined all 28 supply pin shapes,
and gave **INTEGRATION PASS**: every budget outside the block met in both
modes at SS and FF (least +4.5 ps on a deframer input at FF), and the models
within 0.41 ps optimistic (bound 1 ps) and 0.97 ps pessimistic (bound 10 ps)
of the routed block on every compared check. The register port's inputs,
which review finding W6 keeps in view, read 0.23 ps pessimistic at SS
(8.90 ps at 101bd03, 9.15 ps in 1.2, both with the router's reading in the
models).

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 239c30f, whose
build files equal 40d3444's, in 430 s.

Figures
-------

From the release run of 40d3444 (the sign-off figures are the same as at
101bd03, from the same DEF), beside release 1.2's release run. Slacks in ps.

==================================  ==========================  ==========================
Item                                1.2 (889 ps)                1.3 (800 ps)
==================================  ==========================  ==========================
Setup, functional, SS / TT / FF     +27.4 / +177.6 / +238.0     +33.2 / +147.6 / +199.5
Hold, both modes, SS / TT / FF      +30.5 / +21.4 / +13.4       +32.8 / +21.7 / +14.0
Setup, shift mode at 100 MHz, SS    +3,873                      +4,140
Setup, shift mode, TT / FF          not in 1.2's records        +4,576 / +4,669
Clock skew (sign-off)               17.5                        17.8
Mean insertion, SS / FF             277.5 / 165.9               292.5 / 174.2
Port registers off the mean clock   10.5                        9.9 (limit 40 on clk)
Synthesized / placed cells          58,183 / 68,238             59,599 / 70,795
SLVT share, routed                  5.60%                       6.86%
Static IR drop (sign-off)           1.30%                       1.02%; 1.028% with the
                                                                macros at 800 ps power
Power at the workload               63.2 mW, 39.3 in SRAMs      68.1 mW, 41.3 in SRAMs
Workload and its energy             172,693 ns, 10,918 nJ       159,353 ns, 10,853 nJ
DRC, LVS, router                    0 judged, passes, 0         0 judged, passes, 0
Bench, mutants                      12 runs, 35.6 s;            12 runs, 20.9 s;
                                    29/30, 18/20                29/30, 19/20
Coverage, lines / branches          99.6% / 98.7%               99.6% / 98.5%
Transform, window (cycles)          3,341, 56,131               3,342, 56,139
==================================  ==========================  ==========================

Power and energy rest on the SRAMs' typical-only view and sign-off's locked
macro power (full rate at 1.125 GHz), so both are estimates; 1.2's energy is
its recorded power times its recorded workload time.

Hold buffers by class, at global route (``make report-hold-buffers``; the
1.2 column is release 1.1's layout, which 1.2 shares, rebuilt to global route
from 9a15a92). The first four classes name a run of buffers after the pins at
its end; the report now also follows a run that ends at a gate to what lies
behind it (hold_buffers_13):

===============================  ======  ======  ==========================================
Class                            1.2     1.3     Where 1.3 differs, and why
===============================  ======  ======  ==========================================
scan                             724     775     1,318 more flops on clk: more links
memory, at the macro pin         982     1,019
port                             1,677   1,066   589 / 583 input, 1,088 / 483 output
functional                       1,894   2,743   grew by the runs below
- behind gates: output ports     53      729     687 run from the egress skid buffer's
                                                 registers into the gates before the
                                                 outputs: output padding moved there
- behind gates: macros           1,168   1,448   see the macros below
- behind gates: registers        480     417
- mixed or deeper than 6 gates   193     149
mixed                            12      9
total                            5,289   5,612
===============================  ======  ======  ==========================================

In all, the output ports took 1,141 buffers on 1.2 and 1,212 on 1.3, and
the macro inputs 2,150 and 2,467. The growth at the macros lies at banks 0
and 1 (+303), which 1.2's tree clocked 8.2 and 8.5 ps before the registers'
mean at FF and 1.3's tree clocks within 1 ps of it; bank 3, clocked 5.5 ps
earlier than on 1.2, took 62 fewer. The clock tree's settings did not
change; the tree builder balanced 1.3's placement differently. None of the
five worst setup paths of any path group at SS passes a hold buffer, so at
800 ps the growth costs area, not setup.

Hand-off views
--------------

``make handoff`` wrote 1.3's views into build/handoff from the 800 ps
constraints. The abstract LEF and the pin-order file equal release 1.2's by
checksum, so the block drops into 1.2's slot; the other views are new with
the new layout. The four Liberty views are new at 40d3444, where they are
timed as sign-off times the block; the other views equal 101bd03's.

======================  ================================================================
View                    sha256
======================  ================================================================
tx_ifft.gds             df83cfd7d697ad9fb3a726f45bf3e1106f6b7145955f9cb1fe82e0a488025648
tx_ifft.lef             5b8b9a17edb02dc7e67e208e27e3e7483c6914ece8cd28df3aaef79b9f4def6a
tx_ifft.v               dd33c28bd8944ee3e5085c05dfc5773f59190c6c874b6e780d0c7ce3875bae48
tx_ifft.spef            09ff1b4c5eb37cee047b2da9d2499125c01e34febfedcd0d0ffef64205dbd141
tx_ifft_func_ss.sdc     e93810959462d521ece8a1ce67b538f0e6b95985efde819f9b412eb2a6c21cbd
tx_ifft_func_tt.sdc     0e9504af8d4035ed6c29cdf28460fe848da6022e29de7b085f476393fe279b3e
tx_ifft_func_ff.sdc     cabe78f5156b8d7ecfec2e129ab303e06fa331aee4eafe48305a9ccc0f363d5e
tx_ifft_shift_ss.sdc    f1cd336a4c6093d5df013cd0de80c542cc6d3b6fd0069f2a48d11a1b7b23f86f
tx_ifft_shift_tt.sdc    45c684618bd16ac821e89fc603d8d697325c33cea17da63d9548b40cd12020ac
tx_ifft_shift_ff.sdc    1dc896de56ac11ba2c8cb6a56f907af24ee306076d412f2177c9d83d47514dbb
tx_ifft_ss.lib          4f4d7ec785900b73a7670ce3d30144bcd7b3a6380d15210a2ee09ce1cc1bf9d3
tx_ifft_ff.lib          6461e5632beafd11a3317ac76f8fa91fadb7ce2d0af0ef3aac6e8ec7ecef2a66
tx_ifft_shift_ss.lib    91e3767eab93faf02dbd51f1f59db69e2a8020a85ca8e1152edd7677a981d6d2
tx_ifft_shift_ff.lib    90ae886311b56487f8fe54e282363314cd3d7cc105b9a2e714e098735e2057ad
tx_ifft_scan.txt        b7c786966ba0384680d680586bfb30a3bfe71f5e9d7488c246dbadef5f76b8f0
pin_order.txt           ecde6331ceaf05b75a8f1a299d333edda457bd68e6d6bacdc1a36d2396474df0
======================  ================================================================

Each Liberty view is written in a session of its own corner.

Open
----

* The models time each input of a gate on its own, as sign-off does. Where
  inputs that share a net switch together, the block's port paths are faster
  than the models say: by up to 11.55 ps of hold on the deframer inputs at SS
  (6.56 ps at FF) by the router's reading. The block's own hold repair counts
  that effect; a level above whose timer does not should keep that margin on
  the deframer inputs (the integration top's least hold slack there is
  +35.3 ps at FF, with the level above's derates and uncertainty).
* The least budget left at the integration top is +4.5 ps, on a deframer
  input at FF.
* The output padding moved in front of the egress multiplexers; why the
  repair chose that side for these outputs was not traced further. The macro
  inputs took 317 more buffers with the tree's new macro arrivals. (Traced
  after the release, output_hold_side: 492 of the 687 sit between the
  multiplexer and the port buffer, on the port's own path, and 195 in front of
  the multiplexers on the ports of slice 7, whose select path left too little
  setup for padding at the port.)
* Power and the drop use the SRAMs' typical-only view; sign-off's drop counts
  the locked full-rate macro power, and only the own check scales it.
* The points listed for 1.2 and 1.1 below still hold where they concern the
  flow, the models and the bench; the ECO's own points concern 1.2 only.

Release 1.2
===========

Version 1.2 is commit c1c8f61. It changes what the register port reports,
as a metal-only ECO on release 1.1's routed layout: the base layers, the clock
tree, the ports, pins and abstract stay as they were, and only metal and via
masks M1 to M5 and V1 to V4 change. The frozen RTL and flow of 1.1 are unchanged in it, so
``make`` still rebuilds 1.1's database. Release 1.1 stays buildable from
commit 9a15a92, and 1.0 from 653f0b0.

The change in function and why
------------------------------

Operations software, reading the register map as a new user would, asked for
three changes:

* **STATUS bit 2, ERROR**, reads 1 while any bit of ERRORS is set, so one read
  of STATUS tells software whether ERRORS needs reading.
* **INFO bits 7:4, REVISION**, reads 1 from this release on (0 in 1.0 and
  1.1), so software can tell a part with this change from one without it.
* **DESCRIPTOR_COUNT and LENGTH_COUNT stop at 0xFFFF** instead of wrapping to
  0, since a wrapped counter read as a small number hides a storm of errors.
  0xFFFF reads as 65,535 or more. An ERRORS bit is still set when its counter
  changes, so the error that takes a counter to 0xFFFF sets it once, and later
  errors set it no more. A core reset still zeroes both counters.

The specification and the port description state the new behaviour with its
cases at the limits, and the design review has a row for each case and for
each finding of the request's review (V1 to V5).

How it is built
---------------

The RTL, bench and model changes are patches in eco/, which make applies to a
copy of the sources (``make eco-source``); CI applies them and runs the
patched bench. The ECO is a script on 1.1's database. ``make signoff``:

1. rebuilds release 1.1 from the frozen RTL and flow to its final DEF and
   checks the DEF's sha256 against 1.1's (2d52ab85fa071196...);
2. synthesizes the patched RTL with the frozen script;
3. connects 19 spare cells (``make eco-layout``): eco/patch.tcl rewires them
   and lists the changed nets, eco/route.tcl routes only those with every
   other net held as special wires, and eco/splice.py puts their wiring into
   the patched DEF;
4. signs off the ECO's configuration, signoff/tx_ifft_eco.toml, with the same
   locked limits, a ``[frozen]`` table that starts at 1.1's final DEF, and
   goals that no cell is added, removed, moved or resized and no more than the
   44 changed nets are rerouted (these notes said 45 at first; the goal and
   the record give 44);
5. runs the project's own checks on the ECO's layout and views, with the ECO's
   check that LENGTH_COUNT stops at 0xFFFF.

``make signoff-base``, ``make handoff-base`` and ``make integration-base``
still sign off and hand off release 1.1's layout.

The ECO
-------

=============================  ===============================================
Item                           Value
=============================  ===============================================
Spare cells used               19 of 675, no flop: 6 NAND2, 4 NOR2, 4
                               inverters, 3 OAI22, 2 AOI22, in the three spare
                               groups nearest the register port and the
                               counters (groups 40, 30 and 20, at x 17 to 20 um,
                               y 28 to 49 um), 0.9 to 68.8 um from the pins they
                               join
Cells added, removed,          0, 0, 0, 0 (sign-off's frozen check and goals)
moved, resized
Nets rerouted                  44, the nets that the patch changes (goal: at
                               most 44)
Masks changed                  M1 to M5 and V1 to V4; V5 to V8, M6 to M9 and
                               every base layer held
Clock tree                     cells, places and sinks unchanged (frozen
                               check); register arrivals within 0.4 ps of 1.1's
=============================  ===============================================

Timing of the changed endpoints, on the flow's extraction (eco_layout), in ps:

=============================  ==========  ==========  ==========  ==========
Endpoints                      Setup SS    Setup SS    Hold FF     Hold FF
                               1.1         1.2         1.1         1.2
=============================  ==========  ==========  ==========  ==========
DESCRIPTOR_COUNT (16 flops)    +275.5      +78.6       +38.0       +38.1
LENGTH_COUNT (16 flops)        +266.1      +83.3       +39.4       +39.6
reg_rdata[2]                   +4,393.2    +4,370.1    +44.1       +44.7
reg_rdata[4]                   +4,401.1    +4,384.9    +59.2       +48.2
=============================  ==========  ==========  ==========  ==========

A first version of the patch, with the read-data terms behind each flop's last
gate, passed the block's sign-off but made the integration top fail its model
comparison (12.66 ps pessimistic on five register-port inputs, bound 10 ps).
The final version enters those terms at AND5 inputs with slack to spare and
lengthens no port's worst path (eco_layout).

Release check
-------------

A clean checkout of c1c8f61 with an empty build folder ran, in turn::

  make signoff SIGNOFF_FLAGS=--release
  make handoff
  make integration

``make signoff`` rebuilt release 1.1 from its RTL to its final DEF, whose
sha256 matched 1.1's (2d52ab85fa071196...), synthesized the patched RTL,
applied the ECO (final DEF sha256 879b48fd3bce9d9e..., the same as the working
tree's), wrote the views, and ran the ECO configuration's whole sign-off with
the release bars. Sign-off gave **SIGNOFF PASS** (30 checks passed, lock,
frozen, goals and record among them; antenna, rebuilt, levels and faults not
applicable). The own checks passed in the same run, and each failed on its
bad input:

=======================  =========================================================
Check                    Result in the release run
=======================  =========================================================
check-scan               16 chains shift through the ECO's netlist as described
                         (783 shift cycles)
check-reset-x            no control output unknown after reset, patched RTL and
                         its netlist
check-cell-mix           SLVT on 5.60% of the routed cells (limit 35%)
check-clock-tree         release 1.1's tree, which the ECO keeps: register spread
                         14.1 ps at SS within the tree's 25 ps
check-throughput         3,341 cycles a transform and bank read to bank write in
                         8 cycles at four lanes, 9 at three (patched bench)
check-handoff            models within 0.01 ps optimistic and 1.02 ps pessimistic
                         of the routed netlist, both modes, SS and FF
check-boundary-sdc       the six boundary SDCs are plain SDC
check-lef                the abstract agrees with the ECO's DEF and GDS, the
                         supply pins open on M9
check-length-saturation  LENGTH_COUNT reaches 0xFFFF and stays there, after about
                         6.2 million cycles (76.5 s); fails on 1.1's RTL
=======================  =========================================================

``make signoff`` took 54 minutes on 15 cores. ``make handoff`` then had
nothing left to write, and its views equal the working tree's. ``make
integration`` took 24 minutes. ``make
integration`` on them ended in **INTEGRATION PASS** (the top routes with 0 violations, joins all 28 supply pins, meets every budget outside the block in both modes at SS and FF (least: +14.4 ps on an output, +8.1 ps on an input), and its models agree with the routed block within 0.30 ps optimistic and 9.15 ps pessimistic).

Figures
-------

From the release run. Slacks in ps.

==================================  ==================================================
Item                                Value
==================================  ==================================================
Setup, functional mode              +27.4 at SS, +177.6 at TT, +238.0 at FF
Hold, functional and shift modes    +30.5 at SS, +21.4 at TT, +13.4 at FF
Setup, shift mode at 100 MHz        +3,873 at SS
Port registers off the mean clock   10.5 at worst
Clock skew and insertion            17.5 at worst; 277.5 at SS and 165.9 at FF mean
Placed cells                        68,238, as 1.1's; 19 spare cells now in use
Static IR drop                      1.30%, leaving 1.70% to the level above
Power at the workload               63.2 mW, 39.3 mW of it in the SRAMs (estimate)
DRC, LVS, router                    0 markers judged, LVS passes, 0 violations
Bench, coverage, mutants            12 runs pass in 35.6 s; 99.6% lines, 98.7%
                                    branches; 29 of 30 and 18 of 20 mutants
Transforms and windows              3,341 cycles a transform (limit 3,500), 56,131 a
                                    window (limit 80,357)
Frozen figures                      0 cells added, removed, moved or resized; 44 nets
                                    rerouted
==================================  ==================================================

Hand-off views
--------------

``make handoff`` writes release 1.2's views into build/eco/handoff. The
release run's views, with their sha256, equal the working tree's. The abstract,
the pin-order file and the scan description equal release 1.1's:

======================  ================================================================
View                    sha256
======================  ================================================================
tx_ifft.gds             787ae6f53d38be9085ab2d7d8c2d3414e054005d5ae05a35fa18d3c45a73a74b
tx_ifft.lef             5b8b9a17edb02dc7e67e208e27e3e7483c6914ece8cd28df3aaef79b9f4def6a
tx_ifft.v               2ba318965329c8cfb9589f3feff7c1b6f542835d605f1ad8aada244e23d9daa5
tx_ifft.spef            9a765bae0321ad6c0f09185877e7cc0f3de634ec6116e0c205b4c759b4e0fcf8
tx_ifft_func_ss.sdc     253fc26b0805b958ed3519c1fc67c57d1ac0edc2c22be02053129162d7d063b9
tx_ifft_func_tt.sdc     ff20de8b675077f78bad8d7c9228335261a5364632ecf4d8bf913509d00f5103
tx_ifft_func_ff.sdc     031c1b3fe97ee07959b4c6985df60efa8352dbf6147e58bac02401427dda449f
tx_ifft_shift_ss.sdc    167de63793ceb52caa56eef6d810caee369de7d024bae80feda887d783eeed05
tx_ifft_shift_tt.sdc    35471961e8eb00bbff7350d74bdec58a8fc80734a29fa3014a2e711f0712d001
tx_ifft_shift_ff.sdc    92bf458afd4f9af8839c09f17b1e82eb0543e858442c80d5dd8db9a8e98a9257
tx_ifft_ss.lib          7c8df63693cf23baf115c962cddc4bf9c17c508144eb2d08d3b34a956e71cf86
tx_ifft_ff.lib          345e364d0915bd0ce576c8b14ca2c2cd437c11fb7e94f1fd7a719552f6549c4c
tx_ifft_shift_ss.lib    91cc3aee9d74b90f8160aac4adf94bc24b90714b121f0c5c273a02174340d150
tx_ifft_shift_ff.lib    90f7648e2ccf6f5a18a55f030e1b5c5cba379cde83138e3df3696ba43f8c97ca
tx_ifft_scan.txt        daf17f1457d1afdf5d5d624dcd30eb4613291eb2841d2f012094f62ec4b67522
pin_order.txt           ecde6331ceaf05b75a8f1a299d333edda457bd68e6d6bacdc1a36d2396474df0
======================  ================================================================

Before it, a clean checkout of 9682151 had been started and was stopped
during its sign-off, when the working tree's own checks showed a fault in the
make rules, not in the design: the self-tests' runs of make, to which make
hands no ``-o`` option, rebuilt release 1.1's layout into the ECO's folder and
wrote views from it (fixed in c1c8f61). The same working-tree run had found
the throughput check running release 1.1's bench on the patched RTL (fixed in
8fe1f88). The check above was then run from an empty build folder at c1c8f61.
The commits after it change documents and run records only.

Open and weak
-------------

* The counters' setup slack at SS fell from about +270 to +80 ps; the spare
  groups lie 45 to 70 um from the logic they join.
* The models read the register port's inputs 9.15 ps pessimistic at the
  integration top, against the check's 10 ps, because the router's timer and
  the open timer differ by that much on those paths.
* Release 1.1's planted faults are not planted by the ECO's configuration. One
  mutant in the new LENGTH_COUNT logic survives sign-off's mutant check and is
  caught by the LENGTH_COUNT check and the unit test's faults.
* The bench's twelve runs take 30 to 36 s against sign-off's 40 s.
* The points listed for 1.1 below still hold.

Release 1.1
===========

Version 1.1 is commit 9a15a92, a respin of the same frozen RTL (commit
0a6c938) with the corrections that the integration top and a reading of
release 1.0 asked for. Release 1.0 stays buildable from commit 653f0b0.

What changed and why
--------------------

* **Minimum output delay.** Every output now has a minimum delay of -45 ps
  from the mean clock arrival in place of 0. The specification derives it
  from the kit's largest register hold time (30.1 ps at SS) and 15 ps of
  clock spread at the level above, so that a receiving register keeps its
  hold time. With 0 the integration top missed 311 output hold budgets at SS.
  The 1.0 records had taken the 0 for the specification's, which was wrong:
  the specification bounds the maximum delays, and a minimum need only be at
  most 0 (`output_hold <../runs/output_hold.rst>`_).
* **Plain boundary SDC.** Six files, one per mode and corner, of standard SDC
  commands with every number written out, in place of two that needed Tcl and
  a corner variable. The models, ``make check-handoff`` and the integration top
  read exactly these files (`boundary_sdc <../runs/boundary_sdc.rst>`_).
* **Supply at the level above.** The abstract leaves M9 open along the
  block's 28 supply pins, and ``make check-lef`` holds that rule. The
  integration top's grid joins every pin, and the integration notes state
  where the level above connects and its share of the static drop limit
  (`supply_grid <../runs/supply_grid.rst>`_).
* **Clock skew.** The tree had been balanced on the platform's table of wire
  values and came out of routing up to 13 ps apart between branches, and the
  spare flops shaped the tree. The layout stages now take their wire
  estimates from the kit's extraction rules, and the spare flops are hung on
  the tree after it is built. Skew at SS fell from 23.0 to 15.4 ps
  (`clock_skew <../runs/clock_skew.rst>`_).
* **Hold into the memories.** A second hold repair gives the memory inputs an
  aim of 1.5 times the macros' typical hold check. The writes now hold at FF
  up to 1.83 times it, where 1.0 held up to 1.34 times
  (`memory_hold <../runs/memory_hold.rst>`_).
* **Records.** The respin layout and its sign-off are recorded in
  `route_respin <../runs/route_respin.rst>`_, and runs/signoff.csv was
  re-recorded from it.

Release check
-------------

A clean checkout of 9a15a92 with an empty build folder ran, in turn::

  make signoff SIGNOFF_FLAGS=--release
  make handoff
  make integration

``make signoff`` rebuilt the block from the RTL to the GDS, with the same final
DEF as the working tree (sha256 2d52ab85fa071196...), ran the whole sign-off
with the release bars and then the project's own checks. Sign-off gave
**SIGNOFF PASS** with ``--release`` (30 checks passed, the record check among
them; frozen, antenna, rebuilt and levels not applicable), and its figures
equal those of the recorded run. The own checks passed in the same run,
and each failed on its bad input:

=====================  ===========================================================
Check                  Result in the release run
=====================  ===========================================================
check-scan             16 chains shift through the final netlist as described
                       (783 shift cycles)
check-reset-x          no control output unknown after reset, RTL and netlist
check-cell-mix         SLVT on 5.60% of the routed cells (limit 35%)
check-clock-tree       register spread at the tree stage 14.1 ps at SS and
                       16.0 ps at FF, within the tree's 25 ps
check-throughput       bank read to bank write 8 cycles at four lanes, 9 at three
check-handoff          models within 0.01 ps optimistic and 1.03 ps pessimistic
                       of the routed netlist, both modes, SS and FF
check-boundary-sdc     the six boundary SDCs are plain SDC
check-lef              the abstract agrees with the routed DEF and the GDS, the
                       supply pins open on M9
=====================  ===========================================================

``make handoff`` then wrote views equal to the working tree's, and
``make integration`` on them ended in **INTEGRATION PASS**: the top routes
with 0 violations, joins all 28 supply pins, meets every budget outside the
block in both modes at SS and FF (least: +14.6 ps on an output, +8.1 ps on an
input), and its models agree with the routed block within 0.31 ps optimistic
and 9.16 ps pessimistic. On 15 cores the build, sign-off and own
checks took 54 minutes, ``make handoff`` under a minute and
``make integration`` 26 minutes.

A first release check, of commit 84bc7e1, gave SIGNOFF PASS but failed the
boundary SDC's self-test, which had taken the minimum output delays to be 0
and so changed nothing when it lowered them. Commit 6528476 fixed the
self-test, and the check above was then run on 9a15a92. The commits after
9a15a92 change documents, run records and the tools' notes only.

Figures
-------

From the release run. Slacks in ps.

==================================  ==================================================
Item                                Value
==================================  ==================================================
Setup, functional mode              +27.4 at SS, +178.0 at TT, +237.7 at FF
Hold, functional and shift modes    +30.4 at SS, +21.4 at TT, +13.4 at FF
Setup, shift mode at 100 MHz        +3,873 at SS
Port registers off the mean clock   9.9 on ``clk`` (limit 44.45) and 3.4 on
                                    ``reg_clk`` (limit 500) in func at SS; 10.5 at
                                    worst
Clock skew and insertion            15.4 at SS, 17.5 at FF; 277.5 and 165.8 mean
Placed cells                        68,238 (57,977 synthesized, 5,289 hold buffers,
                                    675 spare cells)
Static IR drop                      1.30%, leaving 1.70% to the level above
Power at the workload               63.2 mW, 39.3 mW of it in the SRAMs (estimate)
DRC, LVS, router                    0 markers judged, LVS passes, 0 violations
Bench, coverage, mutants, faults    11 runs pass; 99.6% lines, 98.7% branches;
                                    29 of 30 and 19 of 20 mutants; 20 of 20 faults
Transforms and windows              3,341 cycles a transform (limit 3,500), 56,131 a
                                    window (limit 80,357)
Memory paths (typical-only view)    meet at SS up to 2.58 times typical; writes hold
                                    at FF up to 1.83 times the typical check
                                    (memory_hold, on the same layout)
Integration top                     INTEGRATION PASS, least budget left +14.6 on an
                                    output and +8.1 on an input
==================================  ==================================================

Hand-off views
--------------

``make handoff`` writes the views into build/handoff from the routed database.
The release run's views, with their sha256, equal the working tree's:

======================  ================================================================
View                    sha256
======================  ================================================================
tx_ifft.gds             bae83e5618036736342b4ea0f4f75c981b33e8317f74924642e2b37fa24c1261
tx_ifft.lef             5b8b9a17edb02dc7e67e208e27e3e7483c6914ece8cd28df3aaef79b9f4def6a
tx_ifft.v               12f4debadf701eb327db04f94dd16d5a049e19471fd131aa07dfb2b10713a942
tx_ifft.spef            2fb56e594a85e2bf738c189e3fe1c6e5bec0729c1e087b169813337fd1b1461c
tx_ifft_func_ss.sdc     ee992ca6dafddda69f261c69719962b86fb0edaf89d253a217ecdbd45cd03210
tx_ifft_func_tt.sdc     c2aeb15b09dc67211e8cccd193532d26e6c42658b8e74bb5a4d2fe20df85add2
tx_ifft_func_ff.sdc     dcf045e753b5c93ec292249a1f79d7f744e2df68f26a249b87629899ef25a432
tx_ifft_shift_ss.sdc    e8fcc0dbc0e821c78911b95951d4329694e037dbbcc778131d0112b34fe7f454
tx_ifft_shift_tt.sdc    59c11171e2df6d00e28e19b21a2c27973a0398ff26d5a19a5f10aa8b3487b0bd
tx_ifft_shift_ff.sdc    1074889c5545aa992ebf7993944fc16cb8303909254674d5be830068ae1e4906
tx_ifft_ss.lib          9f0610b5cb28835fcf73e8458f965501fd1fb79f7657807a4a6b890b966d5509
tx_ifft_ff.lib          00b7ce21395ac3e38d153472c2f1b2c1bf84fad1f837f63316b9af216f57d2f5
tx_ifft_shift_ss.lib    4f0357c76e497b7edf1a678102a3f25f3350752ea3f0af416c57aca82295c797
tx_ifft_shift_ff.lib    988038c34f9fd50504b6374425c390659ab8899487a3fdf276387f5f5f33f356
tx_ifft_scan.txt        daf17f1457d1afdf5d5d624dcd30eb4613291eb2841d2f012094f62ec4b67522
pin_order.txt           ecde6331ceaf05b75a8f1a299d333edda457bd68e6d6bacdc1a36d2396474df0
======================  ================================================================

To rebuild them, check out 9a15a92 with an empty build folder and run
``make handoff``. Against 1.0, the two per-mode boundary SDCs are replaced by
the six plain files, and the abstract opens M9 along the supply pins. How each
view is made, the boundary constraints, the supply and the integration rules
are in the integration notes.

Open and weak
-------------

* The setup slack at SS fell from +36.1 to +27.4 ps, and at TT the worst path
  is now the DFE output ``m_axis_tdest[2]``, lengthened by the hold buffers of
  the -45 ps minimum output delay. The typical corner is judged by sign-off
  and not repaired.
* Hold buffers went from 2,936 to 5,289.
* The memory aim rests on the typical-only view, and the kit has no real FF
  view of these macros.
* The -45 ps minimum output delay assumes LVT or SLVT receiving registers and
  at most 15 ps of clock spread at the level above.
* Clock skew is 15 to 18 ps; the transpose's gated registers are still the
  latest sinks.
* The global route has little margin, the models cannot follow the resets'
  maximum delays, there is no typical-corner model, and the integration top's
  own drop, DRC and LVS were not run.
* Two mutants survive because no input reaches them, and the fault of review
  row R7 is caught only at three lanes.

The README lists the same points with their runs.

Release 1.0
===========

Version 1.0 is commit 653f0b0. The RTL in it is the frozen RTL of commit
0a6c938. Of the commits that followed 1.0 up to 77306a0, two changed flow
scripts as well: 70e55af made the detailed route and the extraction one
procedure each and let the constraints reader take the shift constraints, and
77306a0 changed how the region trials take their macro row. The layout they
build has the same DEFs and SPEF as 1.0, which was shown by rebuilding it. The
others add records and documents only.

The release was checked from a clean checkout of 653f0b0 with an empty build
folder::

  make signoff SIGNOFF_FLAGS=--release

which rebuilt the block from the RTL to the GDS, ran the whole sign-off with
the release bars and then the project's own checks. Sign-off gave
**SIGNOFF PASS** with ``--release`` (30 checks passed; frozen, antenna, rebuilt
and levels not applicable), the record check among them, so its figures lie
within 2% of runs/signoff.csv. The whole target, build, sign-off and own checks,
took 49.7 minutes on 15 cores. The final DEF has sha256 67b2c132c9d748f8..., the same as the closure layout
(`route_closure <../runs/route_closure.rst>`_) of the working tree. The own
checks passed in the same run, and each failed on its bad input:

=================  ===============================================================
Check              Result in the release run
=================  ===============================================================
check-scan         16 chains shift through the final netlist as described
check-reset-x      no control output unknown after reset, RTL and netlist
check-cell-mix     SLVT on 6.85% of the routed cells (limit 35%)
check-clock-tree   register spread within the tree's 25 ps at SS and FF
check-throughput   bank read to bank write 8 cycles at four lanes, 9 at three
check-handoff      models within 0.01 ps optimistic and 0.71 ps pessimistic of
                   the routed netlist, both modes, SS and FF
check-lef          the abstract agrees with the routed DEF and the GDS
=================  ===============================================================

Figures
-------

From the release run, equal to the closure layout's record run. Slacks in ps.

==================================  ==================================================
Item                                Value
==================================  ==================================================
Setup, functional mode              +36.1 at SS, +226.0 at TT, +270.8 at FF
Hold, functional and shift modes    +22.7 at SS, +20.8 at TT, +10.2 at FF
Setup, shift mode at 100 MHz        +4,371 at SS
Port registers off the mean clock   10.6 on ``clk`` (limit 44.45), 2.9 on ``reg_clk``
                                    (limit 500), at SS
Placed cells                        66,385 (57,977 synthesized, 2,936 hold buffers,
                                    675 spare cells)
Static IR drop                      1.18%
Power at the workload               63.2 mW, 39.3 mW of it in the SRAMs (estimate)
DRC, LVS, router                    0 markers judged, LVS passes, 0 violations
Bench, coverage, mutants, faults    11 runs pass; 99.6% lines, 98.7% branches;
                                    29 of 30 and 19 of 20 mutants; 20 of 20 faults
Transforms and windows              3,341 cycles a transform (limit 3,500), 56,131 a
                                    window (limit 80,357)
==================================  ==================================================

The SRAMs have a typical view only, derated by 10% on delays and checks, so
every figure that involves them is an estimate. The memory paths meet at SS up
to 2.80 times the macros' typical delays and checks, and the writes hold at FF
while the macros ask up to 1.34 times their typical hold
(`memory_margin <../runs/memory_margin.rst>`_).

Hand-off views
--------------

``make handoff`` writes the views into build/handoff from the routed database.
The release run's views, with their sha256, equal the working tree's:

======================  ================================================================
View                    sha256
======================  ================================================================
tx_ifft.gds             35aec2924380e7c6b226813b539cc18f02ac22d4b79fa4298e1abc10493311b2
tx_ifft.lef             02b01ccc7d2c80ce84a0d74d5ee1ca16e098c52896a8a602a83669e3d48223d2
tx_ifft.v               5405029a0c252c101eb0f67c7304e4bbe9216a0914407353a32673df253a99d6
tx_ifft.spef            2929a6ed300e15d9e41c4899cd920f696dcc293f89724c619007e99d9cf60572
tx_ifft_func.sdc        89b5c95c444120df6efdb4b56805cfe025042c0e7169bf55c8e0eee76080c343
tx_ifft_shift.sdc       b34c4066cd0d337501d1f69f32281b2204441fc3d1e3948725cd87771e1f89f0
tx_ifft_ss.lib          77be6f3afa935a71baada40f6640feb55990b7a491550909e70c7767fd991e96
tx_ifft_ff.lib          22aa89064c34eab5a32b8133f235fdddd0d0f3399f65657c59107319dae1b1d5
tx_ifft_shift_ss.lib    5d8bdc3df31e53b4cbb0063fa3fdcd9abee1c4783509c274f6607ca2b7efd23a
tx_ifft_shift_ff.lib    afe14aca23748279ae0c5aa7f5ddcec92a8947f0209afcf20f3d0b0f1926eef1
tx_ifft_scan.txt        93d605974daf305950e250ef9ca6ae75f5c2f71675e61807d5ef5433c88f7f29
pin_order.txt           ecde6331ceaf05b75a8f1a299d333edda457bd68e6d6bacdc1a36d2396474df0
======================  ================================================================

To rebuild them, check out 653f0b0 with an empty build folder and run
``make handoff``. The router runs at a pinned 8 threads, and the views above
came out the same in the working tree and in the clean checkout. How each view
is made, the boundary constraints and the integration rules are in the
integration notes.

``make check-handoff`` holds the models to the routed netlist under the
boundary SDCs (within 0.01 ps optimistic and 0.71 ps pessimistic),
``make check-lef`` holds the abstract to the routed DEF and the GDS, and
``make check-scan`` shifts every chain of the final netlist as the scan
description gives it. Each fails on its bad input in ``make checks-selftest``.
A scratch integration top read the views (`integration_top
<../runs/integration_top.rst>`_): they place, route and merge, and in the top's
context the models agree with the routed block within 0.22 ps optimistic.

Open and weak
-------------

* Hold at FF passes by 10.2 ps, on the transpose's write into the symbol
  buffer, whose hold check comes from the typical-only view.
* The typical corner is judged by sign-off and not repaired.
* The global route has little margin: other hold aims and macro rows
  overflowed it.
* Clock skew is 23.0 ps against the tree builder's 25 ps bound.
* The minimum output budgets of 0 ps, which these notes took for the
  specification's, leave a receiving register no hold time, and the
  integration top's budget check fails on them. The specification asks only
  that a minimum is at most 0; release 1.1 sets -45 ps.
* The abstract blocks M1 to M9 over the whole die, the models cannot follow the
  resets' maximum delays, and there is no typical-corner model.
* Two mutants survive because no input reaches them, and the fault of review
  row R7 is caught only at three lanes.

The README lists the same points with their runs.
