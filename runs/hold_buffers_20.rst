=====================================
Hold buffers of release 2.0 by class
=====================================

Release 2.0 lays out release 1.3's design in the smaller core (267.84 x
133.92 um) from the synthesis that writes no gate with two inputs on one net.
Its global route holds 4,659 hold buffers, against 5,612 on release 1.3. This
record puts the report's classes side by side and traces each one that grew.

Runs
====

* 2.0: the layout of ``make signoff`` at 8341855 (final DEF sha256
  00f805ce...), read from a copy of its folder. The hold buffer report and the
  macro clock report are the ones that ``make report-hold-buffers`` left with
  that layout. The tree stage was run again from its placed database with the
  stage's script at 4 threads (40 s), with the DFE outputs probed just before
  the repair. It did not give the release's ``7_cts.def`` to the byte, but
  the same 4,061 hold buffers with the same classes within six (953 against
  959 memory, 1,547 against 1,541 functional) and the same 46 on the egress
  runs.
* 1.3: the reports and global route of the release run of 40d3444 (final DEF
  sha256 42111f1c...) that the release 1.3 record used.
* One-off trace scripts, not committed, on both global route databases
  (5 to 10 s each): every hold buffer with its run and the pins that end it,
  what each buffer reaches through up to eight cells, and the hold path of
  every macro input and data port at FF with wires estimated from placement.
  The macro inputs were timed with the macros' checks at 1.5 times their view,
  as the flow's memory hold pass sees them.

Classes
=======

==========================  ======  ======  ======
Class (first rule)          1.3     2.0     Change
==========================  ======  ======  ======
scan                        775     749     -26
memory                      1,019   1,035   +16
port, input side            583     592     +9
port, output side           483     493     +10
functional                  2,743   1,783   -960
mixed                       9       7       -2
total                       5,612   4,659   -953
==========================  ======  ======  ======

The memory class by macro, and each macro with the functional runs traced to
it alone (a run traced to several macros is shared out among them):

==================  =====  =====  ==========  ==========  =============  =============
Macro               Pins   Pins   Pins and    Pins and    Clock at FF    Clock at FF
                    1.3    2.0    traced 1.3  traced 2.0  1.3            2.0
==================  =====  =====  ==========  ==========  =============  =============
u_bank0             127    88     234         219         -0.8 ps        -3.0 ps
u_bank1             83     61     237         199         -0.5 ps        -2.4 ps
u_bank2             195    172    337         322         -1.3 ps        -5.3 ps
u_bank3             117    70     349         217         -1.3 ps        -5.7 ps
u_symbol_buffer     417    612    588         685         -3.0 ps        -6.6 ps
u_twiddle           83     33     725         721         +0.3 ps        +2.8 ps
total               1,022  1,036  2,470       2,363
==================  =====  =====  ==========  ==========  =============  =============

The clock columns give the macro's clock against the mean of the 12,073 clk
registers (184.4 ps on 1.3, 176.3 ps on 2.0). The functional runs by the
registers, macros and ports behind them:

=======================================  ======  ======
Functional runs, traced                  1.3     2.0
=======================================  ======  ======
to output ports only                     729     85
to macros only                           1,448   1,327
to registers                             417     300
a mix                                    111     44
more than six gates deep                 38      27
=======================================  ======  ======

The symbol buffer's memory buffers (417 to 612)
===============================================

Each write data bit of the symbol buffer comes from a transpose output
register (``u_engine.u_transpose.write_data``) through one inverter or buffer
to ``wd_in``. The same register also feeds the write paths of the banks. The
report counts a buffer behind that last inverter as a memory buffer, and one
in front of it, or in front of the split towards the banks, as functional.
What each hold buffer reaches:

===========================================  ======  ======
Hold buffers on the symbol buffer's inputs   1.3     2.0
===========================================  ======  ======
on its own inputs alone                      501     634
shared with bank write paths                 345     179
shared with other paths                      16      11
total                                        862     824
===========================================  ======  ======

So the symbol buffer carries 38 fewer hold buffers in all. The growth at its
pins is padding that 1.3 put in front of the split towards the banks and 2.0
puts on the symbol buffer's own branch. The bank paths from the transpose did
not need that padding on either layout (+26 to +53 ps at the 1.5 check
without their hold buffers).

The need per write bit did not change. The hold path of the 256 write bits,
as means at FF with the check at 1.5 times the view:

=======================================  ======  ======
Symbol buffer ``wd_in``                  1.3     2.0
=======================================  ======  ======
launching register clock (early)         157.0   150.5
symbol buffer clock (late)               181.4   169.6
data path without hold buffers           83.0    79.1
required less the macro clock            69.6    71.0
slack without hold buffers               -11.0   -10.9
hold buffer delay on the path            45.0    43.9
slack                                    +34.0   +32.9
=======================================  ======  ======

The earlier macro clock (6.6 ps before the mean against 3.0) helps, but only
against the registers that launch the writes, and by 5.3 ps. The symbol
buffer stands 23 um nearer the transpose registers in the smaller core, so the
write path is 3.9 ps shorter, and the check after pessimism removal is
1.4 ps larger. The two cancel. The only new need is the address. The 8
``addr_in`` bits take 32 hold buffers, all at the pins, against 16 on 1.3,
because the address multiplexer stands nearer the pins and its path without
padding is 43 ps shorter (-35.5 ps at the 1.5 check, against +7.7 ps).

The twiddle memory (627 to 680 from ``u_core_sync``)
====================================================

The twiddle memory's write data runs from the core's copy of the register
port's data (``u_core_sync.twiddle_write_data``) through one inverter to
``wd_in``. On 1.3, 619 hold buffers stood in front of that inverter and 66
behind it. On 2.0 it is 680 and 7. The functional row grew by 53 and the
macro's pins lost 50. Over the whole memory the count fell from 725 to 721,
with 5.4 buffers a bit on both layouts and 66.0 against 67.3 ps of padding
on the worst path of each bit. Its clock now arrives 2.8 ps after the mean
(0.3 ps on 1.3), and the need without buffers rose by 3.8 ps (-37.5 to
-41.3 ps), which the same number of buffers covers.

Ports
=====

============================  =====  =====
Port hold buffers             1.3    2.0
============================  =====  =====
``s_axis_tdata``              502    527
``reg_wdata``                 13     1
``s_axis_tlast``              2      2
``scan_in``, ``scan_en``      66     62
input side                    583    592
``m_axis_tdata``, port net    378    436
``m_axis_tdest``, ``tlast``   0      4
``reg_rdata``, ``reg_ack``    80     28
``s_axis_tready``             2      2
``scan_out``                  23     23
output side                   483    493
============================  =====  =====

On the input side the stream data gained 25. The same 242 and 243 data inputs
are padded, 52 with three buffers where 1.3 had 34, and the padding on each
worst path is the same (28.6 ps on 1.3, 29.0 ps on 2.0). With the global
route's hold buffers taken off, the stream inputs would miss by 2.5 ps on
average in placement estimates, against 8.9 ps on 1.3, so the 18 more
third buffers come from the repair's estimates at the time (global routes)
and not from a larger need. We did not trace it further. The register port's
write data lost 12.

On the output side the class counts only the buffers on the port's own net.
The DFE outputs gained 58 there and the register port's read data lost 51. The
DFE outputs lost far more behind gates (next section), so their padding
moved onto the ports' nets. The register port's read data needs less on 2.0:
without hold buffers it holds by +17.4 ps on average, against -14.8 ps on
1.3, since its path to the port is 24 ps longer in the new placement.

Why the functional class fell
=============================

Of the 960 fewer functional buffers, 608 are the egress run
(``u_egress.u_skid`` to an output port, 687 to 79). The record Where the hold
repair pads the DFE outputs traces them in its section Release 2.0. In short,
the DFE outputs' need fell from a mean of 30 ps to 15 ps before the repair,
because the tree clocks the skid buffer's entry registers 19 ps before the
mean where 1.3 clocked them 28 ps before it, and slice 7's select no longer
limits setup.

The rest, in the order of their size:

* The runs shared by the transpose, the banks and the symbol buffer fell by
  166, as above, and the twiddle memory's runs gained 53.
* Runs traced to the banks alone or in pairs fell from 635 to 566. The
  banks are now clocked 2.4 to 5.7 ps before the mean (0.5 to 1.3 ps on 1.3),
  and the banks as a whole lost 200 buffers (1,157 to 957).
* The register port's read data lost its 39 runs behind gates (see Ports).
* The ingress skid buffer's runs from the stream inputs fell from 178 to 139,
  the twiddle selection's from 118 to 87 and the read shuffle's from 43 to 25.

The synthesis change that rewrites gates with two inputs on one net (the
record Gates with two inputs on one net) plays a small part. On 1.3, 219 hold
buffers ended their run at a gate whose two inputs they both drove, nearly all
of them at the banks' write multiplexers (AO32 with A2 and A3 joined). On 2.0
no run ends so, and those multiplexers are AO22. The runs in front of the
banks' multiplexers remain, one input pin each, and the banks' traced share
fell by 69 in all, at the same time as the banks' clocks moved earlier. We
could not separate the two. The egress multiplexers have no joined inputs on
either layout and are the same cells on both (OAI22 and OAI21 with an OR2).

Not checked
===========

The needs without hold buffers are the placement estimate of the global route
database with the buffers' own delay taken off the worst path, not a new
repair. The route stage's repair with global routes was not run again. The
2.0 tree stage was repeated but not to the byte. Sign-off's timing was not
run for this record.
