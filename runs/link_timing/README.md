# Link timing: origin, event number, window, receiver lock and merger reads

The lane's link timing was checked against new top-level cases, receiver cases
and unit testbenches, first on the design of commit 0c40d37 and then on the
mended design of e14705d. Every case below was written from the timing, links
and model chapters and run on both.

## Causes and mends

The start-up survey took one frame period of frame starts, so a link that
aligned a frame later than the others was left out, and the exit counted from a
later link. The frame timer now records each link's first good candidate
section for 8 frame periods, which covers every link aligning within 613
cycles of the reset, and takes the earliest as the origin.

After a link80 reset the timer took the first calibrated link to present a
frame start, whatever its latency or CRCs did. It now surveys again and
votes. Each calibrated record implies an origin, its position less its
calibrated offset, corrected by one bit when the link's centre tap lies in the
middle band (24 to 55) and crossed tap 36 since calibration, because the
rounding flips there while the sampling edge does not. The largest class of
implied origins within one bit wins, ties going to the most records at exactly
the candidate's origin, so every link that did not move implies exactly the
calibrated origin. A first form of the vote preferred the origin link's own
implied origin instead of correcting the roundings; with it
restart_early_dead, whose origin link is unplugged across the restart, exited
at +2758 ps after the restart against +972 ps before, and a moved origin link
would have moved the exit.

The expected event number came from the first good candidate section, in link
order. It is now the tag less frame index shared by the most survey records.

The window check compared words only, so a link calibrated with a bit borrow
lost a word on its late side. The judges now check the window in bits, within
56 bits of the calibrated offset and of the origin, both edges included.

A receiver took a frame phase in the sweep from any pattern 35 to 37 cycles
after the last, and a lock from any 7F 00 at a word boundary seen twice. The
sweep now accepts a pattern only within a bit of one frame after the last,
a lock needs a frame whose candidate and stub CRCs both pass, a failed place
is skipped when the seek goes on, and two frames running without the sync or
with both sections bad drop the lock.

The merger read a pair's parameters from the receivers' registers in its Add
stage, up to 676.4 ns after word 0, while the early link's next frame can
rewrite its register from 637.5 ns. The read now happens at Select, by
620.8 ns.

## Before and after

Top-level cases (`make tb-top`), commit 0c40d37 and e14705d:

| Case | 0c40d37 | e14705d |
|---|---|---|
| early_link_aligns_late | exit +6114 ps (counted from link 4) | pass, exit -1028 ps |
| wrong_tag_at_start | tag wrong, 23 links dead | pass, link 0 dead while wrong |
| wrong_tag_after_loss | 184 stale tags, good links dead | pass, link 0 dead after the restart |
| restart_link_moved_early | exit -18428 ps after the restart | pass, exit -579 ps throughout |
| restart_link_beyond_window | exit -125558 ps, good links dead | pass, link 20 dead, exit -558 ps throughout |
| restart_bad_first_candidates | no frame after the restart (time-out) | pass, link 0 dead after the restart |
| restart_phases_at_bit_edge | exit moves by one bit (973 against -813 ps) | pass, exit -813 ps at all six restarts |
| widest_spread | merger check: candidate 23 streamed with another's parameters | pass |
| window_edge_borrow | link 12 dead from event 42 | pass, link 12 used |
| link_reset_loaded | pass | pass |
| sys_reset_loaded, board_reset_loaded | first exit +17043 and +25972 ps | pass, -814 to -670 and -814 to -811 ps |
| fit_reset, heavy_1133, heavy_2222, link_frame_late | exit +4540, +1158, +1080, +1148 ps (early link missed) | pass, -817, -628, -706, -638 ps |

Receiver cases (`make links-tb`, Icarus seed 1):

| Case | 0c40d37 | e14705d |
|---|---|---|
| stub_copy | 10 of 13 locks on word 24 of the payload | every lock on word 0 |
| crc_copy | 8 of 13 locks on word 22 of the payload | every lock on word 0 |
| sweep_copy | no lock after 579 cycles in every round, 699 cycles at most | every lock within 16 frames |

The judges' window was checked in every origin bit, bit slip, slip_wrap,
calibrated offset from -57 (none) to 56 bits and frame timer word (229,824
checks, `tb_judge_window` in `make core-tb`); the word-only judges of 0c40d37
failed 128 to 271 checks in each origin bit.

## Not checked

The fixes add about 1,100 TRELLIS_COMB to a lane that does not route yet, and
none of the new logic has a routed timing figure. Alignment with a repeating
copy of the sync can take up to 35 cycles more than before (the d term of the
links chapter), beyond the 16-frame limit when more than two points are
unstable.

## A failed check during alignment (2180cfe)

After a failed check the seek restarted one word after the failed place and
stopped one word before it came round again, so a bit error in the checked
frame of the true sync left the sync untried and the walk restarted the whole
sweep. The seek now takes the failed place last, and a place that fails twice
in a row restarts the sweep. The bit error costs two seek frames (72 cycles),
which the links chapter's bound counts.

| `tb_link_rx` case `checked_error` | 26d4575 | 2180cfe |
|---|---|---|
| Verilator seeds 1 to 8 | all fail: 61 of 64 alignments restart the sweep; seed 1 locks after 807 cycles against 482 | all pass |
| 200 seeds (`links-tb-long`) | not run | all pass, least margin to the bound 4 cycles |

The copy cases and the receiver seeds of `links-tb` pass on both.
