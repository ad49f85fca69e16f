=================================
Gates with two inputs on one net
=================================

Release 1.3's routed netlist holds gates whose inputs share a net, such as
the AO32x1 ``u_ingress.u_skid._0686_`` with A2 and A3 both on the net of
``s_axis_tdata[113]``. The router times such inputs as switching together,
while OpenSTA and the sign-off timer time each on its own, so the two
readings of that port's hold at SS lie 11.56 ps apart. This record counts
the gates, traces them to synthesis, gives the fix there and the result of
the new port readings check.

Runs
====

* Count: ``10_final.v`` and ``synth/tx_ifft.v`` of the release check of
  40d3444 (read only), with a one-off script that reads pin directions from
  the kit's Liberty and groups the input pins of each logic gate by net. The
  RTL is the same at 81d378d.
* Synthesis: a clone of 81d378d with the rewrite in tools/synth.tcl as
  committed in b552863, ``make synth THREADS=4`` (22 s) and
  ``make equiv-synth THREADS=4`` (19 s).
* Check: e81a247's ``make check-port-readings`` and
  ``make selftest-port-readings`` on release 1.3's hand-off netlist, SPEF and
  boundary SDC (``PORT_READINGS_NETLIST``, ``PORT_READINGS_SPEF`` and
  ``PORT_READINGS_SDC_DIR`` set to that release's build/handoff). Each
  corner's session took under 2 s, the self-test 13 s.

Count on release 1.3
====================

Without the 385 spare cells, whose inputs are tied low on purpose, the routed
netlist has 5,339 such gates. Synthesis wrote 5,408. The layout made none:
it resized 423 AO32x1 to AO32x2 and left 69 fewer in all.

==========  ======  ===========
Cell        Routed  Synthesized
==========  ======  ===========
AO32x1      3,486   3,974
OA332x1     611     615
AO332x1     473     479
AO32x2      426     1
OA33x2      115     116
OA331x1     87      89
AO331x1     56      59
AO221x1     51      51
AO33x2      22      23
AO332x2     6       0
AO331x2     4       1
OA331x2     2       0
Total       5,339   5,408
==========  ======  ===========

The routed counts hold both thresholds (3,423 of the AO32x1 are LVT and 63
SLVT). By unit, from the first component of the instance name (the top's
own cells have none):

=============  ======  ===========
Unit           Routed  Synthesized
=============  ======  ===========
u_engine       1,676   1,718
u_summation    1,161   1,173
u_ingress      956     959
top            476     478
u_egress       311     311
u_reg_port     194     194
u_bank0        127     127
u_bank1        127     127
u_bank2        127     128
u_bank3        121     122
u_core_sync    63      71
=============  ======  ===========

Of the synthesized ones, 3,729 are AO32x1 with A2 and A3 joined and 513 are
OA332x1 with A2 and A3 and B2 and B3 joined. Another 740 join pins of two
different groups (400 of them AO332x1 with A1 on C1 and A2 on A3), which no
single cell of the library can replace.

Cause
=====

The mapper counts a gate with joined inputs as a cell of the reduced
function and takes it where that costs less. In ASAP7 the AO32x1 (0.117 um2)
is smaller than the AO22x1 (0.131 um2) whose function it then computes,
and the netlist had 7,831 AO32x1 against 96 AO22x1. No synthesis setting
turns this off. Barring AO32x1 on a 64-bit skid buffer gave AO22x1 in
their place but moved the joins to AO332x1 and OA332x1.

Fix
===

Synthesis now writes the netlist, then rewrites every gate with joined
inputs from a table of 32 patterns: to the cell of the reduced function
(AO32 with A2/A3 to AO22, OA332 with A2/A3 and B2/B3 to OA222), or, where the
net falls in two groups, to two cells with the net factored out (AO332 with
A1/C1 and A2/A3 to an OR2 of A2 and C2 into an AO32). Each entry was checked
against the gate's truth table with its pins joined, and the equivalence
checker proves the whole netlist. A pattern that the table lacks stops
synthesis. The rewritten netlist has none left, and ``make equiv-synth``
gives ``Verdict: EQUIVALENT (exit 0)``.

================================  ===========  ===========
Synthesis of 1.3's RTL            Before       After
================================  ===========  ===========
Gates with joined inputs          5,408        0
Cells                             59,605       60,722
Area (um2)                        19,013.9     19,136.8
Worst setup slack, written (ps)   -2,128.9     -1,932.7
Total negative slack, written     -2,577,340   -2,425,534
Worst slack in results.txt (ps)   -871.7       -871.7
================================  ===========  ===========

results.txt, cells.txt and checks.txt come from synthesis's view before the
rewrite and are the same in both runs. The "written" rows time each flat
netlist in a synthesis session of its own, with the functional SDC, ideal
clocks and nets not yet buffered, which is why they lie far below
results.txt. The rewrite adds 1,117 cells and 0.65% of area, and moves the
worst written slack by 196 ps, since a gate such as AO332x1 with A1 on C1
loaded its select net with two pins and now loads it with one.

The port readings check on release 1.3
======================================

``make check-port-readings`` fails on 1.3's views, as it must, with 268
port checks over 1 ps (231 at SS, 37 at FF) and this first line::

   PORT READINGS FAIL slow s_axis_tdata[113] hold: 101.90 ps with inputs on one
   signal switching together, 113.46 ps with each on its own, 11.56 ps apart;
   shared inputs on the path: net:u_ingress.u_skid._0686_(AO32x1_ASAP7_75t_L:A2/A3)

Each difference over 1 ps has a gate on its path whose inputs share a net
("net") or, through buffers and inverters, a signal ("signal"):

======  ======  ======  =======  ===========
Corner  Check   Cause   Checks   Largest ps
======  ======  ======  =======  ===========
SS      hold    net     21       11.56
SS      hold    signal  201      9.00
SS      setup   net     8        8.73
FF      hold    net     20       6.51
FF      hold    signal  10       3.33
FF      setup   net     7        4.74
======  ======  ======  =======  ===========

The deframer inputs lead (``s_axis_tdata[113]``, ``[85]``, ``[55]``, ``[41]``
at 11.56, 10.47, 9.42 and 9.07 ps). The "signal" rows are the output
multiplexers of the egress skid buffer. An OAI22x1 there takes the read
select on A1 and its complement on B1, and the router's reading changes the
gate's output slew for the data input too (``m_axis_tdata[130]`` hold,
9.00 ps). At both corners the readings with each input on its own equal
the netlist files of the release check's ``make check-handoff``, and those
with the default equal an earlier session of that check with the default.

With a list that accepts each of these differences as it stands, the check
passes (``PORT READINGS PASS: 635 ports at 2 corners, 268 differences over
1 ps listed``). ``make selftest-port-readings`` then sees it fail on six bad
inputs: a netlist with A1 of ``_0686_`` also on the port's net (13.37 ps), a
reading file of the wrong corner, a missing file, an unparsed reading line,
a reading cut before its end line and an unparsed line of the list.

Open
====

* The check has not run on a layout of the fixed synthesis. Its list is
  empty, so it will fail until that layout's differences are zero or listed.
* The rewrite removes the "net" cause only. The 211 "signal" differences
  come from multiplexers that read a select in both polarities, which
  synthesis cannot avoid, so they need a list entry or a change to how the
  layout's hold repair times them.
* The layout stages keep the router's default, so its hold repair still
  counts such inputs as switching together.
* Synthesis's own timing reports do not see the rewrite. The after figures
  above come from a separate session that is not part of the flow.
