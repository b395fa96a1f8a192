Kalman workers
==============

The fitter holds the dispatcher, one seed former, one stub write sequencer and
five Kalman workers, each worker with its own stub store. It follows the rules
of the Merge, dispatch and fit schedule chapter cycle for cycle and the
arithmetic of the Kalman updater chapter bit for bit, so its results and
truncation counts are those of the model.

================ =============================================================
Module           Contents
================ =============================================================
``fitter``       dispatcher, walk-layer extraction, seed ROMs and seed former,
                 ``stub_writer``, five ``stub_store`` and five ``kf_worker``
``stub_writer``  write sequencer of the stub stores, one for all five, and one
                 valid-bit memory per link (link80)
``stub_store``   6 stub banks and one 4 x 48-bit valid-bit memory in
                 distributed RAM, written in link80 and read in fit72
``kf_worker``    queues, issue stage, reservations, stub preparation, updater,
                 result selector and truncation count
``kf_prep``      stub preparation (bend, arc length and variances)
``kf_updater``   the two planes of the update, chi-square, depth and hits
``kf_plane``     the 11 arithmetic stages of one plane
``kf_product``   signed 18 x 18 product in a MULT18X18D with its own
                 registers (in ``kf_plane.v``)
``kf_track``     track word of a state
================ =============================================================

Cycle numbering
---------------

Cycle numbers below are those of the schedule rules, in which the event timer
pulses and the merger presents candidates. A worker makes its decisions
3 cycles ahead of that count and its state mux acts 2 cycles behind it. An
update issued in cycle t is selected by the control in cycle t - 3, its stub is
read in cycle t - 2, its prepared measurement and its state enter the first
loop stage in cycle t + 3 and its result leaves the updater in cycle t + 14.
The state therefore comes back to the mux in cycle t + 12 of the data path,
which is the loop length L = 12.

The 5-cycle gap between control and mux is what the stub read (1 cycle) and
the preparation (4 cycles) need, so that no stub is read or prepared inside the
state loop. The control cannot run further ahead, because a candidate sent in
cycle c is selectable from cycle c + 4 and the dispatcher registers its choice
at the end of cycle c.

Because the control must act on a cut-off 3 cycles before the event timer's
``cutoff`` pulse, each worker derives the cut-off of event n from the
``release_pulse`` of that event and the parameter F, which must equal the
event timer's. The dispatcher uses the ``cutoff`` pulse itself. The timer of
each slot is a 7-bit LFSR loaded at the release with the state that lies F - 4
steps before its end state, so it needs no carry chain. Its compares with the
states one and two steps before the end give the registered cut-off flags.

Stub store
----------

Each worker has its own stub store. The stubs are kept in 6 banks, and bank b
holds links 4b to 4b + 3. Its 16 words of 80 bits are addressed by {link within
the bank, event slot}, so a word holds both stubs of one link in one slot. The
valid bits of all 24 links are kept apart from the stubs, in one memory of 4
words of 48 bits addressed by the event slot. A store is 132 TRELLIS_DPR16X4
cells, 20 for each bank and 12 for the valid bits.

The ``stub_writer`` keeps the valid bits once more, in one memory of 4 words of
2 bits per link (24 TRELLIS_DPR16X4 cells). Each has a write port of its own, so
every write of the event builder is taken in the cycle of its strobe, whatever
the other links do. This covers the writes that carry no stubs (a section
deadline at word 10, an absent section at word 11, a failed check), which need
only clear the valid bits, and it lets a link be strobed in any number of
consecutive cycles. In every link80 cycle the writer reads slot ``turn`` of all
24 memories and the stores write that word into their own valid-bit memory, so
the four slots are copied in turn and a write reaches the stores at most 4
cycles after its strobe. The copy is not registered, because a register would
add a fifth cycle and the deadline write of word 47 would then end after the
stub writes. The writer drives every lane of ``flag_wr_en`` and
``flag_wr_slot`` with the same enable and slot, and the stores use lane 0. The
copy stops while ``link_rst`` is asserted.

Only a write with a valid bit set stores stubs, and a link makes at most one
such write per stub section, 36 link80 cycles apart. The ``stub_writer``
therefore keeps one pending slot per link and gives the write port of each
bank to its four links in turn, one link per link80 cycle, whether or not the
link has a write pending. A pending write is made at its link's next turn. The
write takes the link's stubs from ``st_wr_stub`` in the cycle in which it is
made, which relies on the receivers holding their stub registers until the next
stub section. The sequencer is built once in the fitter and its write ports are
fanned out to the five stores, because all stores receive the same data. Writes
are dropped and the pending slots cleared while ``link_rst`` is asserted. A
write cut by the reset can leave valid bits over older stubs, which is harmless
because no event built before a link80 reset is released after it, and every
link writes its slot again in every later event.

The stub write port is registered, because it fans out to five stores across
the device. A stub write is made in one of the 4 cycles after its strobe and is
in the stores one cycle later, so every write of an event is complete at most 5
link80 cycles (62.5 ns) after the latest ``st_wr_en`` of that event. This holds
with all 24 links strobing in the same cycle and with every double write the
event builder can produce, because neither the turns nor the copy of the valid
bits depend on the other links. A stub write can land after a later write of
the same slot has cleared its valid bits, which is harmless because the stubs of
an invalid entry are never used by a worker.

The simulation model of ``stub_writer`` reports an error when a link writes
valid stubs while its previous stub write is still pending, or when a link's
stubs change while a write of it is pending.

The read port selects the bank with ``rd_stub[5:3]`` and addresses it with
{``rd_stub[2:1]``, ``rd_slot``}. ``rd_stub[0]`` then picks one of the two stubs
of the word, and the valid bit is bit ``rd_stub`` of the valid-bit word at
``rd_slot``. ``rd_data`` = {valid, stub} is registered in fit72 one cycle
later. Stub numbers 48 to 63 read as invalid, with zero stub bits.

The bank, stub and valid selects are built from LUT4 pairs on ``rd_stub[0]``
joined in the slice muxes (PFUMX, L6MUX21), 7 LUT4s for each stub bit and 28
for the valid bit, because synthesis maps the same selects into 6-input LUTs of
about twice the size. The write sequencer's 4:1 select of each bank's link is
built the same way, 2 LUT4s a bit. Each select keeps a behavioural twin for
simulation, and ``make mux-equiv`` proves the two forms equal.

The store is the crossing from link80 to fit72. Its read is asynchronous to the
write clock and needs no synchronizer, because every write to a slot ends at
least 4 fit72 cycles before the release that first reads it, and the first read
of an event comes 2 cycles after its release. The latest write with valid
stubs is strobed in word 46 (575.0 to 587.5 ns in the Timing and clock
crossings chapter) and the section deadline write in word 47, so the stores are
written by the end of word 51 (650.0 ns) and the release must come no earlier
than 705.6 ns. A slot is written again only for event n + 4, whose stub
sections arrive four event periods later, after the cut-off of event n, when no
read of that slot remains.

The ``stub_store_tb`` testbench (``make worker-stub``) runs the sequencer and
one store against a reference in which a later write of a link and slot
replaces an earlier one. It drives all 24 links in one cycle followed by writes
of other slots and of the same slot in the next cycles, then 400 frames of
random sections with arrival offsets up to 8 words, deadline and absent writes
in consecutive cycles, and random valid bits. Every write must be in the store
within 6 cycles of its strobe (``+bound=N`` changes this), and every slot is
read back through the read port and compared with the reference.

=================================== ========================
Result                              Value
=================================== ========================
Writes checked                      16,232
Latest completion after the strobe  5 link80 cycles
Read-port mismatches                0
=================================== ========================

Dispatcher
----------

The dispatcher keeps a pending count P(w) for every worker and, per worker and
event slot, the part of it that belongs to each event. A candidate presented in
cycle c goes to the worker with the lowest P(w) at the start of the cycle, the
lowest w on a tie, and raises P(w) and the slot's count by U. Each issued update
lowers both by 1 at the end of its cycle, and in the cycle of the ``cutoff``
pulse P(w) drops by the slot's count, which is then cleared. Because every
candidate issues exactly U updates unless it is cut off, the slot's count is
the number of updates of the dropped candidates that were never issued.

Each pair of pending counts is compared once, and exactly one worker comes out
lowest, so the one-hot result selects the worker without an encoder. The
dispatch and the issue of a cycle are merged into one signed step (U, U - 1,
-1 or 0) before the add, so a slot's count needs a single carry chain and P(w)
one chain for the step and one for the ``cutoff`` subtraction. In a slot's
chain every CCU2C half selects its own step bit from the dispatch and issue
conditions (INIT 16'h656a), so the step select costs no LUT. Its generate term
is the count bit, which is right because the step bit is zero when neither
condition holds.

In the same cycle the dispatcher extracts the candidate's walk layers (the
first four layers other than the seed layers whose list is not empty) and
addresses the two seed ROMs. Walk slot q takes layer q + j, where j is the
distance of its layer from layer q, through a mux on j built from LUT4 pairs
and slice muxes like the stub store's read port. The chosen worker receives the
candidate and its walk layers in cycle c + 1 and its seed in cycle c + 2. The
seed ROMs are shared by all workers.

A seed state has no chi-square or depth, its hits follow from the seed type,
and its z0, tanl and rho are candidate fields shifted left. The seed former
therefore sends only the 179 bits that vary, and the worker stores them in
that form and rebuilds the 230-bit state as it reads the seed store.

================ ====== ==============================================
Seed bits        Width  Contents
================ ====== ==============================================
178:176          3      seed type
175:116          60     r-z ROM entry {e, aa, ab, bb}
115:102          14     z0, held in the state as 2 z0
101:88           14     tanl, held in the state as w = 16 tanl
87:28            60     r-phi ROM entry {e, aa, ab, bb}
27:15            13     bits 17:5 of sat(32 phi0)
14               1      bits 4:0 of sat(32 phi0), all equal
13:0             14     rho, held in the state as kappa = 16 rho
================ ====== ==============================================

Worker queues and memories
--------------------------

Work waits in one seed queue and one return queue per event slot. Since events
are dispatched in order and a cut-off removes the oldest event, the per-slot
seed queues hold the same candidates in the same order as the single seed FIFO
of the schedule rules, whose head belongs to the oldest event that has seeds.

================= ========= ======= ======================================================
Memory            Entries   Bits    Contents
================= ========= ======= ======================================================
seed queue        4 x 32    14      k = n1, first stub and candidate of each seed (LUTRAM)
return queue      4 x 80    14      k, first stub and candidate of each job (LUTRAM)
job list          512       20      walk index and stubs 2 to 4 of each job (EBR)
job state         512       230     state of each queued job (EBR)
seed store        128       179     seed of each candidate, in the form above (EBR)
walk tables       4 x 128   18, 30, lists of walk layers 1 to 4 of each candidate, and
                            27, 27  its seed type beside layer 2 (EBR)
constants         128       22      \|seed rho\|, its sign and the disk variance index (EBR)
ledger            128       11      final state seen, budget, updates reserved and not
                                    returned (EBR)
best rank         128       27      depth and chi-square of the best final state (EBR)
best track        128       96      track word of the best final state (EBR)
================= ========= ======= ======================================================

Candidate tables are addressed by {slot, candidate number}. An event holds at
most 24 candidates, which bounds each seed queue at 24 entries. The first
update of an event is issued no earlier than its release + 4, so its returns
fall in cycles R + 16 to C - 1, at most F - 16 of them. Since every queue is
cleared at its cut-off, its write index never passes F - 16, and the return
queue is sized to that count rounded up to whole LUTRAM banks of 16 words
(80 entries for F = 84, the default, and 64 for the lane's F = 67). The job
state and job list keep 128 words per slot. The seed queue indices step
through a 5-bit LFSR sequence of 31 states instead of counting, since only
their order and their compares are used. The return queue indices count in
binary, and the write index of the slot that pushes is stepped by one adder
shared by the four slots.

Issue and selection
-------------------

The issue stage is idle when its job has no update left or when its event is
cut off in this cycle. An idle stage takes the oldest event with a selectable
job, and within that event the head of its return queue before the head of its
seed queue. A job made by the return of this cycle is the head when its queue
is empty, and a seed sent in cycle c - 4 is the head when its queue is empty.
Events are ordered by their age relative to the oldest active slot, which
advances at every cut-off. The head of every queue is kept in a register and
refilled from the entry behind it when the head leaves, so the choice reads no
memory and is a one-hot select. A job with k updates issues one per cycle, in
list order. A job made by a return is always written to its queue, and when it
is taken in the same cycle the queue pops it again.

A queued job whose state was written in the previous data cycle is read from a
copy of the updater output instead of the job state EBR, because its write and
the EBR read would fall in the same cycle. That copy and the seed are set up a
cycle before the state mux in one register, which is zero unless one of them is
taken, and the job state EBR output is reset to zero unless a queued state is
taken. The state mux then chooses between the returning state and the OR of
the two, one LUT per bit.

Reservations
------------

The reservation for a return is made one cycle before it, from the side band
that follows every update through the loop (slot, candidate, depth and the k
of its job) and from the list of the next walk layer. The list and the seed
type are read from the walk tables two cycles before the return. A
candidate's entry is written only at its dispatch, and a slot is dispatched
to again only after its cut-off, so the entry read for any update that returns
before its cut-off is the one of its issue. A state is final at depth 4, when no walk layer
follows, or when min(n, budget) is zero, otherwise a job of k = min(n, budget)
updates is made. The ledger holds the budget and the count of updates reserved
and not returned. A candidate's entry is started at its first return from
16 - n1 and n1, and the candidate is finished when that count reaches zero.
Returns of an event in or after its cut-off are discarded.

The first return of a candidate is always that of the first update of its seed
job, because that update is the first one the candidate issues and every
update returns L cycles after it issues. A flag in the side band marks that
update, so the ledger needs no per-candidate valid bits, and an entry left
from an earlier event in the same slot is never used. The ledger also records
whether a final state of the candidate has returned, and the result selector
takes that bit, carried with the return, as the valid bit of its best entry.

The ledger is an EBR read two cycles ahead of the return, with its output
registered in the fabric so that its clock-to-output time stays off the
reservation. A write that falls in the cycle of the EBR read is forwarded into
that register, and the value written by the return just before is forwarded
when two returns of one candidate follow each other.

Stub preparation
----------------

Every update's stub is read and prepared in the 5 cycles between its selection
and its first loop stage, in the same order as the updates issue, so the store
is read once per issued update. The candidate's constants are read in the
cycle in which a job can start, with the address of its first stub, and held
while the job issues, because every update of a job belongs to one candidate.
Their EBR address therefore comes from the selection alone.

===== ===============================================================
Stage Operation
===== ===============================================================
0     stub read from the store, constants registered from their EBR
1     r, z, ps, u = r \|rho\| (MULT18X18D), bend table address from
      u >> 15, variance table addresses
2     bend table output registered, V_phi partial sum, V_z
3     rounded bend, r BS (MULT18X18D), disk phi term
4     m_phi, h_phi, s = h_z, valid and layer registered
===== ===============================================================

Both products of the stub preparation take a MULT18X18D, so a worker uses 28
(26 in the updater). The curvature product u addresses the bend table in the
same cycle and has no register. The arc product r BS is a ``kf_product``
whose B input register holds the arc part of the bend word, so that part is
not registered in the fabric in stage 2.

Updater pipeline
----------------

The state mux is a stage of its own. It loads the state register when a job
starts and holds it while the job's updates issue. The two planes run side by
side. Each stage holds at most one multiply or one carry chain on any path,
followed by a shift or saturation mux, and every product is registered in its
MULT18X18D.

===== ============================================================ ========
Stage Operation                                                    Products
===== ============================================================ ========
0     state mux (returning state, queued job, copy, seed)
1     h a, h aa, h ab, m - b, V >> e                               3
2     res, g_a, g_b and G
3     h g_a, G + 2^12 Vs                                           1
4     S, its clamp, leading nibble, leading bit of every nibble
5     window below the leading nibble, leading bit, RECIP address
6     RECIP read into the product cells, shifts from lz and e
7     g_a mant, g_b mant, res mant                                 3
8     gain shifts and saturation, weight shift by a multiple of 8
9     K_a res, K_b res, K_a g_a, K_a g_b, K_b g_b, rest of the     5
      weight shift and its saturation
10    new state and covariance, W res                              1
11    chi-square sum, renormalization
===== ============================================================ ========

The chi-square weight takes two cycles and its product moves to stage 10,
because it feeds only the chi-square sum of stage 11 and no other part of the
state. The two increments are added to the old chi-square by two carry chains
in series.

A stub that is marked invalid leaves the state unchanged, with no depth, hit or
chi-square added, as the model does. Its gains are set to zero in stage 8,
which leaves the sums of stage 10 at the old state, so only the clamp of a
negative variance needs the valid bit there. Saturation tests the bits above an
18-bit result for copies of the sign instead of comparing. The gains are
shifted in three steps, largest first, and their saturation tests the product
bits that must be copies of the sign through a mask formed from lz in stage 7.
Every rounding constant fills zero bits of the shifted operand, so each sum
has two operands and one carry chain. In a rounded sum (g_a, the new slope and
intercept, the bend and arc terms of the stub preparation and the fields of
the track word) the chain starts at the rounding bit, because the product bits below it cannot carry past the rounding
constant. A rounded difference (the residual and the covariance terms) keeps
its full chain, since the bits below carry its borrow. Sums whose operand has
zero low bits (G + 2^12 Vs, the phi variance) start at the first bit that can
carry. The renormalization finds the steps j below min(7, e) for which aa, bb
and the ones' complement of ab have no bit at 14 - j or above. Both conditions
are monotone in j, so they form a thermometer, and its count n selects the
shift of a three-level shifter and is subtracted from e. The gain shift is the
position of the leading one of S (31 - lz), and its saturation mask and the
chi-square weight shift are formed from that position, the weight shift as the
carry-in sum of the position and e.

Product cells
-------------

yosys maps a product to a MULT18X18D without the cell's registers and leaves
the product register in the fabric, where every bit takes a slice's M input.
Each product is therefore a ``kf_product``, which under ``SYNTHESIS``
instantiates the MULT18X18D with its output register (``REG_OUTPUT_CLK``) as
the product register and, where a plain register feeds nothing but products,
with that register moved into the cell's A or B input register. Simulation
uses the plain form ``p <= a * b``, with the operand registers written out, and
``make worker-lint`` checks both forms. ``make worker-product`` proves the two
forms equal for every register setting with the cell model of
``sim/ecp5/mult18x18d.v``.

============================ ================================== ==================
Product                      Operand registers in the cell      Fabric FF removed
============================ ================================== ==================
h a, h aa, h ab              none                               product
h g_a                        h (A)                              product, h
g_a mant, g_b mant, res mant mant (B) and the other operand (A) product, mant
K_a res, K_b res             none                               product
K_a g_a, K_a g_b, K_b g_b    g_a or g_b (B)                     product, g_a, g_b
W res                        W and res (A and B)                product, W, res
r BS (stub preparation)      r (A) and BS (B)                   product, BS
============================ ================================== ==================

nextpnr times a cell input register as a path through the multiplier (3.06
ns setup) unless both inputs are registered. The RECIP and bend table outputs
(5.05 ns clock to output) cannot take that, so both operands of their products
are held in the cells. The other operand of each of them is also kept in the
fabric for the later stages, so that register is a copy. Every operand with a
single input register in its cell comes from a fabric register.

The copies of aa and ab that wait for the sums of stage 10 are held in a block
RAM of 8 words of 36 bits per plane instead of 8 register stages. It is
written every cycle at a 3-bit index and read at the next index, so the word
read was written 7 cycles before, and the stage-9 register of aa and ab adds
the eighth cycle. The index has no reset and starts at zero.

Results and truncation
----------------------

At every final state the result selector compares depth and chi-square with the
candidate's best so far and keeps the new state when it has more fitted stubs,
or as many and a lower chi-square, so the earliest of equal states stays. The
first final state of a candidate is always kept. The best entry is read one
cycle before the return and written one cycle after it, and the values of the
two returns before it are forwarded when they belong to the same candidate.
When the return just before was better, its chi-square and track word are
already in ``res_chi2`` and ``res_track``, so the compare takes the
chi-square from ``res_chi2`` and ``res_track`` holds. The word written a cycle
after a better return is also taken from those registers, and the return two
cycles before is forwarded from a copy of ``res_track``. The rank EBR is read
one cycle earlier still and registered in the fabric like the ledger, with a
third write forwarded into that register. The seed type of
the track word is read from the walk table with the next walk layer. When the
candidate finishes in cycle r, its best track word and chi-square are on the
worker's result port in cycle r + 3.

In cycle C(n) + 4 each worker presents the number of candidates of event n that
were dispatched to it and had not finished before C(n). The count is kept in
one counter per slot, raised by a dispatch and lowered by a finished candidate
of the slot, modulo 32, and cleared at the slot's cut-off.

Comparison with the previous worker
-----------------------------------

The worker is checked cycle by cycle against the worker of commit aeeb5e8 by
``make worker-equiv``. ``tb/worker/worker_equiv_gold.v`` holds that commit's
fitter and every module below it with ``_gold`` added to their names, written
by ``make worker-equiv-gold``, and ``tb/worker/worker_equiv_tb.v`` runs it
beside the fitter of the tree with the same inputs. Event n is released in
cycle R0 + ceil(162 n / 5) and cut off F cycles later. Each event gets random
stubs, written 6 to 26 cycles ahead of its release and at least 8 cycles after
the previous write, and up to 24 merged candidates of a light, medium or heavy
load, sent in increasing candidate number from up to 3 cycles after the
release, one a cycle with occasional gaps. On odd seeds about one release in 60
is followed within 100 cycles by a fit72 reset of 1 to 12 cycles, after which
the event timer starts again. In every cycle the result and truncation ports of
the five workers and their ``issue``, ``issue_slot``, ``rd_slot`` and
``rd_stub`` ports must be equal. Both planes are also compared on operands of
their own, drawn with their extremes and with scaled-down values, so that
saturation and the clamps of S are reached.

===================================== ==========================================
Result (F = 67, seeds 1 to 3)         Value
===================================== ==========================================
Cycles per seed                       100,000
Candidates, results, truncated        26,030 to 26,606, 13,608 to 14,091,
                                      11,674 to 12,363 per seed
fit72 resets                          49 and 56 (seeds 1 and 3)
Differing cycles                      0 for the workers and the planes
===================================== ==========================================

A candidate bit given to the new fitter only (``+plant``) and a slope bit given
to one new plane only (``+plane_plant``) must each be reported as a differing
cycle. ``make worker-equiv-long`` runs 10 more seeds of 500,000 cycles at
F = 67 and 4 at F = 84.

Ports
-----

The fitter's ports are those of the internal interfaces. Per-worker outputs
are packed, worker w in the w-th field.

================== ===== =========== ===============================================
Port               Dir   Clock       Function
================== ===== =========== ===============================================
fit_clk, fit_rst   in                fit72 and its reset
link_clk, link_rst in                link80 and its reset
st_wr_en[23:0]     in    link80      link i writes its two stubs
st_wr_slot[47:0]   in    link80      event slot of link i at bits 2i+1:2i
st_wr_valid[47:0]  in    link80      valid bit of stub s = 2i + j
st_wr_stub[1919:0] in    link80      stub s at bits 40s+39:40s
release_pulse      in    fit72       event n released, cycle R(n)
release_slot[1:0]  in    fit72       its event slot
cutoff             in    fit72       event cut off, cycle C(n)
cutoff_slot[1:0]   in    fit72       its event slot
event_phase[2:0]   in    fit72       not used by the fitter
mc_valid           in    fit72       merged candidate present
mc_data[367:0]     in    fit72       merged candidate
res_valid[4:0]     out   fit72       result of worker w
res_slot[9:0]      out   fit72       event slot, bits 2w+1:2w
res_cand[24:0]     out   fit72       candidate number, bits 5w+4:5w
res_chi2[119:0]    out   fit72       chi-square, bits 24w+23:24w
res_track[479:0]   out   fit72       track word, bits 96w+95:96w
trunc_valid[4:0]   out   fit72       truncation report of worker w
trunc_slot[9:0]    out   fit72       event slot, bits 2w+1:2w
trunc_count[24:0]  out   fit72       truncated candidates, bits 5w+4:5w
================== ===== =========== ===============================================

The release input is named ``release_pulse`` as on the event timer, because
``release`` is a reserved word in Verilog.

``kf_worker`` connects to the dispatcher and its store as follows.

=================== ===== ===============================================
Port                Dir   Function
=================== ===== ===============================================
release_pulse, slot in    release of an event
disp_*              in    candidate, seed type, rho, tanl, walk layers
seed_valid, cid     in    seed bits (179) for {slot, candidate}, one cycle later
issue, issue_slot   out   an update of the slot issued in this cycle
rd_slot, rd_stub    out   stub store read address
rd_data             in    stub store read data
res_*, trunc_*      out   result and truncation ports of the worker
=================== ===== ===============================================

Resources
---------

The figures below come from yosys ``synth_ecp5`` through ``syn/worker/synth.tcl``.
A stub store is synthesized on its own, and the fitter figure is that of one
synthesis of all five workers with their stores, the write sequencer and the
seed ROMs, all with the default F = 84. TRELLIS_COMB is the count of nextpnr after packing.
The worker and stub store rows are those of ``make worker-map``, and the
worker's TRELLIS_COMB that of run 48 in ``runs/worker_ooc``. The writer and
fitter rows were not synthesized again after the product cells, the covariance
copies and the shared valid-bit memory were added.

=============== ====== ====== ======== ====== ========== ============
Unit            LUT4   FF     DPR16X4  DP16KD MULT18X18D TRELLIS_COMB
=============== ====== ====== ======== ====== ========== ============
``kf_worker``   4,666  5,566  112      32     28         6,640
``stub_store``  308    41     132      0      0
``stub_writer`` 1,556  694    0        0      0
``fitter``      32,320 39,407 1,280    155    135        48,904
=============== ====== ====== ======== ====== ========== ============

A worker's 32 DP16KD are the job state (7), the seed store (5), the walk
tables (4), the best track words (3), the bend table (2), the covariance
copies (2), the job lists, the constants, the ledger, the best rank, RECIP,
the phi variance, the z variance, the disk phi variance and the scatter
variance (1 each). The fitter adds 5 for
the seed ROMs. A worker's 112 DPR16X4 are the return queues (80) and the seed
queues (32). The lane synthesizes its workers through ``syn/synth_units.py``
with the same abc9 delay target and F = 67, where the return queues have 64
words. Synthesized that way on its own and packed out of context, a worker has
4,595 LUT4, 542 CCU2C, 96 DPR16X4, 5,562 FF, 32 DP16KD and 28 MULT18X18D, or
6,255 LUTs in all and 6,473 TRELLIS_COMB after packing, against 4,878 LUT4,
642 CCU2C, 96 DPR16X4 and 5,922 FF (6,738 LUTs, 7,076 TRELLIS_COMB) at commit
aeeb5e8. In nextpnr every DPR16X4 takes 4 RAM LUTs and 2 RAMW LUTs. The
fitter packs into 48,904 of the device's 83,640 TRELLIS_COMB. The timing and
area of each run are recorded in ``runs/worker_ooc``.
