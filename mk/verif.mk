# top-level and worker testbenches
VERIF_BUILD := $(BUILD)/verif
VERIF_DESIGN = $(sort $(wildcard rtl/*/*.v)) $(sort $(wildcard sim/ecp5/*.v))
VERIF_CASES = $(sort $(patsubst %/case.cfg,%,$(wildcard tests/cases/*/case.cfg)))
VERIF_TOP_TB := tb/top/lane_tb.v tb/top/frame_rx.v
VERIF_TOP_INPUTS = $(VERIF_TOP_TB) tb/top/crc8.vh tb/top/hooks.vh $(VERIF_DESIGN)
VERIF_FITTER_INPUTS = tb/worker/fitter_tb.v $(sort $(wildcard rtl/worker/*.v))
VERIF_UPDATER_INPUTS := tb/worker/updater_tb.v rtl/worker/kf_updater.v rtl/worker/kf_plane.v
VERIF_SIM_FLAGS := --binary --timing -Itb/top -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
VERIF_FIT_WINDOW := $(shell sed -n 's/^constexpr int kFitWindow = \([0-9]*\);/\1/p' model/src/sched.h)
VERIF_SCENARIOS := single branching ties busy overlap cutoff merged stub_error
VERIF_ICARUS_CASE := tests/cases/divider_phase_3
VERIF_PLANT_CASE := tests/cases/divider_phase_0
VERIF_RESTART_CASE := tests/cases/restart_early_dead
VERIF_LATE_CASE := tests/cases/links_late_23
VERIF_RECOVERY_CASE := tests/cases/recovery_time

.PHONY: tb-lint tb-top tb-worker tb-icarus
TEST_TARGETS += tb-lint tb-top tb-worker
RELEASE_TARGETS += tb-icarus

# builds a testbench once for each content of its inputs and leaves its folder in $out
# $(1) name, $(2) top module, $(3) sources
verif_verilate = hash=$$( (echo "$(2) $(VERIF_SIM_FLAGS) $(4)"; cat $(3)) | sha256sum | cut -c1-16); \
	out=$(VERIF_BUILD)/$(1)/$$hash; \
	if [ ! -x $$out/$(2) ]; then \
		echo "$(1): building $(2) in $$out"; \
		rm -rf $(VERIF_BUILD)/$(1) && mkdir -p $$out && \
		verilator $(VERIF_SIM_FLAGS) $(4) -j 0 --top-module $(2) -Mdir $$out -o $(2) $(filter %.v,$(3)) \
			> $$out/build.log 2>&1 || \
		{ grep -E '%Error' $$out/build.log | head -n 20; echo "$(1): build failed, see $$out/build.log"; \
		  rm -f $$out/$(2); exit 1; }; \
	fi

# largest difference between the exit-time figures of $(1) summary lines on stdin
verif_exit_spread = awk -v lines=$(1) '$$1 == "exit" && $$4 == "to" { n++; for (i = 3; i <= 5; i += 2) { \
	v = $$i + 0; if ((n == 1 && i == 3) || v < low) low = v; if ((n == 1 && i == 3) || v > high) high = v } } \
	END { if (n == lines) print high - low; else print "missing" }'

# about 10 s; warnings inside the design are left to its own lint targets
verif_lint = verilator --lint-only -Wall --timing -Itb/top --top-module $(1) $(2) > $(VERIF_BUILD)/lint-$(1).log 2>&1; \
	if grep -E '^%(Warning|Error)' $(VERIF_BUILD)/lint-$(1).log | grep -v 'Exiting due to' | grep -E 'tb/|^%Error'; \
	then echo "tb-lint: $(1) does not lint clean"; exit 1; fi

tb-lint:
	@mkdir -p $(VERIF_BUILD)
	@$(call verif_lint,frame_rx,tb/top/frame_rx.v)
	@$(call verif_lint,lane_tb,$(VERIF_TOP_TB) $(VERIF_DESIGN))
	@$(call verif_lint,fitter_tb,$(VERIF_FITTER_INPUTS))
	@$(call verif_lint,updater_tb,$(VERIF_UPDATER_INPUTS))
	@echo "tb-lint: testbench code lints clean"

# about 60 s to build and 100 s for the cases and the planted faults
tb-top:
	@test -n "$(VERIF_CASES)" || { echo "tb-top: no case in tests/cases"; exit 1; }
	@$(call verif_verilate,top,lane_tb,$(VERIF_TOP_INPUTS)); \
	planted=$(VERIF_BUILD)/top-planted; \
	rm -rf $$planted && mkdir -p $$planted/dead_again $$planted/listed_track $$planted/listed_exit && \
	cp -r $(VERIF_PLANT_CASE) $$planted/wrong_track && \
	python3 tb/top/plant.py $$planted/wrong_track/expected.hex 13 200 && \
	cp -r $(VERIF_PLANT_CASE) $$planted/late_exit && sed -i 's/^exit_bx 80$$/exit_bx 81/' $$planted/late_exit/case.cfg && \
	cp -r $(VERIF_PLANT_CASE) $$planted/missing_file && rm $$planted/missing_file/counters.txt && \
	cp -r $(VERIF_RESTART_CASE) $$planted/dead_again/ && \
	echo "unplug 000001 126 127" >> $$planted/dead_again/$(notdir $(VERIF_RESTART_CASE))/case.cfg && \
	cp -r $(VERIF_RESTART_CASE) $$planted/listed_track/ && \
	python3 tb/top/plant.py $$planted/listed_track/$(notdir $(VERIF_RESTART_CASE))/expected.hex 401 200 && \
	cp -r $(VERIF_RESTART_CASE) $$planted/moved_out && echo "move 000001 104 -63" >> $$planted/moved_out/case.cfg && \
	cp -r $(VERIF_PLANT_CASE) $$planted/busy_move && echo "move 000001 20 7" >> $$planted/busy_move/case.cfg && \
	cp -r $(VERIF_PLANT_CASE) $$planted/bad_phase && echo "phase 2000 0 0" >> $$planted/bad_phase/case.cfg && \
	cp -r $(VERIF_RECOVERY_CASE) $$planted/slow_recovery && echo "unplug ffffff 172 199" >> $$planted/slow_recovery/case.cfg && \
	cp -r $$planted/late_exit $$planted/listed_exit/$(notdir $(VERIF_RESTART_CASE)) && \
	tb/top/run_cases.sh $$out/lane_tb $$planted/logs $$planted/wrong_track $$planted/late_exit $$planted/missing_file \
		$$planted/moved_out $$planted/busy_move $$planted/bad_phase $$planted/slow_recovery > $$planted/run.log; \
	printf 'tb-top\t%s\texit\tplanted entry\n' $(notdir $(VERIF_RESTART_CASE)) > $$planted/known_misses.txt; \
	for listed in dead_again listed_track listed_exit; do \
		KNOWN_MISSES=$$planted/known_misses.txt tb/top/run_cases.sh $$out/lane_tb $$planted/logs/$$listed \
			$$planted/$$listed/$(notdir $(VERIF_RESTART_CASE)) >> $$planted/run.log; \
	done; \
	if grep -q '^event 3 pair 1 field track_a' $$planted/logs/wrong_track.log && \
		grep -q '^event 0 pair 0 field exit' $$planted/logs/late_exit.log && \
		grep -q 'cannot be read' $$planted/logs/missing_file.log && \
		grep -q '^event 87 pair 0 field dead' $$planted/logs/dead_again/$(notdir $(VERIF_RESTART_CASE)).log && \
		grep -q '^event 100 pair 1 field track_a' $$planted/logs/listed_track/$(notdir $(VERIF_RESTART_CASE)).log && \
		grep -q '^event 0 pair 0 field exit' $$planted/logs/listed_exit/$(notdir $(VERIF_RESTART_CASE)).log && \
		grep -q '^event 96 pair 0 field dead' $$planted/logs/moved_out.log && \
		grep -q 'error: a move comes neither' $$planted/logs/busy_move.log && \
		grep -q 'error: bad phase line' $$planted/logs/bad_phase.log && \
		grep -q "^error: recovery 3: first event frame .* after the bunch clock's return, more than" \
			$$planted/logs/slow_recovery.log && \
		[ $$(grep -c '^FAIL' $$planted/run.log) -eq 9 ] && [ $$(grep -c '^MISS' $$planted/run.log) -eq 1 ]; \
	then echo "tb-top: planted wrong track bit, late exit, missing counters file, dead link after rejoin," \
		"link moved out of its window, move without an idle period, bad phase line and slow recovery caught;" \
		"a listed case fails on a wrong track bit or dead flag and is a miss on a late exit alone"; \
	else echo "tb-top: a planted fault was not caught, see $$planted"; exit 1; fi; \
	runs=$(VERIF_BUILD)/top-runs; rm -rf $$runs; \
	tb/top/run_cases.sh $$out/lane_tb $$runs $(VERIF_CASES); status=$$?; \
	exits=$$(for phase in 0 1 2 3 4 5 6; do \
		grep -h '^exit time -*[0-9]' $$runs/divider_phase_$$phase.log 2>/dev/null | sed 's/ over.*//' || echo missing; \
	done); \
	spread=$$(echo "$$exits" | $(call verif_exit_spread,7)); \
	if [ "$$spread" != missing ] && [ "$$spread" -le 10 ]; \
	then echo "tb-top: $$(echo "$$exits" | head -n 1) in all 7 divider phases, within $$spread ps"; \
	else echo "tb-top: exit time differs between divider phases or is missing:"; echo "$$exits" | sort -u; status=1; fi; \
	TB_ARGS=+on_time tb/top/run_cases.sh $$out/lane_tb $$runs/on_time $(VERIF_LATE_CASE) > $$runs/on_time.out; \
	on_time=$$?; sed 's/^/on time: /' $$runs/on_time.out; \
	late=$$(grep -h '^exit time -*[0-9]' $$runs/$(notdir $(VERIF_LATE_CASE)).log | sed 's/ over.*//'); \
	early=$$(grep -h '^exit time -*[0-9]' $$runs/on_time/$(notdir $(VERIF_LATE_CASE)).log | sed 's/ over.*//'); \
	spread=$$(printf '%s\n%s\n' "$$late" "$$early" | $(call verif_exit_spread,2)); \
	waived=$$(awk -F '\t' '$$1 == "tb-top" && $$2 == "late_vs_on_time" { print (NF >= 4) ? $$3 : "malformed" }' \
		tests/known_misses.txt); \
	if [ $$on_time -ne 0 ] || ! grep -qE '^[1-9][0-9]* passed, 0 failed$$' $$runs/$(notdir $(VERIF_LATE_CASE)).log; then \
		echo "tb-top: late_vs_on_time not compared, $(notdir $(VERIF_LATE_CASE)) fails late or on time"; status=1; \
	elif [ "$$spread" = missing ]; then \
		echo "tb-top: exit time with 23 links late ($${late:-missing}) or on time ($${early:-missing}) missing"; status=1; \
	elif [ "$$spread" -le 10 ]; then echo "tb-top: $$late with 23 links late and $$early on time"; \
		if [ -n "$$waived" ]; then echo "tb-top: late_vs_on_time passes but is listed in tests/known_misses.txt"; status=1; fi; \
	elif [ "$$waived" = exit ]; then \
		echo "tb-top: MISS late_vs_on_time, exit time with 23 links late ($$late) differs from on time ($$early)," \
			"only its waived check (exit) fails (known, see tests/known_misses.txt)"; \
	else echo "tb-top: exit time with 23 links late ($$late) differs from on time ($$early)"; status=1; fi; \
	exit $$status

# about 30 s
tb-worker:
	@$(MODEL_MAKE) $(MODEL_BUILD)/bin/worker_vectors
	@vectors=$(VERIF_BUILD)/vectors; rm -rf $$vectors && mkdir -p $$vectors && \
	$(MODEL_BUILD)/bin/worker_vectors $$vectors && \
	$(call verif_verilate,fitter,fitter_tb,$(VERIF_FITTER_INPUTS),-GF=$(VERIF_FIT_WINDOW)); fitter=$$out/fitter_tb; \
	$(call verif_verilate,updater,updater_tb,$(VERIF_UPDATER_INPUTS)); updater=$$out/updater_tb; \
	planted=$(VERIF_BUILD)/worker-planted; rm -rf $$planted && mkdir -p $$planted && \
	awk '/^result/ && !done { $$7 = ($$7 == "000001") ? "000002" : "000001"; done = 1 } { print }' \
		$$vectors/merged.vec > $$planted/wrong_chi2.vec && \
	awk '/^trunc/ && $$6 > 0 && !done { $$6 = $$6 - 1; done = 1 } { print }' $$vectors/cutoff.vec > $$planted/wrong_count.vec && \
	awk '/^update/ && ++seen == 7 { last = substr($$4, length($$4)); \
		$$4 = substr($$4, 1, length($$4) - 1) (last == "0" ? "1" : "0") } { print }' \
		$$vectors/updater.vec > $$planted/wrong_state.vec && \
	tb/worker/run_vectors.sh $$fitter $$planted/logs $$planted/wrong_chi2.vec $$planted/wrong_count.vec > $$planted/run.log; \
	tb/worker/run_vectors.sh $$updater $$planted/logs $$planted/wrong_state.vec >> $$planted/run.log; \
	if [ $$(grep -c '^FAIL wrong_' $$planted/run.log) -eq 3 ] && \
		grep -q 'chi2' $$planted/logs/wrong_chi2.log && grep -q 'truncation' $$planted/logs/wrong_count.log && \
		grep -q '^update 6' $$planted/logs/wrong_state.log; \
	then echo "tb-worker: planted wrong chi-square, truncation count and updater state caught"; \
	else echo "tb-worker: a planted fault was not caught, see $$planted"; exit 1; fi; \
	status=0; \
	tb/worker/run_vectors.sh $$fitter $(VERIF_BUILD)/worker-runs $(patsubst %,$$vectors/%.vec,$(VERIF_SCENARIOS)) || status=1; \
	cp $$vectors/merged.vec $$vectors/merged_late_stubs.vec && \
	TB_ARGS=+store_lead=5 tb/worker/run_vectors.sh $$fitter $(VERIF_BUILD)/worker-runs $$vectors/merged_late_stubs.vec \
		|| status=1; \
	tb/worker/run_vectors.sh $$updater $(VERIF_BUILD)/worker-runs $$vectors/updater.vec || status=1; \
	exit $$status

# four-state run of the first compared events of one case, about 30 s
tb-icarus:
	@mkdir -p $(VERIF_BUILD)/icarus
	iverilog -g2012 -Itb/top -s lane_tb -o $(VERIF_BUILD)/icarus/lane_tb.vvp $(VERIF_TOP_TB) $(VERIF_DESIGN)
	TB_ARGS="+events=4" TB_TIMEOUT=3600 tb/top/run_cases.sh "vvp -n $(VERIF_BUILD)/icarus/lane_tb.vvp" \
		$(VERIF_BUILD)/icarus $(VERIF_ICARUS_CASE)
