=============
Design review
=============

The plan was reviewed against the requirements alone before design work began,
by working concrete cases through it, and a second reading of the plan added
cases C1 to C5. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The status column says
whether that test or run passes, as run at commit 0a6c938 (sign-off bench,
coverage and mutants, the model self-test and the own checks).

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - With bank = w[0] ^ w[8], both read words of a 1,024-point cycle (m and
       m + 128 differ only in w[7]) fall in one bank, on every cycle of every
       30 kHz pass, and so do all eight words of a reorder group. Serialized,
       a three-lane 30 kHz window overruns the 80,357 cycles of an LTE symbol.
     - Bank = w[0] ^ w[7] ^ w[8], row = w[8:1], at both sizes.
     - The model's bank check over every access of both sizes; the bench's
       30 kHz windows (workload, frames, crs runs), bit-exact; an RTL
       assertion that no bank takes two accesses in a cycle.
     - passes
   * - R2
     - high
     - In passes 0 and 1 of a 1,024-point transform, four butterflies need
       twiddles from two table words, and the single-port macro gives one word
       a cycle.
     - Those two passes run at two cycles per group; the schedule counts it.
     - Bench 30 kHz windows, bit-exact; ``symbol_cycles`` on a 30 kHz window
       (56,131 cycles at four lanes).
     - passes
   * - R3
     - high
     - The kit's models of both macro types OR each write into the old word, so
       a bit-exact bench fails on RTL and netlists.
     - The project's own model of each macro type replaces the word, and is
       named as the macro's model for sign-off. The design never relies on read
       data held past a cycle without a read.
     - Unit test writing a 0 over a 1 through each wrapper (it fails with the
       kit's models); gate-level runs of the bench on the synthesized netlist.
     - passes
   * - R4
     - high
     - A stream's role known only from arrival order: one lost NR packet makes
       the next stream's LTE packet the NR part, and every later burst is wrong.
     - The descriptor carries stream, part and a window-start flag, checked
       against the expected position (see the specification's Group tracking).
     - Bench errors run (dropped, cut and malformed packets) and resets run
       (core reset inside an LTE packet), each followed by a bit-exact window.
     - passes
   * - R5
     - high
     - After a core reset alone the core's configuration returns to defaults
       while the registers keep what software wrote. After a register reset
       alone the registers read disabled while bursts still go out.
     - The registers are the only master copy; a continuous handshake keeps a
       snapshot in the core, taken at group boundaries; ``s_axis_tready`` stays
       low after a core reset until the first snapshot.
     - Bench resets run: each domain alone in mid-traffic, with a register
       access and a stream beat in the first cycle after each reset.
     - passes
   * - R6
     - medium
     - Software disables the engine and commits a twiddle word while the engine
       still finishes its group, and nothing says when a commit is safe.
     - An IDLE status bit; a commit while not idle is refused and sets a sticky
       error bit.
     - Bench twiddle run: a commit while the engine runs (refused, table
       unchanged) and after idle (accepted).
     - passes
   * - R7
     - medium
     - At three lanes the gearbox adds a cycle, so two reserve wire stages would
       take read-to-write to 11 cycles, over the limit of 10.
     - Nine edges at three lanes, one wire stage at most, every bank channel
       within about 100 um of the lanes.
     - RTL assertion of read-to-write at most 10 cycles, run at both lane
       counts (8 and 9 measured by the throughput check); routed timing of the
       channel-to-lane paths.
     - passes
   * - R8
     - medium
     - NR's 1,272 subcarriers reach past LTE's 1,200. A modulo-6 counter over
       all bins zeroes NR elements outside LTE's band (one port, shift 2,
       bin 603).
     - Only bins 1 to 600 and 1,448 to 2,047 can be zeroed; the counter is
       reloaded at each band edge.
     - Bench crs run with elements at both band edges and around DC, for each
       port count and several shifts; the model's CRS tests.
     - passes
   * - C1
     - high
     - 30 kHz packets masked with 15 kHz bin positions: in symbol 0 of an MBSFN
       subframe with two ports and shift 0, bin 2 (LTE k = 603, a CRS) is kept,
       bin 1 (k = 601) is zeroed, and the negative bins are never masked.
     - 30 kHz bin n lies at LTE frequency 2b (b the signed bin); a collision is
       a CRS at that frequency; both symbols of the pair are masked in the
       window's rule.
     - Bench crs run with the 30 kHz MBSFN control window of the example; the
       model's CRS tests.
     - passes
   * - C2
     - high
     - One lost packet can give a stream two bursts (LTE lost, the NR part
       starts a second group) or none (two groups lost, only one closed).
     - One burst per enabled stream per window: a later part of the same group
       zeroes only the skipped parts, a later group first closes every skipped
       group with a zero burst, an earlier group is dropped.
     - Bench errors run: a lost LTE packet (one burst, LTE as zero) and two
       lost groups (two zero bursts); the model's tracking tests.
     - passes
   * - C3
     - medium
     - Per-stream enable left open whether a disabled stream's packets still
       arrive, so a disabled stream either doubles a later burst or counts an
       error every window.
     - The deframer always sends all eight groups, window start on stream 0; the
       block consumes a disabled stream's packets without a transform, burst or
       error.
     - Bench twiddle run, in which five of the eight streams are disabled and
       their packets still arrive; the model's tracking tests.
     - passes
   * - C4
     - medium
     - A core reset cuts a DFE burst without ``m_axis_tlast``, and nothing
       resynchronizes the DFE.
     - Integration rule: ``rst_n`` also resets the DFE's stream receiver. The
       block starts a fresh burst at the next window.
     - Bench resets run: the DFE monitor drops the open burst at the reset, and
       the next window's bursts are whole and bit-exact.
     - passes
   * - C5
     - medium
     - A disable never completes if the deframer stops inside a group, since the
       core takes a snapshot only at a group boundary.
     - The engine enable is also taken while the ingress waits between packets;
       the open group closes with its missing parts as zero, and the engine
       drains and reports idle.
     - Bench disable run with the deframer stopped inside a group.
     - passes
