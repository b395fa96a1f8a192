# Kalman worker, out-of-context runs

These runs place and route `kf_worker` alone with nextpnr-ecp5 0.11.1
(LFE5U-85F, CABGA554, speed grade 7, `--out-of-context --freq 96`, no
allow-fail option), seeds 1 and 2 side by side, and seeds 1 to 4 in the runs
made with `make worker-ooc`. The target of 96 MHz is a third
above the fit72 clock, because the full device takes that margin back. The
worker here excludes its stub store, which the fitter instantiates beside it.
The loop length is L = 12 in every run.

Each run used the RTL of its row, synthesized by `syn/worker/synth.tcl`
(yosys 0.69, `synth_ecp5` with an abc9 delay target of 10.4 ns). Runs 1 to 17
were placed by hand with the nextpnr options of `make worker-ooc`.

| Run | Change | Seed 1 | Seed 2 | COMB | FF | RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | first complete worker | 47.4 | 50.4 | 11887 | 8295 | 192 | 30 | 28 |
| 2 | one job-head memory per slot | 59.6 | 57.3 | 13411 | 8342 | 248 | 29 | 26 |
| 3 | sign-bit saturation, weight as one right shift, early constants read, registered cut-off flags, one-hot selection | 71.4 | 75.1 | 11764 | 8383 | 248 | 29 | 26 |
| 4 | push off the selection, normalization by wide ORs, parallel fit test for the gain and weight shifts | 64.5 | 64.6 | 12139 | 8383 | 248 | 29 | 26 |
| 6 | renormalization as a thermometer, weight shift over two stages, fit test removed again | 71.4 | 73.9 | 12026 | 8568 | 248 | 29 | 26 |
| 7 | curvature product in a MULT18X18D, issue counter without a subtraction, queue heads in registers | 75.1 | 75.6 | 11308 | 8706 | 248 | 29 | 28 |
| 8 | ledger read a cycle ahead, reservation in one carry chain | 82.3 | 76.4 | 11336 | 8728 | 248 | 29 | 28 |
| 10 | leading nibble of S found in stage 4 | 84.3 | 81.2 | 11788 | 8744 | 248 | 29 | 27 |
| 11 | and-or pick, constants bypass from the selection | 82.9 | 79.2 | 11821 | 8743 | 248 | 29 | 27 |
| 12 | no collision logic for bypassed memories | 84.2 | 79.1 | 11480 | 7791 | 248 | 29 | 27 |
| 13 | best entry read a cycle ahead | 87.8 | 88.2 | 11387 | 7812 | 248 | 29 | 27 |
| 14 | best entry written a cycle later | 92.8 | 83.0 | 11523 | 7925 | 248 | 29 | 27 |
| 15 | clamp of S applied in stage 5 | 87.8 | 80.7 | 11535 | 7929 | 248 | 29 | 27 |
| 16 | one-hot made flags, pops from the idle flag | 89.4 | 92.9 | 11534 | 7933 | 248 | 29 | 27 |
| 17 | renormalization steps formed as separate gates | 93.3 | 92.8 | 11543 | 7933 | 248 | 29 | 27 |
| 18 | S stored unclamped, job test without the minimum | 94.5 | 93.0 | 11559 | 7933 | 248 | 29 | 27 |
| 19 | invalid-stub test of the renormalization moved into stage 10 | 88.5 | 80.6 | 11523 | 7933 | 248 | 29 | 27 |
| 20 | run 19 undone | 94.9 | 90.2 | 11451 | 7933 | 248 | 29 | 27 |
| 21 | return queue of 80 words per slot | 95.4 | 94.7 | 10997 | 7933 | 200 | 29 | 27 |
| 22 | ledger and best rank in EBR read two cycles ahead, seed stored in 179 bits, live flags cleared at release | 89.5 | 90.6 | 10073 | 7935 | 120 | 29 | 27 |
| 23 | live flags replaced by the seed-job flag and the ledger's final bit | 94.8 | 94.8 | 9494 | 7696 | 120 | 29 | 27 |
| 24 | return queue depth derived from F, final RTL | 94.8 | 94.8 | 9494 | 7696 | 120 | 29 | 27 |
| 25 | arc product in a MULT18X18D | 89.4 | 91.1 | 8932 | 7696 | 120 | 29 | 28 |
| 26 | gains shifted from bit 2 by 31 - lz, weight saturation tested on P12 with 25 coarse bits kept, variance overflow from a mask of e | 91.6 | 86.4 | 9081 | 7626 | 120 | 29 | 27 |
| 27 | run 26 with bits 17:15 of the renormalized covariance taken from the unshifted case | 82.3 | 92.7 | 9044 | 7626 | 120 | 29 | 27 |
| 28 | gain shift of run 26 alone | 89.5 | 82.5 | 9327 | 7682 | 120 | 29 | 27 |
| 29 | gain and variance changes of run 26 | 83.4 | 96.4 | 9361 | 7682 | 120 | 29 | 27 |
| 30 | variance change of run 26 alone | 92.6 | 84.5 | 9444 | 7696 | 120 | 29 | 27 |
| 31 | area rework (below), RTL of commit 0eaae75 | 97.2 | 97.5 | 7768 | 7599 | 112 | 30 | 27 |
| 32 | track word written at its return, result register held, one truncation counter per slot (below) | 98.7 | 101.3 | 7538 | 7411 | 112 | 30 | 27 |
| 33 | run 32 with the track word's write blocked during reset, undone | 97.3 | 88.6 | 7540 | 7411 | 112 | 30 | 27 |
| 34 | products registered in their MULT18X18D, arc product in a MULT18X18D | 90.5 | 94.2 | 7275 | 6668 | 112 | 30 | 28 |
| 35 | run 34 with aa and ab in block RAM, operand registers in the cells, leading bit of every nibble in stage 4 | 88.3 | 87.8 | 7372 | 6022 | 112 | 32 | 28 |
| 36 | run 35 with the nibble tests kept and the leading bits formed as gates | 95.4 | 95.2 | 7352 | 6022 | 112 | 32 | 28 |
| 37 | run 36 with both operands of the RECIP and bend table products in the cells | 93.7 | 95.0 | 7355 | 6022 | 112 | 32 | 28 |
| 38 | run 37 with e - n from the step count and the first stub of a started job taken without the index mux | 103.1 | 103.6 | 7232 | 5946 | 112 | 32 | 28 |
| 39 | run 38 with one truncation counter per slot and a held result register, undone | 95.4 | 94.6 | 7161 | 5926 | 112 | 32 | 28 |
| 40 | run 38 with one truncation counter per slot, final RTL | 105.0 | 100.5 | 7240 | 5926 | 112 | 32 | 28 |
| 41 | rounded sums from the rounding bit, differences with a borrow flag, LFSR timers and seed indices, selection from a table, prep and track sums trimmed | 97.3 | 96.5 | 6731 | 5910 | 112 | 32 | 28 |
| 42 | run 41 with the full chain for differences, res_track held after a better return | 102.4 | 101.7 | 6679 | 5814 | 112 | 32 | 28 |
| 43 | run 42 with the rank compare as one chain, shared push-index adder, chi-square as two chains | 103.0 | 95.7 | 6663 | 5814 | 112 | 32 | 28 |
| 44 | run 43 with the rank compare of run 42 again | 99.2 | 102.0 | 6641 | 5814 | 112 | 32 | 28 |
| 45 | run 44 with the walk tables read two cycles before the return | 99.6 | 103.1 | 6636 | 5574 | 112 | 32 | 28 |
| 46 | run 45 with both operands of all stage-9 products in the cells, undone | 93.3 | 98.3 | 6650 | 5502 | 112 | 32 | 28 |
| 47 | run 45 with both operands of h g_a in the cell, undone | 99.7 | 91.3 | 6654 | 5574 | 112 | 32 | 28 |
| 48 | run 45 with the PS test of the stub preparation as a gate and h_phi negated before its shift, final RTL | 101.0 | 98.6 | 6640 | 5566 | 112 | 32 | 28 |

Fmax is in MHz. Runs 18 to 25 are `make worker-ooc` with seeds 1 to 4. In run
18 seeds 3 and 4 reached 93.1 and 94.9 MHz, and the same run on the RTL with
only its comments edited gave the same four figures. Run 19 lost 5 to 12 MHz
on paths it did not touch (the queue choice to the constants EBR address), so
it was undone. In run 20 seeds 3 and 4 reached 93.1 and 96.4 MHz. Seeds 3 and
4 reached 95.3 and 98.6 MHz in run 21, 93.5 and 82.2 MHz in run 22, 95.97 and
90.3 MHz in runs 23 and 24, and 95.3 and 89.9 MHz in run 25. Run 24
synthesizes to the same netlist as run 23, so its four figures are the same,
and `make worker-ooc` on the final inputs, which differ from run 24 only in
the stub writer, gave them again. Seeds 5 to 8 were also placed by hand from
the netlists of runs 24 and 25. Run 24 reached 97.4, 96.7, 92.0 and 96.0 MHz
(95.97) on them and run 25 reached 89.7, 90.1, 87.8 and 87.0 MHz, so run 25
was undone and the arc product stays a LUT multiplier. COMB, FF and RAMW are
nextpnr's TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW counts. Runs 5 and 9 were
stopped before routing because newer RTL had replaced theirs. In runs 7 and 8
the synthesis script's selection of the Booth multiplier matched no cell, so
both products of the stub preparation went to MULT18X18D. From run 10 on the
worker uses 26 MULT18X18D in the updater and one for the curvature product.

Runs 26 to 30 were placed with seeds 1 and 2 only, and all five were undone
(see Narrowed plane shifts below).

## Critical paths and fixes

The first worker read the head of a 512-word LUTRAM after the queue choice and
used the result as a walk-table EBR address, 21.1 ns in all. Run 2 gave each
slot its own head memory, and run 7 moved the heads into registers that are
refilled from the entry behind them, so the choice reads no memory.

Saturation was written as comparisons, which yosys builds as a second carry
chain after every sum. Testing the bits above the 18-bit result for copies of
the sign removed them (run 3). The chi-square weight needs a shift from 18
left to 77 right. It now shifts the product times 2^18 to the right, by a
multiple of 8 in stage 8 and by the rest in stage 9, and its product moved to
stage 10. The chi-square feeds nothing but the sum of stage 11, so this costs
no loop cycle.

The normalization of S was a priority chain of 10 LUTs in front of the RECIP
address (14.0 ns in run 3). The leading nibble is now found in stage 4 beside
the clamp, and stage 5 only selects a 16-bit window and the bits below the
leading one. The renormalization compared e with constants and the bit length
of the covariance, which left a carry chain before the shift. It is now a
thermometer of the steps that pass, whose edge selects the shift and a
precomputed e - n.

The LUT form of r |rho| in the stub preparation did not fit the cycle before
the bend table's address (14.0 ns in run 6), so that product went to a
MULT18X18D. The arc product stays a Booth multiplier in LUTs.

In the control, the reservation read its ledger LUTRAM and then chained a
comparison and two sums (13.3 ns in run 7). The ledger is now read a cycle
ahead with the value just written forwarded, and both outcomes of
min(n, budget) are summed beside the comparison. The result selector read its
best entry, compared it and drove 128 flag enables and two memory write
enables from the result (12.6 ns in run 11, 11.3 ns in run 13). The entry is
now read a cycle before the return and written a cycle after it, with the two
returns in between forwarded.

In run 17 the reservation was still worst on one seed (band_k[11] to
made_hot, 10.77 ns). Run 18 drops the minimum from the test for a new job and
stores S unclamped, with the clamp applied to the normalization window. On all
four seeds of run 18 the renormalization is then the worst path, because abc9
builds the seven step tests as one chain of shared gates.

```
seed 2: keep_k -> steps (9 LUT levels) -> cab_shifted -> cab_out   10.75 ns
seed 4: keep_k -> steps -> e_shifted -> e_out                      10.53 ns
```

The worst paths of run 20 are spread over the design, which shows that the
remaining margin depends on placement more than on one structure.

```
seed 1: walk0 EBR (5.05 ns clock to output) -> list_now -> rd_stub    10.54 ns
seed 2: cbb_k -> renormalization steps -> caa_shifted -> caa_out      11.08 ns
seed 3: gain_shift_h -> gain shift and saturation -> gain_a_i         10.74 ns
seed 4: gain_shift_h -> gain shift and saturation -> gain_a_i         10.37 ns
```

## Area

With the RTL of run 20 the fitter packs into 79,726 of the device's 83,640
TRELLIS_COMB (nextpnr `--pack-only`), which leaves no room for the rest of the
lane. Runs 21 to 24 reduce it without changing a result bit or cycle.

The stub store used 4 of the 16 words of every LUTRAM cell. It now puts four
links in one bank of 16 words, so a store has 6 banks of 21 cells instead of 24,
and the links of a bank take turns at its write port. The turn logic, a queue
of up to four writes of {slot, valid bits} per link and the write data mux are
built once in the fitter and shared by the five stores. A first version kept
only a pending bit per link and took slot, valid bits and stubs from the bus
when the write was made. In the lane testbench's `link_frame_late` case the
event builder strobes a link in two consecutive cycles (a section deadline at
word 10 and an absent section at word 11), and that version's bus check
reported it:

```
%Error: stub_writer.v:88: Assertion failed in lane_tb.dut.core.fitter.writer.held_bus:
stub_writer: link 6 changed its write bus before its bank took it
```

The queue keeps the slot and valid bits of every strobe, while the stubs are
still taken from the bus, which the receivers hold from a valid section until
the next one. The writer's port is registered, because with the queue in front
of it the placed fitter was estimated at 67.0 MHz in link_clk, where the
write data fan out to five stores. The writer is not part of `kf_worker`, so runs 21 to 25 do not
include it.

The return queues were 128 words per slot, but an event pushes at most
F - 16 = 68 jobs before its cut-off clears the queue, so 80 words are enough
(run 21).

The ledger and the best rank were 128-word LUTRAMs read one cycle ahead of the
return. Both are now EBRs read one more cycle ahead, with their output
registered in the fabric and the write they cannot see forwarded there. The
seed store keeps only the 179 bits of a seed that vary and drops from 7 EBRs
to 5, which pays for the two new ones (run 22). The two 128-bit flag vectors
that marked valid ledger and rank entries, with their decoders and 128-way
read muxes, cost about 630 LUT4. The first return of a candidate is always
that of its seed job's first update, so a flag in the side band replaces the
ledger's vector, and a bit in the ledger entry that records a returned final
state replaces the rank's vector (run 23). In run 22 the vectors were still
there, cleared per slot at the release, and the selection path to the
constants EBR address was the worst on all four seeds.

Synthesis per unit (yosys `synth_ecp5`, flattened, TRELLIS_COMB from nextpnr):

| Unit | Run | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | MULT18X18D | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| kf_worker | 20 | 7,909 | 806 | 7,933 | 248 | 29 | 27 | 11,451 |
| kf_worker | 24 | 6,758 | 793 | 7,696 | 120 | 29 | 27 | 9,494 |
| kf_worker | 26 | 6,361 | 787 | 7,626 | 120 | 29 | 27 | 9,081 |
| stub_store | 20 | 1,465 | 0 | 41 | 504 | 0 | 0 | |
| stub_store | 24 | 379 | 0 | 41 | 126 | 0 | 0 | |
| stub_writer | 24 | 2,552 | 54 | 978 | 0 | 0 | 0 | |
| fitter | 20 | 47,120 | 3,877 | 39,953 | 3,760 | 150 | 135 | 79,726 |
| fitter | 24 | 38,395 | 3,887 | 39,742 | 1,230 | 150 | 135 | 55,883 |

The fitter's TRELLIS_COMB count is that of `--pack-only`. In nextpnr every
DPR16X4 takes 4 RAM LUTs and 2 RAMW LUTs, so a store now costs about 1,140
TRELLIS_COMB instead of 4,490.

Synthesis of `kf_worker` with its hierarchy kept (`synth_ecp5 -noflatten`):

| Module | LUT4 run 20 | LUT4 run 24 | CCU2C run 20 | CCU2C run 24 | DPR16X4 run 20 | DPR16X4 run 24 | DP16KD run 20 | DP16KD run 24 |
|---|---|---|---|---|---|---|---|---|
| kf_worker control | 3,642 | 2,428 | 205 | 193 | 248 | 120 | 23 | 23 |
| kf_plane, r-phi | 1,826 | 1,826 | 233 | 233 | 0 | 0 | 0 | 0 |
| kf_plane, r-z | 1,823 | 1,823 | 233 | 233 | 0 | 0 | 0 | 0 |
| kf_prep | 714 | 714 | 83 | 83 | 0 | 0 | 5 | 5 |
| kf_updater | 72 | 72 | 15 | 15 | 0 | 0 | 1 | 1 |
| kf_track | 55 | 55 | 37 | 37 | 0 | 0 | 0 | 0 |

In each plane the gain shifts and their saturation take about 410 LUT4, the
chi-square weight shift 340, the variance shift 260, the renormalization 160
and the normalization window 120, measured by replacing one of them at a time.
In the control, a state mux of one LUT per bit would save 414 LUT4, and
dropping the forwarding of the best track word would save 287. Run 25 moved
the arc product of `kf_prep` into a MULT18X18D, which saved 534 LUT4 but lost
4 to 9 MHz on every seed.

Every change was checked with `make tb-worker`, which compares the fitter and
the updater with the model's vectors. All 419 result and truncation checks of
the nine fitter runs and all 400 updater updates matched after each change
while the vectors used a fit window of 84 cycles. After the model's window
became 34 cycles, `make tb-worker` fails for the RTL of run 20 and the final
RTL alike, because the testbench instantiates the fitter with its default
F = 84. A copy of the testbench that passes F = 34 passes all eight scenarios
(138 checks) and the late-stub run with both.
Mutants that drop the new forwarding of the rank EBR, the seed-job flag, the
final-state bit or the seed hits make 2, 3, 1 and 5 of the eight fitter
scenarios fail. Dropping the forwarding into the ledger register or the
saturated phi0 bits fails none, so the scenarios do not reach those cases.
Both are reached by a second testbench, also kept in the build folder, which
runs the fitter of run 20 and the final one side by side on random merged
candidates (lists of 1 to 4 stubs, up to 24 candidates per event, events 35
to 47 cycles apart) and compares every output in every cycle. Five runs of 400
events (4,790 results, 14,087 truncated candidates) showed no difference, and
the same runs with the ledger forwarding dropped differ in 39 and 15 cycles.
The phi0 form was also compared with the old seed former for all 16,384 values
of phi0.
The new stub writer and store were compared with the 24-bank store in a
randomized testbench kept in the build folder (23,862 writes, 107,520 words
read, no difference), which reports differences and both errors of the writer
when stubs change under a queued valid write or a fifth write is queued.

```
run 20 fitter:  TRELLIS_COMB:   79726/  83640    95%
run 24 fitter:  TRELLIS_COMB:   55883/  83640    66%
                TRELLIS_RAMW:    1230/  10455    11%
```

## Narrowed plane shifts

Runs 26 to 30 narrowed the shifts of `kf_plane` from the bounds of the
updater document. The product of an 18-bit signed operand and the 17-bit
mantissa fits in 35 bits and the gain shift 33 - lz is at least 2, so the gains
shift P5 and P6 from bit 2 by 31 - lz (the complement of lz), with five stages
instead of six. Bits 52:24 of the coarse weight are P12 from bit 6 + 8c up, so
their saturation test was made on P12 directly and only the low 25 bits of the
coarse weight were registered. V >> e reaches 2^32 exactly when a bit of V at
32 + e or above is set, so the variance clamp was taken from the unshifted bits
and a mask of e. Run 27 also fed bits 17:15 of the renormalized covariance from
the unshifted case, since the step tests clear them for any shift.

| kf_plane | Run | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| r-phi | 24 | 1,826 | 233 | 2,365 |
| r-phi | 26 | 1,628 | 230 | 2,330 |
| r-z | 24 | 1,823 | 233 | 2,362 |
| r-z | 26 | 1,642 | 230 | 2,327 |

The other submodules are unchanged (control 2,428 LUT4, 193 CCU2C and 2,132
FF, `kf_prep` 714, 83 and 492, `kf_updater` 72, 15 and 418, `kf_track` 55 and
37 with no FF). A Verilator testbench in the build folder ran the plane of run
24 and the new one side by side, with random operands of random magnitude, all
ones, all zeros and single bits, e from 0 to 63 and a random RECIP word. For
each plane's parameters and each run, 2 to 3 million cycles gave no output or
RECIP address difference, while 0.49 million saturated gains, 0.57 to 0.65
million saturated weights and 1.18 million clamped variances were reached. A
mask shifted by e + 1 gave 6,353 differences in a million cycles, the weight
test started at bit 8 + 8c gave differences from cycle 1,007, and a copy of
zero instead of the sign into bits 17:15 of ab gave 136,981. Starting the
weight test at bit 7 + 8c gave none, because bit 24 is tested again in stage 9.
`make worker-lint worker-map tb-worker` passed on runs 26 and 27 and
`make tb-top` passed on run 26.

Every run lost speed on one seed or both, on paths the change did not touch.
The worst path of run 26 goes from `band_k` and `job_filled` through the
selection to the constants EBR address, the path that run 19 also lost.

```
run 26 seed 1: band_k -> take -> pick_meta -> control_word -> constants_cid   10.92 ns
run 26 seed 2: band_k -> take -> pick_meta -> control_word -> constants_cid   11.57 ns
run 27 seed 2: gain_b_top -> gain shift and saturation -> gain_b_i             10.79 ns
```

The committed worker stays at run 24, since it is the only netlist of these
that holds 94.8 MHz on seeds 1 and 2. The plane changes save 413 TRELLIS_COMB
per worker and can come back once the selection path has margin of its own.

## Area rework

Run 31 is `make worker-ooc` on the worker of commit 0eaae75, seeds 1 to 4,
which reached 97.21, 97.48, 97.07 and 98.89 MHz, so the 96 MHz target is met on
every seed. The lane's synthesis (`syn/synth_units.py`, F = 67) packs the same
worker into 7,238 TRELLIS_COMB, against 9,399 before, with 4,990 LUT4, 657
CCU2C, 96 DPR16X4, 7,595 FF, 30 DP16KD and 28 MULT18X18D. The figure above
(7,768) comes from `syn/worker/synth.tcl`, whose abc9 delay target and Booth
selection differ from the lane's script.

| Change | Effect |
|---|---|
| rounding constants folded into zero bits of the shifted operand of every plane sum | about 400 TRELLIS_COMB per worker, since yosys had built each three-operand sum as carry-save logic and a chain |
| gains shifted in three steps, saturation masks formed one stage early from lz | shorter shifters, no comparator after the shift |
| zero gains for an invalid stub | the stage-10 bypass mux removed |
| scattering table in an EBR | about 200 LUTs, one more DP16KD |
| chi-square sum of 26 bits with a saturation flag | narrower adder |
| state mux as the returning state or the OR of the job-state EBR output and one early register | wide 4-way mux removed |
| constants EBR read while no job issues and held for the job | the old worst path (selection to the constants address) removed |
| seed type carried down the side band from walk table 1 | the seed-type LUTRAM (8 DPR16X4) removed |

The worst path is now the walk0 EBR output (5.05 ns clock to output) through
`list_now` to `rd_stub`, 10.29 ns. The new RTL was compared with the old in a
fitter testbench kept outside the repository, every port in every cycle, for
F = 67 and F = 84 (87 runs, no differing cycle), and a random compare of each
plane ran 10 million cycles with no mismatch. `make tb-top` matched 15 of 16
cases, the two listed known misses, and `make tb-worker` passed. `tb-worker`
does not reach a seed taken in its dispatch cycle with k of 2 or more, so a
fault planted in the constants bypass was caught only by `tb-top`.

## Result selector and truncation count

Runs 32 and 33 were undone, because run 33 is slower than run 31 on seeds 2
and 4, and the committed worker is that of run 31. Run 32 places the worker with three changes to its control and none to the
planes, seeds 1 to 4 placed by hand with the nextpnr options of
`make worker-ooc`. It reached 98.72, 101.34, 97.89 and 100.22 MHz. Run 33 is
`make worker-ooc` with seeds 1 to 3 on the final RTL, which differs from run 32
only in blocking the track word's write in a reset cycle, as the old write a
cycle later was blocked. It reached 97.26, 88.57 and 96.99 MHz, and seed 4,
placed by hand from the same netlist, 93.53 MHz. The narrowed plane shifts of runs
26 and 27 were already part of run 31, so they offered nothing more.

The best track word was written a cycle after its return, like the rank, so
the result took a 4-way choice per bit (the new word, the two returns before
and the EBR read). It is now written at the return by `better` itself, which
the read for the return two cycles later sees. The return just before is the
only one left unseen, and when it was better its word is already in
`res_track`, so the register holds instead of loading the read. That leaves one
2-way mux per bit and drops `track_last`, `track_before` and `update_track`
(188 FF fewer in all, since yosys had merged two of them). The rank keeps its
own forwarding, because the compare needs it.
The two per-slot tallies of dispatched and finished candidates, their muxes and
the subtraction became one up/down counter per slot, modulo 32 as before.

| Synthesis | Before (run 31) | After (run 32) |
|---|---|---|
| `syn/worker/synth.tcl`, F = 84, LUT4 / CCU2C / FF | 5,392 / 671 / 7,599 | 5,214 / 656 / 7,411 |
| `syn/worker/synth.tcl`, TRELLIS_COMB | 7,768 | 7,540 |
| `unit_area.sh`, F = 67, LUT4 / CCU2C / FF | 4,990 / 657 / 7,595 | 4,879 / 642 / 7,407 |
| `unit_area.sh`, TRELLIS_COMB | 7,238 | 7,077 |

The "after" column is that of run 33. Run 32 gave 7,064 TRELLIS_COMB with
`unit_area.sh`.

By change (`unit_area.sh`, F = 67), the track word written at the return saved
91 TRELLIS_COMB, the held result register 42 and the truncation counter 41. The
worst paths of run 32 are in logic it did not touch, but in run 33 the new
write enable of the track EBR, which `better` drives at the end of the rank
compare, is the worst path on seeds 1 and 2.

```
run 32 seed 1: s_e (plane 1) -> nibble window -> recip_index          10.13 ns
run 32 seed 2: made_hot -> job_pop -> current_cand                    9.87 ns
run 33 seed 1: same_last -> rank compare -> best_track write enable   10.28 ns
run 33 seed 2: same_before -> rank compare -> best_track write enable 11.29 ns
run 33 seed 3: s_e (plane 1) -> nibble window -> recip address        10.31 ns
run 33 seed 4: walk0 EBR -> list_now -> rd_stub                      10.69 ns
```

Each step was compared with the RTL of run 31 in a Verilator testbench kept in
the build folder, which runs both fitters side by side on random merged
candidates and compares every output port in every cycle. For F = 67, 15 runs
of 400 events after each step gave no differing cycle (9,375 results and 43,447
truncated candidates after the last), and for F = 84, 12 runs of the final RTL
(10,294 results, 33,281 truncated) gave none. The RTL of run 33 was compared
in 3 more runs of 400 events for F = 67, with no differing cycle. The
testbench resets the fitters only at its start, so the write blocked in a
reset cycle is not reached by it.
Two planted faults were run against it. Loading the read into
`res_track` when the return before was better differed in 828 and 1,167 cycles
of two runs. Counting a dispatch and a finish of the same slot in one cycle as
a dispatch differed in 2 cycles in 1 of 9 runs, so the testbench reaches that
case, but rarely. `make worker-lint tb-lint tb-worker worker-map` passed and
`make tb-top` matched 15 of 16 cases, with the two listed known misses
(`restart_early_dead` exit time, `late_vs_on_time`).

## Product cells and covariance copies

Runs 34 to 40 are `make worker-ooc` with seeds 1 and 2. yosys maps every
product to a MULT18X18D without its registers, so the 13 product registers of
each plane and that of the arc product sat in the fabric, each bit on a slice's
M input. Moving them into the cells removed 931 FF of the worker in the lane's
synthesis (run 34). Each product is
now a `kf_product`, which instantiates the cell with its output register and,
where a register fed nothing but products, with that register in the cell's
input register. The worker's 28 MULT18X18D stay 28, since the lane's synthesis
already put the arc product in a cell, and `syn/worker/synth.tcl` now does as
well because its Booth selection finds no `$mul` there.

Run 34 lost speed on the normalization window of stage 5 (s_e to the RECIP
address, 11.05 ns on seed 1), which abc9 had mapped 10 LUTs deep. The leading
bit of every nibble is now formed in stage 4, so stage 5 selects the bit index
beside the window instead of from it. In run 35 abc9 then chained the new
nibble gates with the zero test of S (8 LUT levels after the sum, 11.33 ns) and
made a synchronous reset of the case statement's zero case. Run 36 keeps the
nibble tests as nets and writes the leading bits as gates.

```
run 36 seed 2: recip EBR (5.05 ns) -> gain_b_product B6 (setup 3.06 ns)    10.50 ns
run 37 seed 1: walk0 EBR -> list_now -> job index mux -> rd_stub           10.67 ns
```

nextpnr times a cell input register as a path through the multiplier unless
both inputs are registered, so the table output of run 36 met a 3.06 ns setup.
Run 37 holds both operands of the three RECIP products and of the arc product
in the cells. Its worst path, on both seeds, is the stub read address, which
run 38 shortens. A job that started in the previous cycle always issues with
the job index at 1, so its stub is taken from bits 5:0 of its new list and the
index mux is left to the jobs already running. Run 38 also subtracts the count
of the renormalization steps from e instead of selecting one of 8 registered
differences. Seeds 3 and 4 of run 38, placed by hand from its netlist, reached
99.14 and 98.05 MHz.

Run 40 keeps one truncation counter per slot from run 39 and drops the held
result register. Its worst paths are those of run 38. Seeds 3 and 4, placed by
hand from its netlist, reached 96.64 and 97.98 MHz, 0.43 and 0.91 MHz below
run 31 on those seeds.

```
run 40 seed 1: lead_e (plane 0) -> window -> RECIP address                 9.52 ns
run 40 seed 2: h g_a product P -> S sum -> low_e                            9.95 ns
```

| Measure | Run 31 | Run 38 | Run 40 |
|---|---|---|---|
| `make worker-ooc`, seeds 1 / 2, MHz | 97.21 / 97.48 | 103.12 / 103.55 | 105.03 / 100.52 |
| seeds 3 / 4, MHz | 97.07 / 98.89 | 99.14 / 98.05 | 96.64 / 97.98 |
| `syn/worker/synth.tcl`, F = 84, LUT4 / CCU2C / FF | 5,392 / 671 / 7,599 | 4,928 / 645 / 5,946 | 4,946 / 642 / 5,926 |
| `syn/worker/synth.tcl`, TRELLIS_COMB | 7,768 | 7,232 | 7,240 |
| lane synthesis, F = 67, LUT4 / CCU2C / FF | 4,990 / 657 / 7,595 | 4,995 / 645 / 5,942 | 4,949 / 642 / 5,922 |
| lane synthesis, TRELLIS_COMB | 7,238 | 7,203 | 7,147 |

DP16KD go from 30 to 32 and MULT18X18D from 27 to 28 in the worker's own flow
(28 in the lane's flow before and after).

The lane's figures are `synth_ecp5` with an out-of-context `--pack-only`. Its
flattened count does not follow the module-level counts closely. The RTL of
run 34 gave 26 LUT4 fewer than run 31 with `synth_ecp5 -noflatten` and 119
more flattened (7,357 TRELLIS_COMB), and that of run 36 gave 7,413.

Run 39 adds the truncation counter and held result register of run 32 to run
38 (71 TRELLIS_COMB fewer in the worker's flow, 20 more in the lane's) and lost
the target on both seeds, on the selection to the job-list EBR address (10.48
ns) and on the rank compare to `same_last` (10.58 ns). It was undone.

The RTL of runs 38 and 40 was compared with that of run 31 in a fitter
testbench kept in the build folder, which runs both fitters side by side with
the stub store and writer of run 31, random merged candidates and every output
port compared in every cycle. For both, F = 67 and F = 84, 18 runs of 400 events each
(up to 1,298 results and 5,885 truncated candidates per run) gave no differing
cycle, and 4 runs of each with the cell form of `kf_product` and the
MULT18X18D model gave none. A planted fault in the step count differed in
4,875 to 9,670 cycles, and bits 11:6 of a bypassed list taken as the first stub
in 677 and 9,065. Counting a dispatch and a finish of one slot in the same
cycle as a dispatch differed in 1 of 8 runs, so that case is reached rarely. A plane
testbench ran the plane of run 31 and the new one side by side with random
operands, 1 to 2 million cycles per plane and seed for the planes of runs 35,
36 and 38 (run 40 has the plane of run 38), with no output or RECIP address
difference. A RAM read one word late and a
wrong bit index differed in 88,596 and 1,055 of 100,000 cycles. `make worker-product` proves the cell form of
`kf_product` equal to its plain form for all four register settings, with the
cell model written for it, and catches an unsigned B, a missing output
register and two crossed A bits. The model follows the cell's documented
register options and has not been checked against silicon.

## Area for routing

Runs 41 to 48 place the worker with seeds 1 and 2 side by side, with the
options of `make worker-ooc`, after changes that keep every port of the worker
equal in every cycle to the worker of commit aeeb5e8 (`make worker-equiv`).
The lane does not route, with overuse spread over 91% of its logic tiles, so
the aim was fewer cells and connections in the worker, which the lane has five
times.

Most of the saving is in carry chains. A rounded sum such as
`{slope, 1, 0...} + P` now starts at the rounding bit, since the product bits
below it cannot carry past the rounding constant, and sums with zero low
operand bits start at the first bit that can carry. The compares with
constants (the gain mask, the renormalization limits, the weight clamp, the
selection ages) had each become a short chain and are now gates, and so are
the cut-off timers and the seed queue indices, which step through LFSR
sequences. The renormalization shifts by the step count through three levels
instead of selecting one of eight shifted words. In the result selector,
`res_track` holds when the return before was better and of the same
candidate, because it already carries that word, so the forwarded copy and its
mux went, and the best words are written from `res_chi2` and `res_track`.
The walk tables are read two cycles before the return instead of at the issue,
which removes 240 FF of side band.

| Synthesis | Before (run 40) | After (run 48) |
|---|---|---|
| `unit_area.sh`, F = 67, LUT4 / CCU2C / DPR16X4 / FF | 4,878 / 642 / 96 / 5,922 | 4,595 / 542 / 96 / 5,562 |
| LUT4 + 2 CCU2C + 6 DPR16X4 | 6,738 | 6,255 |
| `unit_area.sh` TRELLIS_COMB after packing | 7,076 | 6,473 |
| worker-ooc, F = 84, TRELLIS_COMB / FF | 7,240 / 5,926 | 6,640 / 5,566 |
| worker-ooc seeds 1 / 2, MHz | 105.0 / 100.5 | 101.0 / 98.6 |

Run 41 formed the rounded differences from the bits at the rounding bit and a
flag for any lower product bit set, which replaced part of each chain with an
OR of 10 to 15 bits. The OR added two LUT levels in front of the covariance
chains of stage 10, the worst path of seed 2:

```
run 41 seed 2: cbb product P -> borrow OR -> cbb chain -> cbb_k   10.36 ns
run 43 seed 2: chi2_out -> 27-bit rank compare -> res_track CE    10.45 ns
```

Run 42 keeps the full chain for every difference. Run 43 also merged the rank
compare into one 27-bit chain, which lost 96 MHz on seed 2 and was undone in
run 44. Run 46 held both operands of the five stage-9 products in their cells,
with the gains' saturation logic feeding the A input registers directly,
which removed 72 FF but put the cells' input setup at the end of the gain
shift (10.72 ns, gain_b product P to the icept product A17). Run 47 held both
operands of h g_a only. Its worst path on seed 2 (10.96 ns) is the rank
compare to `same_last` over 47 tiles, which the change does not touch, but it
missed 96 MHz and was undone as well, so six products of each worker (aa, ab
and bb terms of both planes) and h g_a still hold one operand in the cell.

The worst path of runs 45 and 48 on both seeds is the h g_a product through
the S sum to `low_e` (10.04 and 9.70 ns in run 45, 9.90 and 10.14 ns in run
48), the path of seed 2 in run 40. Seeds 3 and 4 of run 45 reached 93.80 and
102.26 MHz (96.64 and 97.98 in run 40), so seed 3 misses 96 MHz, on the
selection to the walk0 EBR address:

```
run 45 seed 3: job_filled -> selection -> walk0 ADB4   10.66 ns, 8.35 ns routing
```

Seeds 3 and 4 were not placed for the other runs (run 48 differs from run 45
only in two gates of the stub preparation), and the fitter and the lane were
not placed.

## Not met or not run

The worker is at 7,147 TRELLIS_COMB in the lane's synthesis (run 40), against
about 6,500 wanted for the lane to route, and 5,922 FF instead of 7,595. The
copies of the slope and intercept wait in 9 register stages like aa and ab did,
and two more DP16KD per worker would hold them. Run 33 missed 96 MHz on seed 2 (88.57 MHz), because the
track EBR's write enable ended the rank compare, and on seed 4 (93.53 MHz);
writing the track word a cycle after the return again would remove that path
and keep about 83 of the 174 TRELLIS_COMB, but that version was not run. The remaining 96 DPR16X4 are the return and seed queues,
whose entry behind the head is read asynchronously after any pop of its slot.
An EBR would need that entry read a cycle ahead for all four slots at once,
which one read port cannot do, so they were left in LUTRAM.

Before run 31 the 96 MHz target was missed on the committed seed. In run 24
seeds 1 to 4 reached 94.8, 94.8, 95.97 and 90.3 MHz, with the walk0 EBR to
`rd_stub` (10.55 ns on seeds 1 and 2) and the renormalization steps (11.07 ns
on seed 4) as the worst paths.

A worker uses 32 DP16KD since run 35, against the 14 wanted.

The fitter with five workers and five stub stores was placed once, with the
RTL of run 11. It needs 81,238 TRELLIS_COMB of 83,640, 41,157 FF, 3,760
TRELLIS_RAMW, 150 DP16KD and 135 MULT18X18D, and nextpnr stopped with "Unable
to find legal placement" for a TRELLIS_COMB cell. A later synthesis (RTL of run
17) gives 47,361 LUT4 and 39,953 FF and was not placed.

With the RTL of run 24, nextpnr placed the fitter with seed 1 twice, and both
runs were stopped during routing, so no routed figure and no critical path
exist for the fitter. With the first stub writer (54,619 TRELLIS_COMB) the
annealing took 639 s and the estimates after placement were 47.0 MHz for
fit_clk and 141.8 MHz for link_clk. With the queued writer before its port was
registered (55,772 TRELLIS_COMB) they were 55.7 MHz and 67.0 MHz after 721 s.
The final fitter, with the registered port, was not placed. The fit_clk
estimate is far below that of a worker alone and has not been explained.
`make worker-ooc-fitter` was not run. The DP16KD count of a worker (29) is
still above the 14 wanted, and the fitter's 150 above the plan's 80.

The lane testbench of `make tb-top` was built in the worker's build folder and
run on its 16 cases with the final RTL. Thirteen pass. `fit_reset` (212 failed checks), `link_frame_late` (176)
and `restart_early_dead` (exit time) fail, and their logs are the same, line
for line, with the worker RTL of run 20. The writer's checks reported no error
in any case.

Hold timing was not examined in these runs. The product cells' timing is
nextpnr's model of the MULT18X18D registers, and the cell model used to prove
`kf_product` was written from the cell's register options, not from a vendor
model.
