# Recovery after a reset or a bunch-clock loss

The lane must resume within the budget of the I/O timing chapter (Bunch clock
and PLLs): word 0 of event 0 at most 21 frames after the end of `link_rst`,
and its track frame 80 bunch crossings later. With the frame timer's survey of
8 frame periods and its vote of one compare a cycle, the timer aligned 893
cycles after its first survey record, so the lane took about twice that long.

## Cause and fix

The survey ran 288 cycles after the first record whatever the links did, the
vote compared one record with one candidate a cycle (580 cycles), and the
event timer then waited for a frame index that is a multiple of 4 (up to 4
frames). The survey now ends as soon as every link has recorded, or in cycle
599 after `link_rst`, which still takes in every link that aligns within the
16-frame limit. The vote reads the 24 records into a register file and
compares every entry with one candidate a cycle (24 cycles). The timer aligns
in word 6 with frame index 3, so the event timer aligns on the next frame,
whose frame starts are all judged.

The same run showed that the bunch PLL model kept a stale reference period
through its reset: after a 4 us loss its lock flag stayed low for a 2 us
watchdog sleep, and `link_rst` ended 4.0 us after the clock's return instead of
about 1.9 us. The model now restarts its period measurement at the reset and
after a gap (`tb_ehxplll` checks the lock 16 PFD periods after a reset that
follows a 4 us loss; the old model failed it at 2544 ns).

A second fault showed in the output slots. Their simulation check compared
the early reads of ranks 0 to 2 with the memory at the read word, even when the
timer had aligned on the read word and so had not counted the early words. It
now compares only reads whose three early words the aligned timer counted,
and stops on a slot that hits at any other read.

## Figures

`make tb-top`, case `recovery_time` (24 links within 2 bits, a board reset,
gaps of 20 ns and 4 us), first bit of the first event frame at the pins:

| Restart | from | 26d4575 | after the fix | bound |
|---|---|---|---|---|
| power-up | board reset release | 21.98 us | 12.08 us | 13.6 us |
| board reset | board reset release | 22.56 us | 12.21 us | 13.6 us |
| 20 ns gap | bunch clock's return | 20.34 us | 10.44 us | 13.4 us |
| 4 us gap | bunch clock's return | 23.56 us | 11.86 us | 13.4 us |
| all four | end of `link_rst` | 19.30 to 19.56 us | 9.43 to 9.93 us | 11.45 us |

Over all 30 cases the time from the end of `link_rst` lies between 8.52 and
10.92 us after the fix; the largest are restarts with an unplugged or dead
link, where the survey runs to cycle 599. `tb_frame_timer` measured word 0 of
event 0 at most 722 cycles after the reset against the 723 that the timing
chapter derives.

`timer_aligns_on_read_word` aligned the old timer in word 9 after its restart
and stopped with "output_frames: early read of rank 0 differs from slot 1 at
the read word"; it passes after the fix, where the timer aligns in word 6.

## Not checked

The bounds are held only in `recovery_time`. A sys125 reset and a link80 reset
alone are measured in their cases but not held to a bound, and the real PLLs'
lock times are not known (the budget uses the models').
