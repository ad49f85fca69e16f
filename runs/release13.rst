==========================
Release 1.3, release check
==========================

Runs
====

* The release check of commit 40d3444: a clean checkout with an empty build
  folder ran ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and
  ``make integration`` in turn, at 8 threads, on a 15-core machine.
* The first release check of 101bd03 gave the same layout and sign-off and
  failed ``make integration``; the failure was reproduced on the same machine
  as this check, at daa5210 (documents only after 101bd03).

.. image:: release13.png
   :alt: Routed layout of release 1.3, final DEF sha256 42111f1c...

Sign-off
========

Final DEF sha256 42111f1c9ee916d026e66d92e50c68a29effb376be7c43fbd4fbd256a6d62745,
the same as at 101bd03 and in the record run of 214df58. The sign-off
summary, as printed (27 minutes in all)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 29 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 75 s
  PASS  design       14 of 14 items passed, 91 s
  PASS  crossings    9 of 9 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 116 s
  PASS  rtl          6 of 6 items passed, 180 s
  PASS  placement    4 of 4 items passed, 184 s
  PASS  grid         7 of 7 items passed, 275 s
  PASS  lvs          7 of 7 items passed, 284 s
  PASS  electrical   13 of 13 items passed, 318 s
  PASS  parasitics   3 of 3 items passed, 321 s
  PASS  corners      11 of 11 items passed, 322 s
  PASS  slack        36 of 36 items passed, 324 s
  PASS  power        4 of 4 items passed, 470 s
  PASS  macros       11 of 11 items passed, 596 s
  PASS  gatesim      24 of 24 items passed, 606 s
  PASS  ir           2 of 2 items passed, 704 s
  PASS  routing      5 of 5 items passed, 741 s
  PASS  drc          3 of 3 items passed, 751 s
  PASS  mutants      2 of 2 items passed, 798 s
  PASS  exceptions   3 of 3 items passed, 826 s
  PASS  clocks       16 of 16 items passed, 826 s
  PASS  constrained  19 of 19 items passed, 826 s
  PASS  sdc          21 of 21 items passed, 826 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       20 of 20 items passed, 146 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tx_ifft: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off's figures (report.json): setup +33.2 / +147.6 / +199.5 ps and hold
+32.8 / +21.7 / +14.0 ps at SS / TT / FF in the functional mode, shift-mode
setup +4.140 ns at SS; 59,599 synthesized and 70,795 placed cells, 12,407
registers; 68.1 mW at the workload, 41.3 mW of it in the macros; static drop
1.024%; 0 router violations and 0 judged DRC markers.

The own checks in the same run::

  SCAN PASS
  RESET X PASS (RTL and netlist)
  CELL MIX PASS
  CLOCK TREE PASS
  THROUGHPUT PASS at 4 lanes
  THROUGHPUT PASS at 3 lanes
  HANDOFF MODEL PASS func_slow, func_fast, shift_slow, shift_fast
  LEF PASS
  LENGTH SATURATION PASS
  IR SCALED PASS 1.028% at most 1.3%

Integration
===========

At 101bd03 (reproduced at daa5210)::

  INTEGRATION FAIL func slow: pessimistic inside the block: 2 (worst: s_axis_tdata[113] hold:
    the top reads 11.24 ps pessimistic inside the block (162.53 ps, the block 151.29 ps))
  INTEGRATION FAIL shift slow: pessimistic inside the block: 2 (same)
  INTEGRATION FAIL

The model's hold table for ``s_axis_tdata[113]`` at zero slews read 162.30 ps
(falling data) where OpenSTA timed the routed block at 150.75 ps; the
router's timer, which wrote it, read the same path 11.5 ps shorter at one
AO32x1 whose A2 and A3 share a net (tools/README.rst, section "Timing of the
hand-off views"). At 40d3444 the model reads 150.74 ps there.

At 40d3444, the functional rows of the comparison (the shift rows give the
same hold and gaps), and its verdict::

  Mode   Corner  Group            Dir     Checks  Top setup  Top hold  Own setup  Own hold  Optimistic  Pessimistic  Budget left
  func   slow    DFE stream       input        2      509.8     113.2      164.7      71.7        0.29         0.25         41.4
  func   slow    DFE stream       output     522      387.0     128.1       30.9     103.4        0.01         0.97         42.0
  func   slow    deframer stream  input      516      521.9      90.3      225.1      54.2        0.41         0.36         30.8
  func   slow    deframer stream  output       2      380.5     153.0       75.1     116.5        0.00         0.61         43.1
  func   slow    register port    input       88     9370.4      98.5     4422.3      43.6        0.13         0.23         56.8
  func   slow    register port    output      66     9536.5     136.2     4548.7     123.5        0.00         0.48         15.6
  func   slow    scan             input       32      487.3     104.2      171.4      53.8        0.30         0.29         28.2
  func   slow    scan             output      32      414.9     119.0      111.1      92.2        0.09         0.96         16.3
  func   fast    DFE stream       input        2      634.4      55.1      256.0      38.6        0.01         0.05         14.9
  func   fast    DFE stream       output     522      554.6      64.6      186.1      25.7        0.00         0.44         50.2
  func   fast    deframer stream  input      516      646.7      35.3      309.6      27.0        0.13         0.10          4.5
  func   fast    deframer stream  output       2      554.9      78.2      235.4      29.9        0.00         0.30         55.5
  func   fast    register port    input       88     9659.5      40.2     4678.1      18.2        0.09         0.11         22.2
  func   fast    register port    output      66     9729.7      70.4     4743.5      39.7        0.00         0.19         37.2
  func   fast    scan             input       32      629.8      38.8      286.1      24.0        0.07         0.07          5.3
  func   fast    scan             output      32      576.5      67.5      254.9      24.2        0.00         0.38         37.7
  ...
  INTEGRATION PASS

The supply check joined 14 of 14 VDD and 14 of 14 VSS pin shapes under the
top's straps. ``make integration`` took 46 minutes, beside other runs on the
machine. ``make selftest-integration`` then passed in the same checkout: each
of its five checks failed on its bad input (an abstract without a pin, a
missing shift FF model, a pin moved 10 um, a supply pin shape 5 um off its
strap, the top at SS against the block at FF)::

  pin fails, as it must: VIEWS FAIL: tx_ifft.lef: port m_axis_tdata[0] of the netlist has no pin
  view fails, as it must: VIEWS FAIL: missing in build/integration/broken/view: tx_ifft_shift_ff.lib
  moved fails, as it must: GDS FAIL: no wire of the top reaches pin m_axis_tdata[0] on M5
  supply fails, as it must: SUPPLY FAIL VDD: 1 of 14 pin shapes of u_block under no strap of the top, ...
  corner fails, as it must: INTEGRATION FAIL func slow: optimistic inside the block: 595 (worst: ...)
