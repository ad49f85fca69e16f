==========================
Release 1.2 ECO: function
==========================

Release 1.2 adds INFO.REVISION (bits 7:4, reading 1) and STATUS.ERROR (bit 2,
1 while a bit of ERRORS is set), and stops DESCRIPTOR_COUNT and LENGTH_COUNT at
0xFFFF. The RTL change is eco/rtl.patch. The bench and model change is
eco/bench.patch, which ``make eco-source`` applies after it to a copy of rtl/,
tb/, model/ and design.json in build/eco/source. The frozen sources stay as
release 1.1 signed them off.

Amended checks
==============

Every run of release 1.1's bench failed on the patched RTL, at its first INFO
read (``INFO reads 0x00000014, with bits above LANES set``, sign-off's bench,
0 of 11 runs passing). The register port's unit test failed four checks, three
INFO reads and its wrapping counter. These checks were amended:

=====================================  ===========================================
Check                                  Amended to
=====================================  ===========================================
bench, INFO in every run and after     REVISION reads 1, bits 31:8 read 0
each register reset
bench, ERRORS after the table load,    all 32 bits of ERRORS, then STATUS.ERROR is
after each piece of the errors run     1 exactly while a bit of ERRORS is set, and
and each register reset, and on        STATUS bits 31:3 read 0
COMMIT_REFUSED and CORE_IN_RESET
unit test of the register port, INFO   0x10 plus LANES
unit test, STATUS                      0x7 while a bit of ERRORS is set
unit test, counters                    both stop at 0xFFFF, where the descriptor
                                       counter wrapped to 2
model, INFO and STATUS                 REVISION and ERROR, in four tests
model, counters                        stop at 0xFFFF and set their bit only when
                                       they change; the wrap test now holds the
                                       stop, and a length test is new
=====================================  ===========================================

The model's wrapping counters never reached a case file, since no run comes
near 65,535 errors, so the case files stay as they are.

New checks and how they failed
==============================

The new bench checks were run once on release 1.1's RTL with eco/bench.patch
alone applied (``python3 eco/source.py --out build/eco/unpatched/source ...
eco/bench.patch``), every run of the twelve. Each printed its message and
failed:

* INFO in every run: ``BENCH FAIL workload: INFO reads REVISION = 0, expected 1``.
* STATUS.ERROR in the errors, resets, twiddle and saturation runs, for
  example ``BENCH FAIL errors: STATUS.ERROR is 0 after errors_dropped,
  expected 1`` and ``BENCH FAIL twiddle: STATUS.ERROR is 0 after a commit while
  running, expected 1``.
* The saturation run: ``BENCH FAIL saturation: DESCRIPTOR_COUNT reads 0,
  expected 65535``, then ``ERRORS after the error past 0xFFFF reads
  0x00000001``, 40 errors in all.

To see the saturation run fail on the counter alone, the patched RTL was run
with release 1.1's core_sync.sv in place of the patched one. The run failed
with ``DESCRIPTOR_COUNT reads 0, expected 65535`` and ERRORS.DESCRIPTOR set
after the error past 0xFFFF (68 errors). The rule that review finding V1
rejects, an ERRORS bit set again at every status while its counter reads
0xFFFF, was put into a copy of the patched reg_port.sv. The saturation run
failed with ``ERRORS cleared at 0xFFFF reads 0x00000001`` and ``ERRORS after a
register reset at 0xFFFF reads 0x00000001`` (96 errors).

``make check-length-saturation`` builds checks/length_saturation_tb.sv with
the patched RTL, sends one-beat packets of a 30 kHz window whose parts are all
present, so that each is a length error, and holds LENGTH_COUNT to the same
cases as the saturation run (the register reset and the core reset without the
error after them). ``make selftest-length-saturation`` runs it on release 1.1's
RTL, where it failed as it must::

  check-length-saturation fails on length_wraps, as it must: LENGTH SATURATION FAIL LENGTH_COUNT reads 0x0000 after 65536 length errors, expected 0xffff

A first version of the saturation run passed on the counter where it should
not have: a read that expected an unchanged count came before the status of
the last error had crossed. Both benches now wait before such a read (20
``reg_clk`` cycles in the run, 20,000 ``clk`` cycles in the length check,
where the last part may wait for the sequencer).

The unit test's amended counter check failed on release 1.1's RTL
(``read 010 gave 00000002, expected 0000ffff``), and so did its INFO and
STATUS checks. Its fault script (``python3 tb/unit/reg_port_faults.py`` in
build/eco/source, at commit fd15ffe) gains five faults of the new logic, and each of its 17
faults failed the test on seeds 1, 2 and 3. The new ones failed first with
these misses:

==========================  ====================================================
Fault                       First miss
==========================  ====================================================
descriptor count wraps      ``read 010 gave 00000002, expected 0000ffff``
length count wraps          ``read 014 gave 00000001, expected 0000ffff``
bit set again at the limit  ``read 00c gave 00000002, expected 00000000``
no STATUS.ERROR             ``read 008 gave 00000003, expected 00000007``
REVISION 0                  ``read 000 gave 00000004, expected 00000014``
==========================  ====================================================

Run times
=========

Sign-off's bench check gives ``rtl_simulation_s``, the runs' time together.
Release 1.1's configuration and the ECO's were run one after the other at
commit fd15ffe, with ``--only lock,design,bench -j 4`` on a quiet machine
(load average about 2):

=================================================  =========  =============
Run                                                Seconds    Cycles
=================================================  =========  =============
release 1.1, eleven runs                           29.3
patched copy, twelve runs                          30.4
saturation run alone (``make bench`` style)        1.0        187,630
``make check-length-saturation``, the run alone    53.0       6,265,443
Verilator build of the length check                22
``make selftest-length-saturation``                97
=================================================  =========  =============

The twelve runs stay 9.6 s under the 40 s that sign-off allows, and the new run
adds 1.2 s to release 1.1's eleven. While another sign-off ran on the machine
(load average about 15 on 15 cores), the same check gave more: 36.1 s at
commit d72e31b, and at commit 003a637 39.6 s beside the coverage check and
40.5 s with two of the bench builds above beside it as well. The figure
follows the load more than the runs. The length check's run took 62.3 s and
75.4 s on the loaded machine at those commits, and 53.0 s beside the coverage
and mutant checks below.

Coverage and mutants
====================

``signoff run signoff/tx_ifft_eco.toml --only lock,design,bench,coverage,mutants
-j 4`` on the patched copy at commit fd15ffe passed with the same bars as
release 1.1, in 11.4 minutes (the mutant check 681 s of it). The model's
self-test in build/eco/source gave ``80 passed, 0 failed``, and the register
port's unit test passed on seeds 1, 2 and 3. All twelve runs also pass at three
lanes, built from the patched copy with tx_ifft_tb_lanes3 as its top.

===================  ===============================  ===============================
Item                 Release 1.1 (commit 2ba633d)     Patched copy
===================  ===============================  ===============================
bench                11 of 11 runs pass               12 of 12 runs pass
coverage             99.6% lines, 98.7% branches      99.6% lines (1,518 of 1,524),
                                                      98.7% branches (597 of 605)
mutants, all         29 of 30                         29 of 30
mutants, control     19 of 20                         18 of 20
===================  ===============================  ===============================

Two survivors are those of release 1.1, butterfly bit 13 and the sequencer's
branch that no record reaches (see the testbench notes, Status). The third is
new, in the new logic: survivor 110 holds ``&length_errors`` at 0 in
core_sync, so LENGTH_COUNT wraps as in release 1.1. No run of the bench can
reach it, since LENGTH_COUNT needs about six million cycles to reach 0xFFFF
and the twelve runs together have 40 s. Its better tests are outside
sign-off's mutant check. ``make check-length-saturation`` on a copy of the
patched RTL with that change failed with ``LENGTH_COUNT reads 0x0000 after
65536 length errors, expected 0xffff``, and the unit test's fault ``length
count wraps`` fails on every seed.

Not covered here
================

* Mutants and the two own checks are not in ``make ci``, which would then take
  more than 20 minutes. CI runs the patched model's self-test and the ECO's
  lock, design, bench and coverage, 150 s together.
* Survivor 110 stays a survivor of sign-off's mutant check. Only the length
  check and the unit test catch it, and neither counts there.
* The model's length test sets its counter 22 short of the limit instead of
  counting there, and the bench's saturation run takes only DESCRIPTOR_COUNT
  to 0xFFFF.
* The patched bench was not run in the four-state simulator, and
  ``make bench-negative`` was not run on the patched copy.
* Release 1.1's planted faults (tests/faults) were not run on the patched
  copy, since the ECO's configuration has no faults check. Tried there with
  ``patch --dry-run``, commit_while_running, config_sent_on_write,
  model_disabled_stream_errors and model_skipped_groups_not_closed apply only
  with an offset, and macro_model_or_write patches sim/models, which the copy
  does not hold.
* Review findings V4 and V5 concern the layout, which these runs do not
  touch. Gate-level runs, equivalence and timing of the ECO are not part of
  this record.
