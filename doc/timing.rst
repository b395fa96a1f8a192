Timing and clock crossings
==========================

Two timers keep all time in the lane. The frame timer runs in link80 and
numbers the words of every frame period, and the event timer runs in fit72 and
schedules the release, cut-off and close of each event. Both clocks come from
the bunch clock, so the timers never drift apart once aligned. Every other unit
in the event path acts at a fixed offset from one of them, which makes the
output of each event leave in the 80th bunch crossing after the event's first
word at the pins, whatever the divider phase and whichever links are alive.

Time origin
-----------

The origin of an event is the nominal first word of its frames at the input
pins. Each input link keeps a calibrated offset c from the origin, in bits. The
arrival position of a link's frame, in bits from the origin, is

    a = 7 x (w - ``slip_wrap``) + ``bit_slip`` - o

where w is the frame timer word of its ``frame_start`` (words 28 to 35 counting
as -8 to -1) and o is the origin's bit offset (``tx_bit_delay``). This is the
receiver chapter's arrival position, counted from the origin. A frame start is
used for the event when a lies within 56 bits (8 words) of c and within 56 bits
of the origin, both edges included, and any other frame start marks the link
dead. A link without calibration is judged against the origin alone.

===================== ================= =================
Calibrated offset     Earliest a used   Latest a used
===================== ================= =================
none                  -56               56
c >= 0                c - 56            56
c < 0                 -56               c + 56
===================== ================= =================

A position of 56 bits lies in word 8 after the origin, or in word 9 when
``slip_wrap`` is set, which is the latest permitted link of the table below,
and a position of -56 bits lies in word -8.

The event builder judges each link's sections at the receiver's output timing.
While a link stays aligned its frame starts come at least 36 cycles apart
(exactly 36 from a locked receiver), the candidate and stub sections of a frame
are checked 23 and 36 cycles after its frame start, and a frame whose start came
while the link was not aligned delivers no section. The candidate tag is
therefore compared with the expected event number of the current frame only,
and the stub tag with that of the current or the previous frame. For inputs with
this timing the result is the same as a check against all three neighbouring
event numbers.

The event builder also relies on three other properties of the receiver's
outputs. A frame start comes only while ``aligned`` is high, so ``aligned`` is
not checked with it. ``slip_wrap`` holds from well before a lock until the lock
is lost, so the window check is registered with the value of the cycle before
the frame start. The stub tag comes from the same capture as the candidate tag,
and ``tag`` holds until the next candidate section, so the stub section is judged
on the held candidate tag. Its compare with the previous frame's event number is
the compare with the current one, kept from the last frame step.

A link whose ``slip_wrap`` is set presents its word 0 (``frame_start``) one
cycle after its arrival cycle. The frame timer's word 0 is the arrival cycle of
a link with zero calibrated offset. A frame start up to word 9 can therefore
belong to the latest permitted link, and frame timer words 28 to 35 hold the
early starts of the next event.

Calibration
-----------

Calibration registers have no link80 reset, so they survive a lost link and a
lost bunch clock. They are cleared only by the board reset (``sys_rst``, passed
to link80 by a four-phase handshake) and will be cleared by a host write once
the register port exists.

============================= =================================================
Case                          Action
============================= =================================================
No link calibrated            The frame timer records the first good candidate
                              section of every aligned link until every link
                              has recorded or for up to 720 cycles after the
                              first record. The earliest record becomes
                              the origin, so a link whose sections never pass
                              sets none, and every recorded link within 8 words
                              of it is calibrated at once.
Calibration present, after a  The frame timer records the links in the same
link80 reset                  way, and the origin is the implied origin that
                              the most calibrated links share, each corrected
                              for its rounding (Frame timer).
Frame timer aligned, link not The link's offset is measured at its frame start
calibrated                    and stored when its candidate section of that
                              frame passes its CRC and carries the expected
                              event number.
============================= =================================================

A calibrated offset is stored as a signed word count and a bit count 0 to 6.
Offsets from 8 words early to 8 words late are accepted, and one of 8 words late
only with a bit count of 0. This keeps a link inside word 8 whatever bit carry a
new divider phase brings.

Every link's calibrated offset is held in registers (``cal_offset``), because
each link's window check reads its own. The check is made in the word of the
link's arrival. With l set when ``bit_slip`` is less than o, the arrival lies in
frame timer word v = w - ``slip_wrap`` - l, at bit e = ``bit_slip`` - o modulo 7.
``slip_wrap`` comes only with ``bit_slip`` 6, so it is never set together with
l. The check is registered a cycle ahead, and a link with ``slip_wrap`` or l set
takes the check made for the cycle before its frame start. With c = 7 k + d and
d from 0 to 6, a start is used when

- v + 8 >= k for c >= 0, with e >= d when the two sides are equal, or
  v + 8 <= k + 16 for c < 0, with e <= d when they are equal, and
- -8 <= v <= 7, or v = 8 with e = 0.

The other two bounds of the window follow from these, because c lies between
-56 and 56 bits. The low four bits of k are k for c >= 0 and k + 16 for c < 0,
so one compare of v + 8 with them serves both signs.

Each judge keeps its own l and e in registers. A probe shared by the judges
steps through the 7 values of ``bit_slip``, one a cycle, with their l and e,
and a judge takes the pair when the probe shows its own ``bit_slip``. A new
``bit_slip`` or origin bit offset is therefore in place 8 cycles later. A
receiver settles ``bit_slip`` a frame before it aligns. The judges start 10
cycles after the frame timer aligns, and the calibration must be written by
then. A frame start before that is not judged, and it belongs to an event whose
dead flags are all set, because the judges clear the flags of an event in word
20 of the frame before it.

The frame timer reads one link at a time, so it takes the full offsets from two
distributed memories of 16 words, one for the even and one for the odd links,
which are written together with the registers. A link that is not calibrated
records its word, bit slip and ``slip_wrap`` at each of its frame starts. Two
converters visit the even and the odd links in turn, one pair a cycle, and
convert the visited record in the next cycle, so every record is converted
within 13 cycles of its frame start. The candidate section that confirms it is
checked 23 cycles after that frame start (the receiver's output timing), so the
converted offset is always in place when it is stored. While the frame timer is
not aligned the same registers hold its survey records, with the survey position
of the recorded section in place of the word. Every record and every
calibration also keeps two bits of the receiver's centre tap (``delay_tap``),
which the memories hold next to the offset for the frame timer's vote:

============== ==================================================================
Bit            Set when the centre tap is
============== ==================================================================
``tap_high``   36 or more, where the receiver rounds its position one bit
               earlier (Serial links, Arrival position)
``tap_middle`` 24 to 55, the middle band of the frame timer
============== ==================================================================

Frame timer
-----------

After a link80 reset the frame timer surveys the links, votes on the records
of the survey and then aligns. It waits for the first good candidate section
(``cand_strobe`` with ``cand_crc_ok``) of any link, and from that cycle on it
records the first good section of every link. The survey ends in the cycle in
which every link has recorded, or in the 720th cycle after the first record,
whichever comes first.
A record holds the survey position of the section's ``cand_strobe``, which comes
23 cycles after the frame start of the same frame (Serial links, Output timing),
together with the link's ``bit_slip``, ``slip_wrap`` and tap bits
(Calibration). A receiver delivers sections only while it is aligned and holds
these values while it is aligned, so a link whose sections never pass sets no
record. The survey position is 19 at
the first record and counts modulo 36, so a record whose position lies up to
19 cycles before that of the first, modulo the frame, sorts as an earlier one,
and a record up to 16 cycles after it as a later one.

The survey is counted from the first record because the links need not be
sending when ``link_rst`` ends, and links that start together can align far
apart. A receiver whose sweep of a silent input sees the signal come up at its
last three points can lock on them and record about 168 cycles after the signal
starts: a sighting, two frames, the seek's sync, the checked frame and 23 cycles
to its first section. Another link whose part of that sweep holds no run of 3
points sweeps again from about 220 cycles after the start, aligns within the
16-frame limit (576 cycles) and records 23 cycles later, about 819 cycles after
the start. The two records lie 651 cycles apart, and the 720 cycles leave room
for one more unstable point or extra seek in the first sweep.

A link that sends through the reset needs at least 326 cycles to align: 9 cycles
of load and settling, 35 cycles or more for each of the 7 sweep points after the
first sighting, and a frame each for the seek and the confirming sync. Its first
good section comes 23 cycles after it aligns, so the first record comes in cycle
349 after the end of ``link_rst`` or later, and every link that aligns within
the 16-frame limit records by cycle 599, well inside the survey. When every link
records, the survey ends with the last of them.

The vote first reads the 24 records, one a cycle, and works out for each its
implied origin (below) and its event number, which it keeps in a register file.
Each record in turn is then the candidate and is compared with all 24 entries in
one cycle, so the 576 compares take 24 cycles. A record counts while its link
stays aligned and its last candidate section passed its CRC, as seen when the
record is read. Two classes are counted for every candidate.

=============== =================================================================
Class           Records in it
=============== =================================================================
origin          calibrated links whose implied origin (below) lies within one
                bit of the candidate's
event number    links whose tag less the survey frame of their section equals
                the candidate's, a record more than half a frame from the
                candidate's counting its frame one up or down
=============== =================================================================

The largest class of each kind wins. Of two origin classes of one size the one
with more records at exactly the candidate's origin wins, and a remaining tie
goes to the class of the lowest candidate. Without calibration the earliest
record becomes the origin instead, compared by its position less ``slip_wrap``
and then by its bit slip, and the calibration of every record within the limits
above is written, one record a cycle. With calibration present the winning origin
is the origin. A link that is not calibrated votes on the event number only and
is calibrated later as above. When no calibrated link is recorded the timer
surveys again in the same way, from the next record on.

A link's implied origin is its position less its calibrated offset, in bits
modulo the frame. The position is the sampling edge, one bit earlier at tap 36
or more, and for a fine arrival close to half a bit the centre can fall on
either side of tap 36 in different alignments, so the position can move by a bit
although the link did not. The sampling edge (position plus ``tap_high``) does
not move there. It can move only where the sweep can centre in either of two
neighbouring eyes, near the ends of the sweep, and there the position does not
move. For a link calibrated with ``tap_middle`` set the implied origin is
therefore moved by ``tap_high`` at the record less ``tap_high`` at calibration,
which makes it the origin of the link's edge. A link calibrated with
``tap_middle`` clear implies the origin of its position. Every link whose
arrival did not change then implies exactly the calibrated origin, whichever
links realign, so the origin after a link80 reset is the one set at calibration
and a minority of links whose latency moved, inside or outside its window, never
moves it. The class window of one bit keeps that origin when links that centre
beyond the limits below imply origins a bit to either side, and the count of
exact records keeps a single link that moved by one bit from tying with the
others.

The band follows from the sweep (Serial links, Bit alignment) at the assumed 25
ps a tap, 71.4 taps a bit. A centre is a multiple of 6 taps. It lies within half
a point step (6 taps) of its eye's centre, and a spoiled point that joins the
run moves it by another half step, so two alignments of a link that did not move
centre in one eye at most 12 taps apart. Its rounding can therefore flip only
for centres of 24 to 42 taps. The eye can change only when the runs in two
neighbouring eyes can each be the longest, and because a tie goes to the lower
taps that happens only with 3 stable points in the lower eye, 4 in the upper one
and the point at tap 36 joining either run or neither. The lower run then
centres at tap 18 and the upper run at tap 60 or 66. The band of 24 to 55 taps
(centres 24 to 54) therefore holds every centre whose rounding can flip and none
whose eye can change. These limits hold while the spoiled region covers at most
one point. A link that centres further off can imply an origin a bit away.

The origin's bit offset is the TX bit-delay compensation (``tx_bit_delay``) and
its position sets the word counter. At start-up the calibration writes of the
records are made while the candidates are compared. The timer then counts
words from the origin and aligns in word 6, so that the judges, which start 10
cycles later, clear the dead flags of the next frame in its word 20 (Event
builder) and the output slots have counted the words before their read word.
The frame index is set to 3 as the timer aligns, so the next frame, the first
whose every frame start is judged, has index 4 and the event timer aligns on
it. The timer takes these cycles after the survey.

=================================== ========== ====================================
Step                                Cycles     Remark
=================================== ========== ====================================
Records read and converted          26         24 reads, 2 of pipeline
Candidates compared, counts taken   30         24 candidates, 3 of pipeline and 3
                                               for the word counter to take the
                                               origin
Decision                            1
Wait for word 6                     1 to 36
Aligned flag set                    1
=================================== ========== ====================================

The timer is therefore aligned 59 to 94 cycles after the last survey cycle, and word
0 of event 0 follows 30 cycles later. When every link sends through the reset
and aligns within the 16-frame limit, the last record comes by cycle 599 after
the end of ``link_rst`` and ends the survey, so word 0 of event 0 comes at most
723 cycles (9.04 us) after the end of ``link_rst``, inside the 21 frames (756
cycles) of the recovery budget (I/O timing, Bunch clock and PLLs). A link that
never records holds the survey open for 720 cycles after the first record, so
with a link missing word 0 of event 0 can come up to 1,443 cycles (18.04 us)
after the end of ``link_rst``.

Once aligned the timer runs freely and is left alone until the next link80
reset. At every frame start of a calibrated link it compares the origin that
the link implies, as in the vote, with its own, four cycles after the frame
start, and sets a sticky status bit on a difference.

The frame index counts frame periods. It increments in word 0 and is passed to
fit72 as an 8-bit Gray code, one word later, together with a valid level. The
expected event number of frame f is f + ``number_offset`` modulo 256, where
``number_offset`` is the winning event-number class of the vote, taken one
frame up or down when its record lies more than half a frame from the origin,
and moved as the frame index is set to 3 so that frame 3 carries the number of
the origin frame in which the timer aligns. Its survey frame is the one in
which that frame's ``cand_strobe`` (word 23) falls, 17 cycles after the
alignment. It is valid while ``number_known`` is high, which it is from the
first aligned cycle to the next link80 reset. The tag of a record is read from
its receiver as the record is read, where it holds the tag of the link's last
candidate section, at most 35 cycles old while the link is aligned.

Event timer
-----------

The event timer aligns on the first frame-counter step to a frame index that is
a multiple of 4. The fit72 cycle in which that step is seen is cycle 0, and that
frame is event 0, so the event slot n mod 4 equals the frame index mod 4 used by
the event builder. Event n is then scheduled as follows.

=============== =========================== =====================================
Signal          Cycle                       Use
=============== =========================== =====================================
``stream``      R(n) - 4                    merger starts reading its lists
``release``     R(n) = R0 + ceil(162 n / 5) first merged candidate on ``mc_data``
``cutoff``      C(n) = R(n) + F             workers drop what is unfinished
``close``       C(n) + 4                    ranking takes its last results
=============== =========================== =====================================

R0 is 49 and F is 67. Each later frame-counter step must come within one cycle
of cycle ceil(162 n / 5). A step outside that range, a step that is not by one,
or a lost valid level stops new releases and sets a sticky status bit. Events
already released are still cut off and closed, and the timer aligns again once
they are all closed.

Latency
-------

Times are in ns from the start of frame timer word 0. That word starts
26 - b bit times (46.4 ns at b = 0, 35.7 ns at b = 6) after the origin's arrival
position at the pins, where b is the origin's bit offset. The transmitter puts a
frame's first bit on the pin 15 + b bit times after ``tx_frame_start``, as the
receiver chapter gives. With ``tx_frame_start`` in word 154 the first output
bit leaves 26 + 7 x 154 + 15 = 1119 bit times after the arrival position. The
arrival position refers to the sampling point, which the receiver centres about
half a bit after the leading edge of a bit and rounds to a bit. The first
output bit therefore leaves 1119.5 bit times (1999.1 ns) after the leading edge
of the event's first word at the pins as calibrated (the origin), within half a
bit and the centring error of the sweep (±1063 ps), which is inside the 80th
bunch crossing. The top-level testbench (``make tb-top``) measures +972 ps
from the nominal in all 7 divider phases and -1028 to +972 ps over its 28
cases, where the input phases differ from link to link. A fit72 time is given as the range over the clock
phase, the synchronizer decision and the fraction of ceil(162 n / 5), so an
event can fall anywhere in it. Durations are in cycles of the clock of their
step, and each step follows the one above it. The ranking rows hold for any
results, the worst case of 24 results in the last five cycles up to and
including the close among them.

===================================== ======== ======== ========== ========== ====================
Step                                  Clock    Cycles   Earliest   Latest     Remark
                                                        link (ns)  link (ns)
===================================== ======== ======== ========== ========== ====================
Word 0 presented                                        -100.0     112.5      word -8, or 9 after a
                                                                              wrap
Candidate section checked             link80   23       187.5      400.0      ``cand_strobe``
Toggle written                        link80   1        200.0      412.5      end of word 32
Toggle through synchronizer           fit72    2 or 3              454.2      at the latest
Merger, first merged candidate        fit72    18                  704.2      earliest R(n) allowed
Stub section checked                  link80   13       350.0      562.5      ``stub_strobe``
Stub stores written                   link80   2        375.0      587.5      end of word 46
Release R(n)                          fit72    49                  706.9 to   from cycle 0 at
                                                                   745.8      26.4 to 54.2
Fit window F, cut-off C(n)            fit72    67                  1637.5 to
                                                                   1676.4
Close                                 fit72    4                   1693.1 to
                                                                   1732.0
Last results inserted, heads loaded   fit72    1                   1707.0 to  end of C(n) + 4
                                                                   1745.8
Ranks merged, slot header written     fit72    8                   1818.1 to  end of C(n) + 12
                                                                   1857.0
Output slot read                      link80   1                   1925.0     end of word 153
``tx_frame_start``, word 0 sent       link80   1                   1925.0     word 154
===================================== ======== ======== ========== ========== ====================

The bounds that fix R0 and F are these.

=========================================== ============================== ==================
Requirement                                 Bound                          Spare
=========================================== ============================== ==================
Merger done before R(n)                     R(n) at least 454.2 ns plus    2.7 ns
                                            18 cycles, 704.2 ns
Stub stores written 4 cycles before release R(n) at least 587.5 + 55.6 ns  4.6 cycles
Output slot written 4 cycles before read    1857.0 + 55.6 ns, at most 1925 12.4 ns
Early rank read 4 cycles after its write    rank 2 at 1787.6 + 55.6 ns, at 69.4 ns
                                            most 1912.5
Output valid bit through its synchronizer   1857.0 + 37.5 ns, at most      18.0 ns
                                            1912.5
Bank free for the first result of n + 2     C(n) + 12 before R(n + 2) +    0 cycles
                                            16, F at most 67
=========================================== ============================== ==================

Ranks 0 to 3 of an output slot share one distributed memory, which is read one
rank a cycle, rank r at the end of word 150 + r, while ranks 4 to 7 are read
from block RAM at the end of word 153. Rank r is written 7 - r fit72 cycles
before rank 7, so every early read comes at least 69.4 ns later than the 4
cycles that the crossing needs.

The merger sets R0 at 49, and the output slot bounds R0 + F at 116 cycles, so F
is 67, which is also the most that the ranking banks allow. One cycle more of
merger or ranking latency costs one cycle of F, and one cycle less of merger
latency gains nothing until the ranking clears its banks sooner. The
first result of event n + 2 comes 16 cycles after its release at the earliest,
when a candidate sent at the release returns from its only update, and R(n + 2)
is at least R(n) + 64. Because no result waits in a queue, the ranking sets no
bound of its own between events n and n + 1.

One early link and 23 late links
--------------------------------

With one link 8 words early and the other 23 at 8 words late (9 after a wrap),
the early link's candidate section is checked at 187.5 ns and its stubs are
written at 375 ns. The late candidates reach fit72 by 454.2 ns and all stub
stores are written by 587.5 ns. Because the merger takes the rows in candidate
order, it needs the same 24 rows as when all links arrive together, and its
first merged candidate is ready by 704.2 ns. The release at 706.9 ns or later
follows the last stub-store write by 119.4 ns, or 8.6 fit72 cycles, against the
4 that are required.

The early link's next candidate section rewrites its receiver register at
637.5 ns, while the merger reads the receivers' registers for the event for the
last time by 620.8 ns (the bound of the merger schedule below). The early
candidate therefore keeps its own stubs, seed type, present bit and parameters
whichever row it takes, including rows 22 and 23 of the last pair.

Merger schedule
---------------

Each link's candidate is resolved once per event, present or absent, and
crosses into fit72 through its toggle. The merger loads candidates of the event
under assembly only, and a candidate tagged with a later event waits for the
next one. Rows are taken two at a time. Pair p holds rows 2p and 2p + 1, and it
is taken once candidates 0 to 2p + 1 are loaded. One pair enters the pipeline
per cycle.

========= ======= ==============================================================
Stage     Cycles  Action
========= ======= ==============================================================
Select    1       both candidates of the pair are read from the fit72 samples of
                  the receivers' registers, pair 0 in the cycle that loads it,
                  and their track parameters from the registers themselves
Compare   1       each row is compared with every lower candidate on 45
                  comparators and its duplicates are counted
Resolve   1       row 2p is kept or merged into its lowest kept duplicate, then
                  row 2p + 1 with row 2p's decision, the last row of each
                  row's group so far is looked up, and the pair's rows enter
                  the table of last rows that the next pair and the stream read
Read      1       the lists left by that last row are read from the group store
Add       1       the row's stubs are added and the result is written as the
                  row's own entry
========= ======= ==============================================================

The group store holds one entry per row, the lists of the row's group as they
stand after that row, so the two rows of a pair never write the same entry. An
entry keeps only the four stub slots of each layer (264 bits). A list fills its
slots in order and leaves the others at stub number 63, so the list lengths are
rebuilt from the slots when the stream reads the entry. Even and odd rows are
stored apart. The lookups of the Read stage only reach rows of the event under
assembly, so they use two copies in distributed RAM that are not banked, one for
each row of the pair. The stream reads a third copy, kept per bank (event n in
bank n mod 2), which holds an event while the next one is assembled. It is
placed in block RAM (15 blocks), where the two rows of a pair are written as
one word and the read port, half as wide, selects the row. The list lengths
are written next to it in distributed RAM and are read with the pick. A row
whose group was added to in the cycle before takes the lists from that write.
When both rows of a pair join one group, the second row adds its stubs to the
first row's result in the same cycle, with both decisions taken from the old
lists. The merged candidate of a kept candidate is the entry of the last row of
its group.

The track parameters (z0 to rho) of both rows are read in the Select stage
through the pair select straight from the receivers' candidate registers, into
flops that write them to a banked block RAM (4 blocks) at the pair's address in
the next cycle. The stubs, seed types and present bits are sampled from those
registers into fit72 flops every cycle and used only from there. A register has
been stable for a fit72 cycle when its toggle leaves the synchronizer, so the
sample already holds the candidate in the cycle that loads it. The stream reads
the parameters by the kept row's own number in the cycle in which it reads the
lists. The seed type is needed a cycle earlier for the walk layers, so it is
held per bank in registers loaded with the candidate.

A receiver rewrites its candidate register at each candidate section of its
link (``cand_strobe``), whatever the merger is doing, so every read of the
register for an event must come before the link's next section. The last reads
are those of pair 11. Its parameters are taken at the end of its Select cycle,
and its Compare stage reads the samples taken at that same clock edge, after
which the registers are not read again for the event. Pairs are taken one per
cycle from the latest load, so that edge comes at most 12 fit72 cycles after the
start of the cycle that loads the latest candidate. The bound below is taken at
the widest spread that the windows allow, in ns from the start of frame timer
word 0 as in the latency table.

================================ ===================================== =========
Time                             Arithmetic                            ns
================================ ===================================== =========
Latest register write            word 9 after a wrap, 112.5 + 23       400.0
                                 link80 cycles
Latest load                      1 link80 cycle to the toggle and 3    454.2
                                 fit72 cycles through the synchronizer
Last read                        12 fit72 cycles later                 620.8
Earliest next write              word -8, -100.0 + (23 + 36) link80    637.5
                                 cycles
Spare                                                                  16.7
================================ ===================================== =========

The last read thus comes 12.5 + 15 x 13.89 = 220.8 ns after the latest register
write, and the earliest next write 19 link80 cycles (237.5 ns) after it.

The bound needs the pairs to follow the latest load one per cycle. Only the
stream of the same bank holds the Compare stage, and the stream of event n - 2
reads its stores for the last time in cycle R(n - 2) + 21 (24 picks from
R(n - 2) - 4, then two stages), at most 137.5 ns after word 0 of event n. No
toggle of event n is seen before 213.9 ns, so nothing holds its pairs. The same
margin keeps event n from writing the stream stores of bank n mod 2 before the
stream of event n - 2 has ended, which matters because the stores are read and
written without collision logic. A candidate of event n waits for event n - 1
to be complete or dropped only until 268.0 ns at the latest, two cycles after
that event's stream cycle, which is well before the latest load.

Simulation stops with an error when a streamed candidate's parameters differ
from those it was loaded with, when a loaded candidate's sampled stubs, seed
type or present bit differ from those it was loaded with in a cycle that selects
or compares a pair, or when a stream store entry is read and written in one
cycle.

The stream of an event may start in the cycle that reads its last pair, and
its first merged candidate is then taken from the write of that pair. When
candidates 0 and 1 are the last to be loaded, in the cycle in which their
toggles are seen, the last pair is compared 12 cycles later and the first
merged candidate can be presented 18 cycles after that cycle. No arrival
pattern takes longer, so R(n) must be at least 18 fit72 cycles after the cycle
in which the latest toggle is seen through its synchronizer. An event that is not resolved by its ``stream`` cycle
is dropped and flagged (status bit 5), and nothing is streamed for it.

Ranking schedule
----------------

Each result port keeps a sorted list of its best 8 results in each of two banks
(event n in bank n mod 2). A result is inserted in the cycle in which it
arrives, when its slot names an open event. The key of an entry is its
chi-square followed by its candidate number, so keys are unique and the order is
the rule of the fitter chapter. The key is compared with the 8 slots of its bank
on 8 comparators, which the two banks share because the bank select is folded
into each comparator's carry chain. Keys stay in the slot where they were
written and a slot order per bank holds their ranks. A key that ranks within the
list takes a free slot, or the slot of the eighth key when the list is full, and
a key behind all 8 is dropped. The key and track of every kept result are
written to the port's distributed memory at their bank and slot.

The merge of a bank starts at its close and takes one rank a cycle.

========= ======= ===============================================================
Stage     Cycles  Action
========= ======= ===============================================================
Insert    1       every cycle up to and including C(n) + 4, one result per port
Head      0       in C(n) + 4 each port's best slot is loaded into a register,
                  or that cycle's result's slot when it is better
Merge     8       C(n) + 5 to C(n) + 12, the five heads are read from the ports'
                  stores at their head slots, the smallest is taken on 10
                  comparators and its track is written to the output slot at
                  its rank, zeros once every list is empty, and the winning
                  port's next slot is loaded into its head register
Header    0       slot header and valid bit with rank 7, at the end of C(n) + 12
========= ======= ===============================================================

The lists of the bank are cleared at the end of the merge. An event released
while its bank is still being merged opens the bank when the merge ends, which
is before its first result can arrive (the bank bound above). A port sends at
most one result a cycle and every result is inserted at once, so the schedule
is the same for any results. A result for an event that is not open raises
status bit 7, and the results of an event beyond its 8 tracks are added to the
dropped count (status bit 8).

Crossings
---------

Every bus that crosses between clocks is listed here. The bound on routed
delay applies from the launching register to the first register or memory
cell in the other domain and is to be checked on the routed design.

========================= ============== ============================= ========================
Crossing                  Direction      Synchronizer                  Routed-delay bound
========================= ============== ============================= ========================
Frame index               link80 to      Gray code, two flops per bit  12.5 ns less clock to
(``frame_gray[7:0]``)     fit72                                        output and setup
Frame valid               link80 to      two flops                     12.5 ns less clock to
                          fit72                                        output and setup
Candidate toggles (24)    link80 to      two flops per toggle          12.5 ns less clock to
                          fit72                                        output and setup
Receiver candidate        link80 to      none, read after the toggle   13.9 ns less setup
registers (24 x 125 bits) fit72          and stable 35 link80 cycles
                                         after it
Stub store writes         link80 to      none, the event timer         55.6 ns (4 fit72
                          fit72          releases at least 4 cycles    cycles)
                                         later
Output slots, 5 track     fit72 to       none, read at least 4 fit72   55.6 ns less link80
memories and a header     link80         cycles after the write        setup
(4 x 782 bits)
Output slot valid bits    fit72 to       two flops per bit             12.5 ns less clock to
(4)                       link80                                       output and setup
Calibration clear request sys125 to      two flops, four-phase         8.0 ns less clock to
                          link80         handshake                     output and setup
Calibration clear seen    link80 to      two flops                     8.0 ns less clock to
                          sys125                                       output and setup
Status bits (11)          link80 and     two flops per bit, levels and 8.0 ns less clock to
                          fit72 to       sticky bits only              output and setup
                          sys125
========================= ============== ============================= ========================

The merger reads a candidate's parameters straight from its receiver's
registers when the candidate's pair is selected, and samples its stubs, seed
types and present bit into fit72 flops every cycle. Those registers change only at the link's next candidate
section, 36 link80 cycles (450 ns) after the one that set the toggle, or at a
link80 reset, which loses the event anyway. A receiver that loses lock sends no new
section before it has aligned again, which takes far longer. A candidate waits
before it is loaded only while the previous event's walk is running, which ends
by that event's stream cycle at the latest, 870.8 ns after the previous word 0.
The earliest candidate of the next event is checked 637.5 ns after that word 0
and its link sends no new section before 1087.5 ns, so the registers are still
stable 216.7 ns after the latest load. The reads after the load end by
620.8 ns, 16.7 ns before the earliest next write, as the merger schedule shows.
The stub store write bus is taken from the receivers' stub registers in the
same way, one cycle after ``stub_strobe``.

Resets
------

Each crossing is reset as one unit. The link80 side of every crossing is held
in reset with link80, the fit72 side with fit72, and each side learns of the
other's reset from the synchronized frame-valid level or slot-valid bits.

=================== ==================================================================
Reset               Effect on the event path
=================== ==================================================================
link80 alone        The frame timer, event builder and output frames restart, the
                    calibration is kept and the transmitters send nothing until the
                    timer is aligned again. Frame valid falls, so the event timer
                    stops new releases, the merger and ranking drop their events, the
                    ranking lists empty and all output slot valid bits clear. No slot written before the reset
                    is sent after it, because the frame index starts again.
fit72 alone         The event timer, merger, ranking and output slot valid bits reset.
                    Link80 keeps building events and writing stub stores and sends
                    idle frames, because no slot is valid. The toggle synchronizers
                    are primed from their first sample so that no arrival is taken
                    from before the reset, and the timer releases only events that
                    start after it aligns again, so no stale slot is fitted.
Board reset         Both of the above, and the calibration is cleared.
sys125 alone        As the board reset, because ``sys_rst`` holds the link start
                    sequence, which restarts link80 and fit72, and clears the
                    calibration.
=================== ==================================================================

After either reset the first output frame belongs to event 0, the frame whose
counter step aligns the event timer.

Status
------

``status`` is in sys125. Bits 0, 1 and 10 are levels, the others are sticky
until the board reset.

===== ===================== ===========================================================
Bit   Name                  Set when
===== ===================== ===========================================================
0     frame_aligned         the frame timer is aligned
1     events_running        the event timer is aligned
2     link_lost             an event had a dead-link flag (also during a start-up:
                            links not yet aligned, idle frames before the first
                            event)
3     frame_missed          an idle frame went out in place of an event frame
                            (also during a start-up: links not yet aligned, idle
                            frames before the first event)
4     timing_error          a frame-counter step fell outside its cycle
5     merge_late            the merger had not finished an event at its stream cycle
6     origin_moved          a calibrated link implied another origin
7     result_refused        while the event timer ran, a result arrived for an event
                            that was not open
8     tracks_dropped        an event had more than 8 results
9     merge_overflow        a stub found its list full
10    calibration_clearing  the calibration clear request is pending
11-15 reserved              always zero
===== ===================== ===========================================================
