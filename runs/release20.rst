==========================
Release 2.0, release check
==========================

Runs
====

* The record run of commit 8341855: a clean checkout with an empty build
  folder ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads (SIGNOFF
  PASS, 29 checks; runs/signoff.csv written). Its own checks stopped at the
  scan check's self-test, whose expected message was 1.3's (fixed in
  ed41f15).
* The release check of commit 6b8e3e1, which pins the record run's
  runs/signoff.csv and final DEF: a clean checkout with an empty build folder
  ran ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make
  integration`` in turn, at 8 threads, on a 15-core machine.

.. image:: release20.png
   :alt: Routed layout of release 2.0, final DEF sha256 00f805ce...

Sign-off
========

Final DEF sha256 00f805cecf8b7817d5bf426ea2b802ecabb2aabb6a5920f03be6cea2ba679e20,
the same as in the record run of 8341855. The sign-off summary, as printed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 37 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 78 s
  PASS  bench        16 of 16 items passed, 85 s
  PASS  crossings    9 of 9 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 120 s
  PASS  coverage     3 of 3 items passed, 139 s
  PASS  placement    4 of 4 items passed, 156 s
  PASS  grid         7 of 7 items passed, 198 s
  PASS  parasitics   3 of 3 items passed, 218 s
  PASS  electrical   13 of 13 items passed, 218 s
  PASS  corners      11 of 11 items passed, 219 s
  PASS  slack        36 of 36 items passed, 223 s
  PASS  macros       11 of 11 items passed, 227 s
  PASS  rtl          6 of 6 items passed, 232 s
  PASS  lvs          7 of 7 items passed, 304 s
  PASS  routing      5 of 5 items passed, 600 s
  PASS  power        4 of 4 items passed, 696 s
  PASS  gatesim      24 of 24 items passed, 714 s
  PASS  exceptions   3 of 3 items passed, 716 s
  PASS  clocks       16 of 16 items passed, 716 s
  PASS  constrained  19 of 19 items passed, 716 s
  PASS  sdc          21 of 21 items passed, 717 s
  PASS  drc          3 of 3 items passed, 756 s
  PASS  mutants      2 of 2 items passed, 780 s
  PASS  ir           2 of 2 items passed, 826 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       20 of 20 items passed, 135 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tx_ifft: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Notes printed with it, in part::

  note: activity comes from a run without cell delays, so glitch power is left out
  note: the deck ran on 79 of the die's 392 windows; --seed draws others
  note: 51083 markers lie in 14 rules that stock blocks break too, and are not judged
  note: survivor 3 (all): rtl/butterfly_lane.sv:50: bit 13 of 'halved + signed'(17'(value[0] & value[1]))' inv
  note: survivor 98 (control): rtl/sequencer.sv:429: '|nr_pending' stuck at 1, in the logic of u_engine.u_sequ
  note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9

Figures from report.json::

  die_area_um2               37623.3984
  slot_die_area_um2          37623.3984
  core_width_um              267.84
  core_height_um             133.92
  utilisation_pct            59.4545
  setup_slack_func_SS_ns     0.033
  setup_slack_func_TT_ns     0.1499
  setup_slack_func_FF_ns     0.1979
  hold_slack_func_SS_ns      0.0332
  hold_slack_func_TT_ns      0.0212
  hold_slack_func_FF_ns      0.0127
  setup_slack_shift_SS_ns    4.1172
  clock_skew_ns              0.0219
  port_skew_ns               0.0136
  ir_drop_pct                1.1047
  power_mw                   67.7309
  macro_power_mw             41.2648
  workload_energy_nj         10793.1227
  placed_cells               70416
  synth_cells                60716
  drc_violations             0
  router_violations          0

Own checks
==========

The own checks ran after sign-off in the same ``make signoff``, each then on
its bad input. Their verdict lines, as printed::

  CELL MIX PASS
  CLOCK TREE PASS
  HANDOFF MODEL PASS func_fast
  HANDOFF MODEL PASS func_slow
  HANDOFF MODEL PASS shift_fast
  HANDOFF MODEL PASS shift_slow
  INGRESS RECORDS PASS: no granted LTE record closes its group, k-induction at depth 16 in 14 s
  IR SCALED PASS 1.129% at most 1.3%
  LEF PASS
  LENGTH SATURATION PASS
  PLAIN SDC PASS (each of the six boundary SDCs)
  PORT READINGS PASS: 635 ports at 2 corners, 82 differences over 1 ps listed, largest difference 8.36 ps (m_a
  RESET X PASS
  SCAN PASS
  THROUGHPUT PASS at 3 lanes
  THROUGHPUT PASS at 4 lanes

27 self-test cases failed their check as they must, for instance::

  check-scan fails on scan_enable, as it must: SCAN FAIL chain 3: 25 of 861 scan_out samples differ from the s
  check-cell-mix fails on slvt, as it must: CELL MIX FAIL build/checks/selftest/slvt.def: SLVT on 100.00% of c
  check-lef fails on supply_blocked, as it must: LEF FAIL obstructions: 26 supply pin shapes on M9 lie under a
  check-port-readings fails on port_readings_joined, as it must: PORT READINGS FAIL slow s_axis_tdata[113] hol

Integration
===========

``make integration`` on the clean checkout, with the views of ``make
handoff`` (byte-equal to the working tree's), ended::

  Supply pins: u_block VDD 13 of 13 shapes under a strap of the top
  Supply pins: u_block VSS 13 of 13 shapes under a strap of the top
  SUPPLY PASS: VDD and VSS connected, every supply pin of u_block under a strap of the top
  INTEGRATION PASS

The comparison, as printed (slack in ps with the level above's derates and
uncertainty; optimistic and pessimistic: the top's time inside the block
against the routed block's; budget left: the least margin outside a pin)::

  Mode   Corner  Group            Dir     Checks  Top setup  Top hold  Own setup  Own hold  Optimistic  Pessimistic  Budget left
  func   slow    DFE stream       input        2      491.0     119.8      146.5      75.8        0.08         0.00         40.5
  func   slow    DFE stream       output     522      395.9      98.4       34.0      82.9        0.00         0.68         34.0
  func   slow    deframer stream  input      516      533.9      95.1      237.1      60.2        0.15         0.06         32.2
  func   slow    deframer stream  output       2      378.2     155.3       66.8     129.7        0.00         0.51         37.2
  func   slow    register port    input       88     9354.8     101.1     4408.9      44.1        0.31         0.42         59.8
  func   slow    register port    output      66     9417.1      82.0     4430.6      83.3        0.00         0.61         12.5
  func   slow    scan             input       32      532.0     102.2      222.0      56.5        0.21         0.27         29.3
  func   slow    scan             output      32      421.9     103.1      110.0      95.9        0.00         0.57         13.3
  func   fast    DFE stream       input        2      626.6      56.1      248.6      38.5        0.06         0.00         14.8
  func   fast    DFE stream       output     522      554.0      53.0      183.7      16.1        0.00         0.39         45.8
  func   fast    deframer stream  input      516      648.0      40.9      317.6      28.9        0.11         0.14          9.0
  func   fast    deframer stream  output       2      566.0      77.7      240.6      36.1        0.00         0.34         49.5
  func   fast    register port    input       88     9647.7      46.3     4669.9      20.4        0.10         0.09         25.8
  func   fast    register port    output      66     9656.9      42.0     4666.5      18.4        0.00         0.49         32.5
  func   fast    scan             input       32      649.7      44.3      309.6      30.1        0.13         0.16          7.8
  func   fast    scan             output      32      580.8      55.4      255.5      27.4        0.00         0.39         33.5

The shift rows read the same budgets, optimism and pessimism. ``make
selftest-integration`` then passed, each of its five checks failing on its bad
input, the supply check with ``1 of 13 pin shapes of u_block under no strap``.

Not run
=======

Sign-off's DRC ran on 79 of the die's 392 windows, as it draws them. Three
more draws on the same final DEF in the working tree (``signoff run
signoff/tx_ifft.toml --only drc --seed N`` for N = 2, 3 and 4) passed on 79
windows each, with no marker judged; how many windows the four draws cover
together was not counted then. Counted later with checks/drc_windows.py from
sign-off's window clips, the four draws cover 178 of the 392 windows
together. The count was made on release 2.1's layout with the same seeds,
since the draw follows the seed and not the layout: the default draw took the
same 79 windows on 2.0's final DEF and on 2.1's. The
integration top's own drop, DRC and LVS were not run. CI ran on a clean clone
of 6b8e3e1 (``.ci/run``, empty HOME, 452 s), not on later commits, which change
documents and run records only.
