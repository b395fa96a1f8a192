# serial links: lint, unit testbenches, synthesis of one receiver and one transmitter
LINKS_BUILD := $(BUILD)/links
LINKS_RTL := rtl/link/link_rx.v rtl/link/link_tx.v rtl/link/crc8.v
LINKS_CELLS := sim/ecp5/delayf.v sim/ecp5/iddr71b.v sim/ecp5/oddr71b.v
LINKS_TB_RX := tb/link/tb_link_rx.v tb/link/link_source.v rtl/link/link_rx.v rtl/link/crc8.v \
	sim/ecp5/delayf.v sim/ecp5/iddr71b.v
LINKS_TB_TX := tb/link/tb_link_tx.v tb/link/link_source.v $(LINKS_RTL) $(LINKS_CELLS)
LINKS_VERILATOR := verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style

# fixed seed lists; icarus 1, 2, 8, 15 and transmitter 7 once locked on a false first sighting
LINKS_RX_ICARUS_SEEDS := 1 2 8 15
LINKS_RX_VERILATOR_SEEDS := $(shell seq 1 32)
LINKS_TX_VERILATOR_SEEDS := 2 7
LINKS_RX_RUNS := $(words $(LINKS_RX_ICARUS_SEEDS) $(LINKS_RX_VERILATOR_SEEDS))
LINKS_LONG_SEEDS := $(shell seq 1 200)

# receiver cases whose legal payload copies the sync pattern: a hot strip in
# stub 0, a candidate crc ending in seven ones, a copy ahead of the sync in the
# sweep, and a copy sighted at the first point that the next point drops
LINKS_RX_COPY_CASES := stub_copy crc_copy sweep_copy first_copy
# and a case with one bit error in the frame checked after each seek
LINKS_RX_CASES := $(LINKS_RX_COPY_CASES) checked_error
LINKS_RX_CASE_SEEDS := $(shell seq 1 8)

# a run passes on its PASS line and no ERROR or FAIL line
links_pass = grep -q '^PASS' $(1) && ! grep -q '^FAIL\|^ERROR' $(1)
# a run with a planted wrong expectation must report FAIL
links_fail = grep -q '^FAIL' $(1) && ! grep -q '^PASS' $(1)
# receiver runs must, on average per run, hold a missed point after the phase is
# known and before point 4, a run chosen after the first one, half an offset wrap,
# a fifth of an unstable first point and half a dropped first sighting
links_coverage = awk '/^coverage:/ { runs++; early += $$5; later += $$12; first += $$15; wraps += $$19; dropped += $$23 } \
	END { printf "coverage over %d runs: %d early late misses, %d later runs, %d unstable first points, %d wraps, %d dropped sightings\n", \
	runs, early, later, first, wraps, dropped; exit !(runs == $(2) && early >= runs && later >= runs && \
	5 * first >= runs && 2 * wraps >= runs && 2 * dropped >= runs) }' $(1)
# checks below by outcome, longest alignment, least margin to the bound and the
# largest cost of a first dropped sighting without and with a check below
links_figures = awk '/^checks below/ { same += $$7; passed += $$8; missed += $$9 } \
	/^first dropped/ { if ($$10 + 0 > 0 && (plain == 0 || $$14 + 0 > plain_cost)) plain_cost = $$14 + 0; plain += $$10; \
	if ($$11 + 0 > 0 && (below == 0 || $$15 + 0 > below_cost)) below_cost = $$15 + 0; below += $$11 } \
	/worst alignment/ { if ($$13 + 0 > longest) longest = $$13 + 0; if (runs++ == 0 || $$17 + 0 < least) least = $$17 + 0 } \
	END { printf "%d runs: longest alignment %d, least margin %d, checks below %d joined, %d passing over a pattern, %d finding nothing\n", \
	runs, longest, least, same, passed, missed; \
	printf "first dropped sightings: %d without a check below, largest cost %d, %d with one, largest cost %d\n", \
	plain, plain_cost, below, below_cost }' $(1)

.PHONY: links-lint links-tb links-synth links-tb-long
# about 95 s together on a clean build, 80 s of it for links-tb
TEST_TARGETS += links-lint links-tb links-synth
RELEASE_TARGETS += links-tb-long

links-lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module link_rx \
		rtl/link/link_rx.v rtl/link/crc8.v sim/ecp5/delayf.v sim/ecp5/iddr71b.v
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module link_tx \
		rtl/link/link_tx.v rtl/link/crc8.v sim/ecp5/oddr71b.v
	verilator --lint-only -Wall --top-module crc8 rtl/link/crc8.v

links-tb:
	mkdir -p $(LINKS_BUILD)
	rm -f $(LINKS_BUILD)/rx_*.log $(LINKS_BUILD)/case_*.log

# icarus
	iverilog -g2012 -o $(LINKS_BUILD)/tb_crc8.vvp tb/link/tb_crc8.v rtl/link/crc8.v
	iverilog -g2012 -o $(LINKS_BUILD)/tb_link_rx.vvp $(LINKS_TB_RX)
	iverilog -g2012 -o $(LINKS_BUILD)/tb_link_tx.vvp $(LINKS_TB_TX)
	vvp -n $(LINKS_BUILD)/tb_crc8.vvp > $(LINKS_BUILD)/crc8.log
	$(call links_pass,$(LINKS_BUILD)/crc8.log)
	for seed in $(LINKS_RX_ICARUS_SEEDS); do \
		vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=$$seed > $(LINKS_BUILD)/rx_icarus_$$seed.log; \
		grep -v '^tb/\|^  sweep' $(LINKS_BUILD)/rx_icarus_$$seed.log; \
		$(call links_pass,$(LINKS_BUILD)/rx_icarus_$$seed.log) || exit 1; \
	done
	vvp -n $(LINKS_BUILD)/tb_link_tx.vvp +seed=1 > $(LINKS_BUILD)/tx_icarus_1.log
	grep -v '^tb/' $(LINKS_BUILD)/tx_icarus_1.log
	$(call links_pass,$(LINKS_BUILD)/tx_icarus_1.log)

# verilator
	$(LINKS_VERILATOR) --top-module tb_link_rx -Mdir $(LINKS_BUILD)/vl_rx -o tb_link_rx \
		$(LINKS_TB_RX) > $(LINKS_BUILD)/vl_rx.log 2>&1
	$(LINKS_VERILATOR) --top-module tb_link_tx -Mdir $(LINKS_BUILD)/vl_tx -o tb_link_tx \
		$(LINKS_TB_TX) > $(LINKS_BUILD)/vl_tx.log 2>&1
	for seed in $(LINKS_RX_VERILATOR_SEEDS); do \
		$(LINKS_BUILD)/vl_rx/tb_link_rx +seed=$$seed > $(LINKS_BUILD)/rx_verilator_$$seed.log; \
		grep '^PASS\|^FAIL\|^ERROR\|^coverage' $(LINKS_BUILD)/rx_verilator_$$seed.log; \
		$(call links_pass,$(LINKS_BUILD)/rx_verilator_$$seed.log) || exit 1; \
	done
	for seed in $(LINKS_TX_VERILATOR_SEEDS); do \
		$(LINKS_BUILD)/vl_tx/tb_link_tx +seed=$$seed > $(LINKS_BUILD)/tx_verilator_$$seed.log; \
		grep '^seed\|^exit\|^PASS\|^FAIL\|^ERROR' $(LINKS_BUILD)/tx_verilator_$$seed.log; \
		$(call links_pass,$(LINKS_BUILD)/tx_verilator_$$seed.log) || exit 1; \
	done
	for case in $(LINKS_RX_CASES); do \
		vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=1 +case=$$case > $(LINKS_BUILD)/case_$${case}_icarus_1.log; \
		grep '^PASS\|^FAIL\|^ERROR' $(LINKS_BUILD)/case_$${case}_icarus_1.log | sed "s/^/$$case: /"; \
		$(call links_pass,$(LINKS_BUILD)/case_$${case}_icarus_1.log) || exit 1; \
		for seed in $(LINKS_RX_CASE_SEEDS); do \
			$(LINKS_BUILD)/vl_rx/tb_link_rx +seed=$$seed +case=$$case > $(LINKS_BUILD)/case_$${case}_verilator_$$seed.log; \
			grep '^PASS\|^FAIL\|^ERROR' $(LINKS_BUILD)/case_$${case}_verilator_$$seed.log | sed "s/^/$$case: /"; \
			$(call links_pass,$(LINKS_BUILD)/case_$${case}_verilator_$$seed.log) || exit 1; \
		done; \
	done
	$(call links_coverage,$(LINKS_BUILD)/rx_icarus_*.log $(LINKS_BUILD)/rx_verilator_*.log,$(LINKS_RX_RUNS))
	$(call links_figures,$(LINKS_BUILD)/rx_icarus_*.log $(LINKS_BUILD)/rx_verilator_*.log)

# the checks must catch a wrong expectation, a missing compensation, a delay
# off the centre, a sweep restarted by a place that fails twice, an eye taken 7
# taps early and a bound without the check below, and ideal edges must fall
# short of the coverage
	vvp -n $(LINKS_BUILD)/tb_crc8.vvp +wrong_expect > $(LINKS_BUILD)/crc8_wrong.log
	$(call links_fail,$(LINKS_BUILD)/crc8_wrong.log)
	vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=3 +wrong_expect > $(LINKS_BUILD)/wrong_expect.log
	$(call links_fail,$(LINKS_BUILD)/wrong_expect.log)
	vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=3 +wrong_centre > $(LINKS_BUILD)/wrong_centre.log
	$(call links_fail,$(LINKS_BUILD)/wrong_centre.log)
	$(LINKS_BUILD)/vl_rx/tb_link_rx +seed=3 +setup_ps=0 +hold_ps=0 +jitter_ps=0 > $(LINKS_BUILD)/ideal_edges.log
	! $(call links_coverage,$(LINKS_BUILD)/ideal_edges.log,1)
	vvp -n $(LINKS_BUILD)/tb_link_tx.vvp +seed=1 +no_compensation > $(LINKS_BUILD)/tx_wrong.log
	$(call links_fail,$(LINKS_BUILD)/tx_wrong.log)
	for case in $(LINKS_RX_COPY_CASES); do \
		vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=1 +case=$$case +wrong_origin > $(LINKS_BUILD)/case_$${case}_wrong.log; \
		$(call links_fail,$(LINKS_BUILD)/case_$${case}_wrong.log) && grep -q '^  word 0 taken' $(LINKS_BUILD)/case_$${case}_wrong.log \
			|| { echo "links-tb: $$case passes with word 0 expected on the copy"; exit 1; }; \
	done
	vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=1 +case=checked_error +spoil_twice > $(LINKS_BUILD)/case_checked_error_twice.log
	$(call links_fail,$(LINKS_BUILD)/case_checked_error_twice.log)
	grep -q '^ERROR.*sweep restarted after the failed check' $(LINKS_BUILD)/case_checked_error_twice.log
	vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=1 +case=first_copy +wrong_eye > $(LINKS_BUILD)/case_first_copy_wrong_eye.log
	$(call links_fail,$(LINKS_BUILD)/case_first_copy_wrong_eye.log)
	grep -q '^ERROR.*half a step from the centre of the eye' $(LINKS_BUILD)/case_first_copy_wrong_eye.log
	vvp -n $(LINKS_BUILD)/tb_link_rx.vvp +seed=1 +case=first_copy +wrong_bound > $(LINKS_BUILD)/case_first_copy_wrong_bound.log
	$(call links_fail,$(LINKS_BUILD)/case_first_copy_wrong_bound.log)
	grep -q '^ERROR.*alignment time over its bound' $(LINKS_BUILD)/case_first_copy_wrong_bound.log
	@echo "links-tb: all runs passed, planted faults caught"

# 200 receiver seeds, 200 of each receiver case and 20 transmitter seeds with Verilator, about 3.5 min
links-tb-long:
	mkdir -p $(LINKS_BUILD)/long
	$(LINKS_VERILATOR) --top-module tb_link_rx -Mdir $(LINKS_BUILD)/long/vl_rx -o tb_link_rx \
		$(LINKS_TB_RX) > $(LINKS_BUILD)/long/vl_rx.log 2>&1
	$(LINKS_VERILATOR) --top-module tb_link_tx -Mdir $(LINKS_BUILD)/long/vl_tx -o tb_link_tx \
		$(LINKS_TB_TX) > $(LINKS_BUILD)/long/vl_tx.log 2>&1
	failed=""; \
	for seed in $(LINKS_LONG_SEEDS); do \
		$(LINKS_BUILD)/long/vl_rx/tb_link_rx +seed=$$seed > $(LINKS_BUILD)/long/rx_$$seed.log; \
		$(call links_pass,$(LINKS_BUILD)/long/rx_$$seed.log) || failed="$$failed rx:$$seed"; \
	done; \
	for seed in $$(seq 1 20); do \
		$(LINKS_BUILD)/long/vl_tx/tb_link_tx +seed=$$seed > $(LINKS_BUILD)/long/tx_$$seed.log; \
		$(call links_pass,$(LINKS_BUILD)/long/tx_$$seed.log) || failed="$$failed tx:$$seed"; \
	done; \
	for case in $(LINKS_RX_CASES); do \
		for seed in $(LINKS_LONG_SEEDS); do \
			$(LINKS_BUILD)/long/vl_rx/tb_link_rx +seed=$$seed +case=$$case > $(LINKS_BUILD)/long/case_$${case}_$$seed.log; \
			$(call links_pass,$(LINKS_BUILD)/long/case_$${case}_$$seed.log) || failed="$$failed $$case:$$seed"; \
		done; \
	done; \
	cat $(LINKS_BUILD)/long/rx_*.log | grep -c 'sweep repeats' | sed 's/$$/ repeated sweeps/'; \
	cat $(LINKS_BUILD)/long/rx_*.log | grep '^ERROR' | sed 's/^ERROR at cycle [0-9]*: //' | sort | uniq -c; \
	$(call links_figures,$(LINKS_BUILD)/long/rx_*.log); \
	$(call links_figures,$(LINKS_BUILD)/long/rx_*.log $(LINKS_BUILD)/long/case_*.log); \
	if [ -n "$$failed" ]; then echo "links-tb-long: failed$$failed"; exit 1; fi
	@echo "links-tb-long: all runs passed"

# read as the lane's synthesis reads them, whose LUT mapping depends on the order
links-synth:
	mkdir -p $(LINKS_BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(LINKS_BUILD)/synth/link_rx.log -p "read_verilog -lib -specify \
		+/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; read_verilog -sv rtl/link/crc8.v rtl/link/link_rx.v; \
		synth_ecp5 -top link_rx; tee -o $(LINKS_BUILD)/synth/link_rx.stat stat"
	TMPDIR=/tmp yosys -q -l $(LINKS_BUILD)/synth/link_tx.log -p "read_verilog -lib -specify \
		+/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; read_verilog -sv rtl/link/crc8.v rtl/link/link_tx.v; \
		synth_ecp5 -top link_tx; tee -o $(LINKS_BUILD)/synth/link_tx.stat stat"
	grep -q 'IDDR71B' $(LINKS_BUILD)/synth/link_rx.stat
	grep -q 'DELAYF' $(LINKS_BUILD)/synth/link_rx.stat
	grep -q 'ODDR71B' $(LINKS_BUILD)/synth/link_tx.stat
	grep -E 'LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DP16KD|TRELLIS_DPR16X4' \
		$(LINKS_BUILD)/synth/link_rx.stat $(LINKS_BUILD)/synth/link_tx.stat

# The stub store read port, the stub write sequencer, the walk-layer select and
# slot counts of the fitter, the word select of the transmitter and the dead-link
# select of the output frames instantiate LUT4, PFUMX, L6MUX21 and CCU2C cells for
# synthesis. Each unit
# is proven equal to its behavioural form, read with -nosynthesis, using the cell
# models that ship with yosys and with the registers matched by name. The gold
# copies drop the stub writer's simulation checks, whose $$error yosys cannot read.
links_equiv = TMPDIR=/tmp yosys -q -l $(LINKS_BUILD)/equiv/$(1).log -p "\
	read_verilog -lib -specify +/lattice/cells_bb_ecp5.v $(3); read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; \
	read_verilog -sv $(2); hierarchy -top $(1); proc; flatten $(1); rename $(1) gate; hierarchy -top gate; \
	read_verilog -nosynthesis -sv $(addprefix $(LINKS_BUILD)/equiv/gold_,$(notdir $(2))); \
	rename $(1) gold; proc; flatten gold; delete t:ODDR71B; opt_clean; memory_map; opt -fast; async2sync; \
	equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct -seq 2; \
	equiv_status -assert" > /dev/null && grep -q 'Equivalence successfully proven' $(LINKS_BUILD)/equiv/$(1).log

links_equiv_gold = mkdir -p $(LINKS_BUILD)/equiv && for file in $(1); do \
	sed '/^`ifndef SYNTHESIS/,/^`endif/d' $$file > $(LINKS_BUILD)/equiv/gold_$$(basename $$file) || exit 1; done

.PHONY: mux-equiv mux-equiv-frames
# about 2 min; the output frames take about 5 min for their track memories and run at release
TEST_TARGETS += mux-equiv
RELEASE_TARGETS += mux-equiv-frames

mux-equiv:
	rm -f $(LINKS_BUILD)/equiv/*.log
	$(call links_equiv_gold,rtl/worker/stub_store.v rtl/worker/stub_writer.v rtl/worker/fitter.v \
		rtl/link/link_tx.v rtl/link/crc8.v)
	$(call links_equiv,stub_store,rtl/worker/stub_store.v)
	$(call links_equiv,stub_writer,rtl/worker/stub_writer.v)
	$(call links_equiv,fitter,rtl/worker/fitter.v,rtl/worker/kf_worker.v rtl/worker/stub_store.v rtl/worker/stub_writer.v)
	$(call links_equiv,link_tx,rtl/link/link_tx.v rtl/link/crc8.v)
	@echo "mux-equiv: the cell-level selects of four units equal their behavioural form"

mux-equiv-frames:
	$(call links_equiv_gold,rtl/rank/output_frames.v rtl/common/sync_bit.v)
	$(call links_equiv,output_frames,rtl/rank/output_frames.v rtl/common/sync_bit.v)
	@echo "mux-equiv-frames: the dead-link select of the output frames equals its behavioural form"
