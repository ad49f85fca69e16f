==========================
Release 2.1, release check
==========================

Runs
====

* A first record run of commit 53a3ab9 stopped in the synthesis of the
  patched copy, on three patterns of joined inputs that 2.0's script does not
  cover (fixed in 7e796d6, below).
* The record run of commit 6697506: a clean checkout with an empty build
  folder ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads (SIGNOFF
  PASS, 30 checks, record not applicable while it records; runs/signoff.csv
  gained the ECO configuration's rows). Its own checks and their self-tests
  passed. It built 2.0's final DEF to 00f805ce... and the ECO's to
  baf0f5d968a21b5d..., the working tree's.
* The release check of commit 98da44e, which pins the record run's rows and
  the ECO's final DEF: a clean checkout with an empty build folder ran ``make
  signoff SIGNOFF_FLAGS=--release`` and ``make integration`` (started once
  ``make signoff`` had written the views), at 8 threads, on a 15-core machine
  with draws of sign-off's DRC beside them.
* CI (``.ci/run`` with an empty HOME) on a clean clone of 98da44e: passed in
  552 s.

.. image:: release21.png
   :alt: Routed layout of release 2.1, final DEF sha256 baf0f5d9...

Sign-off
========

``make signoff`` rebuilt release 2.0 and checked it (``eco-start:
build/layout/10_final.def matches ECO_START_SHA256``), applied the patches
and the ECO, and checked the ECO's final DEF (``eco-final:
build/eco/layout/10_final.def matches ECO_FINAL_SHA256``). The sign-off
summary of signoff/tx_ifft_eco.toml with ``--release``, as printed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  bench        16 of 16 items passed, 123 s
  PASS  design       14 of 14 items passed, 169 s
  PASS  equiv        6 of 6 items passed, 187 s
  PASS  parasitics   3 of 3 items passed, 190 s
  PASS  electrical   13 of 13 items passed, 191 s
  PASS  corners      11 of 11 items passed, 201 s
  PASS  slack        36 of 36 items passed, 201 s
  PASS  placement    4 of 4 items passed, 209 s
  PASS  grid         7 of 7 items passed, 243 s
  PASS  crossings    9 of 9 items passed, 265 s
  PASS  macros       11 of 11 items passed, 286 s
  PASS  coverage     3 of 3 items passed, 292 s
  PASS  frozen       18 of 18 items passed, 302 s
  PASS  rtl          6 of 6 items passed, 345 s
  PASS  lvs          7 of 7 items passed, 431 s
  PASS  routing      5 of 5 items passed, 777 s
  PASS  power        4 of 4 items passed, 873 s
  PASS  exceptions   3 of 3 items passed, 930 s
  PASS  clocks       16 of 16 items passed, 931 s
  PASS  constrained  19 of 19 items passed, 931 s
  PASS  sdc          21 of 21 items passed, 932 s
  PASS  mutants      2 of 2 items passed, 978 s
  PASS  gatesim      24 of 24 items passed, 1038 s
  PASS  drc          3 of 3 items passed, 1082 s
  PASS  ir           2 of 2 items passed, 1115 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       20 of 20 items passed, 224 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tx_ifft_eco: 31 passed; not applicable: antenna, rebuilt, levels

Figures, from report.json: setup +33.039 / +149.862 / +197.922 ps and hold
+33.163 / +21.156 / +12.686 ps at SS / TT / FF in both modes; shift setup
+4.119 ns at SS; clock skew 21.916 ps; port registers within 13.633 ps of the
mean arrival; static drop 1.1047%; 67.731 mW at the workload, 41.265 mW of it
in the macros; 0 cells added, moved, removed or resized; 17 nets rerouted;
60,710 synthesized and 70,416 placed cells; 99.6% of lines and 98.5% of
branches; mutants 29 of 30 and 19 of 20. Each equals the working tree's run
at 53a3ab9 but for the synthesized count, which that run read from the
netlist before the rewrite of joined inputs.

Own checks
==========

Every own check passed on the ECO's netlist, layout and views, with the
patched RTL and bench, and each of the 31 self-test cases failed on its bad
input (``fails on ..., as it must``). Lines, as printed::

  SCAN PASS
  RESET X PASS (RTL and netlist)
  CELL MIX PASS
  CLOCK TREE PASS
  THROUGHPUT PASS at 4 lanes
  THROUGHPUT PASS at 3 lanes
  HANDOFF MODEL PASS func_slow, func_fast, shift_slow, shift_fast
  LEF PASS
  LENGTH SATURATION PASS
  IR SCALED PASS 1.129% at most 1.3%
  PORT READINGS PASS: 635 ports at 2 corners, 85 differences over 1 ps listed, largest difference 8.36 ps (m_axis_tdata[234] hold at slow)
  INGRESS RECORDS PASS: no granted LTE record closes its group, k-induction at depth 16 in 19 s
  eco derive: the patched netlist agrees with the resynthesized one on every register and output (four times)
  check-eco-patch fails on the broken patch, as it must: eco derive: FAIL the patched netlist differs from the resynthesized one in 1 registers or outputs

Integration
===========

``make integration`` on the 2.1 views, as printed at its end (slack in ps;
optimistic and pessimistic: the top's time inside the block against the
routed block's; budget left: the least margin outside a pin)::

  func   slow    register port    input       88     9354.5     101.1     4408.6      44.1        0.32         0.42         59.8
  func   fast    deframer stream  input      516      648.0      40.9      317.6      28.9        0.11         0.14          9.0
  func   fast    scan             input       32      649.7      44.3      309.6      30.1        0.13         0.16          7.8
  func   slow    DFE stream       output     522      395.9      98.4       34.0      82.9        0.00         0.68         34.0
  Supply straps: 26 of 26 pin shapes of u_block joined on M9
  INTEGRATION PASS

Its timing reports are byte-equal to those of the working tree's run on the
same views. ``make selftest-integration-eco`` then passed, each of its five
checks failing on its bad input (the supply check with ``1 of 13 pin shapes of
u_block under no strap``).

DRC windows
===========

The release run's own draw is the default one, 79 windows, which holds
window (0, 8) of the five with changed shapes. The draws of sign-off's DRC on
the ECO's layout in the working tree (eco_layout_21) cover all five;
``checks/drc_windows.py`` over the first 25 run folders ended with::

  drc windows: 291 of 392 windows drawn and passed by the 25 runs together
  drc windows: 4 of 5 windows with changed shapes drawn
  drc windows: not drawn yet: (1, 8)

Five more draws (seeds 26 to 30) followed, and seed 30 took window (1, 8)::

  drc windows: 298 of 392 windows drawn and passed by the 30 runs together
  drc windows: 5 of 5 windows with changed shapes drawn

Not run
=======

The integration top's own drop, DRC and LVS were not run. Sign-off's gate
simulation ran in the sign-off run, not again beside it.
