==========================================
Where the hold repair pads the DFE outputs
==========================================

Each DFE output leaves the egress skid buffer through a 2:1 multiplexer, an
OAI22 or an OAI21 with an OR2 in front, whose data inputs come from the two
entry registers (``entry[0]``, ``entry[1]``, inverted) and whose select comes
from one of the nine read pointer copies (``read_select``, one per 32-bit
slice). The placement stage then puts a buffer of the port's own on every
output (``buffer_ports``), so the path is entry register, multiplexer, port
buffer, port. Every output must hold until 45 ps after the mean clock
arrival (a minimum output delay of -45 ps), which the hold repair pads at the
tree stage and again at global route.

The hold buffer record of release 1.3 (`hold_buffers_13
<hold_buffers_13.rst>`_) found 687 buffers at global route in runs from the
skid buffer's registers that end behind gates in front of the DFE outputs,
where release 1.1 padded the outputs on the ports' nets. We traced where
these buffers stand and why the repair put them there.

Runs
====

* ``make report-hold-buffers`` on a copy of the tree and global route stages
  of the clean-checkout release run of 40d3444 (final DEF sha256
  42111f1c...), 7 s, with both databases given to make as old files
  (``-o``). Without that, the stage records of a copied folder send make back
  to rebuild the stages. It gives the record's counts again (5,612 buffers,
  687 of them from ``u_egress.u_skid`` to an output port behind gates). For
  1.1 we read the tree and global route stages of the clean build of 9a15a92
  that the hold buffer record used.
* The tree stage run again from 1.3's placed database with the stage's own
  script and settings at 4 threads. It gave the release's ``7_cts.def`` to
  the byte (sha256 41e4549b...), so the stage is repeatable here. A copy of
  the stage with timing reports of every DFE output just before and just
  after its repair gave the same buffers on every DFE output (about 30
  buffers of the later scan enable and memory passes were named in another
  order). The same was done for 1.1 from the placed database of 9a15a92 with
  that commit's scripts (50 to 55 s each).
* Hold repair trials on 1.3's tree stage database. The 739 hold buffers whose
  runs lead to DFE outputs alone were taken out, and the stage's hold repair
  (``repair_timing -hold`` with the stage's 10 ps setup and 15 ps hold margins)
  ran again, once as the stage runs it and once for each change of
  conditions below (7 s each). Left as it is, it put back 769 buffers, 737
  of them on the DFE outputs: 85 in front of the multiplexers of the same 17
  ports as the stage and 652 on the ports' paths.
* Both sides of the port buffer timed by hand for four ports, on the trial
  database without their hold buffers.

The trace and trial scripts were one-off and are not committed. Slacks are
the router's, at SS for setup and FF for hold, with placement estimates at
the tree stage and the flow's extraction on the final layout.

Where the buffers stand
=======================

Hold buffers on the DFE output paths, by place:

==================================================  ======  ======  ======  ======
Place                                               1.1     1.1     1.3     1.3
                                                    tree    route   tree    route
==================================================  ======  ======  ======  ======
after the port buffer, on the port's net            420     930     174     378
between the multiplexer and the port buffer         44      49      480     492
in front of the multiplexers                        0       1       85      195
ports padded in front of the multiplexers           0       1       17      45
==================================================  ======  ======  ======  ======

So most of the 687 do not stand in front of the multiplexers. They are the
492 buffers behind the multiplexers, on the ports' own paths between the
multiplexer's output and the port buffer's input, and the 195 in front of
the multiplexers. The hold buffer report names a run after the pins at its
end, and the port buffer's input is a gate pin, so it counts the first kind
as functional. Its trace then finds the output port behind that gate. The
other 42 buffers that it puts behind gates at output ports are on the
register port's outputs.

The two sides of the port buffer are the same to timing. Three BUFx2 placed
by hand on either side gave:

=================  ===============  ===============  ===============
Port               Without hold     3 after the      3 before the
                   buffers          port buffer      port buffer
                   setup / hold     setup / hold     setup / hold
=================  ===============  ===============  ===============
m_axis_tdata[0]    +102.4 / -14.3   +42.3 / +13.8    +42.9 / +13.7
m_axis_tdata[1]    +103.1 / -14.3   +42.9 / +13.9    +43.3 / +13.8
m_axis_tdata[4]    +140.6 / -12.4   +77.8 / +15.2    +82.4 / +13.3
m_axis_tdata[16]   +105.7 / -15.8   +45.0 / +12.4    +45.2 / +12.4
=================  ===============  ===============  ===============

The repair's choice between the two follows differences of tenths of a ps.
On 1.3 it chose the inner side on 173 ports at the tree stage and the port's
net on 66. Neither setup slack, hold slack, distance to the pin nor the port
buffer's cell separates the two groups (setup before the repair +106 to +162 ps
against +97 to +156 ps, mean hold -15.3 against -12.6 ps). Both sides delay
the port alone.

In front of the multiplexers
============================

The 85 buffers of the tree stage sit on 17 ports of the top slice
(``m_axis_tdata`` 227, 228, 230, 236, 238, 239, 241, 244, 245, 247 to 253 and
255), three on the ``entry[0]`` input (A1) of each OAI21 and two behind its
OR2 (input B). At global route the repair added more in front of the
multiplexers, 195 in all on 45 ports (bits 95, 143 to 202 in part, and 224 to
255), mostly on the entry registers' inputs. One buffer went on a select line.

Before the tree stage's repair, in ps:

=================  ========  =======================  ==================  ===================
Port               Port      Data input from entry    Select input        Where the repair
                   setup /   register, setup / hold   setup / hold        padded it
                   hold
=================  ========  =======================  ==================  ===================
m_axis_tdata[0]    +116.0 /  A2 +206.3 / -17.9,       A1 +116.0 / +28.7,  3 between the
(OAI22)            -17.9     B2 +205.9 / -16.8        B1 +155.6 / +10.2   multiplexer and the
                                                                          port buffer
m_axis_tdata[227]  +74.7 /   A1 +207.3 / -17.1,       A2 +134.1 / +24.3   3 on A1, 2 on B
(OAI21 and OR2)    -17.1     B (OR2) +74.7 / -7.4
=================  ========  =======================  ==================  ===================

The hold path of each port runs from an entry register through a data input.
The select inputs meet hold by themselves. The 17 ports are exactly those
whose setup at the port was under 76 ps before the repair (68.1 to 75.9 ps),
while every other DFE data output had 97 ps or more. Their select reaches the OAI21
through the OR2 behind the slowest read pointer copy, ``read_select[7]``,
which drives 17 loads and then an INVx6 with 33::

  Startpoint: u_egress.u_skid.read_select[7]$_DFF_P_       (tree stage, before repair)
     17  104.4  412.8 ^ u_egress.u_skid.read_select[7]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     33   47.2  460.0 v _07528_/Y (INVx6_ASAP7_75t_SL)
     17   38.9  498.9 ^ rebuffer5302/Y (INVx3_ASAP7_75t_SL)
      1   34.7  533.6 ^ _07536_/Y (OR2x2_ASAP7_75t_L)
      1   14.2  547.8 v _07537_/Y (OAI21x1_ASAP7_75t_L)
      1   28.4  576.2 v output7604/Y (BUFx3_ASAP7_75t_SL)
                74.7   slack (MET)

Three buffers on the port's path cost about 60 ps of setup at SS for 28 ps of
hold at FF (the table of the two sides above), and these ports needed 28 to
33 ps. The repair left their paths alone and padded the data inputs instead,
which had 200 ps of setup, and the OR2's output. The hold path of
``m_axis_tdata[227]`` on the final layout shows the buffers that drive the
OAI21's A1::

  u_egress.u_skid.entry[0][227]$_DFFE_PP_/QN     36.0  190.4 ^
  hold10527/Y (BUFx4_ASAP7_75t_L)                16.7  207.2 ^
  hold10528/Y (BUFx4_ASAP7_75t_L)                13.5  220.6 ^
  hold10529/Y (BUFx2_ASAP7_75t_L)                10.0  230.6 ^
  hold14092/Y (BUFx2_ASAP7_75t_L)                10.3  240.9 ^
  _07537_/Y (OAI21x1_ASAP7_75t_L)                 5.4  246.3 v
  output7604/Y (BUFx2_ASAP7_75t_L)               15.4  261.8 v
  m_axis_tdata[227] (out)                         0.9  262.6 v     slack +33.0

A port padded in front of its multiplexer took five buffers at the tree
stage where three on its path would have done, and the buffers behind the OR2
also delay its select (setup at the port +74.7 before, +24.9 after).

Setup decides it
================

The trials changed one condition of the repair at a time:

===========================================  =====  ========  ========  ========
Repair of the DFE output paths               All    After     Between   In front
                                                    port      mux and   of the
                                                    buffer    port buf  muxes
===========================================  =====  ========  ========  ========
as the stage runs it                         769    227       425       85
DFE output maximum delay 390 ps, not 400     767    227       428       80
380 ps                                       737    233       467       5
370 ps, and likewise 360 to 300 ps           735    236       467       0
each gate input timed on its own             770    226       426       85
port buffers of the DFE outputs taken out    1,536  850 *     -         652
===========================================  =====  ========  ========  ========

The first column counts every buffer that the repair put in, a few of them on
other endpoints. The 850 marked * stand on the ports' nets, which the
multiplexers drive once the port buffers are gone. With 20 to 30 ps more setup
at the ports during the repair, the padding stays on the ports' paths. Joined
inputs play no part: no gate on these paths has two inputs on one net, and
timing each gate input on its own (the hand-off views' setting, see the Tools
page, Timing of the hand-off views) gave the same places. Fanout plays none
either: the multiplexer's output and the port's net have one load each. The
port buffer does not push the padding away. Without it the repair padded 652
buffers in front of the multiplexers and put up to five on each port's net.

How the repair orders its candidates
====================================

The router's hold repair reports no per-candidate trace. From the trials it
pads a failing port at the end of its path, next to the port buffer on
either side, as long as the port's setup at SS pays for the whole chain. It
does not start from the launching register: had it done so, every port would
have been padded at the entry registers' outputs, where setup was 200 ps, and
none was in the trials with 30 to 100 ps more setup. Only where the port's
setup falls short does it move the padding up to those multiplexer inputs
whose own paths fail hold and have room, which leaves the select inputs
alone. It does not take endpoints worst first either: in the trial as the
stage runs it, ``m_axis_tdata[190]`` (-17.0 ps) stayed the worst hold
endpoint through the first three passes while 544 buffers went in elsewhere.

Why 1.3 needs more than 1.1
===========================

The hold path of ``m_axis_tdata[0]`` before the tree stage's repair, at FF:

====================================  =========  =========
                                      1.1        1.3
====================================  =========  =========
Entry register clock                  156.4      154.9
Clock to QN                           35.9       36.4
Multiplexer (load)                    12.3       5.8
                                      (4.6 fF)   (0.8 fF)
Port buffer                           16.0       12.3
Arrival                               221.7      210.9
Reference register clock (mean)       176.2      183.0
Reconvergence credit                  -13.0      -7.2
Required (with 8 ps uncertainty and   216.3      228.8
45 ps output hold)
Hold slack                            +5.5       -17.9
Setup slack at SS                     +171.9     +116.0
====================================  =========  =========

On 1.3 the multiplexer stands next to the port buffer and drives it in 5.8 ps
instead of 12.3, and the mean clock arrival that the output budgets count from
is 6.8 ps later, with 5.8 ps less reconvergence credit. This port needs 33 ps
of padding to reach the repair's 15 ps margin instead of 10, and over all DFE
data outputs the mean need rose from 19 to 30 ps. At the same time the ports
have 89 ps less setup, since the DFE outputs' 400 ps budget did not shrink
with the period.

What would pad the ports' nets instead
======================================

* For the 17 ports of the tree stage (45 at global route), 20 to 30 ps more
  setup at SS at the time of the repair. In the trials an output delay of
  380 ps in place of 400 left five buffers on one port in front of its
  multiplexer, and 370 ps none. Without a change to the flow, that time can
  come from the select of slice 7, the slowest of the nine, whose copy
  ``read_select[7]`` drives 17 loads and an inverter with 33 before the OR2
  (a copy for each 16 bits there, say), or from the level above granting the
  DFE outputs 370 ps.
* For the 492 between the multiplexer and the port buffer, nothing in the
  layout: they already delay the port alone, at the same cost as on the
  port's net. The hold buffer report would count them with the ports if its
  first rule followed a run through the port buffer to the port.

On the final layout the DFE outputs meet with +21.6 ps of setup at SS and
+18.3 ps of hold at FF (flow's extraction).

Not checked
===========

The router's repair was read from its results and trials alone, since it
reports no choice it makes. The trials repair the DFE outputs on the tree
stage database with every other repair already in place, not from the
placed design. Global route was not repeated in the trials. Sign-off's
timing was not run on the trial layouts. The ``read_select[7]`` fan-out and
the slice 7 multiplexer form were not changed or tried.

Release 2.0
===========

Release 2.0 (``make signoff`` at 8341855, final DEF sha256 00f805ce...) has
the same egress multiplexers as 1.3, cell for cell (OAI22, and OAI21 with an
OR2 on 22 ports of slice 7). The hold buffer report puts 79 buffers in runs
from the skid buffer to an output port behind gates, against 687. We counted
their places with the same trace on 2.0's tree and global route stages, and
ran the tree stage again from 2.0's placed database at 4 threads (40 s) with
every DFE output probed just before its repair. That run gave the release's
4,061 hold buffers and the same 46 on the egress runs, though not its
``7_cts.def`` to the byte.

==================================================  ======  ======  ======  ======
Place                                               1.3     1.3     2.0     2.0
                                                    tree    route   tree    route
==================================================  ======  ======  ======  ======
after the port buffer, on the port's net            174     378     335     440
between the multiplexer and the port buffer         480     492     46      47
in front of the multiplexers                        85      195     0       32
ports padded in front of the multiplexers           17      45      0       16
==================================================  ======  ======  ======  ======

So 47 of the 79 stand between the multiplexer and the port buffer (on 40
ports), and 32 in front of the multiplexers, two a port, one on each entry
register's data input (A2 and B2 of the OAI22). The 16 ports are
``m_axis_tdata[33]`` and 15 ports of slice 5 (168 to 189), all added by the
global route stage's repair. The padding now goes mostly on the ports' nets,
where 1.3 chose the inner side of the port buffer. As found above, the two
sides are equal in timing.

Before the tree stage's repair the DFE outputs need far less, and slice 7 has
setup to spare:

===========================================  ==============  ==============
DFE data outputs before the tree repair      1.3             2.0
===========================================  ==============  ==============
hold at FF, worst / mean                     -20.1 / -14.6   -10.8 / +1.6
outputs under the 15 ps margin               256             242
mean padding needed                          29.6 ps         14.8 ps
setup at SS, worst port of slice 7           68.1 ps         111.6 ps
setup at SS, ``m_axis_tdata[227]``           74.7 ps         113.4 ps
===========================================  ==============  ==============

On ``m_axis_tdata[0]`` the entry register is clocked 19.0 ps before the
reference register that stands for the mean (28.1 ps on 1.3), the path is
slower (clock to QN 39.1, multiplexer 11.1, port buffer 14.7 ps) and the
reconvergence credit is 10.1 ps, so the port holds by +5.2 ps before repair
where 1.3 missed by 17.9 ps. Slice 7's select copy now drives 9 loads and
then two inverters, so its ports have over 110 ps of setup.

The 16 ports padded in front of their multiplexers at global route are the
setup-limited case again, in slice 5 now and at a smaller scale. Their select
``read_select[5]`` drives 12 loads and an INVx3 with 24. Before the tree
stage's repair they had 86.5 to 131.9 ps of setup and missed hold by up to
8.8 ps. After it, with the padding on the ports' own paths, they were among
the ports with the least setup (48.6 to 67.8 ps, the block's least being
46.6 ps on ``m_axis_tdata[63]``), and the global route's repair then padded
their data inputs instead. The setup of these ports just before the global
route's repair was not measured, since that stage was not run again. On the
final layout ``m_axis_tdata[184]`` has one buffer on each data input of its
OAI22 and two on its net, and meets with +36.5 ps of setup at SS (from
``read_select[5]``) and +36.2 ps of hold at FF. The DFE outputs meet with
+26.4 ps of setup (``m_axis_tdata[41]``) and +13.5 ps of hold
(``m_axis_tdata[36]``), with the flow's extraction.
