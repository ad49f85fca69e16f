=====================================================
Transmit IFFT and summation block: specification
=====================================================

``tx_ifft`` turns the frequency-domain resource elements of eight antenna-carrier
streams into time-domain bursts for the DFE. Each stream is a 20 MHz carrier at
30.72 Msps that LTE and NR share. For every stream and every LTE symbol window
the block transforms the LTE symbol, keeps the result in a symbol buffer,
transforms the NR symbol (or the two 30 kHz NR symbols of the same window), and
adds the two sample by sample with each cyclic prefix in place. One memory-based
IFFT engine does all sixteen transforms of a window.

The block runs on one core clock ``clk`` of 1.25 GHz (800 ps) and a register
clock ``reg_clk`` of 100 MHz that is asynchronous to it. Releases up to 1.2 ran
the core clock at 1.125 GHz (889 ps); release 1.3 is the faster speed grade of
the same function, ports and outline. It is implemented flat,
as one level, on ASAP7. A partition boundary would only cut the 256-bit buses
between the banks and the lanes, which is where the timing is hardest, so there
is none. Its timing is therefore flat: sign-off times the whole routed block
in one session for each mode and corner, and no budget is shared out between
levels inside it. The static drop limit is shared with the level above that
feeds the block's supply pins, as the integration notes state.

Ports, registers and the outcome of every collision between requests are given
in the interface description (doc/interface.rst). This document gives the
function, the arithmetic, the schedule, the memories, the clocks and resets,
and the floorplan.

Data flow
=========

A stream's work in one window is a *group* of packets on the deframer stream:
the LTE packet, then one NR packet at 15 kHz or two at 30 kHz. Each packet is one
descriptor beat followed by the elements, eight per beat, in IFFT bin order.
A 2,048-point packet has 256 element beats and a 1,024-point packet 128, with
``s_axis_tlast`` on the last beat. A part that is absent (LTE silent in an MBSFN
subframe, or no NR) is sent as a descriptor beat alone, with ``s_axis_tlast``
on it. An absent part costs no transform and adds zero.

Streams come in order 0 to 7 within a window, and the deframer always sends all
eight groups, disabled streams included. The block consumes the packets of a
disabled stream without a transform, a burst or an error.

For each group the block produces exactly one burst on the DFE stream, with
``m_axis_tdest`` set to the stream number and ``m_axis_tlast`` on the last beat.
A burst is the window's samples with the cyclic prefix first: 2,208 samples
(276 beats) in the first window of each half subframe and 2,192 samples
(274 beats) in the others.

Sample format
-------------

A sample is 32 bits, with the 16-bit two's complement I part in the low half and
Q in the high half. Sample k of a beat is ``tdata[32k+31:32k]``, on both streams.
Element k of an element beat is bin 8b + k of the packet, where b counts element
beats from 0.

Descriptor
----------

The first beat of every packet is its descriptor. Bits not listed are reserved
and must be zero.

===========  ================  ===================================================
Bits         Field             Meaning
===========  ================  ===================================================
2:0          ``stream``        antenna-carrier stream, 0 to 7
4:3          ``part``          0 LTE, 1 first (or only) NR symbol, 2 second NR
                               symbol of a 30 kHz pair, 3 reserved
5            ``window_start``  set on every packet of stream 0, clear on all others
6            ``absent``        the part carries no elements
10:7         ``symbol``        LTE symbol index in the subframe, 0 to 13
11           ``mbsfn``         the subframe is an MBSFN subframe
12           ``numerology``    NR subcarrier spacing: 0 for 15 kHz, 1 for 30 kHz
47:32        ``phase_cos``     NR phase word, real part (Q1.15)
63:48        ``phase_sin``     NR phase word, imaginary part (Q1.15)
===========  ================  ===================================================

Every descriptor of a group carries the group's ``symbol``, ``mbsfn`` and
``numerology``, the LTE descriptor included. The phase word is read from NR
descriptors only.

A descriptor is *malformed* when any of these holds: ``part`` is 3, ``symbol``
is above 13, ``window_start`` differs from (``stream`` = 0), ``part`` is 2 while
``numerology`` is 0, or a reserved bit is set. A malformed packet is consumed up
to its ``s_axis_tlast``, counted as a descriptor error and otherwise ignored.

A packet whose number of element beats differs from its size (256, 128, or 0 for
an absent part), or whose descriptor beat carries ``s_axis_tlast`` while the part
is present, is consumed up to its ``s_axis_tlast``. Its part is then taken as
zero and a length error is counted. The group's burst may leave before that
packet's last beat once its part is known to be zero.

Group tracking
--------------

The ingress keeps the position that it expects next, as (stream, part). The
parts of a group are LTE and NR1 at 15 kHz, and LTE, NR1 and NR2 at 30 kHz. The
group's numerology is taken from its first accepted descriptor, and the group is
complete after its last part. A later descriptor of the same group whose
``symbol``, ``mbsfn`` or ``numerology`` differs is a descriptor error, and its
part is taken as zero.

When a well-formed descriptor arrives, the block compares its position with the
expected one:

* **Equal.** The part is processed and the expected position moves on.
* **Later in the same window** (a later part of the same group, or a later
  stream). Every part between the two positions is missing and is taken as zero.
  Each group that this closes gets its burst, a group whose parts are all missing
  included, so every enabled stream still has one burst in the window. One
  descriptor error is counted. The named part is then processed.
* **Earlier, with** ``window_start`` **set.** A new window has begun. The rest of
  the current window is closed as above (missing parts zero, one burst for every
  remaining enabled stream, one error counted), and the descriptor is taken as
  the named position of the new window.
* **Earlier, without** ``window_start``. The packet is consumed and dropped, and
  one descriptor error is counted.

A missing group's burst uses the window length of the descriptor that closes
it when that descriptor belongs to the same window, and otherwise that of the
latest descriptor accepted before it. Parts and groups of a disabled stream
follow the same positions but produce no transform, burst or error.

A descriptor counts at most one descriptor error, however many parts it skips
or groups it closes, and errors count only against enabled streams. A malformed
descriptor always counts, since its stream field cannot be trusted. Packets
consumed while the block waits for a window to start count nothing, malformed
ones included, and neither does closing a group on a disable. A packet taken at its position with a wrong
length counts a length error, even when its descriptor was also a mismatch.

After a core reset, and whenever the engine is enabled, the ingress drops beats
up to and including the next ``s_axis_tlast``. It then consumes packets without
effect until the descriptor of stream 0, LTE part, arrives, and starts the
window there. A single lost or cut packet therefore costs at most the window
it is in.

Two losses in a row can cost more. If a window is unfinished and the whole
stream 0 group of the next window is lost as well, every packet of the new
window up to the expected position is earlier and carries no window start,
so it is dropped, and the packets after it are taken into the old window. A
part that joins a group already open there counts as zero, and a group that
one of them opens is taken with its data and length, so that window's last
bursts are zero, missing or carry the next window's data. The block is back in
step at the window after it.

For example, if stream 3's LTE packet is lost, stream 3's NR descriptor arrives
while (3, LTE) is expected. It is a later part of the same group, so the block
takes LTE as zero, transforms the NR part and sends one burst for stream 3. If
groups 3 and 4 are both lost, the descriptor of (5, LTE) closes group 3 and
group 4 with zero bursts before group 5 starts.

Error counters and status
-------------------------

The core counts descriptor errors and length errors in two 16-bit counters,
which software reads as DESCRIPTOR_COUNT and LENGTH_COUNT. Their values cross
to the register port with the rest of the status, once every three to four
``reg_clk`` cycles. Whenever a counter's value differs from the one that
crossed before it, the register port sets that counter's sticky bit in ERRORS
(DESCRIPTOR or LENGTH), and a write of 1 clears it. STATUS.ERROR reads 1 while
any bit of ERRORS is set, so one read of STATUS tells software whether ERRORS
needs reading. A core reset returns both counters to zero.

From release 1.2 on, each counter stops at 0xFFFF, which reads as 65,535
errors or more, and INFO.REVISION (bits 7:4) gives the register map's revision:
1 in releases 1.2 to 2.0 and 2 from release 2.1 on. In releases 1.0 and 1.1
the counters wrapped from 0xFFFF to 0, and INFO bits 7:4 and STATUS bit 2 read
0. The rule for the ERRORS bits is the same in every release, which gives
these cases at the limit:

* The error that takes a counter from 0xFFFE to 0xFFFF changes it, so it sets
  the counter's bit once more.
* The errors after it leave the counter at 0xFFFF and set no bit. A bit that
  software clears after the counter has stopped therefore stays clear, and
  STATUS.ERROR falls once no bit of ERRORS is set.
* A core reset while a counter reads 0xFFFF returns it to zero. The first
  status after the reset is compared with zero and sets no bit, and the next
  error counts 1 and sets the bit again.
* A register reset while a counter reads 0xFFFF clears ERRORS and leaves the
  counter at 0xFFFF. The first status after that reset only gives the register
  port its starting value, so it sets no bit, and neither do later errors while
  the counter stays at 0xFFFF.

A bit is never set again just because its counter reads 0xFFFF. With a status
every three to four ``reg_clk`` cycles, such a rule would undo a write of 1 to
ERRORS within about one register access, hold STATUS.ERROR at 1 until a core
reset, and set a bit at the first status after a register reset.

Commit readiness
----------------

A twiddle commit is only carried out while the engine is idle, and software
used to read STATUS.IDLE, STATUS.CORE_READY and CONTROL before each commit.
From release 2.1 on, STATUS.COMMIT_READY (bit 3) reads 1 when STATUS.IDLE and
STATUS.CORE_READY read 1 and CONTROL.ENGINE_ENABLE is 0, and 0 otherwise. It is
formed from the same status that IDLE and CORE_READY were read from, in the same
access, and from the enable register as it stands. In releases up to 2.0,
STATUS bit 3 reads 0 and INFO.REVISION reads 1.

The bit is a hint. The commit is still decided by the core when the request
arrives, as in every release, so an event between the read and the commit
still gets the commit refused or not carried out. The cases at the limit are
these:

* After a register reset, STATUS reads 0 until the first status has crossed,
  so COMMIT_READY reads 0 as well. It reads 1 once IDLE and CORE_READY are
  back, and the reset has cleared ENGINE_ENABLE.
* From the moment a core reset reaches the register port, CORE_READY reads 0
  and so does COMMIT_READY, while IDLE still reads the last status from before
  the reset. Both stay 0 after the reset until CORE_READY rises again, about
  128 ``clk`` cycles after the reset ends.
* A write of 1 to ENGINE_ENABLE clears the bit at once. A read in the next
  access shows COMMIT_READY at 0 while IDLE still reads 1, since the enable has
  yet to reach the core and its status to come back. A write of 0 within the
  same status crossing makes the bit follow IDLE and CORE_READY again. The core
  may or may not have taken the short enable, and if it has, a status in
  between shows IDLE at 0 for a few cycles.
* After a disable the engine drains, IDLE reads 0 and so does the bit, until
  the last burst has gone out and IDLE rises.
* A write of 1 to ENGINE_ENABLE between the read and the commit gets the commit
  refused with COMMIT_REFUSED once the enable has reached the core, which it
  has whenever one access lies between the write and the commit. A commit
  raised in the access right after the write can meet the enable in the same
  ``clk`` cycle and is then carried out. The engine has not yet read the
  table then, since the enable starts only the ingress, which needs a whole
  load before the first twiddle read.
* A core reset between the read and the commit ends the commit with
  CORE_IN_RESET and leaves the table and TWIDDLE_ADDRESS as they were. That
  holds also for a reset that has ended before the commit, since the core
  takes no commit for 128 ``clk`` cycles after it.

Software therefore reads ERRORS after a commit as before, and COMMIT_READY
saves it only the reads ahead of it.

CRS zeroing
-----------

NR elements that fall on an LTE cell-specific reference signal (CRS) are set to
zero (I and Q) as they arrive. NR is rate-matched around the LTE CRS as
3GPP TS 38.214 "NR; Physical layer procedures for data", section 5.1.4.2
(resource element level rate matching) describes, and the CRS positions are
those of 3GPP TS 36.211 "E-UTRA; Physical channels and modulation", section
6.10.1.2 (mapping to resource elements). The stream's cell shift v\ :sub:`shift`
(0 to 5) and port count (1, 2 or 4) come from its registers, and the window's
symbol index and subframe type from the descriptor.

With *l* = ``symbol`` mod 7, a window carries CRS as follows.

==================  ======================================  ==========================
Port count          CRS windows, normal subframe             CRS subcarriers k
==================  ======================================  ==========================
1                   *l* = 0                                  k mod 6 = v\ :sub:`shift`
1                   *l* = 4                                  k mod 6 = (v\ :sub:`shift` + 3) mod 6
2                   *l* = 0 or 4                             k mod 3 = v\ :sub:`shift` mod 3
4                   *l* = 0, 1 or 4                          k mod 3 = v\ :sub:`shift` mod 3
==================  ======================================  ==========================

In an MBSFN subframe only the control region carries CRS. We take the control
region as the first two symbols, the most that LTE allows there: ``symbol`` 0
for every port count, and ``symbol`` 1 with four ports. No other window of an
MBSFN subframe is masked.

Only elements inside LTE's 1,200 subcarriers can be zeroed. NR's grid of 1,272
subcarriers reaches past LTE's band edges, and bin 0 is LTE's unused DC
subcarrier. The LTE subcarrier index k of an NR element is:

* 15 kHz packets: bins 1 to 600 lie at k = bin + 599, and bins 1,448 to 2,047 at
  k = bin - 1,448. Other bins are never zeroed.
* 30 kHz packets: bin n is the signed bin b (n for n below 512, else n - 1,024),
  which lies at LTE frequency f = 2b in 15 kHz units. An element collides when
  the LTE subcarrier at the same frequency is a CRS. Bins 1 to 300 lie at
  k = 2n + 599 and bins 724 to 1,023 at k = 2n - 1,448. Both symbols of the pair
  are masked by the rule of the window they share.

As an example, with two ports and cell shift 0, symbol 0 of an MBSFN subframe
with a 30 kHz pair zeroes bin 2 (k = 603) but keeps bin 1 (k = 601).

Port count code 3 of the stream register turns masking off for that stream.

Arithmetic
==========

The IFFT
--------

We use the constant-geometry radix-2 decimation-in-frequency algorithm. A
transform of N points (2,048 or 1,024) has P passes (11 or 10). In pass p,
butterfly j (0 to N/2 - 1) reads samples a = x[j] and b = x[j + N/2] and writes
samples 2j and 2j + 1, so the read side and the write side are fixed perfect
shuffles. Each pass scales by one half:

* s = a + b and d = a - b, per component, exactly (17 bits).
* y[2j] = sat16(rhe(s, 1)).
* t = d times the twiddle w(e), as an exact complex product
  (t\ :sub:`re` = d\ :sub:`re` w\ :sub:`cos` - d\ :sub:`im` w\ :sub:`sin`,
  t\ :sub:`im` = d\ :sub:`re` w\ :sub:`sin` + d\ :sub:`im` w\ :sub:`cos`).
* y[2j + 1] = sat16(rhe(t, 16)).

Here rhe(v, n) divides v by 2\ :sup:`n` and rounds half to even, and sat16
saturates to the range -32,768 to 32,767. The twiddle exponent is e = j with its
low p bits cleared, counted in the 2,048-point table, so a 1,024-point
transform uses exponent 2e. After the last pass, position r holds output index
bitrev(r), the P-bit reversal of r. The result approximates
``numpy.fft.ifft`` of the input, since the P halvings give the 1/N of the
inverse transform.

Twiddles and phase words
------------------------

A twiddle or phase word is a complex number in Q1.15: a 16-bit two's complement
real part (cos) in bits 15:0 and imaginary part (sin) in bits 31:16. The twiddle
table holds w(e) = exp(+2 pi i e / 2,048) for e = 0 to 1,023, each part
round(32,768 x value) saturated to 32,767. Word m of the table memory holds
exponents 4m to 4m + 3, exponent 4m + i in bits 32i + 31 to 32i. Software writes
the table through the register port. The table generator in the reference model
gives the standard contents.

Summation
---------

For output sample t of a window of L samples (2,208 or 2,192), with the LTE
prefix c = L - 2,048:

* The LTE sample is lte[(t - c) mod 2,048], or 0 when the LTE part is zero.
* At 15 kHz the NR sample is nr[(t - c) mod 2,048], with the NR part's phase word.
* At 30 kHz the first symbol's prefix is c1 = 88 in a long window and 72 in a short
  one, and the second symbol's is c2 = 72. For t below c1 + 1,024 the NR sample is
  nr1[(t - c1) mod 1,024] with the first phase word, and otherwise
  nr2[(t - c1 - 1,024 - c2) mod 1,024] with the second.
* The NR sample times the phase word, as an exact complex product, gives
  r = rhe(product, 15), up to 18 bits per component. A zero NR part gives r = 0.
* The output is sat16(LTE + r), per component.

The subframe type does not change the prefixes. The control region of an MBSFN
subframe keeps the normal prefix (3GPP TS 36.211, section 6.12, OFDM baseband
signal generation), and 30 kHz NR adds 16 samples to the first symbol of each
half subframe (3GPP TS 38.211 "NR; Physical channels and modulation", section
5.3.1), which is the window that LTE lengthens too. Every prefix is a whole
number of beats, so each burst reads both sources in whole beats.

IFFT engine
===========

Banks
-----

A frame is 2,048 samples held as 512 words of four samples (128 bits) in two
banks. Word w of a frame lives in bank w[0] ^ w[7] ^ w[8] of the pair, at row
w[8:1]. Frame A is banks 0 and 1, frame B banks 2 and 3. A 1,024-point symbol
uses half the rows: w[8] selects the symbol of the pair, and the same bank rule
holds within each half.

In each cycle of a pass the engine reads two words (m and m + 256 at 2,048
points, m and m + 128 within the half at 1,024) and writes two (2m and 2m + 1).
Both pairs always fall in different banks, and so does a natural-order load or
read of eight samples (words 2k and 2k + 1). The reference model checks every
access of every schedule step at both sizes for this.

A pass reads one frame and writes the other, so the next pass starts only after
the last write of the pass before.

Lanes and twiddles
------------------

``LANES`` is 3 or 4. The lanes in one cycle take butterflies j = 4m to 4m + 3 of
one group. Each pass of a 2,048-point transform needs one twiddle word a cycle:
word m in pass 0 (four twiddles), word m in pass 1 (two), and one twiddle from
pass 2 on. A 1,024-point transform uses every second twiddle, so in its passes 0
and 1 a group needs two twiddle words (2m and 2m + 1). Those two passes run at
two cycles a group, which adds 256 cycles to each 1,024-point transform at four
lanes.

With three lanes a gearbox sits between the read shuffle and the lanes. Groups
are read whole and drained three butterflies a cycle, and the write side
gathers whole words again, so a pass takes 341 cycles plus its latency. The
twiddle word travels through the gearbox with its group.

Pipeline from bank read to bank write
-------------------------------------

The specification's limit is 10 cycles from the edge at which a bank takes the
read address to the edge at which the destination bank takes the write.

====  =======================================================================
Edge  Registered result
====  =======================================================================
0     read address and enable taken by the two source banks (twiddle address
      one cycle earlier)
1     read data after the bank swap, in the channel at the bank pins
2     read data at the lanes, with the twiddle word beside them
3     sum and difference (17 bits)
4     twiddle multiply, partial products compressed
5     product final addition
6     scale, round half to even, saturate
7     write shuffle, in the channel at the destination banks
8     write taken by the two destination banks
====  =======================================================================

The loop has no new stage at 800 ps, so both lane counts keep these edges.

The bank swap sits ahead of edge 1 because the summation shares that register
and must see its frame data registered two cycles after its request. At three
lanes the gearbox adds one edge after edge 2, for 9. One spare cycle is
left at either lane count, for one wire stage between a bank channel and the
lanes if the placed design needs it.

Output order
------------

An unload or reorder reads eight words that share all but the three address bits
that map to the low three output index bits. Those give four groups of eight
consecutive outputs, one in each quarter of the symbol. A 32-sample transpose
register turns them into four natural-order beats. The LTE unload writes the
symbol buffer one beat (eight samples) a cycle at row = beat index. The NR
result is reordered into the other frame in natural order (beat k in words 2k
and 2k + 1), where the summation reads it.

Summation pipeline
------------------

A summation beat is issued only against a free place in the output queue, and
then flows to the queue without a stall. Counted from the edge at which the
summation registers its NR read request:

====  =======================================================================
Edge  Registered result
====  =======================================================================
0     NR read request registered in the summation
1     NR read taken by the frame's banks
2     NR read data registered in the bank mux
3     Booth rows of each rotator compressed to three vectors; LTE read
      request registered
4     last 3:2 level and the low 15 bits of each product added, with their
      carry, round bit and sticky bit; LTE read taken by the symbol buffer
5     high 18 bits of each product added with that carry: floor and round
      bit; LTE read data registered
6     LTE sample plus rotated NR sample, saturated, in the output queue
====  =======================================================================

The LTE read request follows the NR request by three cycles, so the symbol
buffer's data is registered at edge 5 beside the rotators' results. The queue has seven places,
one for each cycle from an issue decision to the pop of its beat, so a DFE that
is always ready gets a beat every cycle. The rotators' product is split at bit
15 because the floor starts there: the low add gives the carry into the floor
and the two bits that round half to even needs, and neither add is longer than
18 bits. Up to release 1.2 the rotator had two stages, with one 33-bit add
behind the compression, and the queue six places.

The summation sits behind the IFFT, so the extra stage costs one cycle a burst
and nothing in the read-to-write loop.

Schedule and cycle budgets
==========================

==============  ==========================  ============================================
Step            From, to                    Cycles (2,048 points, four lanes)
==============  ==========================  ============================================
LTE load        deframer, frame X           256, during the previous stream's summation
LTE passes      X and Y alternately         11 x (256 + pass latency)
LTE unload      final frame, symbol buffer  256, during the NR load
NR load         deframer, the free frame    256
NR passes                                   11 x (256 + pass latency)
NR reorder      final frame, other frame    256
Summation       frame and symbol buffer     274 or 276 beats
==============  ==========================  ============================================

With a pass latency of 10 a 15 kHz stream takes about 6,640 cycles, so a window
of eight streams takes about 53,400 of the 80,357 cycles of an LTE symbol
(71.4 us at 1.125 GHz). With three lanes a pass takes 341 cycles and a window
about 68,500. A 30 kHz stream, whose two 1,024-point transforms run their first
two passes at half rate, takes about 7,000 cycles at four lanes, so its window
takes about 56,200 cycles at four lanes and 69,300 at three.

The specification's throughput limits are measured at the ports.
``transform_cycles`` is taken on 12 back-to-back transforms (six groups), from
the first accepted deframer beat to the last DFE beat of the sixth burst,
divided by 12, with the deframer offering every beat and the DFE always ready.
It must not exceed 14,000 / ``LANES``. ``symbol_cycles`` is the longest full
window of eight groups, measured the same way, and must not exceed 80,357.

Memories
========

====================  =================  =============  ==========================
Instance              Macro              Size (um)      Use
====================  =================  =============  ==========================
u_bank0 to u_bank3    fakeram_256x128    16.72 x 84.0   frames A and B
u_twiddle             fakeram_256x128    16.72 x 84.0   1,024 twiddles
u_symbol_buffer       fakeram7_256x256   33.25 x 84.0   one LTE symbol
====================  =================  =============  ==========================

All six are single-port without a write mask, with their pins on one vertical
edge on M4 and a typical Liberty view only (read data 218 ps after the clock,
50 ps setup and hold). Each sits behind a wrapper. The kit's simulation models
OR each write into the old word and give unknown data when the macro is not
enabled, so we keep our own model of each macro type (sim/models), in which a
write replaces the word. The design never relies on read data held past a cycle
without a read.

The twiddle macro has no write mask, so the register port stages a whole
128-bit word and commits it only while the engine is idle (disabled and
drained). A commit while it is not idle is refused and sets a sticky error bit.

Clocks, resets and test
=======================

=========  ==============  ===============  ===================================
Clock      Period (func)   Period (shift)   Domain
=========  ==============  ===============  ===================================
clk        0.800 ns        10 ns            everything but the register port
reg_clk    10 ns           10 ns            register port, asynchronous to clk
=========  ==============  ===============  ===================================

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. The modes are
``func`` and ``shift``.

Port budgets count from the mean clock arrival at the block's registers (the
maximum delays are in the interface description). A minimum output delay
tells the block how long an output must hold after that arrival. At 0 the
level above would have no time for its receiving register's own hold check,
nor for clocking that register later than the block's mean. We therefore
derive one minimum output delay from the kit's registers and a clock spread
that the level above is given:

====================  ===========================  ==============  ==============
Output group          Receiving register           Hold at SS      Hold at FF
====================  ===========================  ==============  ==============
DFE stream            DFE register, D              30.1 ps         20.3 ps
``s_axis_tready``     deframer register, D         30.1 ps         20.3 ps
register port         register master, D           30.1 ps         20.3 ps
scan outputs          tester or next chain, D/SI   30.1 ps         20.3 ps
====================  ===========================  ==============  ==============

The hold figures are the largest hold time on D of the kit's plain flops
(DFFHQNx1 to x3) in the LVT and SLVT flavours that the block and its level
above use, read from their Liberty tables at clock and data slews up to
80 ps: DFFHQNx2 SLVT at SS and DFFHQNx3 SLVT at FF. A scan flop asks less on
D or SI (18.0 ps at SS, 11.6 ps at FF), so the scan outputs take the same
figure. The level above may clock its receiving registers up to 15 ps after
the block's mean arrival. One SDC serves every corner, so the SS figure sets
it for all of them:

    minimum output delay = -(30.1 ps + 15 ps), rounded to **-45 ps**

for every output of both modes. The block's own hold check then asks each
output to change no earlier than 45 ps plus the 8 ps hold uncertainty after
the mean arrival, with the 5% early derate on the block's side. Input minimum
delays stay at 0, which is the most the block can ask of a register outside.

The registers are the only master copy of the configuration. A two-phase
handshake with two-flop synchronizers and held data copies them into a snapshot
in the clk domain continuously, and the core takes the latest snapshot at each
group boundary, when the next group opens at its first descriptor. The engine
enable is taken as soon as it arrives, inside a packet too. A disable inside a
packet of an open group takes that packet's part as zero and closes the group,
and the rest of the packet is dropped, so a disable completes wherever the
deframer stops.
Status (idle, core ready and the error counters) crosses back the same way. A
twiddle commit crosses as a four-phase request with held address and data.

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``), synchronized
into the domain and used synchronously, since ASAP7 scan flops have no reset pin.
The reset must be held for at least four cycles of its domain's clock, with the
clock running.

The core's synchronized reset passes one more register stage before it is
used, and that stage has two copies with the same input: one at the west edge
for the core's logic and one at the south edge for the stream ports' skid
buffers, which gate ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and
``m_axis_tdest``. Both copies take the same synchronized value at the same
edge, so a port closes in the cycle in which the logic behind it enters reset
and opens in the cycle in which that logic leaves it. A second synchronizer on
the raw reset could resolve a cycle apart from the first and open a port while
its logic is still in reset, so there is none. Up to release 1.2 the ports
were gated from the synchronizer's last stage at the west edge, about 250 um
from the stream pins. The DFE skid buffer also keeps one copy of its read
pointer for each 32-bit sample of ``m_axis_tdata``, and one for its valid,
last and dest, so that no pointer drives more than 33 output multiplexers.

A reset of the core domain alone (``rst_n``):

* ``s_axis_tready`` and ``m_axis_tvalid`` fall just after the third ``clk`` edge
  after ``rst_n`` falls, when the synchronized reset reaches the logic, so no
  beat moves at the fourth edge, where the logic is reset. They stay low until
  the reset has ended. An open DFE burst ends without ``m_axis_tlast``. The integration rule is that ``rst_n``
  also resets the DFE's stream receiver, so the DFE discards the open burst.
* The error counters return to zero, and the twiddle table keeps its contents.
* A register access that needs the core (a twiddle commit) completes with the
  core-in-reset error bit set instead of waiting.
* After it, ``s_axis_tready`` stays low until the first snapshot has arrived.
  The ingress then drops beats up to the next ``s_axis_tlast`` and waits for a
  window to start, as in Group tracking.

A reset of the register domain alone (``reg_rst_n``):

* ``reg_ack`` stays low while it is asserted, and the core keeps its last
  snapshot.
* After it, the registers hold their reset values. The core takes the stream
  registers at the next group boundary and the engine enable's reset value, 0,
  at once, so the engine closes its open group and stops.

Every functional flop is on a scan chain (the spare flops below are the only
others) and every clock gate has its test enable on
``scan_en``. Clock gates and synchronizers are instantiated through wrappers.
Chains do not mix clocks and do not end on a synchronizer's first stage. Scan
shift runs at 100 MHz on both clocks. There are 16 chains: chain 0 holds the
reg_clk flops and chains 1 to 15 the clk flops, each with its own ``scan_in``
and ``scan_out`` bit. In shift mode ``scan_en`` is timed as an input of both
clocks with 40% of the 10 ns period outside the block.

For late metal-only changes the layout holds 740 spare cells in 55 groups. Each
group has two INVx2, two BUFx2, one BUFx4, two NAND2x1, two NOR2x1, one AOI22x1,
one OAI22x1 and one XOR2x1, and one TIELOx1 that ties every input low, 13 cells
in all. Fifty groups stand on a grid below the memory row, and every second one
of them adds a DFFHQNx1 whose clock pin is on ``clk`` (650 cells and 25 flops).
Five more groups, without a flop, stand at the middle of the units where late
register and control changes land: two beside the register port, two beside
the core's status counters and one beside the sequencer. In release 1.2 the
nearest grid groups lay 45 to 70 um from the register port and the counters.
The tree is built from the functional registers alone, and each spare flop is
then hung on the nearest ungated leaf of the ``clk`` tree, so that the spare
grid does not shape the tree. The spare flops are the only flops that are on no
scan chain, since they hold no state until an ECO connects them.

Budgets at 800 ps
-----------------

The stream and register port budgets keep their time as the level above plans
it: 355 ps on the deframer stream, 400 ps on the DFE stream and 5 ns on the
register port. In the functional mode the scan pairs on ``clk`` keep the
355.6 ps that they had as 40% of 889 ps, since the integration notes promise
that figure, and the pair on ``reg_clk`` keeps 4 ns. The crossing bounds count
one ``clk`` period, 800 ps. The port registers must sit within 5% of the
period of the mean clock arrival, 40 ps.

The macros draw more at the faster clock. The specification's 3 mW for each
256x128 macro and 5 mW for the 256x256 are full rate at 1.125 GHz, so at
1.25 GHz they are 3.33 mW and 5.56 mW, 22.2 mW in all. The block keeps the
1.30% static drop that release 1.2 used of the 3% per rail, so that the level
above keeps its 1.70%.

Units
=====

==================  ==============================================================
Unit                Function
==================  ==============================================================
reg_port            registers, request and acknowledge, snapshot sender, status
                    receiver, twiddle commit requester (reg_clk)
core_sync           snapshot receiver, status sender, twiddle commit (clk)
ingress             deframer skid buffer, descriptor check, group tracking, CRS
                    zeroing, frame load
sequencer           schedule, frame pointer, all bank and twiddle addresses
bank_mux            bank ports of both frames, word to bank and row mapping
lanes               read shuffle, gearbox (three lanes), butterflies, twiddle
                    multipliers, write shuffle
transpose           unload and reorder from bit-reversed to natural order
summation           phase compensation with eight complex multipliers, prefix,
                    saturating add
egress              DFE skid buffer, burst framing
==================  ==============================================================

Floorplan
=========

The core holds the six macros (9,816 um\ :sup:`2`) and the standard cells at a
starting utilization of 46%, in a 2:1 rectangle with the long edge south.

.. code-block:: text

   north
   +---------------------------------------------------------------------------+
   |  [TW>]  [B0>] ch [<B1]        [B2>] ch [<B3]          [<  symbol buffer]  |
   |         frame A                frame B                                    |
   |  register    lanes and shuffle, between and below the pairs   summation   |
   |  port, CDC   sequencer, twiddle registers, ingress            egress      |
   +---------------------------------------------------------------------------+
    west pins             south: deframer pins | DFE pins

The macros stand upright along the north edge, so their pins keep M4 access from
the side. Each bank pair faces across a channel of about 12 um that holds its
read and write registers, and the lanes sit in the band below and between the
pairs, so each pass's 256 read bits and 256 write bits run a short vertical
distance. Every channel lies within about 100 um of the lanes. The twiddle
macro's pins face the lanes. The symbol buffer sits at the east end above the
summation and egress, which sit beside the DFE pins, and the ingress above the
deframer pins. The register port and the synchronizers sit at the west edge.
Macro halos and soft blockages keep the channel mouths free of unrelated logic,
and each channel keeps room for about one hold buffer per macro input pin,
because the typical-only view's 50 ps hold applies at the fast corner too.

The outline was set from the first scan-inserted netlist of the frozen RTL:
9,815 um\ :sup:`2` of macros and 9,692 um\ :sup:`2` of cells at 46% give a core of
291.276 x 145.800 um, in a die of 295.596 x 150.120 um (44,375 um\ :sup:`2`). The
outline is frozen with the RTL. Release 1.3 keeps it, so that the block drops
into release 1.2's slot, and its added pipeline registers and faster cells fill
the core to 47.3% at the start; the floorplan check holds the start to at
most 48%.

Release 2.0
-----------

Release 2.0 is the same design for a slot at the level above that is 15%
smaller: a die of at most 37,700 um\ :sup:`2` at 2:1 with the long edge south.
This supersedes the 46% start and the frozen outline for 2.0 only; release 1.3
keeps both at its commit. The largest 2:1 core on the site and row grid in
that die is 267.84 x 133.92 um (4,960 sites by 496 rows), in a die of
272.16 x 138.24 um (37,623 um\ :sup:`2`) with the same 2.16 um margin. 2.0's first
scan-inserted netlist, 9,815 um\ :sup:`2` of macros and 10,410 um\ :sup:`2` of cells
with every flop counted as its scan twin, fills this core to 56.4% at the
start, and the floorplan check holds the start to at most 57%.

.. code-block:: text

   north                              267.84 um
   +----------------------------------------------------------------------+
   |10[TW>]10[B0>]15[<B1]  24  [B2>]15[<B3]      75.7        [<   SB    ] | 84.0
   |                                                                      |
   |  register   lanes, shuffle, sequencer,        transpose, summation,  | 49.9
   |  port, CDC  read issue, twiddle registers,    egress                 |
   |             ingress                                                  |
   +----------------------------------------------------------------------+
    west pins      deframer pins, 0.434 um  |  DFE pins, 0.429 um

The order of the row and every orientation are 1.3's, since the data flow has
not changed. The spaces from the west edge are 10, 10, 15, 24 and 15 um, so
that the strip between bank 3 and the symbol buffer is 75.7 um wide and the
band below the macros 49.9 um deep. Both bank channels are 15 um wide, 3 um
more than in 1.3, taken from the gap between the pairs (24 um in place of 30):
with 1.3's spacing the gcell edges nearest to overflow lay along the pin
edges of banks 2 and 3. The cells take about 55% of the area that the
macros, halos and blockages leave (40% in 1.3's core), so global placement
runs at a density of 0.70 in place of 0.60. At 0.60 the spreading pushed the
sequencer and the read issue out of the band into the free corners at the top
of the macro row, next to the memories' address pins, and their address wires
crossed the whole row on M6. The halos, channel and gap blockages and channel
mouths follow the same rules as in 1.3 (a soft blockage over every pin channel
and every gap under 40 um, and a mouth 12 um deep that reaches 4 um past the
channel on each side).

The pins keep 1.3's order and their fractions of each edge. On the shorter
south edge the deframer's 259 pins stand at a pitch of 0.434 um and the DFE's
262 at 0.429 um (0.472 um in 1.3), both on M5; the west edge's 116 pins stand
at 0.346 um on M4. The supply grid keeps 1.3's layers, widths and pitches, so
the narrower core holds 13 M9 pin straps a net (26 in all, 28 in 1.3).

Signals route on M1 to M7. M8 and M9 carry the supply mesh, with via stacks
down to the M1 and M2 rails and straps that join the macros' M4 supply pins.
The static drop limit is 3% of the supply on each rail, shared with the level
above: the block takes 1.30% and leaves 1.70% to the level above, as the
integration notes give it.
Cells are LVT, with SLVT on at most 35% of them.

RTL freeze
==========

The RTL is frozen at the commit that the README names for it, together with
the outline above. The last changes before the freeze came from sign-off's
reports: the twiddle multiplier's partial-product registers became packed
arrays so that the RTL comparison pairs every register, and the assertions
wait for a known reset so that four-state runs start quietly. From the freeze
on, every RTL change needs a reason from a report, a review or a failing test.
Release 1.2's change was made as a metal-only ECO with its own sign-off
configuration, and so is release 2.1's change of the register map on release
2.0's layout. Release 1.3 folds that change into the RTL and is a new
implementation of every layer at 800 ps, with the frozen outline, ports, pin
places and pin order; its RTL changes are the summation pipeline and the stream
ports' reset gating above, each with the report that called for it in the
release notes.
