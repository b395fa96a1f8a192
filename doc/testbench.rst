Testbenches
===========

The lane is verified against the bit-exact model at two levels. The top-level
testbench drives ``lane_top`` at its pins with the input frames of a model case
and compares every output frame and its exit time with the case's expected
files. The worker testbench drives ``fitter`` at its internal ports with
vectors that the model writes, and checks every result and truncation report
to the cycle. Both run in Verilator (``--binary --timing``), and the top-level
testbench also runs in Icarus for the four-state check.

Top-level testbench
-------------------

The testbench (``tb/top/lane_tb.v``) instantiates ``lane_top`` with the
behavioural ECP5 models of ``sim/ecp5``. It reads one case folder of
``tests/cases`` in the format given in the bit-exact model chapter.

Stimulus
~~~~~~~~

================= ==========================================================
Pin               Drive
================= ==========================================================
``bx40``          40 MHz, first rising edge at 12.5 ns
``osc125``        125 MHz, free running, unrelated phase
``rgmii_rxc``     125 MHz, 50 ppm slow against ``osc125``
``board_reset_n`` low for the first 300 ns
``link_in[i]``    input frames at 560 Mb/s, word 0 first, bit 6 first
``rgmii_rx_ctl``  low, ``rgmii_rxd`` zero
``mdio``          pulled up, HyperRAM ``dq`` and ``rwds`` pulled down
================= ==========================================================

Event e of the input file starts at T0 + 450 e ns, with T0 on a rising edge
of ``bx40``. Link i places the first bit of its frame ``word_skew[i]`` words
and ``bit_skew[i]`` bits after that, plus the bits of every ``move`` of the
link from an earlier or the same event. On top of the whole-bit position
every link edge gets a common offset (0 ps), its own fixed offset of up to
0.12 bit (214 ps, i x 5 mod 7 - 3 steps of a third of it) and a slow
sinusoidal drift of 0.08 bit (142 ps) amplitude with a 20 us period, each
link a 24th of a period apart. A ``phase`` line of the case sets the three
amplitudes. The offset and drift are taken once per frame, so the bits inside
a frame are evenly spaced.

The lane leaves reset about 4.3 us after the start, once the PLL models have
locked, takes up to 13 frames to align its links and then surveys their frame
starts. The warm-up of a case does not cover all of this, so 32 more frames
(or the case's ``prewarm``) are sent ahead of event 0 in the warm-up form
(valid bits clear, tags counting down from ``first_tag``). After the last
event of the file the links go on sending frames of the same form until the
end of the run.

A ``reset`` line of the case is applied at its time after the start of its
event. The board reset drives ``board_reset_n``. The domain resets are forced
inside the design through the hooks below and are released through the
design's own reset synchronizers.

A ``bunch_gap`` line holds ``bx40`` low for its length. The clock returns on
the grid of 12.5 ns half periods that it left, as a bunch clock does. The
lane's own bunch monitor, PLL models and reset sequence then take link80 and
fit72 down and bring them back, so no hook is used. An ``unplug`` line holds
the link's pin low for whole frame periods, starting at the link's own frame
start. The input links keep sending through a bunch-clock gap.

A ``move`` line changes the latency of its links after calibration. A real
link changes its latency only while the lane cannot see it, so every moved
link must be unplugged up to the event before the move, or the start of the
moved event must fall inside a bunch-clock gap, and the testbench refuses the
case otherwise. A link moved earlier loses the overlapping bits of the frame
before the move, and one moved later holds its line in between.

The divider phase of the case is passed to the CLKDIVF model as
``+clkdivf_phase``, and the testbench fails if the model's start phase does not
match the case.

Output decoding
~~~~~~~~~~~~~~~

Each output pair is decoded by ``tb/top/frame_rx.v``. Every transition closes
the run of the previous level, whose length in bits is the elapsed time over
the 1.786 ns bit time, rounded. An edge more than a quarter bit off that grid
is counted as an error. The decoder locks when the last 252 bits start with
the sync pattern, carry the pair's own number and have a good CRC, and from
then on cuts a frame every 252 bits. A frame without the sync pattern at its
start is counted as a sync loss and the decoder searches again. The time of a
frame is the time of its first bit at the pin.

Checks
~~~~~~

A decoded frame belongs to the event whose exit time is nearest to it. Frames
of warm-up events and of the trailing frames are not compared.

=================== ===========================================================
Check               Rule
=================== ===========================================================
Frame contents      all 252 bits equal the expected frame of the event and
                    pair (``match all``)
Exit time           first bit within 1063 ps of T0 + 450 e ns +
                    ``exit_bx`` x 25 ns - 0.5 bit + the calibrated origin
Fixed latency       exit error constant to 10 ps over the compared frames of
                    a calibration, across its link80 and fit72 resets and
                    bunch-clock gaps, within 10 ps in all 7 divider-phase
                    cases, and within 10 ps for links_late_23 and its
                    stimulus with every link on time
Missing frame       every compared event and pair is seen by the end of the
                    run, which is 2 frames after the last exit
Tag cases           an event frame with a tag of a compared event equals that
                    event's expected frame and leaves at its exit time, an
                    event frame with any other tag is a stale frame, idle
                    frames are accepted, and every compared event must appear
                    on every pair unless it starts less than 6 events before
                    a reset or gap, or within 56 events after the end of a
                    gap or a reset of link80, sys125 or the board, or 32
                    after a fit72 reset (``match tag``)
Settling links      in a ``settle`` range, extra dead flags only as the
                    bit-exact model chapter allows
Bit grid            no output edge off the bit grid and no sync loss, except
                    from one frame before a reset of link80, sys125 or the
                    board or a bunch-clock gap to 56 frames after its end,
                    where the lane may cut a frame as it realigns. A frame
                    with a bad CRC in that time, or one that is on the line
                    when such a break starts, counts as a cut frame and is
                    not compared.
Unknown levels      no X or Z on any output or pulled I/O of ``lane_top`` once
                    ``link_rst``, ``fit_rst`` and ``sys_rst`` are all low
                    (meaningful in Icarus only)
Recovery time       with ``recovery check``, after every release of
                    ``board_reset_n`` (the power-up one included) and every
                    bunch-clock gap, the first event frame on any pair starts
                    within the recovery bounds of the I/O timing chapter,
                    counted from the release or the first ``bx40`` edge
                    after the gap and from the next end of ``link_rst``, and
                    comes before the next break and the end of the run
Settings            the lane's fit window equals ``window`` of the case, and
                    the CLKDIVF model starts in ``divider_phase``
Phase files         with ``phases 5`` the expected file is chosen by
                    ``event_phase`` at the first release that falls within
                    660 +- 225 ns after the start of the first compared event
=================== ===========================================================

The nominal exit is 1119.5 bit times (1999.1 ns) after the leading edge of
the event's first word at the pins as calibrated, and the band of 1063 ps is
half a bit and the centring error of the sweep. The testbench finds that
edge itself. Each time the frame timer aligns (``led[4]``) after the start or
after a board or sys125 reset, which clear the calibration, the origin is the
link with the earliest leading edge among the links that are not unplugged
in that frame period. Its edge is its whole-bit position plus its fine offset
averaged over the 8 frames before the last 4 frames ahead of its receiver's
``aligned``, where the sweep measured it. The log names the origin link and
its edge as ``calibration N``. Moves after the calibration leave the origin
where it was, as do link80 resets and bunch-clock gaps.

The latency must be fixed, so the exit error may not move by more than the
10 ps of edge rounding within a calibration, even across a restart, and
``tb-top`` requires the exit errors of the seven divider-phase cases, which
differ only in the divider's start phase, to lie within 10 ps. For the same
reason links_late_23 must leave at the same exit error as its own stimulus
sent with every link on time (``+on_time``). Each case log with a restart
also gives the exit-time range between restarts, and one with several
calibrations the range of each.

Every case log gives a ``recovery N`` line for the power-up and for each board
reset and bunch-clock gap, with the time from the release or the clock's first
edge to the end of ``link_rst`` and from both to the first event frame. An
event frame here is any decoded frame with its event bit set and a good CRC,
whatever its tag. The testbench holds these times to the bounds
(``LINK_RECOVERY_PS``, ``BUNCH_RECOVERY_PS`` and ``BOARD_RECOVERY_PS``) only in
a case with ``recovery check``. That line is written only for a case in which
every link is plugged for the whole run and sends frames with good CRCs and
the right tags, so that the lane has no reason to lose its first events after
a restart. A case that unplugs, moves or corrupts a link around a restart on
purpose may take longer and is only measured. If link80 was never reset after
a break, the time to the first event frame is counted from the release or the
clock's return alone.

Every mismatch is printed with its event, pair and field (sync, event, tag,
pair, truncated, dead, track_a, track_b, crc, spare or exit). The run ends
with the line ``N passed, N failed``, where each compared frame counts once
and every other error counts as a failure. A missing, short or unparsable case
file, an unknown keyword, a failure or the time-out of ``run_cases.sh``
(600 s) ends the run with a non-zero exit.

Hooks
~~~~~

The testbench reaches into the design only through the names below, collected
in ``tb/top/hooks.vh``.

================================================== ===================================
Name                                               Use
================================================== ===================================
``dut.resets.link_ready``                          forced low to reset link80 alone
``dut.resets.fit_ready``                           forced low to reset fit72 alone
``dut.resets.sys_reset_cell.stage``                forced high to reset sys125 alone
``dut.link_rst``, ``dut.fit_rst``, ``dut.sys_rst`` end of the start-up resets, and
                                                   ``link_rst`` for the recovery times
``dut.fit_clk``                                    clock of the release check
``dut.core.release_pulse``                         release of the first compared event
``dut.core.event_phase``                           choice of the phase file
``dut.core.FIT_WINDOW``                            fit window check
``dut.clocks.link_divider.start_phase``            divider phase check
``dut.core.aligned``                               receiver alignment times, for the
                                                   origin's edge
================================================== ===================================

Plusargs
~~~~~~~~

===================== ========================================================
Plusarg               Meaning
===================== ========================================================
``+case=DIR``         case folder, required
``+clkdivf_phase=N``  start phase of the CLKDIVF model, set from the case
``+prewarm=N``        warm-up frames ahead of event 0, in place of the case's
                      ``prewarm`` or 32
``+events=N``         compare only the first N events of the case
``+spread_ps=N``      largest fixed link offset in ps, in place of the case's
                      or 214
``+drift_ps=N``       drift amplitude in ps, in place of the case's or 142
``+on_time``          send every link with a word skew of 0, keeping the bit
                      skews and the expected files
``+debug``            print every decoded frame, the extra dead flags of
                      settling links and the alignment time of every receiver
===================== ========================================================

Cases
~~~~~

================== ============================================ ================
Case               Contents                                     Review finding
================== ============================================ ================
full_load          back-to-back events with 24 candidates and   4
                   48 stubs each
link_late_8        full load with link 13 eight words late      3
stub_error         stub sections with a bad CRC on five links   8
link_frame_late    link 6 one frame late in events 20 to 41     8
divider_phase_0    the same stream for each of the 7 CLKDIVF    9
to _6              start phases
fit_reset          fit72 reset alone for 500 ns in mid-traffic, 6
                   compared by tag
heavy_1133,        candidates that load the workers to the      1
heavy_2222         cut-off, one with per-phase files
links_late_23      full load with link 0 at its calibrated      13
                   position and the other 23 links 8 words
                   late, every link edge 400 ps after the grid
restart_early_dead early link 0 unplugged, bunch clock lost for 14
                   2 us and restored, link 0 plugged in again
================== ============================================ ================

Links of equal skew but different fine offsets can be resolved a bit apart, so
in links_late_23, whose late links sit exactly at the edge of their window,
every link edge has the same phase, 400 ps after the grid and away from the
point where the receivers' rounding changes. link_late_8 puts link 13 exactly
8 words after the earliest link.

restart_early_dead stops the bunch clock itself rather than forcing the link80
and fit72 resets, because the gap also exercises the bunch monitor, the PLL
restart and the link start sequence, and because the calibration must survive
exactly that loss.

The cases below check the link timing rules of the timing chapter and the
resets of its reset table. Those with a bunch-clock gap or a reset are
compared by tag and load every third event, but none in a ``settle`` range or
in the 56 events after a gap or reset, in which the lane realigns its links,
surveys them and votes on the origin.

============================ ================================================
Case                         Contents
============================ ================================================
early_link_aligns_late       link 23 alone at word 0 and unplugged until
                             about 1.5 us after the lane leaves reset, so
                             that its receiver aligns frames after the
                             others, link 4 3 bits and the others 30 to 39
                             bits later. The exit counts from link 23.
wrong_tag_at_start           link 0 first in every frame and counting 87
                             events ahead until compared event 9, then
                             unplugged for 18 events and right again, no
                             frames ahead of event 0. Link 0 is dead while
                             it counts wrong and the others are used.
wrong_tag_after_loss         link 0 first in every frame and counting 60
                             ahead from the bunch-clock gap on. Link 0 is
                             dead after the restart and the others are used.
restart_link_moved_early     every link at 10 bits, bunch clock lost for
                             2 us, link 17 moved 11 bits earlier in the gap
                             and the other links unplugged while link80
                             leaves reset, so that link 17 realigns first.
                             The exit stays.
restart_link_beyond_window   the same with link 20 moved 71 bits earlier,
                             outside its window. Link 20 is dead.
timer_aligns_on_read_word    the same with link 17 moved 54 bits earlier,
                             inside its window, and a gap of 2 us two events
                             later, with loaded events in output slots 0 and
                             3 and empty ones in slots 1 and 2 when the gap
                             starts, so that after the restart the early
                             reads of ranks 0 to 2 and the read word of
                             the output slots see slots that hold different
                             events. The output slots' check compares every
                             early read whose words the aligned timer
                             counted with the read word, and stops on a hit
                             at a read whose words it did not count.
restart_bad_first_candidates link 0 first in every frame, with its candidate
                             CRC wrong in every compared frame, realigning
                             first after the gap. The lane resumes without
                             link 0, whose receiver finds no frame with both
                             sections good to lock on, so it is flagged
                             dead.
restart_phases_at_bit_edge   every link at 10 bits, with its edge 40 to
                             80 ps before the bit grid and no drift, where
                             the receivers' rounding of the arrival changes,
                             and six gaps of 1.2 to 2.7 us, 64 events apart
restart_links_start_late     every link at word 1 and 2 to 4 bits, ten
                             links moved 12 to 46 bits earlier after two
                             frames unplugged in compared events 6 and 7,
                             then six bunch-clock gaps of 1.2 to 2.7 us,
                             74 events apart. Every link is unplugged from
                             the event of each gap and starts again 9 to
                             11.5 us after the clock returns. The exit
                             stays.
startup_links_start_late     link 4 at bit 0, links 11 and 18 at bits 1
                             and 2 and the others 3 to 13 bits later, edges
                             at -700 ps without drift, every link unplugged
                             through the power-up and six board resets and
                             starting 9 to 11.5 us after each release. The
                             exit counts from link 4.
widest_spread                every link unplugged for two frames after
                             compared event 7, then link 23 moved 54 bits
                             earlier and the others 53 later, full load
window_edge_borrow           link 12 one bit ahead of link 5 and the others
                             one bit after it, link 12 unplugged until input
                             event 10 and so calibrated alone at -1 bit,
                             then every link unplugged for two frames and
                             moved 53 bits later, full load. Link 12 is used.
recovery_time                every link at word 1 and 2 to 4 bits, a board
                             reset of 500 ns in compared event 12 and
                             bunch-clock gaps of 20 ns and 4 us in compared
                             events 84 and 156, with ``recovery check``.
                             The gap of 20 ns drops one bunch-clock edge, so
                             the bunch PLL model loses lock while the bunch
                             monitor still sees the clock.
link_reset_loaded            link80 reset alone for 500 ns in compared event
                             12
sys_reset_loaded,            sys125 or board reset for 500 ns in compared
board_reset_loaded           event 12, with link 0 two words ahead and
                             unplugged from two events before the reset to
                             the end, so that the new calibration takes its
                             origin from the other links
============================ ================================================

In restart_links_start_late and startup_links_start_late the links start
sending after link80 cycle 599 of the survey, so the frame timer must wait for
links that record well after the first. At the phase of
startup_links_start_late links 4, 11 and 18 align a frame or two after the
others at every start-up, so the first records come from links at least 3 bits
after link 4. The links start at most 11.5 us after each break, so that the lane
resumes within the 56 events that the tag cases allow.

restart_phases_at_bit_edge makes the exit move by one bit at some restarts
when the origin is taken again from one link's rounding. It cannot show an
exit two bits off, because in this testbench the origin's rounding at
calibration always falls on the early side at these phases. A sys125 reset acts
as the board reset (timing chapter, Resets), so the two reset cases expect the
same.

Case lines for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the keywords of the bit-exact model chapter, ``case.cfg`` may hold
these lines, which only the testbench reads. ``mkcases`` writes them and
gives the model the moved offsets.

============ ==================================================================
Keyword      Values
============ ==================================================================
``move``     links, event, bits: the links (6 hex digits) send their frames
             ``bits`` bits later (negative is earlier) from input event
             ``event`` on, -112 to 112. The line may appear several times.
``phase``    offset, spread and drift in ps: the common edge offset (-900 to
             900), the largest fixed offset of a link and the drift amplitude
``prewarm``  warm-up frames sent ahead of event 0, 0 to 64
``recovery`` ``check``, to hold every restart of the case to the recovery
             bounds (see Checks)
============ ==================================================================

Frame timer testbench
---------------------

The frame timer testbench (``tb/core/tb_frame_timer.v``) drives
``event_builder`` from 24 receiver models. Each model has its own arrival in
bits, alignment cycle, ``slip_wrap``, centre tap, tag error and candidate CRC
faults. ``make core-tb`` runs cases 0 to 25 with seed 1. Cases 0 to 18 cover
calibration and restarts with links alike, spread over 8 words, moved inside and
outside their windows, with wrong event numbers, failing sections, false locks,
roundings across tap 36 and the middle band, and links that align late or never.
Cases 19 to 25 probe the end of the survey. The testbench models the survey from
the sections that it drives. The survey ends in the cycle in which every link
has recorded, or 720 cycles after its first record, and a record in that cycle
counts. A second survey takes the records after the decision, 57 cycles after
the first survey ends.

================ ==============================================================
Check            Rule
================ ==============================================================
Origin           the bit position of word 0 equals the origin of the case, 10 to
                 40 frames after the timer aligns
Event number     the tag of every good section equals the frame index plus
                 ``tag_offset``
Dead flags       no flag on a good link after the first two dead-table writes
Alignment        first aligned cycle in word 6 of frame 3 and 59 to 94 cycles
                 after the modelled last survey cycle, frame 4 from the next
                 word 0
Recovery         word 0 of frame 4 at most 723 cycles after ``link_rst`` when
                 every link has recorded by cycle 599
================ ==============================================================

==== =========================================================================
Case Contents
==== =========================================================================
19   link 2 records first and then fails its candidate CRC, so it opens the
     survey but has no vote. Link 14 never passes its CRC, so the survey ends
     on its time limit. Link 9, 10 bits before the others, has its first good
     section exactly 720 cycles after the first record and sets the origin.
20   the same with link 2 one word earlier, so link 9 comes 721 cycles after
     the first record and is missed. The others set the origin, and link 9 is
     calibrated 10 bits early.
21   at a restart only link 23 records, because it was dead at start-up and is
     not calibrated. The survey ends 720 cycles later without a calibrated
     record, so the timer surveys again. Link 0 has its first good section 100
     to 135 cycles after the decision and sets the origin, and link 23 is
     calibrated after it.
22   start-up with every link aligning after cycle 744. The link at the lowest
     offset records last, 616 to 651 cycles after the first record, and the
     other links sit 1 to 13 bits later. It sets the origin.
23   restart after a calibration in which the links lay within 2 bits. 8 to 11
     links moved 7 to 49 bits earlier, inside their windows, align in their
     first frame after 145 to 200 cycles from a common start in cycle 600 to
     639 and record first. The others align in their first frame after 260 to
     699 cycles. The calibrated origin stays.
24   as case 21, with links 13 to 22 also sending and link 0 moved 11 bits
     earlier. Link 0 has its first good section 400 to 435 cycles after the
     decision, and the others 650 to 725 cycles after it. All of them record
     in the second survey, and the calibrated origin stays.
25   at a restart link 9, moved 14 bits earlier, aligns in cycle 576 and
     records last, in cycle 599. The origin lies 2 words after it, so word 0
     of frame 4 comes 722 cycles after ``link_rst``.
==== =========================================================================

Worker testbench
----------------

The worker testbench (``tb/worker/fitter_tb.v``) drives ``fitter`` with its
stub-store write bus in link80 and the release, cut-off and merged-candidate
stream in fit72. The vectors come from ``model/tools/worker_vectors.cpp``,
which builds merged candidates from generated events, runs the model's
scheduler and fixed-point updater on them, and writes one file per scenario.

The stubs of an event are written in one link80 cycle, 24 fit72 cycles before
its release unless ``+store_lead`` says otherwise. Event n is released at R(n) and cut off at R(n) + F, with R and
F those of the model. Candidate stream entries are driven in the cycles the
model's dispatch gives.

============ ==================================================================
Check        Rule
============ ==================================================================
Result       each result of the model appears once on its worker's port with
             its slot, candidate number, chi-square and track word, in cycle
             r to r + 3 for a candidate that finishes in cycle r
Extra result any result that the model does not give is an error
Truncation   in exactly cycle C(n) + 4 every worker presents
             ``trunc_valid`` with the event's slot and the model's count, and
             in no other cycle
============ ==================================================================

============ =================================================================
Scenario     Contents
============ =================================================================
single       one candidate with one hypothesis in each of 4 walk layers
branching    (2,2,2,2) reaching the cap of 16 updates, then (4,4), (3,3,3)
             and a candidate with 5 walk layers
ties         ten (1,1,1,1) candidates, then an event of candidates with one or
             two updates, so the dispatcher breaks ties on equal pending
             counts
busy         ten (2,2,2,2) candidates, all five workers busy
overlap      four events of eight (2,2,1,1) candidates, fitted while the next
             event is released
cutoff       three events of twelve (2,2,2,2) candidates, truncated at the
             cut-off
merged       eight generated events through the model's merger, run twice,
             the second time with the stubs written only 5 fit72 cycles
             before release (``+store_lead=5``), just above the 4 cycles that
             the store crossing needs
stub_error   four generated events in which the links of the first walk
             stubs of one to four candidates lost both stubs, as after a
             failed stub section
============ =================================================================

The updater testbench (``tb/worker/updater_tb.v``) drives ``kf_updater`` alone
with one state and prepared stub per cycle (400 updates along generated
candidates, each followed by a stray stub) and compares every field of the
returned state. The state mux of loop cycle 0 lies in the worker, so the
updater alone returns its state exactly 11 cycles after its inputs.

Make targets
------------

============= ===================================================== =========
Target        Run                                                   Time
============= ===================================================== =========
``tb-lint``   ``verilator --lint-only -Wall`` of the testbench code 10 s
``tb-top``    every case of ``tests/cases`` in Verilator            180 s
``tb-worker`` every scenario and the updater vectors in Verilator   30 s
``tb-icarus`` the first 4 compared events of divider_phase_3 in     30 s
              Icarus, four-state
============= ===================================================== =========

``tb-lint``, ``tb-top`` and ``tb-worker`` are part of ``make test``, ``tb-icarus`` of
``make release``. Each build is cached under ``build/verif`` by the content of
its sources. Before the real runs, ``tb-top`` runs the planted copies below,
whose expected files do not know of the fault, and each must fail as given.
After the cases it runs links_late_23 again with ``+on_time`` and compares the
two exit-time lines.

================== ================================================ ==========================
Copy of            Planted fault                                    Failure
================== ================================================ ==========================
divider_phase_0    a track bit inverted in one expected frame       track_a, event 3, pair 1
divider_phase_0    ``exit_bx`` raised to 81                         exit, event 0
divider_phase_0    the counter file deleted                         case not run
restart_early_dead link 0 unplugged again in input events 126, 127  dead, event 87
restart_early_dead link 0 moved 63 bits earlier, outside its        dead, event 96
                   window, when it is plugged in again
divider_phase_0    a ``move`` of link 0 while it sends              case refused
divider_phase_0    a ``phase`` line out of range                    case refused
recovery_time      every link unplugged from input event 172 to     recovery time, restart 3
                   199, across the 4 us gap
restart_early_dead a track bit inverted, under its listed name      track_a, event 100, pair 1
divider_phase_0    ``exit_bx`` 81, under the listed name of          miss on exit alone
                   restart_early_dead
================== ================================================ ==========================

``tb-worker`` runs vectors with a wrong chi-square, a wrong truncation count and
a wrong updater state. Each target fails unless every planted fault is reported.
``tb-lint`` fails on any warning in the testbench code and leaves warnings
inside the design to the design's own lint targets.

Each case log ends with the range of exit-time errors over its compared frames
and the summary line, and ``run_cases.sh`` prints the first mismatches of a
failing case.

Each entry of ``tests/known_misses.txt`` names the checks of its case that may
fail. The only such check is ``exit``: the lines ``event N pair P field exit``
and the summary's exit-time error. A listed case is a miss only when at least
one of those lines occurs, every failure line of its log is one of them and the
summary counts exactly as many failures. Any other failure, a time-out, a crash
and a listed case that passes are failures. late_vs_on_time is a miss only when
links_late_23 passes both late and on time and only the two exit times differ.
``tb-top`` checks this on copies of restart_early_dead under its listed name,
one with a wrong track bit and one with a dead link after its rejoin, which
must fail, and one of divider_phase_0 with ``exit_bx`` 81, which must be a miss.

Coverage and netlist runs
-------------------------

Two more runs of the top-level testbench are part of ``make release`` and not
of ``make test``. ``tb-coverage`` repeats the cases that ``tb-top`` runs in
CI, so it finds no fault that CI misses, and ``tb-netlist`` takes about 6 min
after synthesis.

=============== ============================================= ================
Target          Run                                           Time
=============== ============================================= ================
``tb-coverage`` every case of ``tests/cases`` with line       1 min build,
                coverage, fails below 90% of the RTL lines    100 s run
``tb-netlist``  divider_phase_0 on the netlist of ``synth``   5 min build,
                                                              20 s run
=============== ============================================= ================

``tb-coverage`` builds the testbench with ``--coverage-line``, merges the
results of the cases with ``verilator_coverage`` and counts the lines of
``rtl/`` only. A line is one that Verilator gives a coverage point, which is
every statement line of a procedural block, function or task, including each
branch of an ``if`` or ``case``. A source line counts once, however many
instances or generate iterations share it, and is hit if any of them reaches
it. Continuous assignments, declarations and instantiations carry no point,
so the four files of ``rtl/top`` that hold only structure (``clocks.v``,
``host_pins.v``, ``spy_pins.v``, ``lane_top.v``) count no lines. A
``default`` branch that no input can reach and a function evaluated only at
elaboration count as lines not hit. The report gives each folder, the total
and the least-covered files with the lines they miss, and
``build/coverage/runs/annotated`` holds the annotated sources.

The testbench is built with its own C++ main (``tb/top/coverage_main.cpp``),
because the main of ``--binary`` exits on ``$fatal`` before it writes the
coverage. Every case must pass, or fail only as ``tests/known_misses.txt``
allows, and must write its coverage. Otherwise the target fails, although it
still prints the figure. Before the real report, the report script
(``tb/top/line_coverage.py``) must fail on a threshold above the figure, on an
unparsable line, on data without ``crc8.v`` and on a missing file.

``tb-netlist`` simulates the netlist of ``synth`` in place of the RTL.
``syn/sim_netlist.py`` writes it as Verilog and checks that every cell type
has exactly one model. The logic cells (LUT4, PFUMX, L6MUX21, CCU2C,
TRELLIS_FF, TRELLIS_DPR16X4) use the yosys models in the ``lattice`` folder of
``yosys-config --datdir``, read in place. The clock and I/O primitives and
MULT18X18D use ``sim/ecp5`` as the RTL runs do. Yosys has no model of DP16KD,
and its TRELLIS_IO model is a tristate form that Verilator rejects, so these
two use ``tb/top/dp16kd.v`` and ``tb/top/trellis_io.v``, and the yosys
TRELLIS_IO is left out of the model file written to the build folder. The
DP16KD model
covers only the modes that yosys maps to (18-bit true dual port, and 36-bit
pseudo dual port with a 36 or 18-bit read, all without output registers) and
stops the simulation on any other setting.

Synthesis flattens the design outside its large units, so a hook such as
``dut.resets.link_ready`` becomes a net named ``resets.link_ready`` in
``lane_top``. ``sim_netlist.py`` renames every hooked net or cell to a plain
identifier (``resets_link_ready``) and writes the hook macros to match.
Note the hooks that differ from the RTL:

* ``event_phase`` drives nothing in the fitter and is removed by synthesis.
  Its hook reads 7, which fails the phase check, so the case must have one
  phase file.
* ``FIT_WINDOW`` is a parameter, and is taken from ``lane_core.v``, which
  ``lane_top`` does not override.
* Bit 2 of the sys125 reset stages is the net ``sys_rst`` itself, so forcing
  the stages resets sys125 one clock later than in the RTL.

The smoke case forces no reset. The C++ of the netlist is compiled without
optimization, because it takes 21 min at the default level against 1 min,
and the run grows only from 7 s to 20 s. Before the smoke case the target must
refuse a netlist without the DP16KD model and must fail two copies of the case,
one with a track bit inverted in one expected frame (track_a, event 3,
pair 1) and one with ``exit_bx`` raised to 81 (exit, event 0).

Not checked yet
---------------

* The counters of ``counters.txt`` are read and checked for form, but not
  compared with the lane, because the register port that exposes them is not
  built.
* A host access in the first cycle after a reset ends is not made, for the
  same reason.
* The model keeps one calibration for the whole case, so a case that clears
  the calibration with a board or sys125 reset must leave every link inside
  its window whichever origin the new calibration takes. The two reset cases
  do.
* The rejoin of an unplugged link is not held for 16 events, because losing
  lock does not mark a link. The settle range bounds the rejoin at 32 events.
* The HyperRAM and Ethernet pins are checked for unknown levels only.
* The recovery time is measured after board resets and bunch-clock gaps only,
  not after a reset of sys125 or link80 alone, and is held to its bounds in
  recovery_time only.
