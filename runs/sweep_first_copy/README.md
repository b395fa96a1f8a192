# A payload copy of the sync at the sweep's first point

Until the frame phase is known, a sweep point takes the first sync pattern of
its search as a sighting, and the next point must find the pattern in step one
frame later. When a copy of the pattern in random payload came before the true
sync at point 0, point 1 dropped the sighting and searched afresh, so point 0,
which sees the true sync too, never joined the run. The run was one point short
and its centre moved half a step, on top of the half step of the sweep's
resolution. Where that carried the centre across tap 36 the position moved by a
bit, and a link that set the origin at start-up put the exit about 1.2 ns early,
outside the band of the interface chapter.

## Attempts

| Design | Result | Why it was left |
|---|---|---|
| Step back to the point of the dropped sighting and search there afresh | the copy case passes, but 16 of 32 `links-tb` seeds locked after more than 16 frames, and `recovery_time` missed its bound (link 10 swept twice after the step-back point confirmed a pattern made by spoiled samples) | a point near a data edge repeats its spoiled pattern, so going back to it confirms the wrong phase or costs a sweep |
| The same, once a sweep, with a pattern that comes back in step with the dropped sighting ending the search | `recovery_time` and `tb-top` pass; `links-tb-long` seed 111 locked after 584 cycles, beyond 16 frames, when the search at the dropped point found nothing (up to 146 cycles) | no bound inside the 130 cycles that 16 frames leave |
| Confirm the next sighting at the point below, then move up two points (kept) | see below | |

## Fix

After the first dropped sighting of a sweep, the point searches afresh as
before. If it sights, the sweep moves down to the point of the dropped sighting
and looks there one frame later. A pattern exactly in step, at the same bit
offset, makes both points count and start the run. Anything else leaves that
point unstable, and the sighting waits for the point above. The sweep then
moves up two points and carries the phase over the frame that the move takes.
This costs at most 72 cycles more than before, so the bound is
446 + 37 u + 72 c + 36 s + d cycles and the 16-frame limit holds while
u + s + 2 c <= 3. A first version also took a pattern one bit away at the point
below as a confirmation with an empty run; `first_copy` then failed where point
0 lies in the neighbouring eye (tap 48 against 42), so such a pattern now
leaves the point unstable.

## Figures

New receiver case `first_copy` (`make links-tb links-tb-long`): in 10
realignments a seed, point 0 sights a copy of the sync in word 17 of the
candidate before the true sync, and the next four frames hold no copy. The
centre is checked against the testbench's own eye model as well as the
monitor.

| Receiver | `first_copy` |
|---|---|
| f9b1167 | fails on every seed, 4 of 10 centres off the eye (tap 30 against 24, tap 66 against 18) |
| step back with echo | centres right, fails the monitor of the final design |
| check below, pattern one bit away taken as a confirmation | fails 2 of 10 rounds a seed (tap 48 against 42) |
| check below, final | passes Icarus seed 1, Verilator 1 to 8 and 1 to 200, 0 centres off |

```
eye model 22222333: run from point 0, 5 points, tap 30, eye -300 to 1226 ps of delay
ERROR at cycle 1121: centre not in the middle of the points in the open eye
```

`links-tb` passes in 70 s with the planted faults `+wrong_eye` and
`+wrong_bound` caught. `links-tb-long` fails on one run, receiver seed 138,
whose 12th alignment took 682 cycles: a payload copy sighted at point 0 was put
in step by spoiled samples at point 1, whose data edge the testbench places in
the sampling window, so the sweep repeated. Replaying that alignment's realign
time, phase and sampling noise on the receiver of f9b1167 gives the same trace,
so the weakness is older than this change; the changed timing of earlier
alignments is what brings it out. Without that run the longest alignment took
557 cycles and the least margin to the bound was 2 cycles. A first dropped
sighting cost at most 29 cycles without a check below and 102 with one, against
37 and 109.

| Figure | `links-tb`, 36 runs | `links-tb-long`, 200 seeds |
|---|---|---|
| checks below that joined / passed a pattern over / found nothing | 14 / 14 / 13 | 80 / 81 / 45 |
| longest alignment | 547 | 682 (seed 138), 557 without it |
| least margin to the bound | 2 | -236 (seed 138), 2 without it |

`make links-regions` with 200 seeds a region: at 10 taps 199 pass and 1 slow
(seed 138); at the budget's 30 taps 16 and 51 slow seeds against 8 and 26 for
the receiver of f9b1167 under the same testbench, because the 72 cycles of the
check below take more alignments past 16 frames where false sightings are
common.

`tb-top` passes 32 of 32. `recovery_time` gave 9.56 to 10.41 us from the end of
`link_rst` (bound 11.45 us). At the power-up of `restart_link_moved_early`, where
every link is plugged, link 14's check below found nothing, the sighting it had
confirmed was a pattern that recurs in some frames, and the link swept again;
with the survey that now waits for every link the first event frame came 13.93
us after `link_rst`, a case that is not held to the bound.

`rx-equiv` against the receiver of 2180cfe reported 103,039 differences on seed
2, as it must, and was re-based. The receiver alone went from 338 to 332 LUT4
and from 490 to 494 FF in `make links-synth`.

## Not checked

The seed-138 weakness stays: a false sighting that spoiled samples at the next
point confirm ends the sweep without a run of 3 points. The bound counts a
point below that does not join as part of the 72 cycles, which every run held;
an unstable point before it is counted in u. The lane-level fault (an exit 1.2
ns early at start-up) was not rerun as a top-level case; the receiver case
checks the centre that caused it. The out-of-context timing of the receiver was
not run again.
