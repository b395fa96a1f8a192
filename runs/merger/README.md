# Duplicate merger, area runs

These runs synthesize `merger` alone with yosys 0.69 (`synth_ecp5`), pack it out
of context with nextpnr-ecp5 0.11 and count TRELLIS_COMB and TRELLIS_FF from the
packer's report. Timing comes from nextpnr-ecp5 `--85k --package CABGA554
--speed 7 --out-of-context --freq 96`, seeds 1 and 2 side by side. The lane
needs the merger's COMB count cut without any change to its outputs, so every
run was also compared cycle by cycle with the merger of commit 90fe11e.

The stream list store held 252 bits of each entry in block RAM and the top 12
bits in distributed RAM, with a 264-bit mux after the read to choose the row of
the pair. Both rows of a pair are now written as one block RAM word and the
read port, half as wide, selects the row, so the mux and the distributed RAM
are gone for one more block (15). The parameter store takes the same form in
its 4 blocks. Row b's slot update passed its own stub through a LUT in front of
every slot bit. Its two possible stubs fall on slots of opposite parity, so one
value per parity now serves all four slots. The stubs, seed types and present
bits are sampled into fit72 flops every cycle, which removes the bypass that
took the first pair from the receivers and ends those link80 paths at a flop.

Three steps put the block RAM on the pick's path and were undone. The list
lengths moved to block RAM (runs 2 to 4) need their address from the pick a
cycle early, and the route to the block RAM made the pick the slowest path.
The lengths stay in distributed RAM. The lookups of the last row of a group
(two in the resolve stage, one for the stream) were mapped by synthesis as
chains of up to 12 LUTs. They are now built from cells as balanced AND-OR
trees, and the stream's two lookups share one after the start or next pick is
chosen.

| Run | Change | Seed 1 | Seed 2 | COMB | FF | DP16KD |
|---|---|---|---|---|---|---|
| 0 | commit 90fe11e | 77.62 | 78.08 | 11744 | 3567 | 18 |
| 1 | row-pair block RAM words, parity values for row b, sampled receiver registers | 76.78 | 77.85 | 11104 | 3542 | 19 |
| 2 | lengths in block RAM addressed from the pick, drop count in groups | 75.51 | 75.94 | 10798 | 3563 | 21 |
| 3 | run 2 with the write-match test built from cells after the address | 71.16 | 71.62 | 10719 | 3562 | 21 |
| 4 | run 2 with the write-match test on registered write data | 72.98 | 78.29 | 10720 | 3564 | 21 |
| 5 | lengths back in distributed RAM, seed mask decoded in stage 2 | 75.93 | 77.68 | 10964 | 3524 | 19 |
| 6 | resolve lookups as balanced cell trees, seed mask register back | 80.39 | 80.12 | 10959 | 3532 | 19 |
| 7 | stream lookups shared and built the same way | 77.24 | 77.59 | 10627 | 3533 | 19 |
| 8 | row b's chained place split by a slice mux on its compare | 79.66 | 85.06 | 10695 | 3533 | 19 |

Run 8 is the RTL in the tree. Its critical paths are the start pick into
`out_row` on seed 1 and the update count into `mc_data` on seed 2:

    Info: Max frequency for clock 'fit_clk': 79.66 MHz (FAIL at 96.00 MHz)
    Info: Max frequency for clock 'fit_clk': 85.06 MHz (FAIL at 96.00 MHz)

The comparison ran the committed merger and run 8 side by side under random
candidates, arrivals, stream starts, fit72 resets and `running` drops, in the
behavioural form over 8 seeds of 150 events and in the cell form over 3 seeds
of 100 events, comparing `mc_valid`, `mc_data` (every bit the committed merger
defines, valid or not), `overflow_count` and `late_error` in every cycle. All
passed. A wrong LUT INIT in row b's slot values and a wrong pair number for the
last pair were each caught. The stimulus writes a link's register only once the
committed merger has finished with its candidate, as the timing chapter
requires. Runs with stream starts far beyond that schedule, or with event periods of 32
to 34 cycles, stopped at the committed merger's own parameter check in both
mergers alike and were left out.

The 96 MHz target is still missed. The slowest paths left are the start pick,
from the emit bits through the lowest-bit search into `out_row`, and the
stage-3 update count into `mc_data`.
