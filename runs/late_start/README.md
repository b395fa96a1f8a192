# Links that start sending after the survey's old end

The frame timer surveyed the links until every link had recorded or until
link80 cycle 599 after `link_rst`, but never ended before the first record.
Nothing makes the upstream send when `link_rst` ends: after a bunch-clock loss
it may come back later than the lane, and at power-up it may start after it.
When the first good candidate section came after cycle 599, the survey ended in
the next cycle, so the vote (at a restart) or the earliest-record rule (at
start-up) worked on the one or two links that had recorded.

## Cause and fix

`survey_over` was set from a count of cycles since `link_rst`, whatever the
links did. The survey now counts from its first record and ends when every link
has recorded or 720 cycles after that record. A second survey after a decision
without a calibrated record counts from its own first record the same way.
The 720 cycles cover links that start together but align far apart: one can
lock on the last three points of the sweep it was in when the signal came up
and record about 168 cycles after the start, while another whose part of that
sweep holds no run of 3 points sweeps again and records about 819 cycles after
the start (timing chapter, Frame timer).

## Figures

`make tb-top`, two new cases. The old timer is the frame timer of f9b1167 put
back into the mended tree; everything else is the same.

| Case | Old timer | After the fix |
|---|---|---|
| `restart_links_start_late`, 6 restarts, links back 9 to 11.5 us after the clock | 5 of 6 restarts moved the exit by one moved link's move (-61293 ps four times, link 9 moved 34 bits; -22007 ps once, link 1 moved 12 bits) | exit -578 ps after every restart, 848 checks pass |
| `startup_links_start_late`, 7 start-ups, links from 9.1 to 11.1 us after the release | 7 of 7 outside the band: +4950 ps six times (origin from a link 3 bits late), +22808 ps once | exit -407 ps at every start-up, origin link 4 |

```
FAIL restart_links_start_late: 292 passed, 577 failed
exit time after 1 breaks -61293 to -61293 ps over 112 frames
error: the exit time moves by 60715 ps within the case
FAIL startup_links_start_late: 0 passed, 776 failed
event 0 pair 0 field exit: 4950 ps from the ideal exit time
```

`tb_frame_timer` (`make core-tb`, cases 0 to 25, seeds 1 to 4): 104 of 104
runs pass on the new timer. On the old timer cases 4, 7, 11, 14, 16, 18, 19,
20, 21, 22, 23 and 24 fail on every seed, 19 and 22 to 24 also on the origin
(10, 3, -44 and -11 bits off). Copies of the new timer that end the survey at
719 and 721 cycles fail cases 19 and 20. The same run showed that the timer
aligns 59 to 94 cycles after the last survey cycle, one more than the timing
chapter had stated, which its 723-cycle bound already counted; the chapter and
the check now say 59 to 94.

`event-equiv` against the timer of b780ff9 reported 222,356 differences on seed
1 with the new timer, as it must, and was re-based.

Recovery, first event frame from the end of `link_rst`, old timer and new:

| Case, restart | Old | New |
|---|---|---|
| `recovery_time`, all four | unchanged by the timer | 9.56 to 10.83 us, within 11.45 us |
| `board_reset_loaded`, board reset (link 0 unplugged) | 10.92 us | 17.67 us |
| `restart_early_dead`, power-up and gap | 10.77, 10.57 us | 17.97, 17.32 us |
| `restart_bad_first_candidates`, gap | 10.57 us | 19.12 us |
| `window_edge_borrow`, power-up | 10.77 us | 17.52 us |

The cases that grew have a link that never records, so their survey now runs
720 cycles after the first record. The timing chapter bounds word 0 of event 0
at 1,443 cycles (18.04 us) after `link_rst` in that case, and the first event
frame at 20.04 us.

## Not checked

A link missing at a restart now delays the lane's return by up to about 9 us;
that is measured in the cases above, not held to a bound in the testbench. The
start-up case relies on links 4, 11 and 18 aligning a frame or two after the
others at its phase, which a later receiver change could undo. Icarus, coverage
and the netlist run were not repeated for these cases.
