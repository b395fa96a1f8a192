Bit-exact model
===============

The model is a C++ library that predicts every output frame of the lane, and
every counter that depends on event data, from the input frames alone. It
implements the bit layouts of the data formats chapter and the rules of the
merge, dispatch and fit schedule chapter, and the RTL must match it event for
event. The testbench compares the RTL with cases that the model writes into
``tests/cases``.

Organization
------------

The library is built from ``model/src`` into ``build/model/liblane.a``. Every
part sits in namespace ``lane``.

=================== ==========================================================
Part                Contents
=================== ==========================================================
``formats``         stub, candidate, merged candidate and mc_data packing,
                    saturation, hex text
``crc``             CRC-8 of the frame sections
``frames``          input frame encode and decode with the section checks,
                    output frame encode and decode, link usage rules
``merge``           duplicate test, kept candidates and their stub lists,
                    walk layers and update count U
``sched``           event timer, dispatcher, worker issue stages, queues,
                    budget, returns and cut-off, cycle by cycle in fit72
``rank``            chi-square ranking of the finished candidates
``lane``            the whole lane: link rules, merge, schedule, fit, ranking
                    and output frames for a sequence of events
``updater``         fixed-point state update (``lane::fx``)
``dfit``            double-precision fit of the same algorithm
``generator``       track and event generator (``lane::gen``)
=================== ==========================================================

For each event the lane model applies the link rules to the 24 input frames,
merges the present candidates, and hands the kept candidates with U > 0 to the
scheduler at the event's release. The scheduler does not look at stub or state
values. It returns, for each candidate, the tree of returned updates with
their return cycles, the final states and whether the candidate finished
before the cut-off. The lane model then computes the states of that tree
through ``fx::seed`` and ``fx::update``, picks the best final state, ranks the
finished candidates and builds the 4 output frames.

Because the schedule depends only on the hypothesis counts, the truncation
study runs the scheduler without the updater.

Link usage
----------

Each link is judged once per event, in this order:

#. A link that was marked dead in one of the 16 previous events is not used
   and is flagged dead.
#. A link that is not aligned at the frame start is not used and is flagged
   dead. It is not marked, so no hold follows. A frame without the sync
   pattern does not count as unaligned, because the receiver tolerates one
   missing pattern and hands the frame over to be judged by its CRCs.
#. A link whose arrival position lies more than 56 bits (8 words) from its
   calibrated offset or from the origin, on either side, is marked dead. A
   position exactly 56 bits away is used. A link without calibration is judged
   against the origin alone. The timing chapter defines the arrival position
   and gives the window's edges.
#. A link whose candidate or stub section passes its CRC while carrying a tag
   other than the expected event number is marked dead. A tag read from a
   section that failed its CRC is not compared.
#. Otherwise each section is judged alone. The candidate is present as the
   merge, dispatch and fit schedule chapter defines it. A failed stub section
   clears both stub valid bits of that link.

A marked link is not used and is flagged dead in the event where it is marked
and in the 16 events that follow. The dead flags of the output frames are these
flags. CRC errors are counted only on links that are not dead in the event.

The expected event number is taken in the first event that has a candidate
section with a good CRC on an aligned link. It is the tag that the most of
those sections carry, and a tie goes to the tag of the lowest link among the
tied ones. It is incremented once per event after that. Events before it
produce idle frames. The frame timer takes the same vote over the links of its
survey, each with the last candidate section it delivered, so the two agree
while every link's tag error is constant.

Schedule details
----------------

The following points are not spelled out in the merge, dispatch and fit
schedule chapter. The model implements them as stated here.

================================ ==============================================
Point                            Model
================================ ==============================================
Order within a cycle             the dispatcher chooses on the pending counts
                                 at the start of the cycle, then the cut-off is
                                 applied, then returns are handled (jobs made
                                 now are selectable now), then the dispatched
                                 candidate is queued, then each idle issue
                                 stage selects and issues
Cut-off and pending counts       the unissued updates of the truncated
                                 candidates leave P(w) at the end of cycle
                                 C(n), so a dispatch in cycle C(n) still sees
                                 them
Issue stage at the cut-off       a job of event n being issued in cycle C(n)
                                 is dropped before it issues, and the stage
                                 may select another event's job in that cycle
Oldest event first               the events in a worker are tried oldest first,
                                 and an event is skipped when neither its
                                 return queue head nor the seed FIFO head
                                 (if it belongs to the event) is selectable
Invalid stubs                    an update whose stub is not valid (stub valid
                                 bit clear or stub section failed) is issued
                                 and returns as scheduled, but carries the
                                 parent state unchanged, so it fits no stub
Depth for the stop rule          d counts walk layers passed, so the schedule
                                 never depends on stub validity
Most fitted stubs                taken from ``fx::depth`` of the final state
Merge overflow                   counted in every layer, seed layers included
Stub number 48 to 62             treated as 63 in the merge and never fitted
================================ ==============================================

Test cases
----------

Each case is a folder ``tests/cases/<name>/``. Every file in it is generated
by ``make cases`` (program ``model/tools/mkcases.cpp``) and says so in its first
line.

===================== =========================================================
File                  Contents
===================== =========================================================
``case.cfg``          stimulus settings that are not frame contents
``input.hex``         input frames, one line per event and input link
``expected.hex``      expected output frames, one line per compared event and
                      output pair
``counters.txt``      expected counters, one line per compared event
===================== =========================================================

When the expected output depends on the event timer phase, ``expected.hex``
and ``counters.txt`` are replaced by ``expected_phase<p>.hex`` and
``counters_phase<p>.txt`` for p = 0 to 4 (see Event timer phase).

Frame files
~~~~~~~~~~~

``input.hex`` and ``expected.hex`` can be read with ``$readmemh`` into a
memory of 252-bit words. The first line is a ``//`` comment. Every other line
holds 63 hex digits, the frame F[251:0] with F[251] as the most significant
bit, so the first digit carries the sync bits 251 to 248.

The line of input frame (event e, link i) is line e x 24 + i, counting data
lines from 0. The file holds the warm-up events and then the compared events,
so e runs from 0 to ``warmup`` + ``events`` - 1. A line is exactly the frame
sent on the wire in that link's frame period e, after any injected error. A
link that is one frame late therefore carries the frame of event e - 1 in
period e, with its tag, and the testbench needs no special handling for it.

The line of output frame (compared event c, pair p) is line c x 4 + p. Compared
event c is input event ``warmup`` + c. The frames carry their sync, pair
number and CRC, so the testbench compares all 252 bits.

Warm-up events carry frames whose three valid bits are clear. They give the
lane time to align its links and timers and load no worker. The testbench does
not compare their output frames. It may send more warm-up frames of the same
form before event 0 if the lane needs them (the tag of event e is
``first_tag`` + e modulo 256, and earlier events count down from it).

Timing
~~~~~~

Event e of the input file starts at the pins at time T0 + 450 e ns, where T0 is
chosen by the testbench. Link i sends word 0 of its frame for event e
``word_skew[i]`` words and ``bit_skew[i]`` bits after that time (words of
12.5 ns, bits of 12.5/7 ns). The skews hold for the whole case unless a
``move`` line of the testbench chapter changes them, and at least one link has
zero word skew. The lane calibrates its link offsets on these skews during the
warm-up. The model takes each link's position, 7 x ``word_skew`` +
``bit_skew`` bits, less that of the link that sets the origin, as its
calibrated offset and, with the moves added, as its arrival in every event.

The first bit of the output frame of event e must appear at the pins 1119.5
bit times (1999.1 ns) after the leading edge of the event's first word as
calibrated, within half a bit and the centring error of the sweep (±1063 ps),
on every output pair and for every divider phase. The bit times of the output
are those of the frame timer, independent of the input bit skews.

Configuration file
~~~~~~~~~~~~~~~~~~

``case.cfg`` holds one setting per line, a keyword followed by values
separated by spaces. A ``#`` starts a comment. Keywords that the testbench
does not know must stop the case with an error.

================= ============================================================
Keyword           Values
================= ============================================================
``name``          case name, same as the folder
``events``        number of compared events
``warmup``        number of warm-up events at the start of ``input.hex``
``first_tag``     tag of input event 0
``word_skew``     24 integers 0 to 8, the word skew of links 0 to 23
``bit_skew``      24 integers 0 to 6, the bit skew of links 0 to 23
``divider_phase`` 0 to 6, the edge-clock cycle in which the testbench's
                  CLKDIVF model starts dividing after each restart
``match``         ``all`` or ``tag`` (see Comparison)
``phases``        1 when ``expected.hex`` is valid for every event timer phase,
                  5 when per-phase files are given
``exit_bx``       80, the exit time in bunch crossings
``loop``          loop length L used for the expected files (cycles)
``window``        fit window F used for the expected files (cycles)
``reset``         domain, event, delay, length: assert the reset of the domain
                  (``link``, ``fit``, ``sys`` or ``board``) at ``delay`` ns
                  after the start of input event ``event``, for ``length`` ns.
                  The line may appear several times.
``error``         event, link, section, bit: a bit of the frame was inverted
                  when the case was made (section ``cand`` or ``stub``, bit
                  index in F). This line is for the reader only, since the
                  error is already in ``input.hex``.
``late``          link, first event, last event: the link sends the previous
                  event's frame in these periods. For the reader only.
``unplug``        links, first event, last event: the links (6 hex digits, bit
                  i for link i) are unplugged in these frame periods and their
                  pairs stay low. A first event below 0 reaches into the
                  frames sent ahead of event 0. The line may appear several
                  times.
``bunch_gap``     event, delay, length: the bunch clock stops low at
                  ``delay`` ns after the start of input event ``event`` and
                  runs again ``length`` ns later on its old phase. The lane
                  loses both bunch-clock domains and realigns. Only with
                  ``match tag``.
``settle``        first event, last event: compared input events in which a
                  link may still be aligning after a plug-in or a bunch-clock
                  gap (see Comparison)
================= ============================================================

In ``input.hex`` the frames of an unplugged link are all zero. The model
takes such a link as aligned in the first unplugged period, where only the
CRCs fail, and as unaligned from the second period to the last. It takes the
link as aligned again from the period after the last, although the receiver
needs up to two alignments (about 31 frames) to lock. ``mkcases`` therefore
writes a ``settle`` line for the 32 events after every unplugged range and
every bunch-clock gap, clipped to the compared events, and loads no event in
that range.

Counter file
~~~~~~~~~~~~

``counters.txt`` has a ``#`` comment line, a ``#`` line naming the columns,
and then one line per compared event with these columns. The three link masks
are 6 hex digits with bit i for link i, and the other columns are decimal.

================ ==============================================================
Column           Contents
================ ==============================================================
``event``        compared event number c
``tag``          event tag
``dead``         links flagged dead
``cand_err``     links whose candidate section failed its CRC
``stub_err``     links whose stub section failed its CRC
``present``      present candidates
``kept``         kept candidates after the merge
``overflow``     stubs dropped by the merge for a full list
``dispatched``   candidates with U > 0
``updates``      updates issued before the cut-off
``truncated``    candidates truncated at the cut-off
``ranked_out``   finished candidates beyond the best 8
================ ==============================================================

A last line starting with ``total`` gives the number of set bits of the three
masks and the sums of the other columns, over all compared events. The
testbench compares the counters that the lane exposes, as differences between
their values before and after the compared events.

Event timer phase
~~~~~~~~~~~~~~~~~

The release spacing R(n + 1) - R(n) follows a pattern of 5 events, so the
expected output can depend on n mod 5 of the first compared event, which is
``event_phase`` at its release. ``mkcases`` computes the output for all 5
phases. If all are equal it writes one file and sets ``phases 1``. Otherwise
it writes ``expected_phase<p>.hex`` for the first compared event released
with ``event_phase`` = p, and the testbench reads ``event_phase`` at that
release to choose the file.

Comparison
~~~~~~~~~~

With ``match all``, output frame c of every pair must appear at its exit time
for every compared event, and the counters must match.

With ``match tag``, used by the reset and restart cases, every output frame
whose event bit is set must equal the expected frame of the compared event with
the same tag, frames with a tag outside the compared events are errors, and
idle frames are accepted. Every compared event must appear, except one that
starts less than 6 events before a reset or bunch-clock gap (its output is
still in flight) or within 56 events after its end, in which the lane
realigns its links, surveys them and votes on the origin. Counters are not compared. The expected files of
these cases are valid for every phase and for any restart of the event timer,
because ``mkcases`` only loads every third event in them, and a loaded event
is cut off before the next one is released.

In a compared event of a ``settle`` range, a frame may carry dead flags beyond
the expected ones for links that are still aligning, and every other bit must
match the expected frame with those flags added and its CRC recomputed. Once a
link shows no extra dead flag in a frame of the range, it may not show one
again in that range. Because the events of the range carry no candidates or
stubs, the tracks and the truncation count do not depend on which links are
aligned.

Case list
~~~~~~~~~

================== ======== =======================================================
Case               Compared Stimulus
================== ======== =======================================================
full_load          32       back-to-back events from the generator (48 stubs, 24
                            candidates each)
link_late_8        24       as full_load, link 13 with a word skew of 8
stub_error         24       as full_load, with single-bit errors in 5 stub
                            sections
link_frame_late    44       as full_load, link 6 one frame late in compared events
                            4 to 25, then on time again (dead in 4 to 37)
divider_phase_0    16       moderate word skews, the same stimulus for divider
to _6                       phases 0 to 6
fit_reset          60       a generated event every third event, fit72 reset
                            100 ns into compared event 12 for 500 ns
heavy_1133         16       back to back, six kept candidates with walk counts
                            (1,1,3,3), two of them on worker 0
heavy_2222         20       back to back, eight kept candidates with walk counts
                            (2,2,2,2)
links_late_23      32       the events of full_load, link 0 at word 0 and links
                            1 to 23 at word 8, every bit skew 0
restart_early_dead 132      a generated event every third event, link 0 six
                            words ahead of the others, unplugged in compared
                            events 12 to 63, bunch clock stopped for 2 us in
                            compared event 24
================== ======== =======================================================

The cases that check the link timing rules and the resets (early_link_aligns_late
to board_reset_loaded) are listed in the testbench chapter.

Every case has L = 12 and F = 67. The cases have 16 warm-up events, except
restart_early_dead and window_edge_borrow with 40 and wrong_tag_at_start with
56, and, except links_late_23, random bit skews. links_late_23
gives the same expected frames as full_load.

restart_early_dead has 40 warm-up events. Links 1 to 23 are unplugged up to
warm-up event 7, so that link 0 is the only aligned link when the lane first
surveys its links and becomes the origin, and the other links are calibrated
one by one at 6 words as they align. Its compared events fall into these
ranges.

=============== ==============================================================
Compared events Conditions
=============== ==============================================================
0 to 11         every link plugged, calibrated from the start-up
12              link 0 sends no frame and is judged by its failed CRCs
13 to 23        link 0 unaligned and flagged dead, not held
24 to 55        bunch clock lost in event 24, so the events in flight and
                those up to 32 events after the gap may be missing. The range
                is a ``settle`` range with no loaded event.
56 to 63        the lane runs on links 1 to 23 alone
64 to 95        link 0 plugged in again, ``settle`` range
96 to 131       link 0 used again
=============== ==============================================================

Regenerating the cases
----------------------

``make cases`` builds the model and rewrites ``tests/cases`` from
``model/tools/mkcases.cpp``. It must be run, and the result committed, after
any change to the model that changes an output bit, including changes to the
updater or the generator. ``make cases-check`` regenerates the cases into
``build/model/cases`` and fails on any difference from ``tests/cases``.

When the RTL and a case disagree, ``build/model/bin/mkcases --trace <case>
--phase <p>`` prints, for every compared event, the release cycle, phase and
slot, the mc_data word of every kept candidate, each candidate's worker,
dispatch cycle, return cycles and finish or truncation, and the ranked tracks.

================== ================================================ ==========
Target             Action                                           Time
================== ================================================ ==========
``model-tests``    builds the model and runs every unit test        15 s
                   binary, failing on a failed or missing test
``cases-check``    regenerates the cases and compares them          2 s
``cases``          rewrites ``tests/cases``
``truncation``     truncation study on 100,000 generated events,    35 s
                   L = 12 and 14, F of the RTL (release)
================== ================================================ ==========

The library is compiled with ``-Imodel/src``. Because that path also holds
``sched.h``, the model's header passes the C library header of the same name on
with ``#include_next``, so system headers that include ``<sched.h>`` still
work.

Truncation study
----------------

``model/studies/truncation.cpp`` generates full-load events (48 stubs and 24
candidates each), merges them and runs them back to back through the scheduler
at L = 12 and L = 14 with F = 84. The bar is fewer than 1 truncated event in
1000 at both loop lengths. The program also runs the heavy shapes of the
heavy cases over all 5 starting phases and a synthetic mix of 8 candidates
with 1 to 3 stubs in each of 4 walk layers. It prints the commit and whether
the tree was clean, and exits with an error when the bar is not met.
