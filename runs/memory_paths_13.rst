=====================================
Memory path margin of release 1.3
=====================================

The six SRAMs have a typical Liberty view only, so the memory path margins
say how far a real SS or FF view could stray from it before a memory path
fails. They were last measured on release 1.1 at 889 ps
(`memory_hold <memory_hold.rst>`_): setup at SS up to 2.58 times the macros'
typical delays and write hold at FF up to 1.83 times the typical check.
Release 1.3 runs the same flow at 800 ps, so we timed its final layout again.

Runs
====

* 1.3: ``make report-memory-paths`` on a copy of the layout folder of the
  clean-checkout release run of 40d3444 (final DEF sha256 42111f1c...), with
  ``LAYOUT_DIR`` and ``REPORTS_DIR`` pointed at that copy and
  ``REPORT_THREADS=2``. It took 72 s. The report script and the stage setup
  are those of 40d3444, unchanged since. The folder held everything the
  script reads (``10_final.odb``, ``10_final.spef`` and the functional
  constraints), so nothing had to be rebuilt.
* 1.1: the same target on release 1.1's final layout, rebuilt for this
  record. The global route of a clean build of 9a15a92 (the one that
  `hold_buffers_13 <hold_buffers_13.rst>`_ used) was routed, patched and
  finished with 9a15a92's own stage scripts, and gave 1.1's final DEF
  (sha256 2d52ab85...). It was timed with 9a15a92's constraints at 889 ps
  (68 s). Its figure lines equal those of the memory_hold record to the last
  digit, so both layouts are read the same way.

Both runs used 4 layout threads on this machine.

Results
=======

Each figure is the macro's factor on its typical view up to which all of its
paths still meet. Setup scales the clock to output and the setup check
together at SS. Hold scales the hold check alone at FF, on the writes into
the macro. The limiting direction is given in brackets.

==================  =================  =================  =========  =========
Macro               Setup SS, 1.1      Setup SS, 1.3      Hold FF,   Hold FF,
                                                          1.1        1.3
==================  =================  =================  =========  =========
u_bank0             2.764 (read)       **2.212** (read)   **1.834**  **1.754**
u_bank1             2.919 (read)       2.385 (read)       1.877      1.854
u_bank2             **2.580** (write)  2.315 (read)       1.919      1.799
u_bank3             3.000 (read)       2.480 (read)       1.886      1.845
u_twiddle           3.730 (read) *     3.306 (read) *     1.958      1.967
u_symbol_buffer     3.654 (read) *     3.233 (read) *     1.865      1.848
==================  =================  =================  =========  =========

The figures marked * lie past the sweep's last factor of 3.00 and are
extrapolated along its last step. The lowest figure of each column (bold) is
the block's.

The 1.3 report's figure lines::

  FIGURE memory_setup_scale_ss 2.212 (u_bank0_read; meets at 2.207, fails by 1.1 ps at 2.217)
  FIGURE memory_hold_shrink_ff 0.164 (u_symbol_buffer_read; meets at 0.169, fails by 1.1 ps at 0.159)
  FIGURE memory_hold_check_growth_ff 1.754 (u_bank0_write; meets at 1.749, fails by 0.3 ps at 1.759)
  FIGURE cell_delay_ratio_ss_tt 1.467 (76 cell arcs on the worst setup path of each group, 3466.0 ps at SS, 2363.0 ps at TT)
  FIGURE cell_delay_ratio_ff_tt 0.736 (34 cell arcs on the worst hold path of each group, 506.6 ps at FF, 688.2 ps at TT)
  MEMORY PATHS PASS

Worst slack in ps as constrained (clock to output derated 1.10 late and
0.90 early, checks 1.10):

======================  =========  =========  =========  =========
Group                   Setup SS   Setup SS   Hold FF    Hold FF
                        1.1        1.3        1.1        1.3
======================  =========  =========  =========  =========
u_bank0 read            +362.8     +242.4     +200.6     +213.5
u_bank0 write           +152.5     +76.7      +36.7      +32.7
u_bank1 read            +396.6     +280.2     +199.7     +206.4
u_bank1 write           +161.2     +94.1      +38.8      +37.7
u_bank2 read            +383.5     +264.8     +191.1     +194.8
u_bank2 write           +74.0      +66.5      +40.9      +34.9
u_bank3 read            +414.1     +300.9     +204.8     +193.5
u_bank3 write           +110.0     +76.5      +39.3      +37.2
u_twiddle read          +573.3     +480.9     +170.3     +168.0
u_twiddle write         +177.1     +239.7     +42.9      +43.3
u_symbol_buffer read    +556.7     +465.0     +168.7     +160.5
u_symbol_buffer write   +241.3     +156.4     +38.3      +37.4
======================  =========  =========  =========  =========

Setup
-----

Every read lost 92 to 120 ps of setup at SS: the 89 ps of the shorter period
and up to 31 ps more on the paths' own delays and clock arrivals. A read path's
slack falls by 21.8 ps for each 0.1 of the factor (the macros' 218 ps clock
to output), so the bank reads now limit the margin, bank 0 first at 2.21,
where 1.1 was limited by bank 2's write at 2.58. The cells on these paths are
1.467 times slower at SS than at TT, and 1.54 with the cells' own 5% of
variation. The memory paths therefore meet at SS up to 1.44 times what the
cells' own ratio implies (1.7 times on 1.1). No change is needed, but the
margin is smaller than 1.1's 2.58, which the README and the integration notes
still quote for the block.

Hold
----

The writes hold at FF with the macros asking up to 1.754 times their typical
50 ps (bank 0), against 1.834 on 1.1. Both are above the 1.5 that the flow's
memory hold pass aims at. The reads still hold with the macros' clock to
output shrunk to 0.164 of the typical view (symbol buffer) at FF, and the
bank reads hold with no clock to output at all.

Self-test
=========

``make report-memory-paths-test`` on the 1.3 copy fails on each broken input,
as it must::

  report-memory-paths fails on missing_spef, as it must: MEMORY PATHS FAIL no file .../broken/none.spef
  report-memory-paths fails on unparsed_spef, as it must: MEMORY PATHS FAIL parasitics .../broken/unparsed.spef line 149756: unparsed line: this line is no SPEF
  report-memory-paths fails on unannotated_net, as it must: MEMORY PATHS FAIL parasitics: 1 loaded drivers have no wire in .../broken/unannotated.spef, such as u_reg_port.reg_rdata\[0\]$_SDFF_PP0_/QN
  report-memory-paths fails on empty_group, as it must: MEMORY PATHS FAIL group u_twiddle_read has no endpoint

Not checked
===========

The figures use the flow's own extraction, not sign-off's, and time the
functional mode only. They are margins against the typical view and the
cells' ratio, not against a real SS or FF view of these macros, which the kit
does not have. The 1.3 layout was timed as the release run left it and was
not rebuilt here. The rebuilt 1.1 layout was checked by its final DEF's
sha256 alone.

Release 2.0
===========

Release 2.0 runs 1.3's design at 800 ps in the smaller core. We ran
``make report-memory-paths`` on a copy of the layout folder of ``make signoff``
at 8341855 (final DEF sha256 00f805ce...), with ``REPORT_THREADS=2``, in 63 s.
The script and constraints are those of 8341855.

::

  FIGURE memory_setup_scale_ss 2.263 (u_bank0_read; meets at 2.258, fails by 1.1 ps at 2.268)
  FIGURE memory_hold_shrink_ff 0.187 (u_symbol_buffer_read; meets at 0.192, fails by 1.1 ps at 0.182)
  FIGURE memory_hold_check_growth_ff 1.671 (u_bank0_write; meets at 1.666, fails by 0.3 ps at 1.676)
  FIGURE cell_delay_ratio_ss_tt 1.466 (68 cell arcs on the worst setup path of each group, 3215.9 ps at SS, 2193.1 ps at TT)
  FIGURE cell_delay_ratio_ff_tt 0.730 (29 cell arcs on the worst hold path of each group, 490.1 ps at FF, 671.7 ps at TT)
  MEMORY PATHS PASS

==================  =================  =================  =========  =========
Macro               Setup SS, 1.3      Setup SS, 2.0      Hold FF,   Hold FF,
                                                          1.3        2.0
==================  =================  =================  =========  =========
u_bank0             **2.212** (read)   **2.263** (read)   **1.754**  **1.671**
u_bank1             2.385 (read)       2.445 (read)       1.854      1.798
u_bank2             2.315 (read)       2.379 (read)       1.799      1.856
u_bank3             2.480 (read)       2.545 (read)       1.845      1.845
u_twiddle           3.306 (read) *     3.283 (read) *     1.967      1.877
u_symbol_buffer     3.233 (read) *     3.268 (read) *     1.848      1.882
==================  =================  =================  =========  =========

Worst slack in ps as constrained, as in the table above:

======================  =========  =========  =========  =========
Group                   Setup SS   Setup SS   Hold FF    Hold FF
                        1.3        2.0        1.3        2.0
======================  =========  =========  =========  =========
u_bank0 read            +242.4     +253.6     +213.5     +208.0
u_bank0 write           +76.7      +98.2      +32.7      +28.5
u_bank1 read            +280.2     +293.3     +206.4     +202.0
u_bank1 write           +94.1      +95.3      +37.7      +34.9
u_bank2 read            +264.8     +278.7     +194.8     +195.7
u_bank2 write           +66.5      +104.2     +34.9      +37.8
u_bank3 read            +300.9     +315.0     +193.5     +189.7
u_bank3 write           +76.5      +105.8     +37.2      +37.3
u_twiddle read          +480.9     +475.8     +168.0     +171.9
u_twiddle write         +239.7     +261.1     +43.3      +38.8
u_symbol_buffer read    +465.0     +472.5     +160.5     +155.5
u_symbol_buffer write   +156.4     +230.7     +37.4      +39.1
======================  =========  =========  =========  =========

Every bank read gained 11 to 14 ps of setup at SS, so the setup margin rose a
little, from 2.212 to 2.263, still set by bank 0's read (1.54 times the cells'
own SS ratio of 1.466, 1.47 with their 5% of variation). The writes gained
up to 74 ps of setup on the shorter wires of the smaller core.

The write hold margin fell from 1.754 to 1.671, again at bank 0, whose write
holds by 28.5 ps at FF against 32.7 ps. It stays above the 1.5 that the memory
hold pass aims at. Bank 0's inputs carry 219 hold buffers with the runs
traced to it, against 234 on 1.3 (the record Hold buffers of release 2.0 by
class), and its clock arrives 3.0 ps before the registers' mean instead of
0.8 ps. Which write bit sets the figure, and why it holds by 4 ps less, was
not traced. The reads hold with the clock to output shrunk to 0.187 of the
typical view (symbol buffer), where 1.3 needed 0.164.

``make report-memory-paths-test`` on the 2.0 copy fails on each broken input,
as it must (the unparsed line now at line 149000 of the SPEF). The same limits
as for 1.3 apply: the flow's extraction, the functional mode only and margins
against the typical view. The 2.0 layout was timed as the release run left it
and checked by its final DEF's sha256.
