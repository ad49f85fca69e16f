===========================
Hand-off timing model check
===========================

The hand-off timing models of the routed block had been written but never
timed. ``make check-handoff`` (checks/README.rst) now times every port of each
model, in a top that holds the block as one instance, against the routed
netlist with its SPEF under the same port constraints, at SS and FF. All runs
are on the layout of the hold record (`route_hold <route_hold.rst>`_, commit
a9ec2a8).

First models
============

The first models came from a copy of the functional constraints without
``set_driving_cell`` only, so they were written with the block's 5% on-chip
variation (10% on the memories) and its 27 ps setup and 8 ps hold uncertainty.
Timed against the netlist with the block's derates, the SS model was up to
27.4 ps optimistic (``m_axis_tdest[0]``, setup) and up to 7.8 ps pessimistic
(``reg_wdata[2]``, setup). Timed against the netlist without derates, it was
pessimistic by up to 30.0 ps (``reg_req``, setup), and the FF model by up to
17.1 ps. At FF the outputs matched the netlist without derates within 0.6 ps,
while the inputs were 4 to 17 ps pessimistic: the models took part of the
variation and uncertainty into some arcs and not into others. A level above
that applied its own derates and uncertainty to them would have counted some
twice and missed others.

Models without variation and uncertainty
========================================

The hand-off copy of the constraints now also leaves out ``set_timing_derate``
and ``set_clock_uncertainty``, and the level above applies its own
(doc/integration.rst). Both views are timed without them:

======  ========================  ==================================  =======
Corner  Port checks compared      Worst gap, model against netlist    Verdict
======  ========================  ==================================  =======
SS      1,262 (setup and hold)    0.20 ps optimistic                  pass
                                  (``s_axis_tdata[3]``, setup),
                                  7.39 ps pessimistic
                                  (``reg_wdata[2]``, setup)
FF      1,262                     0.13 ps optimistic                  pass
                                  (``scan_in[12]``, hold),
                                  4.33 ps pessimistic
                                  (``reg_wdata[2]``, setup)
======  ========================  ==================================  =======

A first version of the check left the model's clocks ideal, and every gap
came out near the clock's insertion delay (about 250 ps at SS): the model
gives that delay only through its clock tree path arcs, which count once the
clock is propagated. The check allows 1 ps of optimism and 10 ps of pessimism. The resets have a
setup path in both views and no hold check in either. The netlist's timing took
about four minutes a corner in OpenSTA, the model's eight seconds.

``make selftest-handoff`` times the SS model as the FF model, and the check
fails on it as it must: 176.7 ps optimistic on ``scan_out[0]`` hold and 230.2 ps
pessimistic on ``m_axis_tdest[0]`` setup.

What is open
============

The check covers the ports only; paths inside the block are not in the model.
The models leave out path exceptions that name internal pins, which the block's
constraints do not use at the ports. No level above has read the views yet.
