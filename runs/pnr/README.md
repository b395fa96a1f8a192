# Whole-design place and route

These are the first runs of the top-level flow (`make synth pack pnr pnr-seeds`) with yosys 0.69, nextpnr-ecp5 0.11.1 and ecppack, for the LFE5U-85F, speed grade 7, CABGA554, with `constr/lane.lpf` and the heap placer. Two netlists were used. The first is the tree as it stood, with the real `rtl/top/lane_core.v`. The second replaces `lane_core` with a placeholder kept outside the repository: 24 `DELAYF` and `IDDR71B` cells, 4 `ODDR71B` cells, an XOR of the received words and two counters. The placeholder proves the clock tree, the I/O cells and the flow, and its figures say nothing about the lane itself.

## Edge clocks and dividers

A small test design with the three PLLs, the edge clocks, the bridge and one 7:1 cell per side was run before the top level was written. nextpnr refused to reach the right side without the bridge (`Unable to route edge clock source 'link_edge_pll' to pin 'sync_right.ECLKI' using dedicated routing.`), refused a bridge fed from the left `ECLKSYNCB` output, and refused a bridge whose CLK1 was tied low (`Unable to route edge clock source '$PACKER_GND_NET' to pin 'bridge.CLK1'`). With the PLL output on the bridge's CLK0 and CLK1 left open it placed and routed, so the shared edge clock of the architecture is used and the per-side fallback is not.

The first placeholder run put both dividers on the left. The heap placer stopped with `Cell 'clocks.hram_divider' cannot be bound to bel 'X0/Y46/CLKDIV0' since it is already bound to cell 'clocks.link_divider'`, because edge clock 0 of bank 6 and edge clock 0 of bank 7 share a divider site. The static placer aborted on the same netlist (exit status 134) without a message. The link divider was moved to the right edge clock, after which both placers complete.

| Run | Link divider | Heap placer | Static placer |
|---|---|---|---|
| placeholder, first | left (bank 6) | error, CLKDIV0 taken | abort, exit 134 |
| placeholder, fixed | right (banks 2 and 3) | pass | pass |

## Placeholder core, four seeds

`make pnr-seeds TOP_BUILD=build/top/placeholder TOP_CORE=<placeholder>` placed, routed and packed a bitstream on the committed seed (1) and on seeds 2, 3 and 4, each in about a minute. Every timed clock met its constraint on every seed (achieved MHz, from `syn/pnr_summary.py`):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 125 | 265.04 | 315.36 | 292.83 | 261.10 |
| rgmii_rxc | 125 | 716.85 | 762.20 | 718.39 | 762.20 |
| link_clk | 80 | 177.84 | 180.70 | 163.80 | 181.19 |
| fit_clk | 72 | 1207.73 | 1207.73 | 1078.75 | 1109.88 |
| bx40 | 40 | 1009.08 | 1009.08 | 1009.08 | 1009.08 |

The worst routed path between each pair of clocks stayed well inside the shorter period (ns):

| Crossing | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| bx40 to sys_clk | 8.00 | 1.08 | 1.09 | 1.05 | 1.08 |
| sys_clk to fit_clk | 8.00 | 1.72 | 1.78 | 1.74 | 1.98 |
| sys_clk to link_clk | 8.00 | 3.11 | 3.18 | 3.85 | 3.82 |

The placeholder uses 153 LUT4, 269 FF, 3 of 4 PLLs and 66 I/O cells. The clocks `link_eclk_left`, `link_eclk_right`, `sys_clk_90`, `hram_clk_90`, `hram_half_clk` and `osc125` have no register-to-register paths yet and are reported as "no paths".

## Real core

The tree with the real core was synthesized twice while the other units were still changing. Both syntheses finished without error, in 16 and 17.5 minutes on a loaded machine (`memory_libmap` about 300 s and `abc9` 165 s of each). Neither netlist fits the device:

| Run | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| first | 87,513 | 7,479 | 4,234 | 133,617 (159 %) | 68,932 | 159 | 140 |
| second | 92,244 | 7,637 | 4,459 | 140,224 (167 %) | 68,731 | 150 | 140 |

The second pack ended with

```
Info:             TRELLIS_COMB:  140224/  83640   167%
pack: TRELLIS_COMB: 140224 of 83640 does not fit the device
make: *** [mk/top.mk:90: pack] Error 1
```

and placement of the first netlist on seed 1 stopped with `Unable to find legal placement for cell 'core.fitter.worker[1].store.link[8].bank.0.20$DPRAM_COMB0' of type 'TRELLIS_COMB' after 10001 attempts`. The plan is 49,600 LUTs. nextpnr's pack-only mode does not check capacity, so `make pack` now reads the utilization table and fails when any resource is over 100 %. It will keep failing in CI until the core is brought back under the device.

## Real core after the area and latency rework

Synthesis now runs the large units side by side (`syn/synth_units.py`, about
2 minutes instead of 15), and `make pack` on commit 59f88aa ended with

```
Info: 	        TRELLIS_COMB:  109792/  83640   131%
Info: 	          TRELLIS_FF:   66368/  83640    79%
Info: 	              DP16KD:     150/    208    72%
Info: 	          MULT18X18D:     140/    156    89%
pack: TRELLIS_COMB: 109792 of 83640 does not fit the device
```

so the lane still does not fit and no place and route of it was possible. The
synthesis figures per unit (yosys `stat` of each unit netlist) show where the
logic is:

| Unit | Copies | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| kf_worker | 5 | 6,746 | 779 | 104 | 7,692 | 29 | 28 |
| stub_store | 5 | 431 | 0 | 144 | 41 | 0 | 0 |
| merger | 1 | 19,436 | 97 | 600 | 7,442 | 0 | 0 |
| event_builder | 1 | 6,990 | 668 | 0 | 1,971 | 0 | 0 |
| frame_timer | 1 | 1,393 | 145 | 0 | 408 | 0 | 0 |
| ranking | 1 | 2,094 | 777 | 160 | 2,856 | 0 | 0 |
| output_frames | 1 | 378 | 7 | 196 | 824 | 0 | 0 |
| link_rx | 24 | 320 | 46 | 0 | 501 | 0 | 0 |
| link_tx | 4 | 352 | 8 | 0 | 259 | 0 | 0 |
| dispatcher, stub writer, timers, top | 1 | 3,921 | 317 | | 1,550 | 5 | 0 |
| lane, flattened | | 77,792 | 6,897 | 2,196 | 66,368 | 150 | 140 |

Against the architecture's plan of 49,600 LUTs, the workers are at about 1.4
times their share, the merger at about 5 times (its two-rows-a-cycle rework
bought 13 cycles of fit window for about 11,000 LUT4), and the event builder
and frame timer at about 3 times. The one-row merger it replaced (7,546 LUT4 and
345 DPR16X4) would give back about 11,900 LUT4 and 255 DPR16X4, which still
leaves the lane over the device by more than 10,000 TRELLIS_COMB. Reaching
the device needs the worker near its 5,500 LUT share, the merger near 3,600
and the event builder near 2,500, which is the next step. The DP16KD count
(150 against 126 planned) comes from the worker's 29 each.

After the last trims of the merger (16,270 LUT4, 528 DPR16X4) and the event
builder (6,112 LUT4, 430 CCU2C), `make pack` on commit 9bb6aac gave

```
Info: 	        TRELLIS_COMB:  104771/  83640   125%
Info: 	          TRELLIS_FF:   66304/  83640    79%
pack: MISS, the design does not fit the device (known, see tests/known_misses.txt)
```

with 73,963 LUT4, 6,661 CCU2C and 2,124 DPR16X4 in the flattened netlist.

## Lane after the second area rework

Every unit was reworked for area without changing any port in any cycle (each
against its predecessor in a side-by-side simulation or an equivalence proof,
and the lane testbench still matches the model in 15 of 16 cases). `make pack`
on commit f3804f3 gave

```
Info:      Total DFFs:     61750/83640    73%
Info: 	              DP16KD:     173/    208    83%
Info: 	          MULT18X18D:     140/    156    89%
Info: 	          TRELLIS_FF:   61750/  83640    73%
Info: 	        TRELLIS_COMB:   81127/  83640    96%
```

so the lane fits, at 97.0% of the TRELLIS_COMB sites (81,127 of 83,640).
Synthesis per unit (yosys `stat` of each unit netlist of `syn/synth_units.py`):

| Unit | Copies | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| kf_worker | 5 | 5,043 | 657 | 96 | 7,595 | 30 | 28 |
| stub_store | 5 | 308 | 0 | 144 | 41 | 0 | 0 |
| merger | 1 | 9,648 | 63 | 312 | 3,567 | 18 | 0 |
| event_builder | 1 | 3,830 | 180 | 4 | 1,717 | 0 | 0 |
| frame_timer | 1 | 589 | 63 | 0 | 175 | 0 | 0 |
| ranking | 1 | 2,094 | 777 | 160 | 2,856 | 0 | 0 |
| output_frames | 1 | 137 | 7 | 196 | 824 | 0 | 0 |
| link_rx | 24 | 430 | 19 | 0 | 501 | 0 | 0 |
| link_tx | 4 | 250 | 8 | 0 | 257 | 0 | 0 |
| dispatcher, stub writer, timers, top | 1 | 2,813 | 320 | 0 | 1,554 | 5 | 0 |

Against the 9bb6aac netlist (104,771 TRELLIS_COMB) the workers gave back about
10,800, the merger about 8,100, the event builder and frame timer about 3,100
and the receivers, transmitters, stores, dispatcher and output slots about
3,100. Each DPR16X4 costs six TRELLIS_COMB (4 RAM and 2 RAMW LUTs), so the
1,872 of them take about 11,200; the stub stores alone take 4,320.

### Trial with one worker

Before the rework was done, a netlist of the 9bb6aac lane with workers 1 to 4
and their stores tied off (62,058 TRELLIS_COMB, 74%, kept outside the
repository) was placed and routed on seed 1 with `--timing-allow-fail` to
learn the flow. Both placers finished (static 764 s, heap 801 s), and their
estimates after placement were far below the clocks:

| Placer | fit_clk | link_clk | sys_clk |
|---|---|---|---|
| static | 43.60 MHz | 45.42 MHz | 215.75 MHz |
| heap | 40.36 MHz | 39.75 MHz | 253.81 MHz |

The estimate of the worst link80-to-fit72 path was 17.17 ns, against the
12.5 ns bound of the crossing check: the merger reads the receivers' candidate
registers through its select logic before the first fit72 register. router1
stalled on both placements (about 192,000 arcs still queued after 1,700 s,
with no progress), and router2 on the static placement stopped improving at
about 27,000 overused wires from its seventh iteration on. Its congestion map
by net put 44% of the overuse on the merger (42,557 of 96,902), 13% on the
one worker with the dispatcher, and 8% on the event builder, with `fit_rst`,
`link_rst` and the merger's bank and row selects as the worst single nets.
That is why the merger was reworked first and why `syn/pnr.sh` now uses
router2.

### The whole lane

`syn/pnr.sh` (static placer, router2, no allow-fail option) was run on the
netlist of commit f0081f7 (81,655 TRELLIS_COMB, 97.6%) and of commit f3804f3
(81,127, 97.0%), and the heap placer beside it on both. None of the four
placements finished:

| Netlist | Placer | Seed | Outcome |
|---|---|---|---|
| f0081f7 | static | 1 | global placement done, then "Strict legalising 95354 cells..." with no further output for 28 min; stopped |
| f0081f7 | heap | 1 | no analytical iteration finished in 15 min (up to 71,285,762 attempts per cell); stopped |
| f3804f3 | heap | 1 and 2 | `Unable to find legal placement for cell 'core.ranking.port[4].lists.order[4]_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts`, within 6 min; `--placer-heap-cell-placement-timeout 1` stopped the same way |
| f3804f3 | static | 1 | global placement done in about 12 min, then "Strict legalising 92702 cells..." with no further output for 34 min; stopped |

So `make pnr` did not complete on the lane at that commit. At 97% of the TRELLIS_COMB sites nearly every slice holds two LUTs, so an FF
must sit beside the LUT that drives it or in a slice whose M input is free,
and the many PFUMX selects take most M inputs; the heap legaliser then finds
no site for some FFs, and the static legaliser does not converge. The one-worker
trial at 74% placed but did not route, with the merger of before the rework,
so the lane has to come well below 97%, to about 72,000 TRELLIS_COMB (86%) or
less, before a placement and a routed timing figure can be expected. That
figure is a judgement from these runs, not a measured threshold. The largest remaining costs are the
five workers (36,190), the merger (11,744), the 24 receivers (about 11,200)
and the DPR16X4 memories (about 11,200, 4,320 of them in the five stub
stores).

## The lane at 86%: placed, not routed

Three changes took the lane from 97.0% to 85.6% of the TRELLIS_COMB sites.
`syn/synth_units.py` now gives abc9 a delay target a third below each unit's
clock period, because without one abc9 maps for the least depth; on its own
this took the 90fe11e netlist from 81,127 to 76,430 TRELLIS_COMB. The receivers,
the merger, the output slots and the stub stores were reworked for area, each
checked against its predecessor cycle by cycle. The workers moved their
product registers and covariance copies into the MULT18X18D and DP16KD cells,
which took 1,673 FF out of each. `make pack` on commit b250be4 gave

```
Info:      TRELLIS_COMB:  71612/ 83640    85%
Info:        TRELLIS_FF:  52799/ 83640    63%
Info:      TRELLIS_RAMW:   1656/ 10455    15%
Info:            DP16KD:    196/   208    94%
Info:        MULT18X18D:    140/   156    89%
Info:           EHXPLLL:      3/     4    75%
Info:        TRELLIS_IO:     66/   365    18%
```

| Unit | Copies | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| kf_worker | 5 | 4,883 | 642 | 96 | 5,922 | 32 | 28 |
| stub_store | 5 | 308 | 0 | 132 | 41 | 0 | 0 |
| merger | 1 | 8,593 | 59 | 300 | 3,533 | 19 | 0 |
| event_builder | 1 | 3,754 | 180 | 4 | 1,717 | 0 | 0 |
| frame_timer | 1 | 512 | 63 | 0 | 175 | 0 | 0 |
| ranking | 1 | 2,084 | 777 | 160 | 2,856 | 0 | 0 |
| output_frames | 1 | 117 | 7 | 28 | 728 | 12 | 0 |
| link_rx | 24 | 226 | 10 | 0 | 487 | 0 | 0 |
| link_tx | 4 | 213 | 8 | 0 | 257 | 0 | 0 |
| dispatcher, stub writer, timers, top | 1 | 2,529 | 304 | 24 | 1,434 | 5 | 0 |

The heap runs on f3804f3 had stopped because the legaliser's attempt limit per
cell stayed at 10,000 whatever the divisor given to
`--placer-heap-cell-placement-timeout` (a run with 50 printed "max placement
attempts per cell = 10000" and stopped the same way). `syn/pnr.sh` now lifts
the limit with 0. On the f3804f3 netlist at 97% the heap placer then stopped
with "Unable to find legal placement for all cells, design is probably at
utilisation limit" (seeds 1 and 2), and on the same netlist with worker 4's
cells deleted (87%, kept outside the repository) it placed in 1,575 s.

`syn/pnr.sh` on commit b250be4 (heap placer, router2, the clock constraints of
`constr/lane.lpf`, no allow-fail option) placed the lane on seeds 1 and 2:

| | Seed 1 | Seed 2 |
|---|---|---|
| analytical placement | 1,841 s | 2,014 s |
| refinement | 1,100 s | 1,092 s |
| fit_clk, target 72 MHz | 48.43 MHz | 46.22 MHz |
| link_clk, target 80 MHz | 39.23 MHz | 44.46 MHz |
| sys_clk, target 125 MHz | 136.37 MHz | 143.31 MHz |
| rgmii_rxc, target 125 MHz | 589.62 MHz | 552.79 MHz |
| bx40, target 40 MHz | 1497.01 MHz | 1497.01 MHz |
| link80 to fit72, bound 12.5 ns | 12.80 ns | 11.89 ns |

These are nextpnr's estimates after placement, before any routing, so they
are not routed figures. On seed 1 the slack histogram puts at least 4,700
endpoints below zero (its bins end at +80 ps), the worst at -13.0 ns. nextpnr 0.11 prints no path report
before routing, and a run with `--no-route --report` writes no critical paths,
so the worst paths of the lane are not known yet.

router2 then ran for about 47 min on seed 1 and 36 min on seed 2, when both
were stopped. The overused wires fell by less each iteration, and on seed 1
they rose again in the fourth:

| Iteration | Seed 1 wires | Seed 1 overused | Seed 2 wires | Seed 2 overused |
|---|---|---|---|---|
| 1 | 1,591,292 | 153,274 | 1,594,790 | 154,171 |
| 2 | 1,669,749 | 133,367 | 1,675,339 | 134,494 |
| 3 | 1,708,051 | 127,020 | 1,713,925 | 129,087 |
| 4 | 1,739,185 | 129,235 | not reached | not reached |

So the lane places but does not route. A wire-demand estimate from the
placement of seed 1 (every net's half-perimeter spread evenly over its
bounding box, summed per tile; nets of more than 2,000 pins left out) puts the
hottest tiles at rows 34 to 36 and the next at rows 8 to 10, which are two of
the three rows of multiplier sites (rows 10, 34 and 58; block RAM sits in rows
22, 46, 70 and 82). Workers hold 80% of the cells in the hottest 2% of tiles,
and the workers' nets make 63% of the estimated wire, the merger's 13% and
the receivers' 7%. With 140 of the 156 multipliers and 196 of the 208
block RAMs in use, each worker has to take its 28 multipliers and 32 block
RAMs from long stretches of these rows, and its operand and product buses
converge on them. That, not the count of logic sites, is what now limits the
lane: the next steps are fewer block RAMs and multiplier-side wires per
worker, and regions that keep each worker beside its own multipliers.

The picture of this placement is replaced by the one of commit f613892 below.

## Why the lane does not route

The wire-demand estimate above pointed at the multiplier rows. The router's
own congestion maps (`--router2-heatmap`, one set per iteration, now kept by
`syn/pnr.sh`) point elsewhere. On commit aeeb5e8's netlist (the b250be4 lane
with the link reset on a global line, the same cells otherwise) the heap
placement of seed 1 and static placements of seeds 1 and 2 were routed with
router2 on two to four threads, and the maps were read with
`syn/congestion.py` and `syn/net_classes.py`:

| Run | Placer | Iteration 1 | 2 | 3 | 4 | 5 | Outcome |
|---|---|---|---|---|---|---|---|
| seed 1 (b250be4 placement) | heap | 153,238 | 133,401 | 126,750 | | | stopped |
| seed 1 | static | 150,906 | 126,875 | 120,844 | 123,382 | 130,286 | stopped, rising |
| seed 2 | static | 153,477 | 129,491 | 123,824 | 126,432 | | stopped, rising |
| seed 1, `--no-tmdriv` | static | 158,835 | 138,387 | | | | stopped, worse |

(overused wires at the end of each router2 iteration; router2 raises the
weight of present congestion every iteration, so a rise after the third means
the nets are detouring without finding room.) The static placer placed the
lane in about 25 minutes against 50 for the heap placer and left about 5% fewer
overused wires, so `syn/pnr.sh` now uses it. Without timing-driven placement
the static placer's wirelength came out higher (about 1.09 million against
0.98 million in its own measure), so that option is not used.

On the static placement of seed 1 after iteration 3, the map is spread over
the whole die:

```
map total 253950 in 11082 of 12416 tiles (a wire can count in more than one tile)
  hottest 10% of those tiles hold 23%
  hottest 30% of those tiles hold 54%
  hottest 50% of those tiles hold 76%
unit, share of cells, share of overuse at its cells, ratio
  workers                       50.7%  46.8%  0.92
  receivers                     13.9%  12.3%  0.89
  merger                        11.4%  16.8%  1.48
  ranking                        6.0%   3.9%  0.65
  stub stores                    5.0%   8.5%  1.68
  event builder                  4.6%   4.2%  0.90
  dispatcher and stub writer     3.2%   3.5%  1.10
```

Every kind of general wire is overused (V02 29,245 of 143,675 in use, H06
18,050 of 66,486, H02 17,087 of 143,964, and the short H00 to V01 wires), so
this is a shortage of wires, not one blocked channel. By the kind of cell
that drives each net, nets from flip-flops into logic carry 48% of the
overuse, LUT outputs 29%, multiplier outputs 9%, nets from a flip-flop to
flip-flops only 8% and block RAM outputs 6% (heap seed 1, iteration 2).
32,792 of the 52,799 flip-flops take their input straight from another
flip-flop, 8,592 of them in the receivers' capture and section registers.

Removing workers does not make the lane routable. Netlists with workers 3
and 4, or worker 4 alone, deleted together with their stub stores
(`syn/drop_workers.sh` on the aeeb5e8 netlist, first worker 3 or 4) were
placed with the static placer, seed 1:

| Netlist | TRELLIS_COMB | Iteration 1 | 3 | 5 | 7 | 8 | Outcome |
|---|---|---|---|---|---|---|---|
| five workers | 71,600 (85.6%) | 150,906 | 120,844 | 130,286 | | | stopped, rising |
| four workers | 63,420 (75.8%) | 117,937 | 75,756 | 70,785 | 77,156 | | stopped, rising |
| three workers | 55,240 (66.0%) | 94,663 | 49,783 | 37,619 | 35,569 | 35,848 | stopped, flat |
| three workers, heap, `--placer-heap-beta 0.7` | 55,240 | 97,448 | 50,050 | 38,245 | 36,725 | 38,094 | stopped, flat |

With three workers a third of the die is empty, and the overuse still
collects where the front end sits: the merger holds 14.7% of the cells and
32.6% of the overuse at its cells (ratio 2.2), the stub stores 2.1, the
dispatcher and stub writer 1.4, the receivers 1.2, the workers 0.5 (static,
iteration 8). Spreading the heap placement to 70% density did not change
that. The nets with the most overuse there are the receivers' capture
registers (9.1% of it), the merger's sampled candidate stubs (6.3%), the
candidate registers from the receivers into the merger (4.6%), the
receivers' section enables (4.4%), the stub stores' bank words (3.8%) and the
stub write bus (3.5% and 2.3%). So the limit is the front end, where the 24
links' candidate and stub sections (24 times 128 and 80 bits) converge on the
merger and the stub writer and the merger compares all candidates in pairs,
and a smaller lane alone does not remove it.

## The lane at 79%

The event builder, ranking, worker and merger were then reworked for area,
each compared with its aeeb5e8 form in every cycle (`event-equiv`,
`rank-equiv`, `worker-equiv`, `merger-equiv`). `make pack` on commit f613892
gave

```
Info:            DP16KD:    196/   208    94%
Info:        MULT18X18D:    140/   156    89%
Info:        TRELLIS_FF:  50566/ 83640    60%
Info:      TRELLIS_COMB:  66359/ 83640    79%
```

| Unit (unit_area, lane's abc9 delay) | aeeb5e8 COMB | f613892 COMB | aeeb5e8 FF | f613892 FF |
|---|---|---|---|---|
| event builder with frame timer | 4,347 | 3,221 | 1,717 | 1,486 |
| ranking | 4,821 | 4,232 | 2,856 | 2,701 |
| kf_worker, each of 5 (packed) | 7,076 | 6,473 | 5,922 | 5,562 |
| merger | 10,567 | 10,089 | 3,533 | 3,486 |

`syn/pnr.sh` (static placer, router2 on three threads) on seeds 1 and 2:

| | Seed 1 | Seed 2 |
|---|---|---|
| fit_clk after placement, target 72 MHz | 30.73 MHz | 37.32 MHz |
| link_clk after placement, target 80 MHz | 52.11 MHz | 40.55 MHz |
| sys_clk after placement, target 125 MHz | 147.60 MHz | 143.10 MHz |
| link80 to fit72 after placement, bound 12.5 ns | 9.32 ns | 10.24 ns |
| overused wires, router2 iteration 1 | 144,471 | 144,012 |
| iteration 2 | 122,146 | 120,604 |
| iteration 3 | 117,238 | 116,575 |
| iteration 4 | 121,127 | 120,106 |

A tree between these commits (66,577 TRELLIS_COMB, not committed) had reached
100,644 overused wires at iteration 3 on seed 1 and 103,906 at iteration 5,
so seeds and small netlist changes move the figure by about 15%. 5,200 fewer
TRELLIS_COMB, mostly outside the front end, is not enough, as the trials with
fewer workers predicted.

![placement of the lane](lane_seed1.png)

Placement of the lane on seed 1 (commit f613892, static placer), one square
per tile, coloured by the unit with the most cells in it: merger red, workers
in five blues, dispatcher and stub writer orange, event builder and timers
green, receivers brown, ranking and transmitters magenta, other grey. Row 0
is at the top. The receivers sit along the left and right edges by their pins
and along the bottom, the merger across the lower left, the event builder at
the lower right, and the five workers share the upper two thirds, intermixed.
Drawn by `syn/placement_png.py` from the placement that `syn/dump_placement.py`
wrote before routing.

Two placements with the receivers held in 13-column regions at the left and
right edges (a `--pre-place` script, kept outside the repository) did not
finish: the heap placer printed no analytical iteration in 40 minutes and the
static placer's strict legaliser ran 20 minutes without output, and both were
stopped.

## Not checked

nextpnr-ecp5 reports no hold analysis, and it does not time the edge clock against the word clock at the 7:1 cells on either side of the bridge. The clocks with no paths above are constrained but not timed. The static and heap placers were compared on the placeholder, where both pass, and on the one-worker trial, where both place and neither router finishes. The lane has been placed but not routed, so none of its clocks has a routed figure, its worst paths are not known, and the routed crossing check with its fixed-phase windows has run only on the placeholder core and on the generated reports of `make pnr-summary-check`. router1 and the other router2 options (`--router2-alt-weights`, `--tmg-ripup`) were not tried on the lane. No router2 run was left longer than eight iterations, so a late convergence is not ruled out. Most runs above were flat or rising again when they were stopped; the heap run on the b250be4 placement was still falling slowly when it was stopped after iteration 3, and both seeds of f613892 rose again in their fourth iteration. `syn/worst_paths.py` has run only on the placeholder's report, because the lane has none.
