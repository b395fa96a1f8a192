Serial links
============

Every input pair has its own receiver (``link_rx``) and every output pair its
own transmitter (``link_tx``). Both run in link80 and share the 280 MHz edge
clock of their side of the device, so one bit lasts half an edge-clock period
(1.786 ns) and one word of 7 bits lasts one link80 cycle. The receiver takes
the pad through a DELAYF into an IDDR71B, finds the data eye with a delay
sweep, slips the word boundary onto the sync pattern with ALIGNWD and then
checks the two sections of every frame alone. The transmitter builds the output
frame, adds the CRC and serializes it through an ODDR71B, with a bit delay that
cancels the start phase of the clock divider. The frame formats and the CRC are
those of the data formats document.

Receiver
--------

Ports
~~~~~

================ ===== ======= ===============================================================
Port             Dir   Width   Meaning
================ ===== ======= ===============================================================
link_eclk        in    1       edge clock of the side (280 MHz), IDDR71B ECLK
link_clk         in    1       link80, IDDR71B SCLK and all logic
link_rst         in    1       synchronous reset, also drives IDDR71B RST
link_pad         in    1       pad input (P side of the LVDS buffer), DELAYF input
realign          in    1       pulse: drop word lock and start a new alignment
aligned          out   1       word lock held
frame_start      out   1       pulse in the cycle in which word 0 is presented
bit_slip         out   3       arrival position modulo 7, 0 to 6 (see Arrival position)
slip_wrap        out   1       arrival position lies in the cycle before ``frame_start``
delay_tap        out   7       DELAYF tap in use, 0 to 84
cand_strobe      out   1       pulse after word 22 is checked
cand_ok          out   1       candidate valid bit set and candidate CRC good
cand_crc_ok      out   1       candidate CRC good
tag              out   8       F[237:230]
candidate        out   128     F[226:99]
stub_strobe      out   1       pulse after word 35 is checked
stub_crc_ok      out   1       stub CRC good
stub_valid       out   2       bit j is the received valid bit of stub j (F[228], F[227])
stub0, stub1     out   40 each F[90:51] and F[50:11]
stub_tag         out   8       F[237:230], covered by the stub CRC
================ ===== ======= ===============================================================

A word is presented when it sits in the receiver's output word register, two
link80 cycles after the IDDR71B puts it on its Q outputs.

Bit alignment
~~~~~~~~~~~~~

The DELAYF starts at tap 0 (``DEL_VALUE`` 0, loaded with LOADN) and the sweep
visits 8 points at taps 0, 12, 24 and so on up to 84. Each point is judged on
the sync pattern (14'b11111110000000), which is searched at all 7 bit offsets in
a window of three words. A point whose search finds the pattern records its bit
offset. A point that does not find it is unstable.

Until the frame phase is known, a point waits at most 40 cycles for the pattern.
A pattern found there is only a sighting, because the same 14 bits can occur in
the payload or be made by spoiled samples near a data edge. The next point must
find the pattern again one frame later, within the limits given below, and only
then do both points count and the frame phase become known. Otherwise the
sighting is dropped and the next point searches afresh for up to 40 cycles, so a
false sighting costs one frame and leaves the later points unharmed.

The first sighting dropped in a sweep can have been a payload copy that came
before the sync at a point that sees the sync too, and that point would lose its
place in the run, which moves the centre by half a step. When the fresh search
after it makes a sighting, that sighting is therefore confirmed at the point
below, where the dropped one was made. If that point finds the pattern exactly
one frame after the sighting and at the same bit offset, both points count and
start the run. Otherwise it is unstable, even when it finds the pattern a bit
away, because it may then lie in the neighbouring eye, and the sighting waits for
its confirmation at the point above it. In either case the sweep then moves up
two points, which takes two
frames, and carries the phase over the first of them as after a missed point. A
pattern made by spoiled samples near a data edge does not come back in step with
the new sighting, so such a point stays out of the run. A sighting at the last
point cannot be confirmed and counts as unstable.

Once the phase is known the sweep takes exactly one frame per point. The next
point's 12 MOVE pulses (one every second cycle) and a settling time of 6 cycles
fit between two sync patterns. A tap step delays the data by about a sixth of a
bit, and a spoiled sample can move the pattern by one bit, so the sync of the
next frame lies within one bit of 252 bits after the last one. In bit times,
with the pattern found c cycles after the last one at offset o and the last one
at offset o', the point accepts only 7 c + o - o' = 251 to 253.

====== ====================================================================
Cycles Offsets accepted
====== ====================================================================
35     6, after offset 0
36     the last offset or one either side of it
37     0, after offset 6 (crossing a bit boundary with a wrap of the offset)
====== ====================================================================

Any other pattern in the window is payload and is passed over. A point that
finds no accepted pattern is unstable, and the sweep carries the frame phase
forward by 36 cycles with the last offset.

The decision rule is the centre of the longest run of consecutive stable points
that share one bit offset, ties going to the lower taps. The centre is
6 x (2 x first + length - 1) taps, where first is the index of the run's first
point. The delay then moves there by the shorter way, downward from tap 84 or
up from tap 0 after LOADN. A run shorter than 3 points restarts the sweep. This
happens when the signal comes up late in the sweep or the eye is too small.

The 85 taps of the sweep always hold either a whole eye or the two parts of
neighbouring eyes at both ends. With a region of spoiled samples narrower than
24 taps (two point steps), a whole eye is longer than 47 taps and the longer of
two parts is longer than 30 taps, and either holds at least 3 points. This holds
only while every point outside the region finds the pattern and no point inside
it extends a run. A point inside the region often still finds the sync, whose
14 bits have only two edges, so the margin of a 3-point run can be smaller than
one point step when the region is wider than 12 taps. The results with wider
windows are given under Limits.

Word alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~

The run's offset o says how many bits the word boundary lies before the start of
the sync pattern. Each ALIGNWD pulse moves the boundary 2 bits later, so the
receiver issues (4 x o) mod 7 pulses, one every second cycle, while the delay
moves. The receiver counts the pulses modulo 7 and clears the count only on
``link_rst``, because the IDDR71B keeps its slip state through a realignment.

The receiver then seeks word 0 = 7'h7F and word 1 = 7'h00 at a word boundary
over one frame (36 word positions) and checks the frame found there. The frame
counts when its candidate CRC and its stub CRC both pass and the sync pattern of
the next frame is in place 36 words later. ``aligned`` then rises in the cycle in
which the next frame's word 0 is presented, together with its ``frame_start``,
and the sections of that frame are delivered. Both sections are required because
a frame read at a place in the payload passes one of two CRC-8 checks once in 128
frames, but both only once in 65,536.

A copy of the pattern in the payload can sit at a word boundary, in one frame or
in every frame (a stub that repeats, for example). When the checked frame fails,
the seek resumes at the word after the failed place and takes the failed place
last, a frame after its check, so it takes the patterns of a frame in time order
until one passes, and a frame of the true sync spoiled by a bit error costs two
frames. A place that fails twice in a row restarts the whole alignment, because
the tap can then be spoiling the frames. The sweep may also have followed a copy whose bit offset
differs from that of the sync. The seek after a failed frame therefore also
takes a pattern at another bit offset, slips the boundary onto it with the tap
left in place, and checks it in the next frame. A seek that finds nothing at the
word boundaries in a frame goes on in the same way for one more frame, and a
frame without any pattern restarts the whole alignment.

Arrival position
~~~~~~~~~~~~~~~~

The sweep spans 84 taps, about 2.1 ns at the assumed 25 ps a tap, which is more
than one bit (71.4 taps). For some data phases the receiver can therefore centre
either in one bit's eye at a large tap or in the neighbouring bit's eye at a
small tap. The two choices sample word 0's first bit one edge apart, and the
slip count differs by one between them.

The receiver reports a position that is the same for both choices. The fine
arrival is the sampling edge less the tap delay in bits, because a larger tap
delays the data. Rounded to the nearest bit, it is the sampling edge itself for
taps below 36 and one bit earlier for taps of 36 or more. The position in bit
times is

    A = 7 x (c - ``slip_wrap``) + ``bit_slip``

where c is the link80 cycle of ``frame_start``. ``bit_slip`` is the slip count,
less one (modulo 7) at taps of 36 or more, and ``slip_wrap`` is set when that
subtraction wraps, which places the position in the cycle before
``frame_start``. Both are registered and settle before ``aligned`` rises.
``delay_tap`` follows the MOVE and LOADN commands and holds the centre tap while
locked.

The threshold is a tap count, so it separates the two choices only while a bit
spans more than 48 taps, that is for a tap delay below about 37 ps. When the
fine arrival lies close to half a bit, the centre can fall on either side of tap
36 in different alignments, and the position then takes either of two values a
bit apart. Both lie within half a bit, plus the centring error, of the fine
arrival.

Loss of lock and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While locked, a frame is missed when the sync pattern of the next frame is
absent or when its candidate and stub CRCs both fail. One missed frame is
tolerated: ``frame_start`` still follows the word count and the sections are
judged by their CRCs. Lock is lost after 2 consecutive missed frames, even while
the sync pattern keeps arriving. ``aligned`` then falls in the cycle in which the
next frame would have presented word 0, that frame gets no ``frame_start``, and
a new alignment starts at once.

A bit error spoils the sync pattern or one section, except in the tag and valid
bits (F[237:227]), which both CRCs cover. A frame is therefore missed with a
probability of about 25 r at a bit error rate r (14 sync bits and 11 shared
bits). A loss needs errors in two frames running and happens about once in
1 / (625 r^2) frames.

A ``realign`` pulse clears ``aligned`` in the next cycle and starts a new
alignment from the sweep. A section whose checked word arrives in the cycle of
the pulse is not delivered.

Frame sections
~~~~~~~~~~~~~~

Sections are delivered only for frames whose ``frame_start`` was given, and only
while ``aligned`` stays high. Each section is judged alone.

=========== ==================================== =====================================================
Section     Checked over                         Outputs, updated with the strobe and held
=========== ==================================== =====================================================
candidate   F[237:99] and ccrc (words 2 to 22)   ``cand_crc_ok``, ``cand_ok``, ``tag``, ``candidate``
stub        F[237:227], F[90:11] and scrc        ``stub_crc_ok``, ``stub_valid``, ``stub_tag``,
                                                 ``stub0``, ``stub1``
=========== ==================================== =====================================================

A CRC is good when running it over the data and the received CRC leaves zero.
``cand_ok`` is the candidate valid bit gated by the candidate CRC. The stub
valid bits are given as received, and the event builder gates them with
``stub_crc_ok``. The tag is not compared here.

The event builder relies on four properties of these outputs. ``frame_start``
comes only while ``aligned`` is high, and frame starts are at least 36 cycles
apart. ``slip_wrap`` is stable in the cycle before every ``frame_start``, from
before lock until lock is lost. ``stub_tag`` comes from the same capture as
``tag``, and ``tag`` holds until the next candidate section, so the builder
judges a stub section on ``tag`` and leaves ``stub_tag`` unread.

Output timing
~~~~~~~~~~~~~

Cycle numbers count link80 cycles from the one in which ``frame_start`` is
high.

============== ======= ===================================================
Signal         Cycle   Note
============== ======= ===================================================
frame_start    0       word 0 presented, every 36 cycles while locked
cand_strobe    23      one cycle after word 22 is presented
stub_strobe    36      same cycle as the next frame's ``frame_start``
============== ======= ===================================================

Alignment time
~~~~~~~~~~~~~~

The alignment time is counted from the ``realign`` pulse (or from the loss of
lock, or from the end of ``link_rst``) to ``aligned``. With a live signal, every
point stable and no false sighting, it is at most 446 cycles: 9 cycles of load
and settling, up to 39 cycles to the first sighting, 7 frames for the other
points with up to 2 cycles for offset wraps, and 4 frames from the last point to
``aligned``. Those 4 frames hold the way to the centre (at most 98 cycles with
settling), the seek of the next sync and the frame it checks.

Each unstable point before the first confirmed sighting and each dropped
sighting adds at most 37 cycles. A check below adds 72 cycles more, one frame for
the point below and one for the move of two points. Each extra seek adds 36 cycles, that is each
seek frame that fails, each slip onto a pattern at another bit offset, each
seek that finds nothing at the word boundaries and each seek that comes round
to a failed place. A bit error in the checked frame of the true sync therefore
counts as two extra seeks (72 cycles). When the sweep followed a copy
of the sync that recurs in every frame, the distance from the copy to the sync
(at most 35 cycles) is added once. The bound is therefore 446 + 37 u + 72 c +
36 s + d cycles, with u unstable points and dropped sightings, c 1 when a check
below was made and 0 otherwise, s extra seeks and d that distance, which is 0
when the sweep followed the sync. The 16-frame limit (576 cycles) for a dead
link's realignment holds while u + s + 2 c <= 3 with d = 0, and while
u + s + 2 c <= 2 otherwise.

A link that comes up during a sweep can need a second sweep, and a link without
signal never locks. The sweep repeats until the signal is present.

Transmitter
-----------

Ports
~~~~~

================ ===== ======= =================================================================
Port             Dir   Width   Meaning
================ ===== ======= =================================================================
link_eclk        in    1       edge clock of the right side, ODDR71B ECLK
link_clk         in    1       link80, ODDR71B SCLK and all logic
link_rst         in    1       synchronous reset, also drives ODDR71B RST
tx_frame_start   in    1       pulse: word 0 of a new frame goes in this cycle's word slot
tx_event         in    1       1 for an event frame, 0 for an idle frame
tx_tag           in    8       event number modulo 256
tx_truncated     in    6       candidates dropped at the cut-off, saturating at 63
tx_dead          in    6       dead-link flags of input links 6p to 6p+5
tx_track_a       in    96      track 2p
tx_track_b       in    96      track 2p+1
tx_bit_delay     in    3       bit delay of the line, 0 to 6
link_pad         out   1       ODDR71B output to the LVDS pad
PAIR             param 2       output pair number p, sent in F[228:227]
================ ===== ======= =================================================================

Frames
~~~~~~

The fields and ``tx_bit_delay`` are taken in the cycle of ``tx_frame_start``
and need not be held after it. An idle frame carries the sync pattern, the pair
number and the CRC, and zeros elsewhere, whatever the other fields hold. The CRC
over F[237:23] is computed as the words go out, 7 bits a word, and its last 5
data bits and the CRC itself share word 32. After word 35 the line carries zero
words until the next ``tx_frame_start``. A ``tx_frame_start`` during a frame
abandons that frame and starts the new one.

Each cycle's word slot is delayed by ``tx_bit_delay`` bits on the line, by
sending the last bits of the previous slot ahead of the current one. The delay
taken with a frame applies from its word 0, and a change only moves the zero
bits between frames.

Divider phase compensation
~~~~~~~~~~~~~~~~~~~~~~~~~~

CLKDIVF can start in any of 7 phases of the edge clock, so the link80 edges can
sit at any of 7 bit positions against the data. Both the receivers and the
transmitters see the same phase, and the compensation cancels it as follows.

Let S be the edge-clock edge (in bit times) that samples the first bit of word
0 at the receiver, and k the receiver's slip count. The IDDR71B presents word 0
at the link80 edge S + 12 - k. Because that edge must be a link80 edge,
alignment chooses k so that S + 12 - k falls on the divider's phase. A different
start phase changes k and nothing else. ``frame_start`` begins at S + 26 - k.
In terms of the reported position A (see Arrival position), with
b = ``bit_slip`` and w = ``slip_wrap``, ``frame_start`` begins at
A + 26 - b + 7 w.

If the frame origin raises ``tx_frame_start`` N - w cycles after
``frame_start``, the first bit of the output frame leaves the pin at

    (A + 26 - b + 7 w) + 7 (N - w) + 15 + d

where d is ``tx_bit_delay``. With d = b this is A + 41 + 7 N, in which neither
the divider phase nor the choice of eye appears, so the exit time is the same
in all 7 phases and every realignment to within the rounding of A.

When the origin is taken from any live link, the links' own arrival positions
are used. The arrival position of link i in bit times is
A(i) = 7 x (its ``frame_start`` cycle - w(i)) + b(i), and differences between
links do not depend on the divider phase. With a calibrated offset
C(i) = 7 W + B (0 <= B <= 6) of link i from the nominal link, the origin and
delay derived from link i are

* ``tx_bit_delay`` = (b(i) - B) mod 7, and
* ``tx_frame_start`` N - W - w(i) cycles after link i's ``frame_start``, one
  cycle earlier when b(i) < B.

The frame origin logic must follow this rule.

Latency
-------

These figures come from the I/O cell models described below and are counted
from the start of a link80 cycle. The pad input buffer and the DELAYF setting
add to the receiver figures in the device, and the rounding of the arrival
position moves them by up to half a bit either way.

================================================================= =================================== =============
Path                                                              Bit times                           ns
================================================================= =================================== =============
receiver, arrival position to the ``frame_start`` cycle           26 - ``bit_slip`` + 7 ``slip_wrap`` 35.7 to 48.2
receiver, last bit of word 22 or 35 to its strobe cycle           27 - ``bit_slip`` + 7 ``slip_wrap`` 37.5 to 50.0
transmitter, ``tx_frame_start`` cycle to the first bit at the pin 15 + ``tx_bit_delay``               26.8 to 37.5
both, origin N - ``slip_wrap`` cycles after ``frame_start``       41 + 7 N                            73.2 + 12.5 N
================================================================= =================================== =============

In link80 cycles the receiver takes 2.9 to 3.9 cycles to ``frame_start`` and
the transmitter 2.1 to 3.0 cycles to the pin.

I/O cell models
---------------

``sim/ecp5`` holds behavioural models of DELAYF, IDDR71B and ODDR71B with the
port names and parameters of the yosys ECP5 cell library. They need link80
edges that lag the edge-clock edge they come from, as CLKDIVF output does (the
testbenches use 50 ps). Otherwise the word taken at a link80 edge races the
sample taken at the same edge.

================ ====================================================================
Cell             Modelled behaviour
================ ====================================================================
DELAYF           LOADN low loads ``DEL_VALUE``, each rising MOVE edge moves one tap
                 (DIRECTION 0 adds delay), taps 0 to 127 saturate, CFLAG marks the
                 limit in the current direction, 25 ps a tap (model parameter
                 ``TAP_PS``)
IDDR71B          one sample on each ECLK edge, a random bit when the data moved less
                 than 120 ps before or 80 ps after the edge (model parameters
                 ``SETUP_PS`` and ``HOLD_PS``, assumed), Q0 is the first bit on the
                 wire, word taken at each SCLK rising edge and driven once the hold
                 time has passed, a rising ALIGNWD moves the boundary 2 bits later,
                 RST (sampled by SCLK) clears the slip
ODDR71B          D latched at each SCLK rising edge and sent from the next ECLK edge,
                 D0 first
================ ====================================================================

The ECP5 and ECP5-5G High-Speed I/O Interface technical note (section BW_ALIGN,
on 7:1 video alignment) states that each ALIGNWD pulse rotates the 7-bit word by
2 bits, so that at most 7 pulses pass through all word positions. The receiver
and the model follow that. The direction of the rotation, the order of the Q
outputs on the wire (which output carries the first bit), the DELAYF tap delay
and the exact semantics of MOVE and DIRECTION could not be confirmed from the
documentation that was read. The models and the RTL assume the choices in the
table, in one place each (``q_word`` in ``link_rx``, the D inputs of the ODDR71B
in ``link_tx``). They must be checked on the board. A reversed bit order shows
as a receiver that never finds the sync pattern, a reversed slip direction as a
receiver that finds the pattern in the sweep and then times out looking for it
at the word boundary, and both also change the latency figures and the
compensation rule.

The DELAYF model applies its delay in two stages of half the delay each. With a
single stage, Verilator lost edges whenever the delay was longer than a bit
(taps above 71), so points 6 and 7 of every Verilator sweep saw corrupted data,
and a loopback receiver that centred at tap 72 delivered wrong sections while
Icarus delivered the right ones.

Resources
---------

One receiver and one transmitter were synthesized alone with yosys
``synth_ecp5`` (``make links-synth``), reading the sources in the order of the
lane's synthesis, because the LUT mapping changes with that order by a few
percent. A CCU2C takes two LUT4 positions.

============ ====== ===== ====== ===== ======== ===== ======================
Unit         LUT4   CCU2C PFUMX  L6MUX FF       EBR   I/O cells
============ ====== ===== ====== ===== ======== ===== ======================
link_rx      318    10    67     23    488      0     DELAYF, IDDR71B
link_tx      250    8     94     39    257      0     ODDR71B
============ ====== ===== ====== ===== ======== ===== ======================

A receiver therefore needs about 338 LUT4 positions and 488 flip-flops, and the
24 receivers about 8,100 LUT4 positions and 11,700 flip-flops with no EBR. This
synthesis has no delay target, and its LUT count moves by tens of LUTs between
equivalent codings. With the lane's delay target the receiver maps to 251 LUT4
and 22 PFUMX. The
4 transmitters need about 1,060 LUT4 positions and 1,030 flip-flops.

The receiver decodes its counter thresholds from constant masks instead of
compares, which synthesis would build as carry chains. One CRC register runs
over the candidate section and then the stub section, with a single 7-bit step
whose first 4 bits also give the stub CRC after word 3 and the stub check at
word 35. The stub CRC waits in a second register while the candidate words
pass, and the register is loaded with 8'hff between frames, so the step never
selects its start value. The capture register keeps words 2 and 3 at its top
while the stub words shift through its low 84 bits, which holds the stub tag
and valid bits without a header register. The sync search encodes its offset
without priority, because two offsets can never match together, and takes
offset 0 from the word-boundary match of the previous cycle. One 6-bit timer
counts the cycles of the sweep and the seek and then the words of the frame,
and the runs of the sweep are kept as the half-step index of their centre. The
capture and CRC registers have no reset, because a section is delivered only
after a whole frame has passed through them. The transmitter holds the frame body
for the whole frame and selects each word by the word count, one cycle ahead of
its slot, through LUT4 pairs and the slice muxes (PFUMX, L6MUX21) instead of
shifting the body out. The cell-level select has a behavioural twin for
simulation, and ``make mux-equiv`` proves the two equal. Both rewrites were
checked against the previous receiver and transmitter: the receiver by a yosys
equivalence proof with every register matched, the transmitter by a
k-induction proof (SymbiYosys, yices) that its ODDR71B input is the same in
every cycle after reset. Neither proof is part of the repository, because it
needs the previous source. The later rewrite of the receiver is checked by
``make rx-equiv`` (see Verification).

Verification
------------

``make links-tb`` runs the unit testbenches in ``tb/link`` with Icarus and with
Verilator (``--timing``) and fails on any mismatch. It runs receiver seeds 1, 2,
8 and 15 with Icarus and 1 to 32 with Verilator, transmitter seed 1 with Icarus
and 2 and 7 with Verilator. It takes about 60 s on a clean build, of which the
two Verilator builds take about 16 s. CI also runs ``links-lint`` (Verilator
``-Wall`` on the RTL and the cell models, about 2 s) and ``links-synth`` (about
7 s). ``make links-tb-long`` (release, about 70 s) runs 200 receiver seeds and
20 transmitter seeds with Verilator.

Stimulus and sampling
~~~~~~~~~~~~~~~~~~~~~

The serial source drives bits at one edge-clock half period (1,786 ps) with a
random phase. In ``tb_link_rx`` it adds a slow triangular drift of ±150 ps
(1 ps every 200 bits) and ±30 ps of uniform edge jitter. ``tb_link_tx`` runs it
without either. The testbenches make link80 from the edge clock with any of the
7 divider phases, 50 ps behind its edge.

The IDDR71B model turns a sample into a random bit when the data moved less than
120 ps before or 80 ps after the sampling edge. This 200 ps window is an
assumption and was not taken from a data sheet. With the jitter, a data edge
less than 150 ps before or 110 ps after a sampling edge can spoil that sample,
so a sweep point that falls there sees corrupted sync patterns and usually
misses, as it would on a board. Every instance draws its random bits from its
own generator, seeded by the testbench, so each run repeats exactly with its
``+seed``. The window and the jitter can be changed for a run with
``+setup_ps``, ``+hold_ps`` and ``+jitter_ps``.

Receiver testbench
~~~~~~~~~~~~~~~~~~

Each seed of ``tb_link_rx`` aligns 13 times: after reset with a realign in the
first cycle after it, after two missing syncs, after a realign, and after 10
more realigns that each move the data phase and come at a random point of the
frame. Every other one of the 10 places a data edge inside the sampling window
at sweep point 1, 2, 3 or 0, so that a point misses after the phase is known or
before it.

A monitor watches the DELAYF tap and the IDDR71B outputs and judges every sweep
point without looking inside the receiver. Until the phase is known a point is
judged on the sync pattern the receiver left it after, and that sighting counts
only when the next point shows the pattern within one bit of 252 bits later. A
point reached by MOVE pulses must take the first pattern from 8 cycles after its
last pulse, and a point whose sighting was dropped must take the first pattern
from the cycle after the miss, or leave after 40 cycles without one. When the
first dropped sighting of a sweep is followed by a sighting, the tap must go down
to the point below one tap at a time. That point joins the sighting's run only
with a pattern exactly 36 cycles after it at the same bit offset. Any other
pattern is passed over, and the point is then left as after a miss while the
sighting keeps its run. The tap must then go up two points one tap at a time
while the phase is carried 36 cycles on. After the phase is known only a pattern
within one bit of 252 bits after the previous one counts, and a miss carries the
phase 36 cycles on with the same offset. From
these judgements the monitor finds the longest run of one offset and the tap and
slip the receiver must reach. Extra seeks, with the offsets of the slips onto a
pattern at another bit offset, are the one thing taken from the receiver's
state.

================ ==================================================================
Check            Rule
================ ==================================================================
sweep            once a sighting is held, the tap has settled before the sync
                 window of each point and leaves 4 cycles after the judgement (3 to
                 5 for the last point, by the way to the centre), a point without a
                 phase takes the first pattern of its search, the point below a
                 renewed sighting joins only in step at the same offset, and the
                 moves to the point below and two points up are made of single
                 taps, one every second cycle
centre           at lock the tap is 6 x (2 x first + length - 1) of the longest run,
                 ties to the lower taps, ``delay_tap`` equals the cell's tap, and the
                 slip count has moved on by the run's offset and the offsets of the
                 seek's slips
arrival          ``frame_start``, ``bit_slip``, ``slip_wrap`` and the tap give the
                 edge that sampled the first bit of a frame, and the reported
                 position is that edge less the tap delay rounded to a bit
eye              at lock the sampling edge lies outside the window by at least the
                 jitter
alignment time   one sweep per alignment, at most 446 + 37 u + 72 c + 36 s + d
                 cycles, and within 16 frames where u + s + 2 c <= 3 with d = 0,
                 or <= 2 otherwise
sections         every candidate and stub section against the frame sent, strobe
                 timing, a candidate CRC error only, a stub CRC error only, both
lock             one missing sync keeps lock, two drop it and lock returns,
                 ``realign`` clears ``aligned`` and lock returns
================ ==================================================================

Four more cases send legal frames whose payload copies the sync pattern. They
are chosen with ``+case``.

============== ==================================================================
Case           Payload
============== ==================================================================
``stub_copy``  stub 0 of every frame is a barrel L6 stub with coord1 = 508 + 512k
               and phi 0 to 511, which puts 7'h7F and 7'h00 in words 24 and 25
``crc_copy``   no frame has stub 0, and every candidate is drawn until its CRC
               ends in seven ones, which puts 7'h7F and 7'h00 in words 22 and 23
``sweep_copy`` random content and 10 realignments, each with a data edge between
               sweep points 0 and 1, so that point 1 finds the sync 37 cycles
               after point 0's sighting, and with the pattern in words 34 and 35
               of the sighted frame, 35 cycles after the sighting
``first_copy`` random content and 10 realignments, each a few cycles into a frame
               whose candidate holds a copy of the sync in word 17, which point 0
               sights before the true sync, with no other copy in that frame and
               none in the next four
============== ==================================================================

``stub_copy`` and ``crc_copy`` run the sequence of a seed and are held to the
alignment bound, which can exceed 16 frames. ``sweep_copy`` must lock within
16 frames in every realignment, and the monitor must see the copy out of step
in the window of a sweep point each time. In all four every lock must present
the true word 0 (the arrival check). ``links-tb`` runs each case with Icarus
seed 1 and Verilator seeds 1 to 8, and ``links-tb-long`` with Verilator seeds 1
to 200.

In ``first_copy`` point 1 must drop the copy's sighting in every realignment and
sight the true sync afresh. The data edge is placed between points 4 and 5, 3
and 4, 2 and 3, 1 and 2 or 0 and 1 in turn, with every point clear of the
sampling window. Point 0 must then join the sighting at the same offset, except
with the edge between points 0 and 1. In those rounds point 0 lies in the
neighbouring eye and sees the sync one bit away, so it must pass the pattern
over and point 1 keeps its place in the run. The centre is also checked against
the testbench's own timing model, apart from the monitor. The model takes the
window, the jitter, the data phase over the drift of the sweep and 25 ps a tap,
and finds the points that sample the true sync in the open eye. The lock must
centre on the longest run of them in one eye, at 6 x (2 x first + length - 1)
taps. When the whole open eye lies inside taps 0 to 84 (the rounds with the edge
between points 0 and 1), the centre must also lie within 6 taps of the eye's
centre. On the receiver of f9b1167 the case fails the centre check in 4 of the
10 realignments of every seed, for example at tap 30 instead of 24.

The testbench counts u, c, s and d itself. A point below that does not join adds
nothing to u, because its frame is part of the 72 cycles.

The case ``checked_error`` sends random frames and spoils one bit of the frame
that the receiver checks after its seek has found the true sync. This is done in
the lock after reset and in 7 realignments that follow, each with a new data
phase. The spoiled bit lies in the candidate section (F[180:91]) after reset and
then alternately in the stub section (F[90:3]) and the candidate section, clear
of the tag and valid bits. It is flipped on the wire once word 2 of the checked
frame has shown the true tag, so a check on a copy is let pass and the next one
is taken. The receiver must not return to the sweep after the failed check, and
it must lock on the place of the failed check (a whole number of frames later)
within the alignment bound. The bound counts the seek that comes round to the
place of the first failed check as one more extra seek, so a single bit error in
the checked frame costs 72 cycles. ``checked_error`` runs with the seeds of the
other cases.

The receiver runs must also cover the sweep. Over all CI seeds, the average run
must hold at least one point missed after the phase is known and before point 4,
one lock on a run after the first one, half an offset wrap, a fifth of an
unstable first point and half a dropped sighting. The CI seeds gave the
following.

=============================================================== ======
Receiver coverage, 36 runs                                      Count
=============================================================== ======
points before point 4 missed after the phase was known          54
locks on a run after the first one                              278
offset wraps between neighbouring points                        112
sweeps without a confirmed sighting at point 0                  59
dropped sightings                                               61
checks below after a dropped sighting                           41
=============================================================== ======

In the 2,600 alignments of the receiver sequence in ``links-tb-long`` one sweep
was repeated (seed 138). A payload copy at point 0 was put in step by spoiled
samples at point 1, whose data edge had been placed in the sampling window, and
the receiver of f9b1167 repeats the same sweep under the same stimulus. That
alignment took 682 cycles, beyond its bound and the 16-frame limit, so
``links-tb-long`` fails on it. Without it the longest alignment took 557 cycles,
the least margin to the bound was 2 cycles, and the longest alignment with
nothing to add to the 446 cycles took 444. The runs held 315 dropped sightings,
206 checks below (80 joined, 81 that passed a pattern over and 45 that found
nothing) and 2 extra seeks, and 1,814 locks used a tap of 36 or more. Over all
receiver runs the largest cost of a first dropped sighting was 29 cycles without
a check below and 102 with one.

Receiver against its reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rx-equiv`` (CI, about 40 s) runs the receiver beside a reference copy of
its implementation of commit 0cf5d1f (``tb/link/rx_equiv_gold.v``, made by
``make rx-equiv-gold``) on one pad, with the cell models, and
compares every output, the DELAYF and IDDR71B pins and the DELAYF tap in every
cycle. The source of the receiver testbench drives the pad, with its drift and
jitter, and the testbench adds random resets, realign pulses, silent spells,
spells of runs of random length that often form the sync pattern, missing
syncs, section CRC errors and steps of the data phase of up to 7 bits. A run
passes only with no difference, a lock, bad sections of both kinds and sweeps
that centred on each of the 7 bit offsets. A realign pulse given to the
receiver under test alone must show as a difference.

====== ===== ======== ========== =================== ===========
Seed   Locks Sections Short runs Failed seek frames  Lock losses
====== ===== ======== ========== =================== ===========
2      100   3,030    70         79                  44
3      95    3,148    62         64                  38
5      113   3,404    32         44                  41
====== ===== ======== ========== =================== ===========

Each seed runs 200,000 cycles, and the sections column counts candidate
sections. Seeds 1, 4 and 6 of the same length never centre on one of the bit
offsets and so do not pass. ``make rx-equiv-long`` (release, about 12 min)
runs seeds 5 to 24 for 1,000,000 cycles each; it has not been run against the
reference of 0cf5d1f.

Transmitter testbench
~~~~~~~~~~~~~~~~~~~~~

``tb_link_tx`` sends a frame in the first cycle after reset, then runs each of
the 7 divider phases twice, each run after a reset in mid-traffic and so with a
new alignment. It checks receiver lock, output frames from the frame origin
(event and idle), every output frame at the pin (sync, pair, CRC, fields) and
the loopback of the output into a second receiver through a 700 ps board delay.
An output frame carries one CRC over the whole frame, so the testbench forces
the loopback receiver's section checks to pass and that receiver locks and
holds on the sync pattern alone.
The origin follows the rule of the divider phase compensation, with
``tx_bit_delay`` = ``bit_slip`` and the origin one cycle earlier when
``slip_wrap`` is set.

Two timing checks are made on every event frame. The frame must leave the pin
41 + 7 N bit times (258 for N = 31) after the arrival position, to the
picosecond. The pin-to-pin latency must lie within half a bit and 170 ps of
258.5 bit times (461,681 ps). The 170 ps cover the centring error of the sweep
(6 taps) and the asymmetry of the sampling window.

================================================= ==================================
Transmitter result, 20 seeds of ``links-tb-long`` Value
================================================= ==================================
seeds with one exit time in all 14 alignments     17
seeds with two exit times a bit apart             3 (seeds 7, 9 and 19)
largest distance from 258.5 bit times             952 ps
seed 2, taps of 36 or more and below 36           12 and 2, exit time 461,760 ps
================================================= ==================================

Seed 2 shows the two choices of eye. Before the arrival position was rounded its
exit time was 461,760 ps in some phases and 463,546 ps in others. The three
seeds with two exit times have a fine arrival close to half a bit, and their
centres lie on both sides of tap 36.

``tb_crc8`` checks that the CRC of "123456789" is 0xFB, that a message followed
by its CRC leaves 0 and that a 7-bit step after a 65-bit step equals one 72-bit
step.

Planted faults
~~~~~~~~~~~~~~

``links-tb`` also reruns these cases with a planted fault and requires each to
fail:

* a wrong expected CRC value in ``tb_crc8``,
* an expected good candidate CRC for the corrupted frames in ``tb_link_rx``
  (``+wrong_expect``),
* an expected centre 6 taps off in ``tb_link_rx`` (``+wrong_centre``),
* ideal sampling (``+setup_ps=0 +hold_ps=0 +jitter_ps=0``), which must fall short
  of the coverage because no point misses after the phase is known,
* the transmitter without bit-delay compensation in ``tb_link_tx``.
* word 0 expected on the payload copy in each of the four copy cases
  (``+wrong_origin``), which must fail on the arrival check,
* the eye of ``first_copy`` taken 7 taps early (``+wrong_eye``), which must fail
  on the eye centre,
* a bound without the 72 cycles of the check below (``+wrong_bound``), which
  must fail on the alignment bound,
* ``checked_error`` with the checked frame spoiled again when the seek returns
  to the failed place (``+spoil_twice``), which must fail on a sweep restart.

With the half-bit threshold raised above the sweep, so that the position is
never rounded, Icarus receiver seed 1 failed on the arrival check and
transmitter seed 2 on the exit time. With the frame phase carried 35 cycles
instead of 36 after a missed point, the receiver fails on points left out of
step with their sync window and on locks beyond 16 frames. With the seek after a
failed check started one word after the failed place, so that the place is never
taken again, ``checked_error`` fails on a sweep restart and on the alignment
bound in every alignment in which no slip follows the failed check.

Limits
~~~~~~

The sweep is verified with a region of spoiled samples of about 10 taps. Wider
regions were run with 200 receiver seeds of Verilator each (``make
links-regions``), against the minimum run of 3 points and, for comparison, of 4.
A slow seed needed a second sweep or more than 16 frames.

====================== =========== ============================ ============================
Window, ps             Region      Minimum run 3                Minimum run 4
====================== =========== ============================ ============================
120 + 80               10 taps     199 pass, 1 slow             199 pass, 1 slow
180 + 120              14 taps     199 pass, 1 slow             197 pass, 3 slow
300 + 200              22 taps     194 pass, 6 slow             134 pass, 66 slow
====================== =========== ============================ ============================

The slow seed at 10 taps is seed 138, which the receiver testbench section
describes. Apart from that weakness the receiver is robust to a region narrower
than one point step (12 taps, 300 ps). Up to two point steps the minimum run of 3 keeps most alignments
within 16 frames, but a point inside the region that still finds the sync can
extend a run and move the centre into the window. The frame checked before lock
then fails its CRCs, and the receiver sweeps again instead of locking there,
which takes longer than 16 frames. A robust sweep at that width needs either
finer steps, which do not fit in 16 frames, or points judged on more than the
sync pattern.
