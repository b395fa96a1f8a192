# Track-fitting lane

Level-1 track-fitting lane for an LFE5U-85F (speed grade 7, CABGA554). The lane
takes one event every 450 ns over 24 LVDS pairs at 560 Mb/s, merges duplicate
tracklet candidates, fits the survivors with a combinatorial Kalman filter on
five workers at 72 MHz, and sends up to eight tracks on four LVDS pairs exactly
80 bunch crossings after the event's first word. A gigabit Ethernet port is to
give register access and a HyperRAM spy recorder is to keep one event in
sixteen.

## Test

    make test

This is what CI runs (`.ci/run`). Every stage runs on its own and the run ends
with one line `stages: N passed, N failed`. It needs yosys, nextpnr-ecp5,
ecppack, verilator, iverilog, g++, python3 and rumur (installed by `.ci/run`).

`make release` runs the full-size work outside CI: place and route on four
seeds, the out-of-context worker runs, the resolution and truncation studies,
the protocol model check, the long link seeds, the receiver's runs against
wider spoiled regions and the four-state run. It
rebuilds every result from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `link` receivers and transmitters, `event` timers and builder, `merge`, `worker` (dispatcher, workers, stub stores, updater), `rank`, `top` |
| `constr/` | pin, I/O standard and clock constraints |
| `syn/` | synthesis, place-and-route and report scripts |
| `sim/ecp5/` | behavioural models of the ECP5 cells used, for simulation only |
| `tb/` | testbenches: top level, worker, links, core units, cell models |
| `model/` | bit-exact C++ model, double-precision fit, generator, studies |
| `formal/murphi/` | model of the host register protocol |
| `tests/cases/` | testbench cases written by the model and the protocol checker |
| `tests/mutations.tsv` | planted faults that CI must catch |
| `doc/` | specification (reStructuredText) |
| `runs/` | records of the runs that decided something |

## Specification

| Chapter | Contents |
|---|---|
| `doc/formats.rst` | bit layouts and scalings of stubs, candidates, frames and tracks |
| `doc/fitter.rst` | merge, dispatch, issue, cut-off and ranking rules, cycle by cycle |
| `doc/updater.rst` | fixed-point updater, product table, field-upgrade arithmetic |
| `doc/timing.rst` | latency from pin to pin, timers, clock crossings, resets |
| `doc/links.rst` | receiver alignment, section checks, transmitter compensation |
| `doc/worker.rst` | worker microarchitecture |
| `doc/clocks.rst`, `doc/pins.rst` | clock and reset plan, pin and bank plan |
| `doc/io_timing.rst` | timing budget of every external interface, assumed figures marked |
| `doc/interface.rst` | ports, host registers, outcomes where requests meet |
| `doc/host_protocol.rst` | register protocol and its model check |
| `doc/model.rst`, `doc/generator.rst`, `doc/testbench.rst` | model, generator, testbench |
| `doc/design_review.rst` | review findings, fixes and covering tests |

## Status

Each figure names the run that made it. Testbench, CI, synthesis and
packing results are from a `.ci/run` on a clean clone of commit b8186e4 with an
empty HOME, which passed all 33 stages in 9 min 9 s. Commit fd92d20 then
removed two receiver lines that never ran, and a `.ci/run` on a clean clone of
51ddb57 passed all 33 stages again in 9 min 48 s.

| Item | Target | Result | Run |
|---|---|---|---|
| Bit-exact match, top level | every frame, flag and exit | 32 of 32 cases match every frame; exits lie -1028 to +972 ps from the nominal 1999.1 ns (band ±1063 ps), +972 ps in all 7 divider phases, fixed across every restart, also when the links start sending 9 to 11.5 us after a restart or start-up; no known miss | `make tb-top`, b8186e4 |
| Recovery after a reset or a bunch-clock loss | the I/O timing chapter's bounds: first event frame within 11.45 us of the end of `link_rst`, 13.4 us of the bunch clock's return, 13.6 us of a board reset's release | `recovery_time`: 9.56 to 10.41 us from `link_rst`, 11.34 and 12.31 us (gaps of 20 ns and 4 us), 12.98 and 12.21 us (power-up and board reset); over all 32 cases 8.52 to 19.12 us from `link_rst`, the largest with a link that never records or sweeps twice, which holds the survey open (known issue 18) and is measured but not held to the bound | `make tb-top`, b8186e4, `runs/recovery`, `runs/late_start` |
| Receiver alignment on payload copies of the sync and on a spoiled checked frame | lock on the true frames within the alignment bound, centred on the points that see the sync | `first_copy` (a copy sighted at point 0 before the sync): 200 seeds of 10 alignments, no centre off the eye model (f9b1167: 4 of 10 off on every seed); `stub_copy`, `crc_copy`, `sweep_copy`, `checked_error`: 200 seeds each pass; receiver seed 138 misses its bound (682 cycles, known issue 5), least margin otherwise 2 cycles | `make links-tb links-tb-long` on the sources of 0cf5d1f |
| Resolution | within 5% of double precision | worst ratio 1.0038 (phi0, pT above 10 GeV), 1,000,000 tracks | `make resolution`, seed 1, commit a29816c, `runs/resolution` |
| Truncation, L = 12 | under 1 event in 1000 | 0.010 per 1000 at the lane's F = 67, 100,000 full-load events | `make truncation`, seed 1, commit a29816c, `runs/truncation` |
| Truncation, L = 14 (field upgrade) | under 1 event in 1000 | 625.7 per 1000 at F = 67: not met (known issue 2) | same |
| Products in one MULT18X18D | every product | all operands within 18 bits over 99.29 M products | `make resolution`, seed 1, a29816c |
| Worker alone at a third above 72 MHz | 96 MHz | 101.0 and 98.6 MHz on seeds 1 and 2; not met on seed 3 (93.8 MHz, run 45) | `make worker-ooc`, run 48 of `runs/worker_ooc`, RTL of dd34864 |
| State loop | at most 12 cycles | 12 | `doc/worker.rst` |
| Device fit | the LFE5U-85F | 68,277 of 83,640 LUT4 (81.6%), 51,922 FF (62%), 196 of 208 DP16KD, 140 of 156 MULT18X18D, 3 of 4 PLLs, 66 I/O | `make pack`, b8186e4 |
| Place and route, every clock | met on the committed seed and one of three others | not met: the lane places, but router2 does not converge (known issue 1), so no clock has a routed figure; estimates after placement are fit_clk 30.7 and 37.3 MHz (72), link_clk 52.1 and 40.6 MHz (80), sys_clk 147.6 and 143.1 MHz (125); not run on the netlists of e14705d or 257c704 | `syn/pnr.sh` (as `make pnr`), seeds 1 and 2, f613892, `runs/pnr` |
| Pin plan | every port located and typed | 66 ports on 96 pins, checked against the device database | `make top-pinplan`, cb742c7 |
| Host protocol model check | no error, full state space | 3 runs, up to 3,559,772 states, 9 broken variants caught | `make model`, a29816c, `runs/murphi` |
| Planted faults | every row caught | 7 of 7 caught (link receiver and transmitter, pin constraints, ranking, stub writer); M01 follows its rewritten line, the sweep's phase carry after a miss, with const_plus_one because that line has no subtraction for minus_to_plus | `make mutants`, b8186e4 |
| Line coverage of the RTL by the top-level cases | 90% | 98.0% (2,276 of 2,322 lines in `rtl/`), the link judge lowest at 94.0% (the hold lengths of a mark that falls next to a frame step) | `make tb-coverage`, b8186e4 |
| Smoke test on the synthesized netlist | passes | divider_phase_0: 64 of 64 frames match, exit +972 ps as in the RTL run, first event frame 12.97 us after the board reset as in the RTL run; 116,126 cells simulated with the yosys cell models and the project's own | `make tb-netlist`, b8186e4 |
| Floorplan in the hand-off | present | not made (known issue 15) | |
| Four-state run | no unknown control output after reset | none on `divider_phase_3` (4 events) in Icarus | `make tb-icarus`, a29816c |

Built and tested: the 24 link receivers with their DELAYF sweep and the 4
transmitters with bit-delay compensation, the frame and event timers with
link calibration, the event builder, the merger, the dispatcher and five
Kalman workers with their stub stores, the ranking and output slots, and the
top level with its PLLs, edge clocks, dividers, resets and every pin. Not yet
built: the Ethernet register port and the HyperRAM spy recorder (their pins
and I/O cells are in the top level, held idle), and the status registers.

## Known issues

1. The lane places but does not route, so no clock of the lane has a routed
   figure, its worst paths are not known, no bitstream is made and
   `make pnr` fails. On the aeeb5e8 netlist (71,600 TRELLIS_COMB, 85.6%)
   router2 got no lower than about 121,000 overused wires on either placer
   and rose again from its fourth iteration. The router's congestion maps
   show a shortage of wires over 91% of the logic tiles, worst where the
   front end sits: the merger, the stub stores and the stub writer carry 1.5
   to 2.2 times their share of cells in overuse, the workers less than their
   share. Netlists with one and two workers deleted (75.8% and 66.0%) also
   stopped improving, at about 71,000 and 35,600 overused wires, so fewer
   workers do not make the lane routable; the 24 candidate and stub
   sections converging on the merger and stub writer, and the merger's
   all-pairs compares, do. From these three points the lane would have to
   come down to somewhere near 45,000 to 50,000 TRELLIS_COMB, about the
   requirements' plan of 49,000 LUTs, with the front end cut the most. That
   is an estimate, not a measured threshold. The area work of f613892
   (66,359 TRELLIS_COMB) is a step of that size; its routing is recorded in
   `runs/pnr`. The receiver, frame timer and judge mends of 03c9718 and
   3e54afc took the lane back up to 67,564 (`runs/link_timing`); the
   recovery rework of b780ff9 left it at 67,420 LUT4 in `make pack`,
   although the frame timer alone grew from 1,080 to 2,744 LUT4 and from 339
   to 1,056 FF in a plain `synth_ecp5` of the unit, and the check below of
   0cf5d1f brings it to 68,277. None of these netlists has been placed. A wire-demand estimate of the b250be4 placement had pointed at
   the multiplier rows instead; the router's maps do not confirm it.
2. The fit window is F = 67 cycles, not the plan's 84, because the merger's
   18-cycle stream latency sets R0 = 49 and the output slot and ranking banks
   bound R0 + F. At L = 14 (the field upgrade) the truncation bar needs
   F of at least 70 and is missed; at L = 12 it is met. The heavy shapes of
   the design review truncate heavily at F = 67.
3. The field upgrade (free d0) needs 39 products per worker against the
   device's 31, so 8 go to LUT multipliers, and its growth per worker is
   worked out at about 69% in LUTs, above the requirements' tenth
   (`doc/updater.rst`). The arithmetic is recorded; the device limit governs.
4. The exit time is quantized to one bit (1786 ps) and is fixed from one
   calibration to the next, across link80 restarts. A board reset, which
   recalibrates, can move it by one bit when the origin link's fine arrival
   lies close to half a bit; both values lie within the band of half a bit
   and the sweep's centring error. The restart correction of a link's
   rounding holds while the spoiled region of its eye covers at most one
   sweep point (12 taps); the budget's 30-tap region is wider, and where
   most links fail alike a restart can still move the origin by a bit.
5. The input-link sweep holds only for a band of bad samples of about 10 taps
   (`doc/io_timing.rst`), while the budget arrives at about 750 ps; the
   IDDR71B bit order, the ALIGNWD direction and the 25 ps DELAYF tap are
   assumptions not confirmed by a data sheet. A receiver locks only on a
   frame whose candidate and stub CRCs both pass, so a link whose candidate
   sections always fail never aligns and is flagged dead. When the sweep
   followed a copy of the sync pattern that recurs in every frame, alignment
   takes up to 35 cycles more (446 + 37u + 72c + 36s + d cycles), beyond the
   16-frame limit when more than two points are unstable; a payload place
   that passes both CRCs (once in 65,536 checked frames) still gives a lock
   that is dropped two frames later. A bit error in the frame that the
   receiver checks costs two seek frames (72 cycles), because the failed place
   is tried again only after a full seek frame, and a place that fails twice
   in a row restarts the sweep. After the first dropped sighting of a sweep
   the next sighting is checked at the point below, which costs 72 cycles
   (c = 1). Only the first dropped sighting of a sweep is checked so, and a
   second payload copy in the same sweep still costs its point a place in the
   run. With wide spoiled regions the check takes more alignments past 16
   frames than before (16 and 51 of 200 seeds at the budget's 30 taps against
   8 and 26, `make links-regions`). A payload copy sighted at one point and
   put in step by spoiled samples at the next ends the sweep without a run of
   3 points and repeats it: receiver seed 138 of `links-tb-long` locks after
   682 cycles and fails that target, as the receiver of f9b1167 does under
   the same stimulus.
6. Out of context the merger reaches 84.9, 79.1, 79.2 and 84.2 MHz (seeds 1
   to 4, f613892, synthesized without the lane's abc9 delay target) against
   the 96 MHz aim, and only 61.9 and 61.2 MHz (seeds 1 and 2) as the lane's
   synthesis maps it with the delay target (59.1 and 57.1 MHz before the
   rework). The worker misses the aim on seed 3 (93.8 MHz, run 45 of
   `runs/worker_ooc`). The event builder (110.1 and 108.3 MHz at 107 as the
   lane maps it), the ranking (101.3 and 101.6 MHz at 96) and the receivers
   (181.2, 170.8, 162.7 and 165.7 MHz at 107) met their aims at f613892; the
   event builder, the receivers and the merger have changed since (03c9718,
   a53582f, 3e54afc, 2180cfe, b780ff9, a5e87be, 0cf5d1f) and were not run out
   of context again. nextpnr times a MULT18X18D with only
   one of its input registers in use as if neither were (it warns of mixed
   input register modes), which makes the estimate of the paths into eight
   products per worker pessimistic.
7. Hold timing is not reported by nextpnr-ecp5 in this flow, and the routed
   bound on the clock crossings (`syn/pnr_summary.py`, with fixed-phase
   windows) has only run on the placeholder core. After placement the worst
   link80-to-fit72 path of the lane is estimated at 9.32 ns (seed 1) and
   10.24 ns (seed 2) at f613892 against the 12.5 ns bound. The merger now samples the
   receivers' stubs, seed types and present bits into fit72 flops, but their
   parameters still pass its 12:1 pair select into a fit72 register, and the
   hold frame passes its take logic. The left receivers (links 0 to 11) take
   their edge clock from the bank 6 `ECLKSYNCB` and their word clock from the
   right `CLKDIVF` through the bridge and a primary clock; that relation is
   not bounded or measured, and no check covers it (`doc/io_timing.rst`,
   Edge clock against word clock).
8. The register-port cases from the protocol model (`tests/cases/host_protocol`)
   and the recorder tests wait for those units.
9. The generated full-load events carry about 30 updates each, against the
   architecture's design point of 128; a random mix at 114 updates per event
   truncates most events at F = 67.
10. The output slots read ranks 0 to 2 in the three words before the read
    word without waiting for `timer_aligned`. The frame timer always aligns in
    word 6, so every read after it has counted those words. A simulation check
    compares the early reads with the memory at the read word whenever the
    timer was aligned in all three early words, and stops on a slot that hits
    at a read whose early words it did not count.
11. The merger reads a pair's parameters from the receivers' candidate
    registers when the pair is selected and samples their stubs, seed types
    and present bits every cycle. Both rely on a register staying unchanged
    until its event's last pair is selected and compared, which the timing
    chapter bounds at 16.7 ns (1.2 fit72 cycles) before the earliest next
    write at the widest link spread; `widest_spread` and mode 3 of
    `tb_merger` would catch a read two cycles later, not one. Simulation
    checks stop on any streamed row whose parameters differ from those
    loaded and on any loaded register whose sample differs in a cycle that
    selects or compares a pair; a register cleared by a link80 reset is
    exempt, since that event is lost. The checks for a same-cycle read and
    write of a block RAM entry were never seen to fire.
12. Parts of the merger, the stub store, the stub writer, the fitter's
    walk-layer select, the output slots and the transmitter are built from
    LUT4 and mux cells under `SYNTHESIS`, and the worker's products from
    MULT18X18D cells. The merger's cell form is simulated in `core-tb` with the
    cell models installed with yosys, the products are proven equal to their
    plain form by `make worker-product` with a project-written cell model, and
    the others by `make mux-equiv`; the lane testbench simulates the
    behavioural form in CI and the synthesized netlist only in the release
    smoke test (`make tb-netlist`). The receiver and the event builder are checked by
    simulation, not by proof, against their forms of commits 0cf5d1f and a5e87be (`make
    rx-equiv event-equiv`), which changed their behaviour, so those two
    compares guard later rewrites only; the ranking, the merger and the worker
    are checked against their aeeb5e8 forms (`make rank-equiv
    rank-equiv-cells merger-equiv worker-equiv`), the merger's data output only
    while it is valid. Each compare uses stimulus that keeps to the unit's
    input rules.
    `worker-equiv` assumes that a candidate is not dispatched again to the
    same slot before its event's cut-off and that a slot takes at most 31
    seeds an event; the event builder relies on the four receiver properties
    listed in `doc/links.rst`.
13. Until commit b250be4 `core-tb` dropped the first plusarg of every run, so
    its timing cases all ran in mode 1 and its merger and ranking runs on one
    seed. Every mode now runs; earlier records that cite those modes rest on
    mode 1 only.
14. 196 of the 208 block RAMs are in use, which leaves 12 for the HyperRAM
    recorder and the register port.
15. No floorplan exists yet, although the hand-off asks for one beside the pin
    and bank plan and the clock and reset plan: the lane does not route (known
    issue 1), so the placement of its units is still open.
16. After every link80 reset the frame timer surveys the links until every
    link has recorded, or for 720 cycles after the first record, so it takes
    in links that start sending together long after the lane and align up to
    651 cycles apart. A link that never records holds the survey open for the
    whole 720 cycles. A later link is calibrated against the origin afterwards,
    and if no calibrated link is recorded at a restart the timer surveys again
    in the same way. The vote takes 56 cycles and the timer aligns in word 6,
    59 to 94 cycles after the last survey cycle.
    The event number is the majority's; if the winning
    record lies 18 to 26 words from the origin while the origin link is missing
    from its class, the number can be one off until the next link80 reset (two
    faults at once). The model takes the number from the first event with a
    good candidate section, which agrees with the timer only while every link's
    tag error is constant. The judges start 10 cycles after the timer aligns.
    The vote's register file and its 24 compares are the growth of the frame
    timer given in known issue 1.
17. The line coverage and the netlist smoke test are release runs (`make
    tb-coverage tb-netlist`), not CI stages. Coverage counts lines only, the
    netlist run is zero-delay on the yosys netlist (not nextpnr's), and its
    DP16KD model is the project's own, checked only through that run.
18. The recovery bounds hold with the simulation models' lock times; a real
    PLL's lock time adds to the figures from the bunch clock's return and from
    a board reset. They hold while every link sends through the reset and
    aligns within the 16-frame limit, and they are held only in
    `recovery_time`, where every link is good. With a link unplugged or dead on
    purpose the survey runs 720 cycles after its first record: the first event
    frame then came up to 19.12 us after the end of `link_rst`
    (`restart_bad_first_candidates`) against the 20.04 us that the timing
    chapter derives for that case, and up to 20.61 us after a power-up
    (`restart_early_dead`); these are measured, not held to a bound. A link
    that needs a second sweep holds the survey open in the same way: at the
    power-up of `restart_link_moved_early`, with every link plugged, link 14
    followed a pattern that recurs in some frames, swept again, and the first
    event frame came 13.93 us after the end of `link_rst`, beyond the 11.45 us
    bound, which that case does not check (9.88 us on f9b1167, whose survey
    ended in cycle 599).
    `tb_frame_timer` case 25 reaches word 0 of event 0 722 cycles after the
    reset against the 723 derived. A sys125 reset and a link80 reset alone are
    not measured. The 20 ns gap of `recovery_time` restarts the lane only
    because the PLL model drops its lock at one missing reference edge.
    `timer_aligns_on_read_word` restarts the lane with loaded and empty events
    in the output slots and checks that every early read of ranks 0 to 2 whose
    words the aligned timer counted matches the read word.
    `startup_links_start_late` catches the old survey only because links 4, 11
    and 18 align a frame or two after the others at its phase, which a later
    receiver change could undo.
