I/O timing
==========

The lane has six external interfaces: 24 input links and 4 track links at
560 Mb/s LVDS, the bunch clock, the RGMII port with its management pins, the
HyperRAM in bank 7, and the board signals (oscillator, reset and LEDs). Each
budget below follows one transfer from its launching edge to its capturing edge
and ends with the margin that is left. The link budgets are in picoseconds and
the others in nanoseconds. A figure marked ± is a bound on either side of
nominal, and every other jitter or skew figure is peak to peak.

The last column of every budget gives the source of the figure. It is one of
the documents below, a chapter of this manual, *derived* for a figure computed
in the table from the rows above it, or *assumed*. The reasons for each
assumption and the effect of an error in it are collected under Assumptions.

============ ==========================================================================
Key          Document
============ ==========================================================================
HSIO         ECP5 and ECP5-5G High-Speed I/O Interface (Lattice technical note),
             sections on timing analysis of generic DDR interfaces and on BW_ALIGN
SIMLIB       Lattice ECP5 simulation library, DELAYF cell model
RGMII        Reduced Gigabit Media Independent Interface (RGMII), version 2.0, timing
             table
802.3        IEEE 802.3, clause 22, MDC and MDIO timing
KB           Lattice knowledge base, article on running DDR3 at 100 MHz on LatticeECP3
Links        this manual, Serial links
Timing       this manual, Timing and clock crossings
Clocks       this manual, Clocks and resets
============ ==========================================================================

The device's own I/O figures are in the External Switching Characteristics
section of the ECP5 and ECP5-5G Family Data Sheet. Its tables could not be
read in the material that was available, so no value in this chapter is taken
from it. Where the technical note quotes a data sheet figure as an example, the
example is used and marked as such.

Input links
-----------

Every input link is sampled by the 280 MHz edge clock of its side through a
DELAYF and an IDDR71B. No clock travels with the data, so each receiver finds
its own sampling point with the DELAYF sweep of the serial links chapter.
Skew between links therefore never reaches the eye. It only moves each link's
arrival within the deskew window, which is budgeted separately below.

Eye and sampling margin
~~~~~~~~~~~~~~~~~~~~~~~

The spoiled region W is the part of a bit in which a sample can be wrong. It
is the closure at the pins plus the jitter of the sampling clock and the
setup and hold window of the IDDR71B.

========================================================= ======== ======================
Item                                                      ps       Source
========================================================= ======== ======================
Bit time (560 Mb/s)                                       1786     derived
Upstream transmitter jitter                               250      assumed
Skew within a pair, package and board                     50       assumed
Intersymbol interference and crosstalk                    100      assumed
Eye at the pins                                           1386     derived
Bunch-clock jitter not shared with the upstream           50       assumed
``link_edge`` PLL output jitter                           100      assumed
IDDR71B setup and hold (120 + 80)                         200      assumed (Links, I/O
                                                                   cell models)
Spoiled region W (30 taps)                                750      derived
Open eye O                                                1036     derived
Sweep step s (12 taps of 25 ps)                           300      Links, assumed tap
Drift of the eye after alignment                          ±100     assumed
Margin at the chosen point, each side                     200      derived
Margin when one spoiled point joins the run               50       derived
========================================================= ======== ======================

The sweep takes the centre of the longest run of stable points. When the whole
open eye lies inside the sweep, that centre is at most half a step from the
eye's centre, which leaves O/2 - s/2 = 368 ps. When the eye is split across the
two ends of the sweep (the sweep spans 2100 ps, more than a bit), a 3-point run
can start at tap 0 of a part only slightly longer than two steps. Its centre is
then one step (300 ps) from the spoiled region. The margin is therefore

    min(O/2 - s/2, s) - drift = 300 - 100 = 200 ps.

A point inside the spoiled region often still finds the sync pattern, whose 14
bits have only two edges. Such a point lengthens the run by one and moves the
centre half a step towards the edge, which leaves 50 ps in the split case.

For comparison, the BW_ALIGN section of HSIO states that Lattice's own 7:1
alignment, with 8 sampling phases per bit, needs an eye of 3/8 of a bit and
tolerates jitter of about 0.25 of a bit at 756 Mb/s. Its rule of three phases
is the same as the receiver's rule of a 3-point run, at a finer step.

Sweep resolution and tap delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a tap delay t the sweep spans 84 t and its points lie s = 12 t apart. A
3-point run needs a whole eye of at least 36 t, or, when the eye is split
across the ends, a part of at least 24 t that holds an end point. The two parts
together are O + 84 t - 1786 ps long. The sweep is certain to find a 3-point
run only while

    W <= min(36 t, 1786 - 36 t)

which is at most half a bit (893 ps), at t = 24.8 ps. The table gives the limit
and the margin of the budget above for other tap delays.

======== ========== ========== ===================== ======================
Tap (ps) Span (ps)  Step (ps)  Largest W for a       Margin at W = 750 ps
                               3-point run (ps)
======== ========== ========== ===================== ======================
20       1680       240        720                   140, run not certain
25       2100       300        886                   200
30       2520       360        706                   238, run not certain
37       3108       444        454                   196, run not certain
======== ========== ========== ===================== ======================

At W = 750 ps the tap must lie between 20.8 and 28.8 ps. Above about 37 ps the
arrival position is no longer rounded correctly either (Links, Arrival
position). The 25 ps of the project is the fixed step of the DELAYF model in
SIMLIB, over 128 taps. No characterised tap delay or spread over process,
voltage and temperature was found.

Sweep runs with a wide spoiled region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make links-regions`` (a release run, about 1 min on 15 cores) builds the receiver
testbench ``tb_link_rx`` with Verilator and runs seeds 1 to 200 (13 alignments
each) for several spoiled regions, set with ``+setup_ps``, ``+hold_ps`` and
``+jitter_ps``. The region is setup + hold + 2 x jitter, because the source's
jitter is uniform within ±jitter. Every run keeps the testbench's ±150 ps drift.
*Pass* counts seeds without any error, *inside* those that locked inside the
sampling window, *slow* those that needed a second sweep or more than 16 frames,
and the least margin is the smallest distance at lock between the sampling edge
and the region, as the testbench reports it. The figures are of the receiver
with the check below (Serial links, Bit alignment). The same testbench on the
receiver of f9b1167 gave the slow counts in the last column; its other columns
do not compare, because the monitor expects the check below.

============================= =========== ====== ====== ==== ============ ========== ===========
Plusargs (setup, hold,        Region      Pass   Inside Slow Least margin Longest    Slow on
jitter in ps)                 ps (taps)                      (ps)         alignment  f9b1167
                                                                          (cycles)
============================= =========== ====== ====== ==== ============ ========== ===========
120, 80, 30 (default)         260 (10)    199    0      1    198          682        0
120, 80, 100                  400 (16)    199    0      1    156          579        0
120, 80, 150                  500 (20)    198    1      1    -15          606        0
120, 80, 200                  600 (24)    198    0      2    29           569        1
120, 80, 275                  750 (30)    180    3      16   -25          884        8
405, 285, 30                  750 (30)    149    0      51   1            1208       26
120, 80, 340                  880 (35)    171    9      22   -26          920        18
============================= =========== ====== ====== ==== ============ ========== ===========

The slow seed of the default region is seed 138, where spoiled samples at point
1 put a payload copy sighted at point 0 in step, and the receiver of f9b1167
repeats the same sweep under the same stimulus. The sweep is robust up to a
region of about 10 taps, and the budget's region of 30 taps fails one seed in
10 to one in 4. The check below costs 72 cycles after a first dropped sighting,
and spoiled regions that wide make such sightings common, so it takes more
alignments past 16 frames there than the receiver of f9b1167 did. Since the clock
and window terms alone take 350 ps, no plausible transmitter brings W down to 10
taps. The sweep must therefore judge its points on more than the sync pattern,
or use finer steps near the edges of the run, before the input budget closes.
Until then the input links have no proven margin.

Edge clock against word clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDDR71B passes each word from its edge clock (ECLK) to the word clock
(SCLK) inside the cell, so the two must keep the phase that a ``CLKDIVF`` on
the same edge clock gives them. On the right side ``link_clk`` is that divider's
own output, as the technical note's 7:1 arrangement has it. The left receivers
(links 0 to 11) take ECLK from the bank 6 ``ECLKSYNCB`` straight from the PLL,
while their SCLK is the same ``link_clk``, so their relation also contains the
terms in the table, which the left edge clock does not have.

================================================= ============== ===============
Term in the left ECLK to SCLK relation            Value          Source
================================================= ============== ===============
``ECLKBRIDGECS`` and the right ``ECLKSYNCB``      not known      not measured
Right ``CLKDIVF``, clock-to-output                not known      not measured
Primary clock insertion to the left I/O cells     not known      not measured
Tolerance of the IDDR71B gearbox                  not known      not published
                                                                 in the sources
Bound of the sum                                  none           not bounded
================================================= ============== ===============

nextpnr does not time this relation (Clocks, Limits of the checks), no routed
design exists yet, and the cell model treats the two clocks as ideal, so no
check covers it. A CLKDIVF for each side would fix the relation but would make
the left receivers a second word-clock domain with its own crossing into the
frame timer and event builder.

Deskew window and alignment time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link is used while its frame starts within 56 bits (8 words) of its
calibrated offset and of the origin, both edges included (Timing, Time
origin). At calibration every link must arrive within 8 words of the earliest
one.

================================================ ====================== ================
Item                                             Value                  Source
================================================ ====================== ================
Deskew window around the calibrated offset       ±56 bits (±100 ns)     Timing
Spread of first-word arrival at calibration      8 words (100 ns) at    Timing
                                                 most
Upstream spread between links                    2 words (25 ns)        assumed
Margin                                           6 words (75 ns)        derived
Alignment time bound, u unstable points or       446 + 37 u + 72 c      Links
dropped sightings, c a check below, s extra      + 36 s + d cycles
seeks, d a copy's distance
Limit for a dead link (16 frames)                576 cycles (7.2 us)    Links
Margin with u = s = 0                            130 cycles (1.63 us)   derived
Longest alignment, 2,600 alignments, 10 taps     512 cycles             Links
================================================ ====================== ================

A link that comes back with a new latency after calibration is accepted within
the window, so a change of up to 8 words in upstream latency or cable delay
costs nothing. Nor does the change move the exit, because after a link80 reset
the frame timer takes the origin that the most calibrated links imply (Timing,
Frame timer). The bit part of the skew only sets each link's calibrated bit offset.

Track links
-----------

The four track links leave bank 3 through ODDR71B cells on the right edge
clock, the same clock that samples the right-side input links. Like the input
links they carry no clock, so the downstream receiver must find its own
sampling point on every pair.

================================================= ======== ========================
Item                                              ps       Source
================================================= ======== ========================
Bit time                                          1786     derived
``link_edge`` PLL output jitter                   100      assumed
ODDR71B and LVDS driver, duty-cycle and pattern   150      assumed
jitter
Eye at the lane's pins                            1536     derived
Skew between the 4 pairs (one edge clock, one     150      assumed
bank)
================================================= ======== ========================

The downstream receiver must therefore accept an eye of 1536 ps less its own
board, a skew of 150 ps between pairs plus its board, idle frames between
events, and a step in phase of one bit after a board reset, which calibrates
the lane afresh.

Latency at the pins
~~~~~~~~~~~~~~~~~~~

The first bit of an output frame leaves 26 + 7 x 154 + 15 = 1119 bit times
after the arrival position of the origin (Timing, Latency), in all 7 divider
phases. The arrival position is the sampling edge less the tap delay rounded to
a bit, about half a bit after the leading edge of the first bit, so the exit is
nominally 1119.5 bit times (1999.1 ns) after that leading edge and moves with
the rounding, within half a bit and the centring error of the sweep (±1063 ps).

================================================= ================ ==================
Item                                              Value            Source
================================================= ================ ==================
Nominal exit after the first leading edge         1999.1 ns        Timing
Rounding of the arrival position                  ±893 ps          Links
Centring error and window asymmetry, 10 taps      ±170 ps          Links
Bound checked by ``tb_link_tx``                   ±1063 ps         derived
Largest distance seen in 20 seeds                 952 ps           Links
Centring error and window asymmetry at W = 750    ±238 ps          derived
ps, eye split across the sweep (O/2 - s + 20)
Bound at W = 750 ps                               ±1131 ps         derived
Input and output buffers and edge-clock           0 to 3 ns        assumed
insertion, not in the cell models
Exit after the fine arrival                       -1.1 to +4.1 ns  derived
                                                  from nominal
Exit from 2000 ns                                 -2.0 to +3.2 ns  derived
Margin to half a bunch crossing (12.5 ns)         9.3 ns           derived
================================================= ================ ==================

The exit stays inside the 80th bunch crossing as long as its deviation from
2000 ns is under half a crossing. The exit is fixed from one calibration to the
next, across link80 resets, because the frame timer restores the calibrated
origin from the links that realign, with or without the link that set it, as
long as the receivers centre within the limits stated for it (Timing, Frame
timer). The rounding of the origin's arrival position, which can differ by one
bit between alignments when the fine arrival lies close to half a bit (3 of the
20 transmitter seeds, Links, Transmitter testbench), is thus taken once, at
calibration. A board reset clears the calibration, and the exit after it can
differ from the one before by that bit.

Bunch clock and PLLs
--------------------

The bunch clock arrives as LVDS with on-chip termination on W2/W3, the input of
the lower-left PLL. That PLL makes ``link_edge`` (PFD 40 MHz, VCO 560 MHz) and
the fit PLL makes ``fit_clk`` (PFD 8 MHz, VCO 576 MHz), as the clocks chapter
sets them.

================================================= ==================== ==================
Item                                              Value                Source
================================================= ==================== ==================
Bunch-clock jitter at the pins                    100 ps, of which     assumed
                                                  50 ps not shared
                                                  with the upstream
PLL input jitter tolerance                        not found
``link_edge`` output jitter                       100 ps               assumed
PLL lock time                                     not found            (model: 16 PFD
                                                                       periods)
Bunch-clock loss seen after                       1 to 1.1 us          Clocks
================================================= ==================== ==================

The PLL output jitter enters both link budgets once. Every 100 ps more costs
50 ps of input margin and 100 ps of the output eye. Wander that the upstream
transmitters share through the same bunch clock is tracked by both ends and
costs nothing. Wander that they do not share moves the sampling point like
the drift term, and both together must stay within ±100 ps between
realignments.

The lock time only delays recovery, because no latency figure counts from a
lock. After lock the lane needs 48 sys125 cycles for the start sequence, at
most 16 frames to align the links and up to 5 frames more to align the frame
and event timers, about 10 us in all. The first event after a restart is the
one whose word 0 the event timer aligns on, and its track frame leaves 80
bunch crossings after its first word. With the lock times of the simulation
models the recovery is bounded as follows.

============================================= =========== ======================
Step                                          Bound       Source
============================================= =========== ======================
Monitor sees the bunch clock present again    1.04 us     125 sys125 cycles and
                                                          the synchronizer
                                                          (Clocks)
Bunch PLL lock after its ``RST`` is released  0.40 us     model: 16 PFD periods
Lock flag synchronized, start sequence        0.41 us     3 + 48 sys125 cycles,
                                                          3 link80 cycles
Links aligned after ``link_rst``              7.20 us     16 frames (Links)
Word 0 of event 0 after ``link_rst``          9.45 us     21 frames, 723 cycles
                                                          at most (Frame timer)
First bit of event 0's track frame            2.0 us      80 bunch crossings
                                                          and the exit band
============================================= =========== ======================

The first event frame therefore leaves at most 11.45 us after the end of
``link_rst``, 13.4 us after the bunch clock returns and 13.6 us after the
board reset is released, where the oscillator PLL's model lock (16 periods of
25 MHz, 0.64 us) and the sys125 reset come first and the bunch PLL locks in
parallel. A real PLL's lock time adds to the last two figures in place of the
model's. The top-level testbench measures all three in ``recovery_time``
(Testbenches).

These bounds hold while every link sends through the reset and aligns within
the 16-frame limit. A link that never records holds the frame timer's survey
open for 720 cycles after the first record, and links that start sending later
than the lane are waited for in the same way, so with a link missing the first
event frame can come up to 20.04 us after the end of ``link_rst`` (Timing, Frame
timer).

RGMII
-----

The Ethernet port is not built yet. ``host_pins`` holds its I/O cells, and this
budget is what the MAC must meet. The receive pins sit beside RXC on the
``PCLK`` pins of bank 0, and the transmit pins on the six pins next to them.

Transmit
~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells on ``sys_clk``, and TXC leaves an ODDRX1F on
``sys_clk_90``, one 500 MHz VCO cycle later. The FPGA therefore provides the
transmit delay, and the PHY's transmit delay must be disabled.

================================================= ======== ===================================
Item                                              ns       Source
================================================= ======== ===================================
Bit time (half a 125 MHz period)                  4.0      derived
TXC after data                                    2.0      Clocks, PLL settings
PLL phase error, CLKOS3 to CLKOS2                 ±0.10    assumed
PLL jitter between the two outputs                ±0.05    assumed
``sys_clk`` to ``sys_clk_90`` network skew at     ±0.20    assumed
bank 0
ODDRX1F and output buffer, pin to pin             ±0.15    assumed (HSIO example for
                                                           aligned X2 transmit at 400 MHz:
                                                           ±0.16)
TXC duty-cycle distortion, falling edges          ±0.10    assumed
Setup and hold at the FPGA pins, worst            1.40     derived
Required, TsetupT and TholdT                      1.2      RGMII
Margin                                            0.20     derived
Board, TXC to TXD                                 ±0.05    assumed
Left at the PHY beyond TsetupT and TholdT         0.15     derived
================================================= ======== ===================================

The TXC cell samples its D inputs on ``sys_clk_90``, 2.0 ns after ``sys_clk``.
A TXC enable launched from a ``sys_clk`` register would have 2.0 ns to arrive,
and the crossing check of the flow bounds that pair of clocks by this phase,
not by the 8 ns period. The enable should still be a constant, because TXC runs
freely in RGMII, or be launched from a ``sys_clk_90`` register.

Receive
~~~~~~~

The PHY adds the receive delay, so at its pins data are valid for at least
TsetupT before and TholdT after each RXC edge. RXC reaches the IDDRX1F cells
through ``PCLKT0_0`` and the primary clock network, while the data take the
direct input path.

================================================= ========= =================================
Item                                              ns        Source
================================================= ========= =================================
Setup and hold at the PHY pins                    1.2       RGMII
Board, RXC to RXD                                 ±0.05     assumed
Pin to pin, bank 0 inputs                         ±0.10     assumed
RXC duty-cycle distortion, falling edges          ±0.10     assumed
IDDRX1F setup and hold, data delay matched to     0.5, 0.5  assumed (HSIO example for
the clock insertion delay                                   centred X2 receive at 400 MHz:
                                                            0.32, 0.32)
Margin each side, rising edges                    0.55      derived
Margin each side, falling edges                   0.45      derived
================================================= ========= =================================

The clock insertion delay from the ``PCLKT0_0`` pad to the IDDRX1F cells moves
the sampling point later by its full value. It was not found and nextpnr does
not report it. Left unmatched it would break hold as soon as it exceeds
0.45 ns. The MAC must put a DELAYG or DELAYF on every receive input and set it
to match the insertion delay within ±0.45 ns. The DELAYG presets that do this
in the vendor flow rest on characterisation data that the open flow lacks, so
the setting must be calibrated on the board, for example by sweeping the tap
and watching the frame CRC.

``rgmii_rx`` and ``sys125`` differ by up to 200 ppm. Over the longest frame
with its preamble (1530 byte times) the two clocks slip by 0.31 cycles, so the
dual-clock FIFO between them needs only a few entries beyond its synchronizer
latency.

Management
~~~~~~~~~~

MDC and MDIO come from ``sys125``. The PHY needs an MDC period of at least
400 ns with high and low times of at least 160 ns, MDIO set up and held for
10 ns around the rising edge of MDC, and drives MDIO within 0 to 300 ns after
that edge (802.3).

================================================= ======== ================
Item                                              ns       Source
================================================= ======== ================
MDC period (``sys125`` / 64)                      512      assumed
MDIO written on the falling edge of MDC, setup    256      derived
and hold at the PHY
Required                                          10       802.3
Margin                                            246      derived
MDIO sampled one ``sys125`` cycle before the      504      derived
rising edge, after the PHY's rising edge
PHY output delay, latest                          300      802.3
Two-flop synchronizer                             16       derived
Margin on read                                    188      derived
================================================= ======== ================

HyperRAM
--------

The memory has bank 7 at 1.8 V to itself. CK (``LVCMOS18D`` on K4/L4) leaves
an ODDRX1F on ``hram_clk_90``, 2.5 ns after ``hram100``, so the CK edges fall
in the middle of data launched on ``hram100`` edges. Read data are captured
with RWDS as the strobe through DQSBUFM, DDRDLLA and IDDRX2DQA, with
``hram50`` as the controller clock. The recorder is not built yet, so these
budgets are what it must meet.

Write
~~~~~

================================================= ======== ========================
Item                                              ns       Source
================================================= ======== ========================
Bit time (half a 100 MHz period)                  5.0      derived
CK after data                                     2.5      Clocks, PLL settings
PLL phase error, CLKOS to CLKOP                   ±0.10    assumed
PLL jitter                                        ±0.05    assumed
Edge clock (data) to primary clock (CK) insertion ±0.50    assumed
at bank 7
Output pin to pin                                 ±0.15    assumed
CK duty-cycle distortion                          ±0.10    assumed
Board, CK to DQ                                   ±0.05    assumed
Setup and hold at the memory                      1.55     derived
Required, tIS and tIH                             1.0      assumed
Margin                                            0.55     derived
================================================= ======== ========================

The largest term assumes that the data leave X2 output cells on the bank 7
edge clock while CK leaves its cell on a primary clock, whose insertion delays
differ by an amount that was not found. If the data cells are moved to a
primary-clock copy of ``hram100``, that term becomes a primary-clock skew like
that of the ``sys_clk`` pair (±0.20 ns) and the margin grows to 0.85 ns.

Read
~~~~

The memory drives RWDS edge-aligned with DQ. DQSBUFM delays RWDS by a quarter
of the CK period under DDRDLLA control, so each sample is taken 2.5 ns after
its strobe edge.

================================================= =========== ==================================
Item                                              ns          Source
================================================= =========== ==================================
RWDS to DQ skew, tDSS and tDSH                    0.8         assumed
Data valid after each RWDS edge                   0.8 to 4.2  derived
Sampling point after the RWDS edge                2.5         HSIO (memory interfaces, DQS
                                                              shifted by 90 degrees)
DQS delay error                                   ±0.20       assumed
DQ to RWDS skew in group ``LDQ41``                ±0.15       assumed
Board, DQ to RWDS                                 ±0.05       assumed
IDDRX2DQA setup and hold                          0.32, 0.32  HSIO example for centred X2
                                                              receive at 400 MHz
Setup margin                                      0.98        derived
Hold margin                                       0.98        derived
================================================= =========== ==================================

The strobe returns tCKDS after CK, 1 to 5.5 ns (assumed), plus a board round
trip of 0.3 ns (assumed), so it arrives anywhere in a range of 4.5 ns. The
DQSBUFM read side hands the samples to ``hram50`` only while its internal READ
pulse covers the strobe. The READ inputs place that pulse in whole ``hram50``
cycles and READCLKSEL in steps of a quarter CK period over two periods, and
BURSTDET reports a good position (HSIO, READ pulse positioning). The training
at start therefore absorbs the whole 4.5 ns, with a resolution of 2.5 ns.

================================================= =========== ==================================
Item                                              ns          Source
================================================= =========== ==================================
READ pulse step (a quarter CK period)             2.5         HSIO
Tolerance of a trained position, half a step      ±1.25       assumed
Drift of the return delay between trainings       ±0.5        assumed
Margin                                            0.75        derived
================================================= =========== ==================================

No lower frequency limit of DDRDLLA was found. For the previous family
(LatticeECP3) the KB article gives a DLL range of 133 to 500 MHz. If the ECP5
DLL has a similar lower limit, 100 MHz is below it, the 90-degree delay is not
assured, and the recorder must use the fallback below.

Calibrated-phase fallback
~~~~~~~~~~~~~~~~~~~~~~~~~

Without the strobe logic, DQ is sampled by IDDRX1F cells on a clock whose phase
is calibrated at start and retrained periodically. No fixed phase can work,
because the data eye (5.0 - 2 x 0.8 = 3.4 ns) is shorter than the spread of the
memory's clock-to-data delay (4.5 ns). The margin with a fixed phase is
-1.1 ns.

================================================= ========= ==========================
Item                                              ns        Source
================================================= ========= ==========================
Data eye at the pins                              3.4       derived
IDDRX1F setup and hold                            1.0       assumed
Phase step, 1/8 of a 2 ns VCO cycle               ±0.125    Clocks, PLL settings
PLL jitter                                        ±0.05     assumed
DQ pin to pin                                     ±0.15     assumed
Drift between trainings                           ±0.5      assumed
Margin each side                                  0.375     derived
================================================= ========= ==========================

The oscillator PLL has no free output for a stepped phase, so the sampling
clock needs the device's fourth PLL, or a DELAYF on every DQ input with a choice
of two clock phases. One DELAYF alone spans 127 taps (3.2 ns at the assumed
25 ps), less than the 4.5 ns spread. Training must be repeated often enough
that the return delay drifts less than 0.5 ns between trainings.

Burst arithmetic
~~~~~~~~~~~~~~~~

One event in 16 is recorded as a 728-byte record (624 bytes of input payload,
96 bytes of tracks and an 8-byte header) in two bursts. The memory is assumed
to be set to a fixed latency of 6 clocks, which the protocol doubles to 12.

================================================= ================== ==============
Item                                              Value              Source
================================================= ================== ==============
Burst                                             364 bytes          derived
Clocks per burst: command, latency, data,         3 + 12 + 182 + 2   derived
turnaround                                        = 199 (1.99 us)
Chip-select limit tCSM                            4 us               assumed
Margin to tCSM                                    2.01 us            derived
Write efficiency (182 / 199)                      91.5 %             derived
Sustained write rate (200 MB/s x 0.915)           183 MB/s           derived
Recording rate, 728 bytes per 16 x 450 ns         101 MB/s           derived
                                                  (0.81 Gb/s)
Memory busy per record (2 x 1.99 us of 7.2 us)    55 %               derived
Time left for host reads per record               3.2 us             derived
Records in 8 MiB                                  11,522             derived
Rate at one event in 8 (refused)                  202 MB/s, over     derived
                                                  183
================================================= ================== ==============

Oscillator, reset and status
----------------------------

The 125 MHz oscillator (``LVCMOS25`` on A2) feeds the upper-left PLL with a
25 MHz PFD. Its tolerance is assumed to be ±50 ppm, inside the ±100 ppm that an
Ethernet transmitter may have, and its jitter 50 ps. Neither figure is checked
by the lane, and neither PLL input limit was found.

``board_reset_n`` (``LVCMOS33`` with pull-up) resets every domain
asynchronously, and each domain leaves reset through its own three-stage
synchronizer, so the pin has no setup or hold requirement. Any pulse on it
resets the lane, so it must come from a reset supervisor or a debounced
switch. The LEDs, ``phy_reset_n`` and ``hram_reset_n`` are static levels with
no timing requirement. The reset pulse widths of the PHY and the memory belong
to their data sheets, which are not chosen yet.

Assumptions
-----------

================================ ============== ===================================== =====================================
Figure                           Value          Why it is reasonable                  If it is wrong
================================ ============== ===================================== =====================================
DELAYF tap                       25 ps          the SIMLIB model's step, over 128     outside 20.8 to 28.8 ps no 3-point
                                                taps                                  run is certain at W = 750 ps
IDDR71B setup and hold           120 + 80 ps    a few gate delays of a register at    every 100 ps more costs 50 ps of
                                                280 MHz                               margin and 4 taps of W
Upstream transmitter jitter,     250, 50,       a 7:1 serializer of the same class    as above
pair skew, ISI                   100 ps         and a short backplane
Bunch-clock and PLL jitter       50, 100 ps     a clean timing-system clock and a     as above, and the output eye
                                                PLL VCO at 560 MHz                    shrinks by the same amount
Drift after alignment            ±100 ps        delay changes slowly with             larger drift needs periodic
                                                temperature and voltage               realignment, flagged for 16 frames
ODDR71B jitter, pair skew        150, 150 ps    one edge clock and one bank           the downstream needs a wider eye
Upstream spread between links    2 words        same firmware on every source         nothing up to 8 words
Buffer and insertion delays      0 to 3 ns      typical I/O buffer delays             exit moves, 8.4 ns to spare
on the link path
RGMII transmit terms             0.60 ns worst  same bank, adjacent pins, one VCO     margin 0.20 ns, the first 0.2 ns
                                                                                      more breaks the RGMII figure
IDDRX1F setup and hold           0.5 ns each    above the X2 example of HSIO          RGMII margin 0.55 ns, fallback
                                                                                      margin 0.375 ns shrink
RGMII insertion delay matched    ±0.45 ns       set by calibration on the board       receive hold fails
MDC divider                      64             gives 512 ns, well over 400 ns        any divider from 50 up works
HyperRAM tIS, tIH                1.0 ns         usual for a 100 MHz HyperRAM          write margin 0.55 ns
HyperRAM tDSS, tDSH              0.8 ns         usual at 100 MHz                      read and fallback margins
HyperRAM tCKD, tCKDS             1 to 5.5 ns    the specification's figure            READ training range, fallback range
HyperRAM tCSM, latency           4 us, 6        the specification's figures           burst length and efficiency
Edge to primary clock skew       ±0.50 ns       no figure found, taken wide           write margin 0.55 ns
DQS delay error                  ±0.20 ns       DLL-controlled delay                  read margin 0.98 ns
Return-delay drift               ±0.5 ns        slow thermal drift between trainings  READ margin 0.75 ns, training interval
Oscillator                       ±50 ppm, 50 ps common crystal oscillators            the MAC FIFO and PLL jitter
================================ ============== ===================================== =====================================

These figures could not be found in the material that was read:

* the IDDR71B and ODDR71B timing (valid window, output skew and jitter),
* the characterised DELAYF tap delay and its spread,
* the PLL's input jitter tolerance, output jitter, output-to-output phase
  error and lock time,
* IDDRX1F and ODDRX1F setup, hold and pin-to-pin skew on a primary clock,
* the clock insertion delays of the primary and edge clocks at the I/O cells,
* the accuracy of DQSBUFM and DDRDLLA, the lowest frequency of DDRDLLA and
  the tolerance of a trained READ pulse position,
* the AC timing of the memory and of the PHY, whose parts are not chosen.

Checks
------

================================= ======================================== ==========================================
Check                             What it covers                           What it leaves out
================================= ======================================== ==========================================
``make top-pinplan``              every pin, standard, bank voltage,       any timing
                                  clock pin and the DQS group of the
                                  HyperRAM
nextpnr with the ``FREQUENCY``    every register path inside one clock     paths to and from pins (``constr/lane.lpf``
constraints                                                                holds no input or output delays), hold
                                                                           time, and the edge clock against the
                                                                           word clock at the 7:1 cells
``syn/pnr_summary.py``            the worst routed path between each pair  hold time, and the settling time of
                                  of clocks, against the shorter period,   the synchronizers
                                  or against the phase for pairs with a
                                  fixed phase (``sys_clk`` to
                                  ``sys_clk_90`` 2.0 ns, back 6.0 ns,
                                  ``hram_half_clk`` to ``hram_clk_90``
                                  2.5 ns, back 7.5 ns)
``make links-tb``                 the sweep with a 10-tap region and       regions of 16 taps and more, which only
                                  drift, every exit time to the            the runs above and the Limits runs of the
                                  picosecond in the cell models            serial links chapter reach
``make top-models``               PLL model phases to 1 ps, divider start  the device, because the models follow the
                                  phases                                   primitives' parameters only
none                                                                       RGMII, MDIO and HyperRAM timing, board
                                                                           signal integrity, PLL jitter
================================= ======================================== ==========================================
