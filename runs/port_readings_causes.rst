======================================
Port readings by cause, and clean-ups
======================================

The port readings check times the hand-off netlist twice at each corner, once
with the inputs of a gate on one signal switching together, as the router
does by default, and once with each input on its own, as the hand-off views
are timed. Until now a line of its list passed any difference on its ports up
to the line's limit, whatever gate on the path caused it. Each line now names
a cause, the router's session names the cause of every gate with shared
inputs on the worst path, and a listed difference passes only where all of
those gates have the line's cause. The causes are described in the Checks
document, section Port readings. Four clean-ups of the own checks went with
the change, each leaving their verdicts as they were.

Runs
====

Every run used release 2.0's synthesis and layout (final DEF sha256
00f805cecf8b7817d5bf426ea2b802ecabb2aabb6a5920f03be6cea2ba679e20), copied
into the build folder, so no layout stage ran again. ``make handoff
THREADS=4`` wrote the hand-off views from them, and with them the final GDS,
which the flow's GDS rule streamed from that DEF (sha256 ec2357c0...). Every
target ran as ``make THREADS=4 -j4 TARGET`` on four cores. The scan check
ran on 6_place.v and, as the release check runs it, on 10_final.v.

* Before: commit f5ebb1a, the start of this work.
* After each clean-up: its own commit, with the targets that read the
  changed file.
* Final: commit 59abce3, every target below.

The integration self-test first built the integration top's layout and the
two timing sessions that it reads (11 min 50 s, most of it the block's own
timing at FF), then took 22 s at each later run.

Causes on release 2.0
=====================

The check passes on 2.0 as before, ``PORT READINGS PASS: 635 ports at 2
corners, 82 differences over 1 ps listed, largest difference 8.36 ps
(m_axis_tdata[234] hold at slow)``. Every listed difference is a hold check,
and each path has gates of one cause only:

================  ======  ======  ===========  ====================  ============================
Ports             Corner  Checks  Largest ps   Cause                 Gate on the path
================  ======  ======  ===========  ====================  ============================
m_axis_tdata[*]   SS      64      8.36         ``register-inverse``  OAI22x1, A1/B1
m_axis_tdata[*]   FF      3       3.72         ``register-inverse``  OAI22x1, A1/B1
s_axis_tready     SS      1       5.23         ``register-inverse``  OA331x1, A3/B2
s_axis_tready     FF      1       2.51         ``register-inverse``  OA331x1, A3/B2
reg_addr[*]       SS      6       4.78         ``gate-inverse``      AO32x1, A1/B2
reg_addr[*]       FF      7       2.29         ``gate-inverse``      AO32x1, A1/B2
================  ======  ======  ===========  ====================  ============================

On the DFE outputs the select input is the QN of an egress slice's
``read_select`` flop, and the other input takes it through an inverter and a
buffer. The ready gate takes the QN of the ingress ``write_pointer`` flop and
its inverse. The register port gates take an AND2's output and its inverse,
so these 13 differences come from a decode gate, not from a register; the
path of reg_addr[4] at SS also passes an AO22x1 that does the same with
another AND2. The slack columns of both readings and the first six columns
of the difference file are the same as before the change, and only the names
of the causes in the gates column differ (``signal`` became
``register-inverse`` or ``gate-inverse``).

New self-test cases
===================

The main case moves A3 of the ready gate ``_07597_`` (OA331x1), the pin that
takes the inverse of ``write_pointer``, onto the net of B2, so that the gate
takes one net on two inputs. The gate and its pins are taken from the
difference file of the netlist as built, not written into the test. The check
fails both s_axis_tready hold checks against the list as it stands, and
passes the other 80 listed differences::

   PORT READINGS FAIL slow s_axis_tready hold: 157.18 ps with inputs on one
   signal switching together, 161.08 ps with each on its own, 3.89 ps apart;
   shared inputs on the path: net:_07597_(OA331x1_ASAP7_75t_L:A3/B2); listed
   at checks/port_readings_list.txt:14 for register-inverse, not for net

The expected message in the self-test is ``PORT READINGS FAIL slow
s_axis_tready hold: .* shared inputs on the path: net:.* listed at .* for
register-inverse.* not for net``. The check as it was, run on the same
readings with the old list, passed this hold at SS, since 3.89 ps lies within
the line's 6 ps, and failed it at FF only because 3.22 ps is over that
line's 3 ps.

Two more cases fail as they must. A reading at SS with no gate named on the
path of s_axis_tready (5.23 ps apart) fails with ``no gate on the path shares
inputs, so no listed cause explains it``, where the old check passed it. A
list line with the cause ``signal`` fails with ``cause signal is not one of
net, register-inverse, ...``. The six earlier cases still fail with their
messages, the joined netlist behind ``s_axis_tdata[113]`` at 9.06 ps.

Clean-ups
=========

==================================  =========================================  ========================================
Clean-up                            Targets run before and after               Result after
==================================  =========================================  ========================================
(a) one Liberty reading,            check-port-readings,                       same verdicts, same libraries read in
checks/liberty.tcl (f11d72f)        selftest-port-readings, check-handoff,     the same order, 20 result files
                                    selftest-handoff                           byte-equal
(c) one netlist instance parser,    check-port-readings,                       same verdicts, broken netlists and 21
checks/netlist_instances.py         selftest-port-readings, check-scan and     result files byte-equal, the scan
(27f618c)                           selftest-scan on 6_place.v and 10_final.v  check's instance list equal on four
                                                                               netlists
(d) each gate traced once           check-port-readings,                       same verdicts, reading and difference
(febaa1d)                           selftest-port-readings                     files byte-equal, 3,490 gates traced
                                                                               at SS where 12,421 traces were made
(b) one count of pin shapes,        check-lef, selftest-lef,                   same verdicts, counts 26 (VDD and VSS
checks/lef_pin_shapes.awk           selftest-integration                       on M9) and 13 (VDD) as before
(59abce3)
==================================  =========================================  ========================================

The verdicts, before and in the final run:

========================  ===============================================  =================================================
Target                    Before (f5ebb1a)                                 Final (59abce3)
========================  ===============================================  =================================================
check-port-readings       pass, 82 differences listed, largest 8.36 ps     pass, 82 differences listed, largest 8.36 ps
selftest-port-readings    6 of 6 cases fail as they must                   9 of 9 cases fail as they must
check-handoff             pass in both modes at SS and FF                  pass in both modes at SS and FF
selftest-handoff          fails, 180.92 ps optimistic on m_axis_tdata[0]   fails, 180.92 ps optimistic on m_axis_tdata[0]
check-lef                 pass                                             pass
selftest-lef              2 of 2 fail, 26 supply pin shapes on M9          2 of 2 fail, 26 supply pin shapes on M9
check-scan                pass on 6_place.v and 10_final.v                 pass on 6_place.v and 10_final.v
selftest-scan             4 of 4 fail on each netlist                      4 of 4 fail on each netlist, same messages
selftest-integration      5 of 5 fail, supply 1 of 13 pin shapes           5 of 5 fail, supply 1 of 13 pin shapes
========================  ===============================================  =================================================

Tracing each gate once saved no time that could be measured, since a session
takes about 3.7 s at SS either way, most of it the timing.

Open
====

* The causes are read from the netlist's connections, so a cause that needs
  no shared input (a slew or load the router reads differently on its own)
  is never listed and fails as a path with no named gate. None occurs on 2.0.
* The list's lines stand for the hold checks of 2.0 only. The ECO's layout
  will need them checked again, and its gates may carry other causes.
* checks/cell_models.py still reads a netlist's cell names on its own, line
  by line. It does not read pins, and was left as it was.
* check-lef and its self-test read a GDS streamed in this build from 2.0's
  final DEF, not the release check's own GDS, whose sha256 no record gives.
  The port readings, hand-off and scan checks read no GDS.
