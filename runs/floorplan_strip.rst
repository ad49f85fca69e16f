==================================
Macro row trials around the strip
==================================

The macro row leaves a strip of 99 x 84 um between bank 3 (east edge at
x = 161.0 um) and the symbol buffer (west edge at 260.1 um) with no memory in
it. The worst setup paths of the placed design run from the bank
multiplexer's read-data registers into the summation's phase rotators, and
global routing is clean by about one gcell edge. We tried four macro rows that
use the strip, two of them with the summation held to a placement region of
its own, and judged each at the clock tree and global route stages. None is
better than today's row on both the summation's slack and the route margin,
so none was adopted and ``flow/settings.tcl`` keeps today's row.

Runs
====

Every run is ``make global-route`` on the synthesized netlist of commit
3e013e1 (sha256 d66f02ec), with the flow of commit a45b16f and the trial
files of commit ed51a9a. The trial is given as
``LAYOUT_SETTINGS=flow/trials/<name>.tcl``, and each trial ran once with
``LAYOUT_THREADS=4`` and once with 8, each in its own ``build/<trial>``
folder. The baseline is the same command without a trial file. Its
``1_floorplan.def`` and ``6_place.def`` (sha256 30f6332b and db018776) were
byte-identical to those in ``build/layout`` when this work started, and a
rerun after the region code was added gave the same checksums. The floorplan
checks (``make check-floorplan check-floorplan-test``) pass on it.

The figures come from ``flow/trials/report_trial.tcl``, which is run by the
router on each saved stage (``REPORT_STAGE=7_cts`` or ``8_global_route``,
with the run's ``LAYOUT_DIR`` and ``LAYOUT_THREADS``). It times the paths that
end in ``u_summation`` at SS, once on placement estimates behind the clock
tree, once on the global route stage's first route (the stage's own first
call, repeated) and, where the stage finished, on its global routes after
repair. For the margin it reads the router's messages and routes the netlist
once more with about one track less on every gcell edge (layer adjustment
0.33 in place of 0.25). What still overflows then was within one track of
capacity.

Every layout came out the same at 4 and 8 threads. The DEFs of placement and
of the clock tree stage were byte-identical, and so was the global route DEF
wherever that stage finished. The route messages were equal line for line.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - File in flow/trials
     - Macro row and region
   * - T1
     - buffer_beside_bank3.tcl
     - Channels of 16.1 um (from 12.2). The symbol buffer (R0, pins west)
       stands at x = 183.2 um, behind a 14.4 um channel of its own. The
       summation region has 8,000 um2, x 158 to 262 um below the row and
       x 218 to 262 um up to y = 130 um.
   * - T2
     - pair_east.tcl
     - Channels of 16.1 um. Bank 2 and bank 3 move 44 and 48 um east (bank 3
       ends at 208.5 um), which leaves a 70 um gap west of bank 2. The
       summation region has 8,800 um2, x 198 to 293 um below the row and the
       48 um left between bank 3 and the symbol buffer.
   * - T3
     - buffer_beside_bank3_open.tcl
     - T1's row without a region
   * - T4
     - pair_east_open.tcl
     - T2's row without a region

Each region keeps a band 12 um deep along the south edge free for the egress
and the DFE port buffers. The region trials also source
``flow/trials/unit_regions.tcl`` (see below).

Results
=======

Slack in ps at SS. "Stopped" means that the global route stage ended with
overflow after its repair and saved no layout. The slack before the repair is
then the only global route figure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Summation WNS, CTS
     - Summation WNS, GR (first routes)
     - Bank read data to summation, CTS / GR
     - Overflow after repair, 4 / 8 threads
     - Tightest gcell, first routes
     - Edges over, first routes
     - Probe
   * - Baseline
     - +25.3
     - +27.6 (+24.5)
     - +25.8 / +38.6
     - 0 / 0
     - 93%
     - 1,644
     - 0
   * - T1
     - +18.2
     - stopped (+23.9)
     - +18.2 / -
     - 5 / 5
     - 94%
     - 2,845
     - 4
   * - T2
     - +13.5
     - stopped (+13.4)
     - +18.9 / -
     - 10 / 10
     - 103%
     - 3,168
     - 20
   * - T3
     - +20.5
     - +25.3 (+25.4)
     - +20.5 / +26.4
     - 0 / 0
     - 96%
     - 2,827
     - 0
   * - T4
     - +25.0
     - stopped (+25.1)
     - +25.2 / -
     - 4 / 4
     - 96%
     - 2,362
     - 6

The tightest gcell is the router's own figure (GRT-9011) after its first
route, as a share of what detailed routing can fill. The probe counts the gcell
edges left overflowing with one track less, on the clock tree stage's netlist.
After its first routes the baseline's router left 26, 5 and then 1 edge over
before it came out clean, and T3's 116, 34, 7 and 2, from 1,536 edges short of
tracks altogether against the baseline's 500.

.. image:: floorplan_strip_base.png

Baseline, ``6_place.def``. The summation already fills the strip and the area
below it (nine tenths of its cells lie between x = 193 and 254 um), and most
read-data registers sit between it and the second channel (x = 155 to 187 um).

.. image:: floorplan_strip_buffer_beside_bank3.png

T1, ``6_place.def``.

.. image:: floorplan_strip_pair_east.png

T2, ``6_place.def``.

.. image:: floorplan_strip_buffer_beside_bank3_open.png

T3, ``6_place.def``.

.. image:: floorplan_strip_pair_east_open.png

T4, ``6_place.def``.

The pictures are ``flow/image.tcl``'s drawings of each run's placed DEF at
4 threads (the same DEF as at 8), reduced to 900 pixels wide and 64 colours.

Causes
======

In the baseline the worst summation endpoints behind the clock tree are not
the bank read paths but the rotators' own final adders, a chain of about
thirty full adders from ``imaginary_sum_q`` to ``imaginary_floor[17]`` with
almost no wire in it. The read paths come next at the clock tree (+25.8 ps)
and have 11 ps more than the adders on global routes (+38.6 against +27.6 ps).
A macro row can only shorten the read paths, so the summation's worst slack
cannot rise much above that of its adders, about +25 ps at the clock tree.

.. code-block:: text

   Summation worst, placement estimates: +25.3 ps,
     u_summation.g_lane[5].u_rotator.imaginary_sum_q[2]$_DFF_P_ (196.0, 104.9) to
     u_summation.g_lane[5].u_rotator.imaginary_floor[17]$_DFF_P_ (219.9, 96.8)
   Bank read data to summation, placement estimates: +25.8 ps,
     u_engine.u_bank_mux.read_data[191]$_DFF_P_ (169.2, 93.6) to
     u_summation.g_lane[5].u_rotator.real_sum_q[19]$_DFF_P_ (213.7, 122.7)

The region trials lost on both measures for one reason. Global placement
keeps every other cell out of a region, so the units that talk to the
summation are pushed to its edge. The bank multiplexer's read-data registers
belong to the engine. They sit between the lanes and the rotators in the
baseline, and in T1 most of them were spread from x = 127 to 265 um around
the region, with the worst one at its north-east corner:

.. code-block:: text

   Bank read data to summation, placement estimates: +18.2 ps,
     u_engine.u_bank_mux.read_data[136]$_DFF_P_ (222.2, 130.5) to
     u_summation.g_lane[4].u_rotator.real_sum_q[18]$_DFF_P_

The wires that cross the region's edge crowd there. T1's overflow lay at the
symbol buffer's pins (x = 183 um, y = 70 um) and on the region's east edge
(x = 258 to 260 um), and T2's at the region's south edge, where the egress and
the DFE port buffers shared the 12 um band (103% at (245.1, 12.5) um). In T2
the summation also had to fill a strip 48 um wide up to the north edge, and
its worst path was inside a rotator at (250.5, 136.2) um.

Two earlier tries of the region trials are not in the table. With the whole
east half as the region (15,000 um2), global placement packed the rest of the
block west of x = 150 um and missed setup by 1,004.6 ps at placement. With the
boxes above but the flow as it is, placement missed by 63.4 ps (T1) and
117.4 ps (T2), because the scan swap makes each flop anew, outside the region's
group, so the summation's 3,168 flops were placed apart from their logic.
Both were stopped during the clock tree stage. The table's region runs put the
flops back into the group each time a stage reads its database.

Without a region the rows behave as follows. In T3 the symbol buffer's pins
face a 14.4 um channel behind bank 3, and its 256 write-data and 256 read-data
wires crowd that channel (tightest gcell at (180.1, 86.6) um, 96%). The
summation moves into the free north-east corner (x = 222 to 281 um), so the
read-data registers stretch towards it, and the phase digits (``sin_digits``)
reach rotators farther apart. Global route stays clean, but the summation
loses 4.8 ps at the clock tree and 2.3 ps at global route. In T4 the 70 um
gap west of bank 2 is too wide for a blockage, the engine fills it up to the
north edge, and its wires reach the second channel over bank 2 on M6. The four
edges left after repair all have a capacity of 6 (M6 alone) at bank 2's
edges, x = 158.5 um and x = 174.4 to 175.6 um. This is the failure that the
record *Global route overflow beside the memories* (Cause) found for logic in
the 30 um gap. Its summation slack equals the baseline's within 0.3 ps,
bounded by the same adders.

What is open
============

* The region code is in ``flow/floorplan.tcl`` and unused. The scan swap
  drops every flop from its group, so a region can only be adopted once the
  swap keeps the group of the flop it replaces. The trials put the flops back
  through ``flow/trials/unit_regions.tcl``, which hooks the reading of each
  stage's database and is a trial workaround, not part of the flow.
* Make records the trial file in each stage's inputs, but not the files that
  it sources, so a change to ``unit_regions.tcl`` alone reruns nothing.
* The probe stands in for a count of edges within one track of capacity. The
  router reroutes with the tighter capacity, so it counts the edges it could
  not relieve, not every edge within a track. The congestion report lists
  overflowing edges only, and the stage writes it only when some are left.
* Each layout is one placement seed. Detailed routing and sign-off were not
  run on any trial.
* The trials ran on the netlist and flow of commit 3e013e1. Spare cells,
  scan reordering behind the clock tree and other changes have reached the
  main line since, and none of the figures was repeated there.
