Design review
=============

The architecture was reviewed against the requirements by working concrete
cases through it. Each row below is a fault that a case showed, the fix taken
into the plan, and the test or run that covers it. Rows 1 to 12 come from the
review of the first plan and rows 13 to 15 from a second reading of the revised
plan. No requirement was eased.

The status column says what has been run, as of the figures in the README.
"Open" means that the covering test or run does not exist yet or has not
passed.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 23 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A 16-cycle state loop with an 80-cycle fit window truncates two
       (1,1,3,3) candidates on one worker, most back-to-back (2,2,2,2) events,
       and 7.7 per 1000 of a light random mix.
     - serious
     - Loop of at most 12 cycles (14 after the field upgrade) with the stub
       read outside it, F = 84, dispatch by predicted finish, oldest event
       first. L and F are taken from the model's full-load schedule.
     - Truncation study at L = 12 and 14 on 100,000 full-load events; heavy
       cases in the study and in the top-level cases.
     - L = 12 met and L = 14 missed at the lane's F = 67 (runs/truncation);
       heavy cases match the model in tb-top
   * - 2
     - With H = [h, 1] each plane needs 13 products, so 26 per worker, not
       20. Freeing d0 needs 37 per worker, 185 in all against 156.
     - serious
     - 26 multipliers per worker (130), scattering term from a table, narrow
       products of the upgrade in LUT multipliers so that it fits 31 per
       worker.
     - Product table in doc/updater.rst; MULT18X18D count of the worker's
       synthesis.
     - product table written; 28 MULT18X18D per worker, 140 in all (runs/pnr)
   * - 3
     - A link 8 words late has its candidate checked at about 410 ns, and a
       fixed-order merger with 12 compares per cycle ends near 780 ns, after
       release.
     - serious
     - Latency counted from the earliest link with the latest permitted one
       included. 24 pair compares per cycle on arrival, fixed-depth union,
       release at 660 ns.
     - Top-level case with one link 8 words late, checking exit time and
       model match.
     - link_late_8 and links_late_23 match the model and keep the exit time
   * - 4
     - One stub per cycle into each store falls behind every event.
     - minor
     - Superseded by row 13: the stores are written per link in link80.
     - Back-to-back full-load top-level case with no event lost.
     - full_load matches the model back to back
   * - 5
     - The input frame overhead summed to 41 of 44 bits.
     - minor
     - Three spare bits named in the frame table.
     - Frame encode and decode round trip between model and RTL.
     - every tb-top case decodes model frames in the RTL and RTL frames in the
       testbench
   * - 6
     - A reset of fit72 alone replays stale output slots under a new tag,
       fits old event slots as new, and shifts every later recorder record.
     - serious
     - Each crossing reset as one unit, slots tagged with event number and
       valid bit, idle frame on a tag mismatch, record committed after both
       bursts, cut packets dropped.
     - Top-level case with a fit72 reset in mid-traffic, no stale frame.
     - fit_reset matches the model with no stale frame; recorder part open (not
       built)
   * - 7
     - After a one-sided reset the register handshake repeats a write or
       completes on a stale acknowledge.
     - serious
     - Handshake reset with its domain, request number echoed, error at once
       for a domain in reset, timeout.
     - Register-port testbench with an access in the first cycle after each
       reset.
     - open (register port not built)
   * - 8
     - A candidate merged before its stub CRC failed was emptied after use,
       and a link one frame late passed every CRC with the previous event's
       data.
     - serious
     - Each frame section judged alone, candidates need a matching tag, a
       failed stub section empties only its stubs, a tag mismatch marks the
       link dead and realigns it.
     - Top-level cases with a stub-section error only and with a link one
       frame late.
     - stub_error and link_frame_late match the model
   * - 9
     - The CLKDIVF start phase moves the exit time by up to 10.7 ns, across a
       bunch-crossing boundary.
     - serious
     - The transmitter delays its bit stream by the reference bit-slip count.
     - Top-level case for each of the 7 divider phases, exit measured at the
       pins.
     - all 7 divider phases match, exit 0 ps from nominal
   * - 10
     - After a port reset a fresh host is answered from a stale reply, a lost
       reply makes a request run twice, or a new host is locked out.
     - serious
     - Port epoch in every request and reply, refusals carry epoch and last
       number, model with port reset, host restart and reordering.
     - Murphi model (make model), counterexamples as register-port cases.
     - model passes, 9 broken variants caught; register-port testbench open
   * - 11
     - Recording one event in 8 keeps the memory 111% busy.
     - minor
     - Sampling below one in 16 is refused, overflow drops whole records and
       counts them.
     - Recorder testbench: k = 3 refused, host reads during recording at
       k = 4.
     - open (recorder not built)
   * - 12
     - Strobe capture needs X2 gearing, a 50 MHz SCLK and a fixed PLL output
       order.
     - minor
     - hram50 domain, CK from ODDRX1F on the 90-degree clock, 100 MHz on
       CLKOP and CLKOS of the oscillator PLL, calibrated-phase fallback.
     - First place and route with the real HyperRAM I/O cells; HyperRAM
       timing budget.
     - open: I/O cells placed on a placeholder core, strobe capture not
       instantiated, budget in doc/io_timing.rst
   * - 13
     - One link earliest and 23 links 8 words late: at two stubs per fit72
       cycle the stores are full near 894 ns, after release at 660 ns, so
       workers read stale stubs or the fit window shrinks to about 67 cycles.
     - serious
     - Each worker's store is 24 per-link banks of distributed RAM, written in
       link80 by each link as its stub section is checked, and read in fit72.
       Release follows the latest permitted write by at least 4 fit72 cycles,
       and R(n) and F are derived from that write.
     - Latency table in doc/timing.rst; top-level case with 23 links 8 words
       late.
     - links_late_23 matches the model; stores written 4.6 fit72 cycles ahead
       of release
   * - 14
     - A restart while the early link 0 is unplugged moves the frame origin
       by 6 words, so every track leaves 75 ns late, and link 0 can never
       rejoin, or the latency jumps when it does.
     - serious
     - Each link keeps a calibrated word and bit offset that survives link and
       bunch-clock loss. The frame origin and the TX bit delay come from any
       live link less its calibration, and early links are accepted.
     - Top-level case with a restart while the early link is dead.
     - contents match and link 0 rejoins; the exit moves by one bit, a listed
       known miss
   * - 15
     - A Gray pointer from a faster clock, with every bit inside one
       destination period of routed delay, can be sampled as a value the
       source never held.
     - serious
     - Every Gray-coded bus is bounded to less than the shorter of the two
       periods, less clock-to-output and setup, and the bound is checked on
       the routed design.
     - Routed-delay check of every Gray-coded bus.
     - check in syn/pnr_summary.py run on the placeholder core and on the
       generated reports of make pnr-summary-check only; the lane is not
       placed
