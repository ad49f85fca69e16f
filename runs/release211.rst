============================
Release 2.1.1, release check
============================

Runs
====

* The record run of commit e7d38eb: a clean checkout with an empty build
  folder ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads (SIGNOFF
  PASS, 29 checks; runs/signoff.csv written). Its own checks were stopped
  during the static drop self-test to free the machine for the release run,
  since the working tree's run of the same layout had passed them all.
* The release check of commit 32750af, which pins the record run's
  runs/signoff.csv: a clean checkout with an empty build folder ran ``make
  gds handoff`` at 8 threads, then ``make signoff SIGNOFF_FLAGS=--release``
  and ``make integration`` side by side, on a 15-core machine.
* Draws of sign-off's DRC with seeds 2 to 6 (``signoff run
  signoff/tx_ifft.toml --only drc --seed N``), on the working tree's build of
  the same final DEF.
* CI (``.ci/run`` with an empty HOME) on a clean clone of 32750af.

.. image:: release211.png
   :alt: Routed layout of release 2.1.1, final DEF sha256 b9e844b4...

The picture is flow/image.tcl's of the working tree's build, whose final DEF
has the release run's sha256.

Sign-off
========

Final DEF sha256 b9e844b4e42d45d56af66e414ac9081766c3a4311acec08df2880fff74943e6c,
the same in the working tree's trial, the record run of e7d38eb and the
release run. The sign-off summary of the release run, as printed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 103 s
  PASS  design       14 of 14 items passed, 110 s
  PASS  structure    7 of 7 items passed, 130 s
  PASS  placement    4 of 4 items passed, 149 s
  PASS  grid         7 of 7 items passed, 334 s
  PASS  bench        16 of 16 items passed, 363 s
  PASS  crossings    9 of 9 items passed, 380 s
  PASS  equiv        6 of 6 items passed, 395 s
  PASS  coverage     3 of 3 items passed, 437 s
  PASS  rtl          6 of 6 items passed, 581 s
  PASS  parasitics   3 of 3 items passed, 780 s
  PASS  electrical   13 of 13 items passed, 780 s
  PASS  corners      11 of 11 items passed, 789 s
  PASS  slack        36 of 36 items passed, 791 s
  PASS  lvs          7 of 7 items passed, 805 s
  PASS  macros       11 of 11 items passed, 1852 s
  PASS  routing      5 of 5 items passed, 2151 s
  PASS  power        4 of 4 items passed, 2495 s
  PASS  gatesim      24 of 24 items passed, 2525 s
  PASS  drc          3 of 3 items passed, 2660 s
  PASS  mutants      2 of 2 items passed, 2698 s
  PASS  exceptions   3 of 3 items passed, 2751 s
  PASS  clocks       16 of 16 items passed, 2752 s
  PASS  constrained  19 of 19 items passed, 2753 s
  PASS  sdc          21 of 21 items passed, 2755 s
  PASS  ir           2 of 2 items passed, 2906 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       20 of 20 items passed, 538 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tx_ifft: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures of the release run:

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup, functional, SS / TT / FF        +32.6 / +141.3 / +193.0 ps
Hold, functional, SS / TT / FF         +31.6 / +21.8 / +13.7 ps
Setup, shift, SS / TT / FF             +4.222 / +4.595 / +4.681 ns
Clock skew, port register skew         16.1 ps, 9.3 ps
Mean clock arrival on clk, SS / FF     229.4 ps, 146.2 ps
Static IR drop                         1.184%
Power at the workload                  67.7 mW (41.3 mW in the SRAMs),
                                       10,786 nJ over 159,353 ns
Cells synthesized, routed              60,772, 70,928
Routed utilization                     59.54%
Coverage, lines and branches           99.6%, 98.5%
Mutants killed, all and control        29 of 30, 18 of 20
=====================================  ==========================================

Mutant survivors, as printed::

  survivor 3 (all): rtl/butterfly_lane.sv:50: bit 13 of 'halved + signed'(17'(value[0] & value[1]))' inverted in 'rounded > 17'sd32767', in the logic of u_engine.g_lane[0].u_lane.even_scaled (Yosys's $gt, pin A, bit 13 of 17)
  survivor 98 (control): rtl/sequencer.sv:429: '|nr_pending' stuck at 1, in the logic of u_engine.u_sequencer.state
  survivor 100 (control): rtl/ingress.sv:532: the case match for 'if (!engine_enable) begin' stuck at 1, in the logic of u_ingress.load_overrun

Survivors 3 and 98 are the earlier releases' (bench_mutants). Survivor 100 is
in the repaired ingress, and the ingress unit test catches it (repairs_211).

Own checks
==========

The own checks ran after sign-off in the same ``make signoff``, and every
one passed; then each of the 30 self-test cases failed its check as it must.
The verdict lines, as printed (the throughput table's rows kept)::

  scan: 16 chains traced in build/layout/10_final.v as build/handoff/tx_ifft_scan.txt describes them, 887 shift cycles
  SCAN PASS
  RESET X PASS
  RESET X PASS
  CELL MIX PASS
  CLOCK TREE PASS
      4             3342      3500         56139     80357             8 to 8     10
  THROUGHPUT PASS at 4 lanes
      3             4288      4667         69243     80357             9 to 9     10
  THROUGHPUT PASS at 3 lanes
  HANDOFF MODEL PASS func_slow
  HANDOFF MODEL PASS func_fast
  HANDOFF MODEL PASS shift_slow
  HANDOFF MODEL PASS shift_fast
  LEF PASS
  LENGTH SATURATION PASS
  IR SCALED PASS 1.193% at most 1.3%
  PORT READINGS PASS: 635 ports at 2 corners, 102 differences over 1 ps listed, largest difference 8.62 ps (m_axis_tdest[1] hold at slow)
  INGRESS RECORDS PASS: no granted LTE record closes its group, k-induction at depth 16 in 51 s

The hand-off model check leaves the resets' ``set_max_delay`` bounds
uncompared, as before, and says so for each. The routed cell mix has 7.95%
SLVT cells (5,642 of 70,928) at 59.10% utilization.

The port readings by cause on this layout:

================  ======  ======  ===========  ====================  ============================
Ports             Corner  Checks  Largest ps   Cause                 Gate on the path
================  ======  ======  ===========  ====================  ============================
m_axis_*          SS      76      8.62         ``register-inverse``  OAI22x1 or AO22x1, A1/B1
m_axis_*          FF      4       4.83         ``register-inverse``  OAI22x1 or AO22x1, A1/B1
s_axis_tready     SS      1       4.53         ``register-inverse``  OA33x2, A2/B3
s_axis_tready     FF      1       2.38         ``register-inverse``  OA33x2, A2/B3
reg_addr[*]       SS      9       4.87         ``gate-inverse``      AO22x1, A1/B2
reg_addr[*]       FF      9       2.38         ``gate-inverse``      AO22x1, A1/B2
reg_req           SS      1       3.17         ``gate-inverse``      AO22x1, A2/B2
reg_req           FF      1       1.03         ``gate-inverse``      AO22x1, A2/B2
================  ======  ======  ===========  ====================  ============================

The counts come from the working tree's difference file of the same layout
and add up to the check's 102.

DRC draws
=========

Every draw passed (``PASS  drc  3 of 3 items passed``), each on 79 windows.
checks/drc_windows.py counted them together::

  drc windows: die 272.16 x 138.24 um, 28 x 14 = 392 windows of 9.72 x 9.874 um
  drc windows: /work/rel211/build/signoff-full: 79 windows
  drc windows: build/signoff-drc2: 79 windows
  drc windows: build/signoff-drc3: 79 windows
  drc windows: build/signoff-drc4: 79 windows
  drc windows: build/signoff-drc5: 79 windows
  drc windows: build/signoff-drc6: 79 windows
  drc windows: 206 of 392 windows drawn and passed by the 6 runs together

The first line is the release run's default draw. The other 186 windows were
not drawn.

Integration
===========

``make integration`` in the release run's checkout, from its own views::

  VIEWS PASS: 637 ports in netlist, abstract and the four models; registers: 553 on clk and 82 on reg_clk; outline 272.16 x 138.24 um; 0 clock mismatches
  Supply straps: 26 of 26 pin shapes of u_block joined on M9
  SUPPLY PASS: VDD and VSS connected, every supply pin of u_block under a strap of the top
  INTEGRATION PASS

The least budgets left, in ps (the comparison table's rows)::

  Mode   Corner  Group            Dir     Checks  Top setup  Top hold  Own setup  Own hold  Optimistic  Pessimistic  Budget left
  func   fast    scan             input       32      655.9      36.9      315.8      22.9        0.11         0.12          7.7
  func   fast    deframer stream  input      516      646.6      42.2      316.0      28.9        0.07         0.06         10.4
  func   slow    DFE stream       output     522      404.5      93.9       26.6      82.2        0.00         0.71         27.0

The models read at most 0.30 ps optimistic (scan inputs at SS) and 0.71 ps
pessimistic (DFE outputs at SS). The resets' and ``scan_en``'s
``set_max_delay`` bounds are not compared, as the run notes for each. The
working tree's integration run on the same views gave the same table.

CI
==

``.ci/run`` on a clean clone of 32750af with an empty HOME passed in 1,802 s
(``ci: done in 1802 s``), with the release run, an integration run and DRC
draws running beside it on the same machine.
