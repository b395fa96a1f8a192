# Kalman worker: lint, cell mapping, out-of-context place and route
WORKER_BUILD := $(BUILD)/worker
WORKER_RTL := rtl/worker/stub_writer.v rtl/worker/stub_store.v rtl/worker/kf_plane.v rtl/worker/kf_updater.v rtl/worker/kf_prep.v \
	rtl/worker/kf_track.v rtl/worker/kf_worker.v rtl/worker/fitter.v
WORKER_TOPS := fitter kf_worker kf_updater kf_plane kf_prep kf_track stub_store stub_writer
WORKER_INPUTS := $(WORKER_RTL) $(wildcard rtl/worker/tables/*.hex) syn/worker/synth.tcl syn/worker/ooc_summary.py \
	mk/worker.mk
# the product cells are instantiated in the RTL, and syn/worker/synth.tcl
# elaborates before synth_ecp5 reads the cell library, so the library is read
# first, as a library of black boxes
WORKER_CELLS := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
WORKER_MHZ := 96
WORKER_SEEDS := 1 2 3 4

# results are cached by the content of their inputs, not by file dates
worker_hash = $(shell cat $(WORKER_INPUTS) | sha256sum | cut -c1-16)

.PHONY: worker-lint worker-map worker-stub worker-product worker-ooc worker-ooc-fitter
# worker-lint and worker-map take about 70 s together, worker-stub about 15 s,
# worker-product about 5 s
TEST_TARGETS += worker-lint worker-map worker-stub worker-product
RELEASE_TARGETS += worker-ooc worker-ooc-fitter

worker-lint:
	for top in $(WORKER_TOPS); do \
		verilator --lint-only -Wall --top-module $$top $(WORKER_RTL) || exit 1; \
	done
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -DSYNTHESIS --top-module kf_worker $(WORKER_RTL) sim/ecp5/mult18x18d.v

# stub store of 6 stub banks and 24 valid-bit memories in distributed RAM, one
# MULT18X18D per updater product and one each for the curvature and arc
# products of the stub preparation, one DP16KD per plane for the covariance
# copies
worker-map:
	mkdir -p $(WORKER_BUILD)/map
	yosys -q -l $(WORKER_BUILD)/map/stub_store.log -p "read_verilog -sv rtl/worker/stub_store.v; \
		scratchpad -set abc9.D 10400; synth_ecp5 -top stub_store; tee -o $(WORKER_BUILD)/map/stub_store.stat stat"
	python3 syn/worker/check_cells.py $(WORKER_BUILD)/map/stub_store.stat TRELLIS_DPR16X4=132
	WORKER_TOP=kf_worker WORKER_OUT=$(WORKER_BUILD)/map \
		yosys -q -l $(WORKER_BUILD)/map/kf_worker.log -c syn/worker/synth.tcl -f "verilog -lib" $(WORKER_CELLS)
	python3 syn/worker/check_cells.py $(WORKER_BUILD)/map/kf_worker.stat MULT18X18D=28 DP16KD=32 TRELLIS_DPR16X4=112

# stub writer and store against a reference, worst case and random strobes
worker-stub:
	mkdir -p $(BUILD)/stubw
	iverilog -g2012 -o $(BUILD)/stubw/stub_store_tb.vvp tb/worker/stub_store_tb.v \
		rtl/worker/stub_writer.v rtl/worker/stub_store.v
	vvp -n $(BUILD)/stubw/stub_store_tb.vvp $(WORKER_STUB_ARGS) > $(BUILD)/stubw/stub_store_tb.log
	@grep -E '^[0-9]+ writes' $(BUILD)/stubw/stub_store_tb.log
	@! grep -q -i -E 'fail|error' $(BUILD)/stubw/stub_store_tb.log
	@grep -q '^PASS stub_store_tb$$' $(BUILD)/stubw/stub_store_tb.log

# product cell wrapper: its cell form, with the MULT18X18D model, proven equal
# to its plain form for every register setting, and three planted faults caught
worker-product:
	sh tb/ecp5/kf_product_equiv.sh $(WORKER_BUILD)/product

worker-ooc:
	$(MAKE) -f mk/worker.mk worker-pnr WORKER_TOP=kf_worker BUILD=$(BUILD) WORKER_HASH=$(worker_hash)

worker-ooc-fitter:
	$(MAKE) -f mk/worker.mk worker-pnr WORKER_TOP=fitter BUILD=$(BUILD) WORKER_HASH=$(worker_hash)

# one top, all seeds side by side, since nextpnr uses one core
worker-pnr:
	@out=$(WORKER_BUILD)/ooc/$(WORKER_HASH); \
	if [ -f $$out/$(WORKER_TOP).pass ]; then \
		echo "$(WORKER_TOP): inputs unchanged, result in $$out"; cat $$out/$(WORKER_TOP).summary; exit 0; \
	fi; \
	mkdir -p $$out && \
	WORKER_TOP=$(WORKER_TOP) WORKER_OUT=$$out yosys -q -l $$out/$(WORKER_TOP).yosys.log -c syn/worker/synth.tcl \
		-f "verilog -lib" $(WORKER_CELLS) && \
	for seed in $(WORKER_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(WORKER_MHZ) \
			--json $$out/$(WORKER_TOP).json --seed $$seed --report $$out/$(WORKER_TOP).seed$$seed.json \
			-l $$out/$(WORKER_TOP).seed$$seed.log > /dev/null 2>&1 & \
	done; \
	wait; \
	python3 syn/worker/ooc_summary.py $(WORKER_MHZ) $(foreach s,$(WORKER_SEEDS),$$out/$(WORKER_TOP).seed$(s).json) \
		| tee $$out/$(WORKER_TOP).summary; \
	grep -q '^PASS' $$out/$(WORKER_TOP).summary && touch $$out/$(WORKER_TOP).pass
