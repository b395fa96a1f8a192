# line coverage of the rtl over every top-level case
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_THRESHOLD := 90
COVERAGE_INPUTS = tb/top/coverage_main.cpp $(VERIF_TOP_INPUTS)
COVERAGE_FLAGS := --cc --exe --build --timing --coverage-line -Itb/top -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
COVERAGE_JOBS := 0

.PHONY: tb-coverage
RELEASE_TARGETS += tb-coverage

# about 1 min to build, 100 s for the cases and a few seconds for the report
tb-coverage:
	@test -n "$(VERIF_CASES)" || { echo "tb-coverage: no case in tests/cases"; exit 1; }
	@hash=$$( (echo "$(COVERAGE_FLAGS)"; cat $(COVERAGE_INPUTS)) | sha256sum | cut -c1-16); \
	out=$(COVERAGE_BUILD)/$$hash; \
	if [ ! -x $$out/lane_tb ]; then \
		echo "tb-coverage: building lane_tb with line coverage in $$out"; \
		rm -rf $(COVERAGE_BUILD) && mkdir -p $$out && \
		verilator $(COVERAGE_FLAGS) -j $(COVERAGE_JOBS) --top-module lane_tb -Mdir $$out -o lane_tb \
			$(filter %.cpp %.v,$(COVERAGE_INPUTS)) > $$out/build.log 2>&1 || \
		{ grep -E '%Error' $$out/build.log | head -n 20; echo "tb-coverage: build failed, see $$out/build.log"; \
		  rm -f $$out/lane_tb; exit 1; }; \
	fi; \
	runs=$(COVERAGE_BUILD)/runs; rm -rf $$runs && mkdir -p $$runs/data; status=0; \
	for case in $(VERIF_CASES); do \
		name=$$(basename $$case); \
		TB_ARGS="+verilator+coverage+file+$$runs/data/$$name.dat" \
			tb/top/run_cases.sh $$out/lane_tb $$runs/logs $$case > $$runs/$$name.out; \
		head -n 1 $$runs/$$name.out; \
		if ! grep -qE "^(PASS|MISS) $$name:" $$runs/$$name.out; then status=1; \
		elif [ ! -s $$runs/data/$$name.dat ]; then echo "tb-coverage: $$name wrote no coverage data"; status=1; fi; \
	done; \
	verilator_coverage --write $$runs/merged.dat $$runs/data/*.dat && \
	verilator_coverage --write-info $$runs/merged.info $$runs/merged.dat && \
	verilator_coverage --annotate $$runs/annotated --annotate-min 1 $$runs/merged.dat > /dev/null || \
		{ echo "tb-coverage: verilator_coverage failed"; exit 1; }; \
	planted=$(COVERAGE_BUILD)/planted; rm -rf $$planted && mkdir -p $$planted; \
	sed '0,/^DA:[0-9]*,[0-9]*$$/s//DA:line,1/' $$runs/merged.info > $$planted/garbled.info; \
	awk '/^SF:/ { skip = ($$0 == "SF:rtl/link/crc8.v") } !skip' $$runs/merged.info > $$planted/no_crc8.info; \
	python3 tb/top/line_coverage.py --info $$runs/merged.info --threshold 100.1 > $$planted/high.txt; high=$$?; \
	python3 tb/top/line_coverage.py --info $$planted/garbled.info --threshold 0 > $$planted/garbled.txt; garbled=$$?; \
	python3 tb/top/line_coverage.py --info $$planted/no_crc8.info --threshold 0 > $$planted/no_crc8.txt; no_crc8=$$?; \
	python3 tb/top/line_coverage.py --info $$planted/missing.info --threshold 0 > $$planted/missing.txt; missing=$$?; \
	if [ $$high = 1 ] && grep -q 'below 100.1%' $$planted/high.txt && \
		[ $$garbled = 2 ] && grep -q 'cannot parse' $$planted/garbled.txt && \
		[ $$no_crc8 = 2 ] && grep -q 'crc8.v has procedural code' $$planted/no_crc8.txt && \
		[ $$missing = 2 ] && grep -q 'missing' $$planted/missing.txt; \
	then echo "tb-coverage: a threshold above the figure, a garbled line, a file without data and a missing file caught"; \
	else echo "tb-coverage: a planted fault in the report was not caught, see $$planted"; exit 1; fi; \
	python3 tb/top/line_coverage.py --info $$runs/merged.info --threshold $(COVERAGE_THRESHOLD) | tee $$runs/report.txt; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1; \
	if grep -q '^FAIL' $$runs/*.out; then echo "tb-coverage: failing cases are counted above, so the figure does not stand"; fi; \
	exit $$status
