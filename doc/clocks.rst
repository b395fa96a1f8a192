Clocks and resets
=================

The lane has two references. The 40 MHz bunch clock arrives as an LVDS pair on
W2/W3, the input of the lower-left PLL, and everything that touches event data
is derived from it. A local 125 MHz oscillator on A2, the input of the
upper-left PLL, clocks the host port and the HyperRAM, so that both keep
running when the bunch clock is lost. The cells are in ``rtl/top/clocks.v``,
the resets in ``rtl/top/resets.v`` and the bunch-clock monitor in
``rtl/top/bunch_monitor.v``.

Clock domains
-------------

=================== ========= ============================================ =====================================
Net                 Frequency Source                                       Logic
=================== ========= ============================================ =====================================
``bx40``            40 MHz    bunch clock pad                              PLL references, monitor toggle
``osc125``          125 MHz   oscillator pad                               oscillator PLL reference
``link_eclk_left``  280 MHz   bunch PLL CLKOP, ECLKSYNCB of bank 6         left IDDR71B
``link_eclk_right`` 280 MHz   bunch PLL CLKOP, ECLKBRIDGECS, ECLKSYNCB     right IDDR71B and ODDR71B
                              of banks 2 and 3
``link_clk``        80 MHz    CLKDIVF 3.5 of ``link_eclk_right``           link80: receivers, frame timer, TX
``fit_clk``         72 MHz    fit PLL CLKOP                                fit72: merger, workers, ranking
``sys_clk``         125 MHz   oscillator PLL CLKOS2                        sys125: monitor, host port, RGMII TX
``sys_clk_90``      125 MHz   oscillator PLL CLKOS3, 2 ns after sys_clk    RGMII TXC
``hram_clk_90``     100 MHz   oscillator PLL CLKOS, 2.5 ns after CLKOP     HyperRAM CK
``hram_half_clk``   50 MHz    CLKDIVF 2.0 of the bank 7 edge clock         hram50: HyperRAM controller
``rgmii_rxc``       125 MHz   PHY receive clock on PCLKT0_0                RGMII RX
=================== ========= ============================================ =====================================

The oscillator PLL's CLKOP (100 MHz, hram100) is used only as its own feedback
and as the bank 7 edge clock (``ECLKSYNCB``), which drives the 2.0 divider.
Each ``FREQUENCY`` in ``constr/lane.lpf`` carries the value of this table.

PLL settings
------------

With feedback from CLKOP, an EHXPLLL gives
f(CLKOP) = f(CLKI) x CLKFB_DIV / CLKI_DIV, its VCO runs at
f(CLKOP) x CLKOP_DIV, and every other output runs at f(VCO) / DIV. An output
is shifted by (CPHASE - (DIV - 1) + FPHASE / 8) VCO cycles, so CPHASE = DIV - 1
with FPHASE = 0 is no shift.

============ ====== ======== ========= ===== ====== ==== ======= ====== ============
PLL          Input  CLKI_DIV CLKFB_DIV PFD   Output DIV  CPHASE  FPHASE Result
============ ====== ======== ========= ===== ====== ==== ======= ====== ============
bunch        40     1        7         40    CLKOP  2    1       0      280
fit          40     5        9         8     CLKOP  8    7       0      72
oscillator   125    5        4         25    CLKOP  5    4       0      100
oscillator                                   CLKOS  5    5       2      100, +90 deg
oscillator                                   CLKOS2 4    3       0      125
oscillator                                   CLKOS3 4    4       0      125, +90 deg
============ ====== ======== ========= ===== ====== ==== ======= ====== ============

All frequencies are in MHz. The VCOs run at 560 MHz (280 x 2), 576 MHz
(72 x 8) and 500 MHz (100 x 5), inside the 400 to 800 MHz range of the device.

The oscillator PLL serves both memory and host clocks from one VCO because
500 MHz is a common multiple of 100 MHz (divide by 5) and 125 MHz (divide by
4). A quarter period is 2.5 ns at 100 MHz, which is 1.25 cycles of the 2 ns
VCO (CPHASE 4 + 1, FPHASE 2), and 2 ns at 125 MHz, which is one VCO cycle
(CPHASE 3 + 1). The memory clocks are on CLKOP and CLKOS, because only those
two outputs of a left-corner PLL reach the left edge clocks.

The bunch PLL and the fit PLL both take ``bx40``. The bunch PLL is placed in
the lower-left corner next to its input pin. The fit PLL is placed by
nextpnr in the lower-right corner and reaches the pin through general routing.
The fit clock is aligned with the bunch clock every 5 bunch periods (9 fit72
cycles, 125 ns). The link word clock has exactly 2 periods in each bunch
period, at one of 7 bit positions set by the divider's start.

Edge clocks and dividers
------------------------

``link_eclk_left`` and ``link_eclk_right`` are the same 280 MHz edge clock.
The PLL output drives the ``ECLKSYNCB`` of bank 6 directly, and the
``ECLKSYNCB`` of banks 2 and 3 through ``ECLKBRIDGECS`` (CLK0, SEL low). Both
``STOP`` inputs are driven by the link start sequence below. ``link_clk`` is
the CDIVX output of one ``CLKDIVF`` in mode 3.5 on the right edge clock
(280 / 3.5 = 80 MHz), so every 7:1 cell and the TX framing share one word
clock and the per-side fallback of the architecture is not used.

The arrangement was settled on a small test design with the same cells, run
through yosys and nextpnr-ecp5 0.11.1 on the LFE5U-85F in CABGA554. Four
arrangements were refused:

=============================================== =========================================================================
Arrangement                                     Message
=============================================== =========================================================================
both ECLKSYNCB fed from the PLL, no bridge      ``Unable to route edge clock source 'link_edge_pll' to pin
                                                'sync_right.ECLKI' using dedicated routing.``
bridge fed from the left ECLKSYNCB output       ``Unable to route edge clock source 'eclk_left' to pin 'bridge.CLK0'
                                                using dedicated routing.``
bridge with CLK1 tied low                       ``Unable to route edge clock source '$PACKER_GND_NET' to pin
                                                'bridge.CLK1' using dedicated routing.``
link divider and memory divider on the left     ``Cell 'clocks.hram_divider' cannot be bound to bel 'X0/Y46/CLKDIV0'
                                                since it is already bound to cell 'clocks.link_divider'``
=============================================== =========================================================================

The first three are why the bridge takes the PLL output itself and leaves CLK1
unconnected. The last one shows that edge clock 0 of bank 6 and edge clock 0
of bank 7 share one divider site, so the link divider was moved to the right
side, where it also sits beside the track links. nextpnr then reports the
edge clock on bank 6 ECLK0 and on bank 2 and bank 3 ECLK1.

The memory edge clock and its 2.0 divider (``hram_half_clk``, 50 MHz) carry
a ``keep`` attribute until the recorder uses them, so that the bank 7 clock
tree is placed and timed with the rest of the design. ``CLKDIVF`` can start in
any of its phases after a reset. For the link divider these are 7 positions
of one 1.786 ns bit, which the transmitter compensates with the bit-slip count
of its reference link.

Bunch-clock monitor
-------------------

A flip-flop on ``bx40`` toggles at every bunch clock edge. Its output is
passed through a two-stage synchronizer into sys125, where a change marks an
edge. Each level lasts 25 ns, so it is sampled at least three times. The clock
is declared lost after 125 sys125 cycles (1 us) without an edge, and present
again after 125 cycles in which no gap reached 8 cycles (64 ns).
``bunch_present`` is low during a sys125 reset.

Resets
------

Every domain has its own active-high reset. It is asserted asynchronously and
released by a three-stage synchronizer (``reset_sync``) clocked in that domain,
so the logic behind it sees a reset that is synchronous to its clock. The raw
lock flags of the bunch and fit PLLs also drive the asynchronous inputs of the
link80 and fit72 synchronizers, so an unlock asserts those resets even when
sys125 has stopped.

============= ================= ========================================================= ======================
Domain        Reset             Asserted while                                            Released
============= ================= ========================================================= ======================
sys125        ``sys_rst``       board reset, or oscillator PLL unlocked                   3 sys125 cycles later
hram50        ``hram_rst``      board reset, or oscillator PLL unlocked                   3 hram50 cycles later
rgmii_rx      ``rx_rst``        board reset, or oscillator PLL unlocked                   3 rgmii_rx cycles later
link80        ``link_rst``      bunch PLL unlocked, bunch clock lost, sys125 reset, or    3 link80 cycles after
                                link start sequence not finished                          the sequence
fit72         ``fit_rst``       fit PLL unlocked, bunch clock lost, or sys125 reset       3 fit72 cycles after
                                                                                          the sys125 flag
============= ================= ========================================================= ======================

The bunch PLLs are held in reset (``RST``) during a board reset and while the
monitor reports the bunch clock lost, so a lock flag that survived the loss of
the reference is never trusted. The oscillator PLL is reset by the board reset
only. The bunch-clock toggle has no reset.

The link start sequence runs in sys125 once the synchronized bunch PLL lock and
``bunch_present`` are both high:

============== ============================================================
sys125 cycle   Action
============== ============================================================
0 to 15        edge clocks stopped (``STOP``), link divider in reset
16 to 31       edge clocks stopped, divider released
32 to 47       edge clocks running, ``link_rst`` still asserted
48             ``link_ready``, ``link_rst`` released 3 link80 cycles later
============== ============================================================

The divider leaves reset while the edge clocks are stopped, so it and the 7:1
cells start on the first edge after ``STOP`` is released. ``link_rst`` is
asserted through the whole sequence, so the 7:1 cells can take it on their
``RST`` inputs.

A reset of one domain alone has these causes and effects at the top level:

* link80 alone follows a loss of lock of the bunch PLL while the fit PLL stays
  locked. The receivers, frame timer and transmitters restart, the track links
  idle, and the links realign. fit72 keeps running, and each crossing between
  the two is reset as one unit inside the core.
* fit72 alone follows a loss of lock of the fit PLL. The merger, workers and
  ranking restart. link80 keeps receiving and sends idle frames until events
  are fitted again.
* sys125 is never reset alone. Its reset clears ``bunch_present``, which holds
  link80 and fit72 as well, and the same source resets hram50 and rgmii_rx.
* A loss of the bunch clock resets link80 and fit72 together after 1 us, and
  the host port and the memory clocks keep running.
* hram50 and rgmii_rx hold only idle pin logic until the recorder and the
  Ethernet port exist.

What the units do during and after each of these resets is specified with the
units themselves.

Simulation models
-----------------

``sim/ecp5/`` holds behavioural models of every primitive that the top level
uses, with the port and parameter names of the yosys ECP5 cell library. They
run in Icarus Verilog and in Verilator with ``--timing`` and use a 1 ps time
unit, so Verilator needs ``--timescale 1ps/1ps`` for the RTL files, which carry
no timescale.

============== ===================================================================================
Model          Behaviour
============== ===================================================================================
EHXPLLL        Measures CLKI and places every enabled output on the VCO grid of the latest
               reference edge, with the frequency and phase rules above and a 50 % duty cycle.
               LOCK rises 16 PFD periods after two steady reference periods. In ``RST`` the
               outputs stop low. When the reference stops, LOCK falls within 1.5 reference
               periods and the outputs run on at the last frequency, when it returns they stop
               until it is steady again and then restart in phase. Dynamic phase shift stops the
               simulation with an error.
ECLKSYNCB      Passes ECLKI. STOP is taken on the falling edge, so no short pulse is produced.
ECLKBRIDGECS   Selects CLK0 or CLK1 with SEL.
CLKDIVF        Modes 2.0, 3.5, 4.0 and 5.0. Mode 3.5 counts both input edges and is high for 4 of
               its 7 half cycles. After reset, CDIVX first rises on the first counted edge whose
               place on the input clock's grid equals the chosen start phase. ALIGNWD stops the
               simulation with an error.
IB, OB, BB     Buffers. BB drives B with I while T is low.
ODDRX1F        D0 and D1 are sampled on the rising edge. Q shows D0 while SCLK is high and D1
               while it is low.
IDDRX1F        Q0 is the sample of one rising edge and Q1 that of the following falling edge,
               both presented on the next rising edge.
============== ===================================================================================

The start phase of every ``CLKDIVF`` is chosen with plusargs.
``+clkdivf_phase=N`` sets it for the first start, and ``+clkdivf_phase_step=K``
adds K (modulo the number of phases, 7 in mode 3.5) at every later reset. The
default is phase 0 with no step. The phase is counted on a grid of input edges
that the model carries through every stop of its input, with the first rising
edge of the simulation at 0 and the period averaged over each uninterrupted run
of edges. Because the edge clock stays in phase with the bunch clock, a phase
number keeps its meaning against the bunch clock from one restart to the next,
so one run of 7 restarts with K = 1 (or 7 runs with N = 0 to 6) gives the word
clock every one of its 7 positions against the bunch clock.

``make top-models`` runs one self-checking testbench per group of models
(``tb/ecp5/``) in both simulators. They check the three lane PLLs' periods and
quarter-period shifts to 1 ps, the alignment of the edge and fit clocks with the
bunch clock, loss and return of the reference, PLL reset, the divider periods
and the start phase over 8 restarts for three plusarg settings, glitch-free
stopping of the edge clock, the bridge select, and the buffers and DDR cells. A
last testbench (``tb_clocking``) runs ``clocks``, ``resets`` and
``bunch_monitor`` together on the models. It checks that every domain leaves
reset after start-up, that a loss of the bunch clock is seen after 1 to 1.1 us
and resets link80 and fit72 but no oscillator domain, that the lane restarts
when the bunch clock returns, that 8 starts with a step of 1 or 4 place the
word clock at all 7 bit positions against the bunch clock, and that the board
reset reaches every domain.

Limits of the checks
--------------------

nextpnr-ecp5 times every register path within a clock domain against the
``FREQUENCY`` constraints, and ``syn/pnr_summary.py`` fails a run in which a
timed clock has no constraint or misses it. For every pair of clocks, nextpnr
reports the worst routed path between them (clock-to-output, routing, logic
and setup), and the summary fails it unless that path is shorter than the
shorter of the two periods. For the two pairs with a fixed phase (``sys_clk``
and ``sys_clk_90``, ``hram_half_clk`` and ``hram_clk_90``) the bound is the
window from the launch edge to the next capture edge instead. This bounds
every crossing of the pair, including the Gray-coded pointers. nextpnr does not report hold time and does not time
the edge clock against the word clock at the 7:1 cells, on either side of the
bridge. Its ``set_false_path`` has no effect. The phase convention of the PLL
model follows the primitive's documented parameters and has not been measured
on a device.
