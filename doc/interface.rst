Interface
=========

This chapter gives what can be seen at the lane's pins and through its host
registers, with the outcome wherever two requests can meet on one address or
resource. Bit layouts of the link frames are in the data formats chapter, pins
and banks in the pin plan, and the packet protocol of the host port in the host
protocol chapter.

Ports
-----

Pin numbers, banks and I/O standards are in the pin plan. Every port below is
on ``lane_top``.

================= ========= ========= ====================================================
Port              Direction Standard  Function
================= ========= ========= ====================================================
bx40              in        LVDS      40 MHz bunch clock
osc125            in        LVCMOS25  125 MHz local oscillator
board_reset_n     in        LVCMOS33  board reset, active low, resets every domain and the
                                      link calibration
link_in[23:0]     in        LVDS      input frames, 560 Mb/s, 36 words of 7 bits per event
track_out[3:0]    out       LVDS      output frames, 560 Mb/s, one per event period
rgmii_txc         out       LVCMOS25  RGMII transmit clock, 90 degrees after the data
rgmii_tx_ctl      out       LVCMOS25  RGMII transmit control, held low
rgmii_txd[3:0]    out       LVCMOS25  RGMII transmit data, held low
rgmii_rxc         in        LVCMOS25  RGMII receive clock from the PHY
rgmii_rx_ctl      in        LVCMOS25  RGMII receive control
rgmii_rxd[3:0]    in        LVCMOS25  RGMII receive data
mdc               out       LVCMOS25  management clock, held low
mdio              inout     LVCMOS25  management data, released
phy_reset_n       out       LVCMOS25  PHY reset, held asserted (low)
hram_ck           out       LVCMOS18D HyperRAM clock pair, held low
hram_cs_n         out       LVCMOS18  HyperRAM chip select, held high
hram_rwds         inout     LVCMOS18  HyperRAM strobe, released
hram_dq[7:0]      inout     LVCMOS18  HyperRAM data, released
hram_reset_n      out       LVCMOS18  HyperRAM reset, held asserted (low)
led[7:0]          out       LVCMOS33  status lights, table below
================= ========= ========= ====================================================

The Ethernet port and the spy recorder are not built yet, so their outputs sit
at the levels given above and the PHY and the memory are held in reset.

Each input link carries one frame per event. A frame is used when its first
word arrives within 56 bits (8 words) of the link's calibrated offset and of the
origin, both edges included. Each output pair sends one frame per event
period. Its first bit leaves 1119.5 bit times (1999.1 ns) after the leading
edge of the event's first word at the pins as calibrated (the origin of the
timing chapter), within half a bit and the centring error of the sweep
(±1063 ps), whatever the divider phase and whichever links are alive. That is
in the 80th bunch crossing after the event's first word. An output pair is held
low until the frame timer is aligned. It then sends an event frame for every
released event, absent tracks as zeros, and an idle frame in every other frame
period.

=== ======================================================================
LED Meaning
=== ======================================================================
0   oscillator PLL locked
1   bunch clock present
2   bunch-clock PLL and fit PLL locked
3   link80 and fit72 out of reset
4   frame timer aligned
5   events running
6   a link was flagged dead (sticky until the board reset; also during a
    start-up: links not yet aligned, idle frames before the first event)
7   an output frame found no buffered event (sticky until the board reset;
    also during a start-up: links not yet aligned, idle frames before the
    first event)
=== ======================================================================

Host registers
--------------

Registers are 32 bits wide and addressed by 16-bit register numbers. Every
register lives in one clock domain and is reached from the host port through a
request/acknowledge handshake that carries a request number. An access to a
domain that is in reset ends at once with the status DOMAIN_RESET and has no
effect. An access that is not acknowledged within 1024 sys125 cycles ends with
TIMEOUT. Reads of reserved addresses return zero with status BAD_ADDRESS and
writes to them are ignored.

=========== ============== ====== ======= ===============================================================================
Address     Name           Access Domain  Contents
=========== ============== ====== ======= ===============================================================================
0x0000      ID             RO     sys125  0x4B464C31
0x0001      BUILD          RO     sys125  build number of the image
0x0002      STATUS         RO     sys125  lock and alignment flags (table below)
0x0003      CONTROL        RW     sys125  domain resets and counter clear (table below)
0x0004      EPOCH          RO     sys125  current port epoch
0x0100 + 4i LINK_STATUS_i  RO     link80  aligned (bit 0), dead (1), hold count (7:3), bit slip (10:8), delay tap (17:11)
0x0101 + 4i LINK_CAL_i     RW     link80  calibrated word offset (5:0), bit offset (10:8), valid (16)
0x0102 + 4i LINK_CRC_i     RO     link80  candidate CRC errors (15:0), stub CRC errors (31:16)
0x0103 + 4i LINK_DEAD_i    RO     link80  events flagged dead
0x0200      EVENTS         RO     fit72   events released
0x0201      TRUNCATED      RO     fit72   candidates dropped at the cut-off
0x0202      TRUNC_EVENTS   RO     fit72   events with at least one dropped candidate
0x0203      MERGE_OVERFLOW RO     fit72   stubs dropped from full merge lists
0x0204      RANK_DROPPED   RO     fit72   results beyond the eighth track of an event
0x0205      DISPATCHED     RO     fit72   candidates dispatched
0x0300      SPY_CONTROL    RW     fit72   enable (0), freeze (1), sampling exponent k (7:4)
0x0301      SPY_STATUS     RO     fit72   busy (0), frozen (1), refused setting (2)
0x0302      SPY_RECORDS    RO     fit72   records committed
0x0303      SPY_DROPPED    RO     fit72   records dropped because the record buffer was full
0x0304      SPY_HEAD       RO     hram100 index of the next record to be written (0 to 11,521)
0x0305      SPY_READ_ADDR  RW     hram100 byte address of the next host read
0x0306      SPY_READ_DATA  RO     hram100 four bytes at SPY_READ_ADDR, which then advances by 4
=========== ============== ====== ======= ===============================================================================

The link registers of link i (0 to 23) are at 0x0100 + 4i to 0x0103 + 4i.

STATUS
~~~~~~

=== ==================================================
Bit Meaning
=== ==================================================
0   bunch-clock PLL locked
1   oscillator PLL locked
2   bunch clock present
3   link80 in reset
4   fit72 in reset
5   hram100 in reset
6   frame timer aligned
7   event timer aligned
=== ==================================================

CONTROL
~~~~~~~

=== ==================================================
Bit Meaning
=== ==================================================
0   hold link80 in reset while set
1   hold fit72 in reset while set
2   hold hram100 in reset while set
8   clear every counter (self-clearing)
=== ==================================================

Counters
~~~~~~~~

Counters are 32 bits wide, except where a field says otherwise, and saturate at
their largest value. A read returns a value that the counter held in one cycle
of its own domain. A clear and a count in the same cycle leave the counter at
the count of that cycle, so no event is lost from the next reading. A counter is
cleared by a reset of its own domain, except the link calibration registers,
which only the board reset or a host write changes.

Meeting requests
----------------

=============================================== =====================================================
Case                                            Outcome
=============================================== =====================================================
Host access to a domain in reset                DOMAIN_RESET at once, no effect in any domain
Host access in the first cycle after a reset    executed normally, the handshake having been reset
                                                with its domain
Counter read while counting                     a value held in one cycle, never a torn value
Counter clear while counting                    the count of the clearing cycle is kept
LINK_CAL_i written while link i carries data    takes effect at the next frame start of link i
SPY_CONTROL written mid-record                  the record in progress completes with the old
                                                setting and the new one applies from the next
                                                sampled event; k below 4 is refused and sets the
                                                refused flag without changing the setting
Recorder write and host read of HyperRAM        recorder bursts have priority; a host read waits
                                                for the burst in progress (at most 199 hram100
                                                cycles) and is then served in the gap
Host read of a record being written             returns what the memory holds at the read; only
                                                records before SPY_HEAD are complete
Two hosts                                       requests are executed one at a time in arrival
                                                order under the protocol's epoch and sequence rules
=============================================== =====================================================
