=====================
Static drop at 800 ps
=====================

The block's grid has M1 and M2 rails on every row, joined by via stacks to M5
straps every 5.4 um, M6 straps every 10.8 um, M7 straps every 21.6 um and an
M8 and M9 mesh at 21.6 um whose M9 straps are the supply pins. Release 1.2's
sign-off read a worst static drop of 9.108 mV on VDD, 1.301% of 0.7 V, with
each macro's workload power plus the specification's 3 or 5 mW. At 800 ps the
logic draws about 11% more, and a few percent more for the added flops, which
would take the same grid to about 1.49%. Release 1.3 must keep the block's
share at 1.30%, both in sign-off's figure and in the own check with the macro
power scaled to the clk period (Checks, Static drop with the macros at the clk
period).

Solving release 1.2 again
=========================

OpenROAD's ``analyze_power_grid`` on release 1.2's final DEF, with each
instance's power from sign-off's power report, 3 or 5 mW more on each macro,
and the net fed at every node of its 14 M9 pin straps, gives 9.108 mV at
(162.864, 67.23) um, the node and figure of sign-off. The resistances must be
sign-off's for this:

=========  ===================  ===================================================
Layer      Ohms per square      Source
=========  ===================  ===================================================
M1 to M7   1.268 to 0.380       the platform's setRC.tcl at each layer's minimum
                                width, as the database holds them
M8, M9     0.401                M7's value, in sign-off, since the kit has none
V1 to V8   17.2 to 6.3 per cut  setRC.tcl
=========  ===================  ===================================================

The flow's setup gives M8 and M9 8.4 and 8.9 ohm per um, which the database
holds as 0.336 and 0.356 ohm per square at their minimum width of 0.04 um.
Sign-off puts its own values in their place, and with the flow's the drop
would be 9.054 mV. The router's own solver read 10.263 mV on the same layout
(Tools, Steps).

Where the drop comes from
=========================

The worst node is the west end of the VDD rail at y = 67.23 um, just east of
bank 3's halo. Bank 3 cuts the core M5 strap at x = 161.65 um, so this rail is
fed from the east alone, 4.2 um away. With 1 mA drawn at that node and nothing
else, 84% of it rises through the via stack at x = 167.05 um and 12% through
the next one at 172.45 um. The M5 strap takes it 2.7 um north to the M6 strap
at y = 70.04 um (33% of the current there, 8% at the M6 strap at 59.24 um),
which carries it 8 to 14 um sideways to the M7 straps at x = 159.46 and
181.06 um (14% and 19% on their V6 arrays). M7 then takes it to the M8 straps
at y = 74.96 and 53.36 um and on to the pins. The node's resistance to the
pins is 110.8 ohm.

Each layer's or cut's resistance halved in turn, the rest as sign-off has
them (VDD, release 1.2's power):

========  ==========  ======  ====  ==========  ======
Halved    Drop (mV)   Change        Drop (mV)   Change
========  ==========  ======  ====  ==========  ======
M1        8.464       -7.1%   V1    8.554       -6.1%
M2        8.194       -10.0%  V2    9.020       -1.0%
M3        9.108       0.0%    V3    8.975       -1.5%
M4        9.110       0.0%    V4    9.018       -1.0%
M5        8.478       -6.9%   V5    9.044       -0.7%
M6        8.074       -11.4%  V6    9.016       -1.0%
M7        8.013       -12.0%  V7    9.054       -0.6%
M8        8.937       -1.9%   V8    9.074       -0.4%
M9        9.108       0.0%
========  ==========  ======  ====  ==========  ======

M6 and M7 weigh most: the current of the whole hot area east and south of
bank 3 (6 to 9 mV over some 40 by 40 um) runs sideways on the thin M6 straps
to M7 straps that stand 21.6 um apart. The rails come next, at the rail ends
beside the macros. The cuts weigh little, and M3, M4 and M9 not at all (M9 is
fed along its whole length).

Grid changes at 800 ps
======================

Each grid was built by flow/pdn.tcl on release 1.2's floorplan
database with the settings changed, and its special nets were put in place of
those of release 1.2's final DEF (the unchanged grid gives back 9.108 mV).
The power is sign-off's report of release 1.2 scaled to 800 ps: every cell but
the macros times 1.11 times 1.04, each macro's workload times 0.889/0.8, and
the macro power of sign-off on top, 69.1 mW in all. M8 and M9 stay as they
are, since the abstract's supply pins must stay those of release 1.2.

=====================================  =========  ===========  ======================
Grid (changed settings)                VDD (mV)   Share        Layer under straps
=====================================  =========  ===========  ======================
Release 1.2                            10.416     1.488%       M7 5.8%
M6 0.544 um wide (A)                   9.175      1.311%       M6 6.2% to 11.0%
M6 0.416 um wide                       9.771      1.396%       M6 6.2% to 8.6%
M5 0.216 um wide                       9.423      1.346%       M5 5.8% to 9.3%
M6 every 5.4 um                        7.314      1.045%       M6 6.2% to 12.4%
M7 every 10.8 um (B)                   7.643      1.092%       M7 5.8% to 11.6%
M7 every 10.8 um, 0.288 um wide        10.456     1.494%       M7 5.8% to 6.8%
A and B                                7.139      1.020%       both
=====================================  =========  ===========  ======================

M6 and M7 allow no strap wider than 0.544 um (the kit's width table), so M7
cannot be widened. Narrow M7 straps get a single column of bar cuts on V6 and
lose what the closer pitch gains. Release 1.2's routes used 8.3% of the M7
track length over the core, against 16.2% on M6 and 12.7% on M5, where the
south pins also lie.

Change
======

M7 runs every 10.8 um at its 0.544 um width (``grid_straps`` in
flow/settings.tcl), which halves the sideways M6 run and doubles the M7 copper.
M5, M6, M8 and M9 are unchanged, and so are the pins and the abstract's
obstructions. ``make pdn`` builds it without a warning: 27 M7 straps a net
instead of 14, 378 V6 and 189 V7 arrays a net instead of 196 and 98. The
floorplan check passes at its start stage, and it has no test of the grid.

On release 1.2's layout and 800 ps power:

=========================  ===========================  ===========================
Case                       Release 1.2 grid             M7 every 10.8 um
=========================  ===========================  ===========================
VDD, sign-off's macros     10.416 mV, 1.488%            7.643 mV, 1.092%
VSS, sign-off's macros     9.571 mV, 1.367%             7.156 mV, 1.022%
VDD, macros at 0.8 ns      10.471 mV, 1.496%            7.666 mV, 1.095%
VSS, macros at 0.8 ns      9.608 mV, 1.373%             7.172 mV, 1.025%
=========================  ===========================  ===========================

The worst node stays at the rail end beside bank 3.

Not checked
===========

The new grid has not been through a layout: its effect on M7 and M6 routing,
on timing and on sign-off's own figure on a release 1.3 layout is still to be
seen, and the power of that layout may differ from the scaled estimate. The
sensitivity was run on VDD only. The trials ran from commit 0f402a1 with
scratch scripts that are not part of the repository.
