# smoke case on the synthesized lane with the yosys cell models
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_CASE := tests/cases/divider_phase_0
NETLIST_CELLS := $(shell yosys-config --datdir 2>/dev/null)/lattice
NETLIST_LIBRARY = $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh
NETLIST_MODELS = $(sort $(wildcard sim/ecp5/*.v)) tb/top/dp16kd.v tb/top/trellis_io.v
NETLIST_FIT_WINDOW = $(shell sed -n 's/^ *parameter FIT_WINDOW = \([0-9]*\)$$/\1/p' rtl/top/lane_core.v)
NETLIST_FLAGS := --binary --timing --timescale 1ps/1ps -Itb/top +define+NO_INCLUDES -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'
NETLIST_JOBS := 0

.PHONY: tb-netlist
RELEASE_TARGETS += tb-netlist

# netlist_write $(1) output folder, $(2) cell models
netlist_write = python3 syn/sim_netlist.py --json $(TOP_BUILD)/lane.json --verilog $(1)/lane_netlist.v \
	--hooks tb/top/hooks.vh --hooks-out $(1)/hooks.vh --models $(2) --library $(NETLIST_LIBRARY) \
	--library-out $(1)/cells_sim.v --value "LANE_TB_EVENT_PHASE=3'd7" --value LANE_TB_FIT_WINDOW=$(NETLIST_FIT_WINDOW)

# about 6 min after synth, half of it verilator's conversion. event_phase
# feeds nothing in the fitter and is removed by synthesis, so the case must
# use one phase file, and its hook reads 7 to fail the phase check if it is
# ever used. The C++ is compiled without optimization, because at -Os it takes
# 21 min on two cores against 1 min, and the run only grows from 7 s to 20 s.
tb-netlist: synth
	@test -n "$(NETLIST_FIT_WINDOW)" || { echo "tb-netlist: no FIT_WINDOW found in rtl/top/lane_core.v"; exit 1; }
	@grep -qx 'phases 1' $(NETLIST_CASE)/case.cfg || \
		{ echo "tb-netlist: $(NETLIST_CASE) must use one phase file, event_phase is not in the netlist"; exit 1; }
	@source=$(NETLIST_BUILD)/source; planted=$(NETLIST_BUILD)/planted; \
	rm -rf $$source $$planted && mkdir -p $$source $$planted/no_model && \
	if $(call netlist_write,$$planted/no_model,$(filter-out tb/top/dp16kd.v,$(NETLIST_MODELS))) \
		> $$planted/no_model.log 2>&1 || ! grep -q 'no model for [0-9]* DP16KD cells' $$planted/no_model.log; \
	then echo "tb-netlist: a netlist without a DP16KD model was not refused, see $$planted/no_model.log"; exit 1; fi; \
	$(call netlist_write,$$source,$(NETLIST_MODELS)) || exit 1; \
	sources="$$source/hooks.vh tb/top/lane_tb.v tb/top/frame_rx.v $$source/lane_netlist.v $(NETLIST_MODELS) \
		$$source/cells_sim.v"; \
	hash=$$( (echo "$(NETLIST_FLAGS)"; cat $$sources tb/top/hooks.vh tb/top/crc8.vh) | sha256sum | cut -c1-16); \
	out=$(NETLIST_BUILD)/sim/$$hash; \
	if [ ! -x $$out/lane_tb ]; then \
		echo "tb-netlist: building lane_tb on the netlist in $$out"; start=$$(date +%s); \
		rm -rf $(NETLIST_BUILD)/sim && mkdir -p $$out && \
		verilator $(NETLIST_FLAGS) -I$(NETLIST_CELLS) -j $(NETLIST_JOBS) --top-module lane_tb -Mdir $$out -o lane_tb \
			$$sources > $$out/build.log 2>&1 || \
		{ grep -E '%Error' $$out/build.log | head -n 20; echo "tb-netlist: build failed, see $$out/build.log"; \
		  rm -f $$out/lane_tb; exit 1; }; \
		echo "tb-netlist: built in $$(( $$(date +%s) - start )) s"; \
	fi; \
	cp -r $(NETLIST_CASE) $$planted/wrong_track && python3 tb/top/plant.py $$planted/wrong_track/expected.hex 13 200 && \
	cp -r $(NETLIST_CASE) $$planted/late_exit && sed -i 's/^exit_bx 80$$/exit_bx 81/' $$planted/late_exit/case.cfg && \
	tb/top/run_cases.sh $$out/lane_tb $$planted/logs $$planted/wrong_track $$planted/late_exit > $$planted/run.log; \
	if grep -q '^event 3 pair 1 field track_a' $$planted/logs/wrong_track.log && \
		grep -q '^event 0 pair 0 field exit' $$planted/logs/late_exit.log && [ $$(grep -c '^FAIL' $$planted/run.log) -eq 2 ]; \
	then echo "tb-netlist: planted missing DP16KD model, wrong track bit and late exit caught"; \
	else echo "tb-netlist: a planted fault was not caught, see $$planted"; exit 1; fi; \
	rm -rf $(NETLIST_BUILD)/runs; \
	tb/top/run_cases.sh $$out/lane_tb $(NETLIST_BUILD)/runs $(NETLIST_CASE)
