================================
Release 2.0 floorplans at 800 ps
================================

Release 2.0 puts release 1.3's design into a die of at most 37,700 um\ :sup:`2`.
The core is 267.84 x 133.92 um (4,960 sites by 496 rows), the largest 2:1 core
on the grid in a die of 272.16 x 138.24 um (37,623 um\ :sup:`2`) with 1.3's
2.16 um margin. The macro row keeps 1.3's order, and with 1.3's spacing the
strip between bank 3 and the symbol buffer falls from 99 to 76 um and the band
below the macros from 62 to 50 um.

Each floorplan below was built with ``make global-route`` at 8 threads into a
folder of its own, with its settings in flow/trials (``LAYOUT_SETTINGS``) and
the layout scripts of commit d1b463f. Trials A to D ran on the netlist of
1.3's synthesis, as written before commit b552863 (10,287 um\ :sup:`2` of cells
counted as after the scan swap, 56.0% at the start); E and F ran on the
netlist of the synthesis that writes no gate with two inputs on one net
(10,410 um\ :sup:`2`, 56.4%), which release 2.0 uses.
Slacks are the flow's own, at SS on placement or global-route parasitics,
with scan, clock gates, OCV and uncertainty. The stage stops on any overflow
left after its repair, so for A to D the global-route slack is the one before
the repair.

=====  ====================================  ========  ========  ==================  =========  ===============
Trial  Settings                              Placed    Tree      Overflow, first /   Global     Hold at global
                                             setup     setup     after repair        route      route, SS / FF
=====  ====================================  ========  ========  ==================  =========  ===============
A      1.3's spacing and density 0.60        +45.2     +17.9     2,368 / 1           +16.3      +28.4 / +12.1
B      compact row (gap 16 um, west 4 um)    +38.8     +1.5      3,205 / 3           +0.6       +18.8 / +9.7
C      A, input gates fenced at the pins     +40.8     -0.4      8,333 / 68          +8.7       +24.3 / +12.1
D      channels 15 um, gap 24 um             +38.4     +3.7      2,771 / 1           +3.0       +28.2 / +11.9
E      A with density 0.70                   +44.4     -9.5      2,219 / 0           +1.3       +31.4 / +15.0
F      D with density 0.70 (adopted)         +55.3     +16.9     2,212 / 0           +24.8      +34.1 / +14.9
=====  ====================================  ========  ========  ==================  =========  ===============

Slacks in ps. Overflow counts gcell edges.

A: release 1.3's spacing
========================

.. image:: floorplan_20_release13_spacing.png

One M6 edge stayed one track over after repair, at (160.7, 126.5) um, just
east of bank 3 at the top of the core. The nets on it were write selects of
banks 1 and 3 and two buffered read-issue nets, whose gates sat east of bank 3
at y = 126 um and whose outputs ran back over bank 3 on M6, the only
horizontal layer over a macro. The same routes at an adjustment of 0.35 in
place of 0.25 put the near-full edges at two places only: the pin edges of
banks 2 and 3 facing their channel (x = 130 to 131 um, y = 50 to 85 um) and
that top corner. The compact row came next, to give the strip back its width.

B: compact row
==============

.. image:: floorplan_20_compact_row.png

The gap between the pairs at 16 um and 4 um west of the twiddle memory kept
the strip 96 um wide, but three edges stayed over after repair, all at the top
corner east of bank 3, and setup fell to +0.6 ps. A wider strip did not help,
so the cells at the top corner were looked at.

C: input gates fenced beside the pins
=====================================

.. image:: floorplan_20_pin_edge.png

The gates that drive each bank's inputs were fenced into the channel beside
its pins through global placement (``pin_edge_units``), so that their outputs
would not cross a macro. Their inputs then crossed bank 2 on M6 from the west
instead, and 68 edges stayed over along bank 2's pin edge. The fence was taken
out again (96f9784), so flow/trials/pin_edge.tcl builds this trial only with the
floorplan and placement scripts of d1b463f; with later scripts its setting is
read by nothing and the trial is A.

D: wider channels
=================

.. image:: floorplan_20_wide_channels.png

Both bank channels went from 12 to 15 um, taken from the gap (24 um). The
near-full edges along banks 2 and 3 went away, and one edge stayed over at the
top corner east of bank 3, with setup at +3.0 ps.

The cells at that corner (x 161 to 172 um, y above 110 um) were 486 of the
sequencer's and 124 of the read issue's, and another 169 of the read issue's
sat at the top corner west of the twiddle memory. In 1.3 both units sat in
the band below the macros (sequencer at (129, 29) um, read issue at
(78, 51) um). The address, write and chip enable pins of every memory sit at
the top of its pin edge, and those units drive them. With the cells taking
about 55% of the area that macros, halos and blockages leave (40% in 1.3's
core), a placement density of 0.60 could not hold them in the band, and the
spreading pushed them into the only free area near those pins, the top
corners of the macro row. Their address wires then crossed the whole row on
M6.

E and F: density 0.70
=====================

.. image:: floorplan_20_dense_wide.png

At a density of 0.70 the sequencer and read issue stay in the band, and no
edge overflows with either spacing. With 1.3's spacing (E) the tree stage
starts 9.5 ps short and global route ends at +1.3 ps. With the 15 um channels
(F, pictured) setup is +16.9 ps behind the tree and +24.8 ps after repair on
the global routes, hold +34.1 ps at SS and +14.9 ps at FF. F is the 2.0
floorplan (commit 96f9784).

What was not tried
==================

Other macro orders and orientations were not built: the address pins at the
top of each memory would face the band if the memories were flipped, but
every read data bit would then run the channel's whole height to the bank
multiplexer. One seed and one thread count were run for each trial.
