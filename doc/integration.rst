=====================================================
Transmit IFFT and summation block: integration notes
=====================================================

These notes are for the level that places ``tx_ifft``. The function, the ports
and the registers are in the specification (doc/plan.rst) and the interface
description (doc/interface.rst); this document says what the hand-off views
hold and what the level above must provide.

Hand-off views
==============

``make handoff`` writes the views of the routed block into build/handoff:

=====================  ========================================================
File                   Content
=====================  ========================================================
tx_ifft.gds            the routed layout, standard cells merged, the six
                       memories as black boxes taken from their own views
tx_ifft.lef            abstract: outline, signal pins, the M9 supply straps as
                       pins, and obstructions on M1 to M9
tx_ifft.v              the scan-inserted netlist, without fill and tap cells
tx_ifft.spef           the routed parasitics
tx_ifft.sdc            the block's own functional constraints
tx_ifft_ss.lib         timing model at SS (0.63 V, 100 C)
tx_ifft_ff.lib         timing model at FF
pin_order.txt          the pin order, from the DFE's frozen order
=====================  ========================================================

The timing models are written one corner a session, from a copy of the
functional constraints that has no driving cell, no on-chip variation and no
clock uncertainty. The level above applies its own derates and uncertainty to
the block's arcs, as to any cell. A copy with the block's own derates and
uncertainty gave a model that took part of them into some arcs and not into
others, up to 27 ps optimistic against the routed netlist at SS.

Each model carries the clock tree's insertion delay as clock tree path arcs on
``clk`` and ``reg_clk``, which the level above sees when it propagates its
clocks. ``make check-handoff`` times every port of the model, in a top that
holds the block as one instance, and of the routed netlist with its parasitics,
under the same port constraints, and fails where the model is more than 1 ps
optimistic or 10 ps pessimistic on any port, or where a port has a path in one
view only. The models carry no hold check from ``rst_n`` or ``reg_rst_n``,
whose hold has no meaning, and no path exception that names internal pins.

Outline, pins and supply
========================

The die is 295.596 x 150.120 um, frozen at RTL freeze. The deframer and DFE
streams have their pins on the south edge on M5, and every other pin is on the
west edge on M4, in the order of pin_order.txt. Signal routing inside the block
uses M1 to M7 only. M8 and M9 carry the supply mesh, and its M9 straps are the
block's VDD and VSS pins: the level above connects its grid to them from M9 or
above. The block's static drop, with its supply taken at those straps, is in
the README's targets; the level above adds its own drop on top.

Clocks and port budgets
=======================

``clk`` runs at 889 ps in function and 10 ns in scan shift; ``reg_clk`` at
10 ns, asynchronous to ``clk``. The block's constraints count each port's
budget outside the block from the mean clock arrival at its registers: 355 ps
for the deframer stream, 400 ps for the DFE stream, 5 ns for the register port,
and 40% of the period for the scan ports. The level above balances its clock
to the block's insertion delay, which the models give, and keeps each stream's
registers within those budgets.

Resets and traffic
==================

* ``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized
  inside; each must be held for at least four cycles of its clock, with the
  clock running.
* A core reset ends an open DFE burst without ``m_axis_tlast``. The
  integration rule is that ``rst_n`` also resets the DFE's stream receiver, so
  that the DFE discards the open burst.
* The deframer always sends all eight groups of a window, disabled streams
  included, with the window start on stream 0. The block consumes a disabled
  stream's packets without a transform, a burst or an error.

Test
====

``scan_en`` is held at 0 in function. Every flop is on one of 16 chains,
``scan_in[i]`` to ``scan_out[i]``, each of one clock, and every clock gate's
test enable is on ``scan_en``. The scan flops have an inverting output, so a
chain of odd length inverts its pattern. Shift runs at 100 MHz on both clocks.
