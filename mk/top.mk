TOP_BUILD ?= $(BUILD)/top

# every rtl file except testbenches and simulation-only files, with the core
# replaceable for flow trials
TOP_CORE ?= rtl/top/lane_core.v
TOP_RTL = $(sort $(filter-out rtl/top/lane_core.v,$(shell find rtl -name '*.v' ! -name '*_tb.v' ! -name '*_sim.v')) \
    $(TOP_CORE))
TOP_MODELS = $(sort $(wildcard sim/ecp5/*.v))
TOP_OWN_MODELS = $(addprefix sim/ecp5/,ehxplll.v eclksyncb.v eclkbridgecs.v clkdivf.v ib.v ob.v bb.v dcca.v oddrx1f.v iddrx1f.v)
TOP_SEED = $(shell cat syn/seed)
TOP_OTHER_SEEDS := 2 3 4
TOP_DATABASE := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# $(call top_cached,stage,inputs,outputs,command) runs the command unless the
# content of the inputs and the tool versions match the last successful run
define top_cached
@mkdir -p $(TOP_BUILD)
@hash=$$({ cat $(2); yosys -V; nextpnr-ecp5 --version 2>&1; } | sha256sum | cut -c1-16); \
if [ "$$(cat $(TOP_BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ] && ls $(3) >/dev/null 2>&1; then \
    echo "$(1): inputs unchanged, kept $(3)"; \
else \
    rm -f $(TOP_BUILD)/$(1).hash; \
    $(4) && echo $$hash > $(TOP_BUILD)/$(1).hash; \
fi
endef

.PHONY: top-lint top-models top-pinplan synth pack pnr pnr-seeds

# lint, about 10 s
top-lint:
	@for module in reset_sync sync_bit; do \
	    verilator --lint-only -Wall rtl/common/$$module.v --top-module $$module || exit 1; \
	done
	@for module in clocks resets bunch_monitor host_pins spy_pins; do \
	    verilator --lint-only -Wall --timing --timescale 1ps/1ps rtl/top/$$module.v rtl/common/*.v $(TOP_OWN_MODELS) \
	        --top-module $$module || exit 1; \
	done
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(TOP_RTL) $(TOP_MODELS) --top-module lane_top
	@for model in $(TOP_OWN_MODELS); do \
	    verilator --lint-only -Wall --timing --timescale 1ps/1ps $$model || exit 1; \
	done
	@echo "top-lint: passed"

# primitive models in Icarus and Verilator, about 40 s
top-models:
	sh tb/ecp5/run.sh $(TOP_BUILD)/sim

# pin plan against the device database, and once on each broken copy, about 5 s
TOP_BAD_LPF := \
    duplicate:pins:s/SITE\ \"K2\"/SITE\ \"H3\"/ \
    unlocated:ports:/LOCATE\ COMP\ \"led\\[3\\]\"/d \
    voltage:banks:s/\"mdc\"\ IO_TYPE=LVCMOS25/\"mdc\"\ IO_TYPE=LVCMOS33/ \
    b_pin:pairs:s/SITE\ \"T24\"/SITE\ \"U24\"/ \
    output_on_c:pairs:s/SITE\ \"V24\"/SITE\ \"W25\"/ \
    top_side:pairs:s/SITE\ \"K2\"/SITE\ \"B8\"/ \
    no_clock:clocks:/FREQUENCY\ NET\ \"fit_clk\"/d \
    strobe_group:plan:s/SITE\ \"F4\"/SITE\ \"C4\"/ \
    rxc_pin:plan:s/SITE\ \"A12\"/SITE\ \"A9\"/ \
    wrong_bank:plan:s/SITE\ \"H3\"/SITE\ \"C25\"/

top-pinplan:
	python3 scripts/pinplan.py --lpf constr/lane.lpf --top rtl/top/lane_top.v --database $(TOP_DATABASE) \
	    --document doc/pins.rst
	@mkdir -p $(TOP_BUILD)/pinplan
	@for case in $(TOP_BAD_LPF); do \
	    name=$${case%%:*}; rest=$${case#*:}; rule=$${rest%%:*}; edit=$${rest#*:}; \
	    sed "$$edit" constr/lane.lpf > $(TOP_BUILD)/pinplan/$$name.lpf; \
	    if cmp -s constr/lane.lpf $(TOP_BUILD)/pinplan/$$name.lpf; then echo "top-pinplan: $$name edit changed nothing"; exit 1; fi; \
	    if python3 scripts/pinplan.py --lpf $(TOP_BUILD)/pinplan/$$name.lpf --database $(TOP_DATABASE) \
	        2> $(TOP_BUILD)/pinplan/$$name.err > /dev/null; then \
	        echo "top-pinplan: broken copy $$name passed"; exit 1; fi; \
	    grep -q "^pinplan: $$rule:" $(TOP_BUILD)/pinplan/$$name.err || \
	        { echo "top-pinplan: broken copy $$name failed for another reason"; cat $(TOP_BUILD)/pinplan/$$name.err; exit 1; }; \
	done
	@echo "top-pinplan: every broken copy was caught"

# whole-design synthesis, the large units side by side, about 2 min
synth:
	@mkdir -p $(TOP_BUILD)
	@printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/sources.txt
	$(call top_cached,synth,$(TOP_BUILD)/sources.txt $(TOP_RTL) $(wildcard rtl/worker/tables/*.hex) syn/synth_units.py,$(TOP_BUILD)/lane.json,\
	    python3 syn/synth_units.py --sources $(TOP_BUILD)/sources.txt --build $(TOP_BUILD)/synth \
	    --json $(TOP_BUILD)/lane.json --jobs 12)
	@cp $(TOP_BUILD)/synth/utilization.txt $(TOP_BUILD)/utilization.txt
	@grep -h -c "^Warning" $(TOP_BUILD)/synth/*.log | awk '{n += $$1} END {print "synth: warnings in the logs: " n}'
	@sed -n '/Number of cells/,/^$$/p' $(TOP_BUILD)/utilization.txt | tail -n 30

# packing for the device, about 30 s
pack: synth
	$(call top_cached,pack,$(TOP_BUILD)/lane.json constr/lane.lpf,$(TOP_BUILD)/pack.log,\
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(TOP_BUILD)/lane.json \
	    --lpf constr/lane.lpf --pack-only --log $(TOP_BUILD)/pack.log --quiet)
	@if grep -n "does not exist in design" $(TOP_BUILD)/pack.log; then echo "pack: a clock constraint names a missing net"; exit 1; fi
	@awk '/^Info:[ \t]+[A-Za-z0-9_]+:[ \t]+[0-9]+\/[ \t]*[0-9]+/ { split($$3, count, "/"); used = count[1]; \
	    available = (count[2] == "" ? $$4 : count[2]); seen++; \
	    if (used + 0 > available + 0) { print "pack: " $$2 " " used " of " available " does not fit the device"; over++ } } \
	    END { if (seen < 10) { print "pack: utilization table missing from pack.log"; exit 2 } exit over > 0 }' \
	    $(TOP_BUILD)/pack.log; status=$$?; \
	if [ $$status = 1 ] && grep -qE '^pack[[:space:]]+utilization' tests/known_misses.txt; then \
	    echo "pack: MISS, the design does not fit the device (known, see tests/known_misses.txt)"; \
	elif [ $$status != 0 ]; then exit 1; \
	elif grep -qE '^pack[[:space:]]+utilization' tests/known_misses.txt; then \
	    echo "pack: the design fits, take 'pack utilization' off tests/known_misses.txt"; exit 1; \
	else echo "pack: passed"; fi

# place and route on the committed seed
pnr: synth
	$(call top_cached,pnr,$(TOP_BUILD)/lane.json constr/lane.lpf syn/seed syn/pnr.sh syn/pnr_summary.py syn/placement_png.py syn/dump_placement.py,\
	    $(TOP_BUILD)/seed$(TOP_SEED)/lane.bit,sh syn/pnr.sh $(TOP_SEED) $(TOP_BUILD)/seed$(TOP_SEED) $(TOP_BUILD)/lane.json)
	cp $(TOP_BUILD)/seed$(TOP_SEED)/lane.bit $(TOP_BUILD)/lane.bit
	@cat $(TOP_BUILD)/seed$(TOP_SEED)/summary.txt

# the committed seed and three others side by side, at least one of the
# others must pass as well
pnr-seeds: pnr
	@for seed in $(TOP_OTHER_SEEDS); do \
	    ( sh syn/pnr.sh $$seed $(TOP_BUILD)/seed$$seed $(TOP_BUILD)/lane.json > $(TOP_BUILD)/seed$$seed.out 2>&1; \
	      echo $$? > $(TOP_BUILD)/seed$$seed.status ) & \
	done; wait
	@labels="--label seed$(TOP_SEED)"; reports="$(TOP_BUILD)/seed$(TOP_SEED)/report.json"; passed=0; \
	for seed in $(TOP_OTHER_SEEDS); do \
	    if [ "$$(cat $(TOP_BUILD)/seed$$seed.status)" = 0 ]; then \
	        passed=$$((passed + 1)); labels="$$labels --label seed$$seed"; reports="$$reports $(TOP_BUILD)/seed$$seed/report.json"; \
	    else \
	        echo "seed $$seed failed: $$(grep -m1 ERROR $(TOP_BUILD)/seed$$seed/nextpnr.log)"; \
	    fi; \
	done; \
	python3 syn/pnr_summary.py --lpf constr/lane.lpf $$labels $$reports | tee $(TOP_BUILD)/seeds.txt; \
	echo "pnr-seeds: seed $(TOP_SEED) and $$passed of $(words $(TOP_OTHER_SEEDS)) other seeds passed"; \
	test $$passed -ge 1

TEST_TARGETS += top-lint top-models top-pinplan synth pack pnr-summary-check
RELEASE_TARGETS += pnr pnr-seeds

# about 1 s: the report summary on four small reports, one passing and three
# that must fail (a fixed-phase crossing, a slow clock, a missing section)
.PHONY: pnr-summary-check
pnr-summary-check:
	@rm -rf $(TOP_BUILD)/summary-cases && python3 syn/pnr_summary_cases.py $(TOP_BUILD)/summary-cases
	@diff -r -x README tests/cases/pnr_summary $(TOP_BUILD)/summary-cases || \
	    { echo "pnr-summary-check: tests/cases/pnr_summary differs from syn/pnr_summary_cases.py"; exit 1; }
	@python3 syn/pnr_summary.py --lpf constr/lane.lpf tests/cases/pnr_summary/pass.json > $(TOP_BUILD)/summary-pass.txt || \
	    { echo "pnr-summary-check: the passing report failed"; exit 1; }
	@for name in phase_window slow_clock no_utilization; do \
	    python3 syn/pnr_summary.py --lpf constr/lane.lpf tests/cases/pnr_summary/$$name.json > /dev/null 2> $(TOP_BUILD)/summary-$$name.txt; \
	    status=$$?; \
	    if [ $$status != 1 ]; then echo "pnr-summary-check: $$name gave status $$status, not 1"; exit 1; fi; \
	done
	@grep -q "sys_clk > sys_clk_90 *2.00 *1.50" $(TOP_BUILD)/summary-pass.txt || \
	    { echo "pnr-summary-check: the fixed-phase bound is not applied"; exit 1; }
	@echo "pnr-summary-check: one report passed, a fixed-phase crossing, a slow clock and a missing section failed"
