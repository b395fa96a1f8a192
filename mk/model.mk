MODEL_BUILD := $(BUILD)/model
MODEL_JOBS = $(if $(findstring -j,$(MAKEFLAGS)),,-j$$(nproc))
MODEL_LOCK = mkdir -p $(MODEL_BUILD) && flock $(MODEL_BUILD)/.lock
MODEL_MAKE = $(MODEL_LOCK) $(MAKE) --no-print-directory -s -f model/Makefile BUILD_DIR=$(MODEL_BUILD) $(MODEL_JOBS)
MODEL_TESTS := formats crc frames merge sched lane
MODEL_TEST_SOURCES := $(sort $(MODEL_TESTS) $(patsubst model/tests/test_%.cpp,%,$(wildcard model/tests/test_*.cpp)))

.PHONY: model-build model-tests cases-check cases truncation

# sub-makes of parallel targets take turns on the build folder
model-build:
	@$(MODEL_MAKE) all

# about 15 s from a clean build
model-tests: model-build
	@status=0; \
	for name in $(MODEL_TEST_SOURCES); do \
		binary=$(MODEL_BUILD)/bin/test_$$name; \
		if [ ! -x $$binary ]; then echo "model-tests: missing $$binary"; status=1; continue; fi; \
		$$binary > $(MODEL_BUILD)/test_$$name.log 2>&1 || { cat $(MODEL_BUILD)/test_$$name.log; echo "model-tests: test_$$name failed"; status=1; continue; }; \
		tail -n 1 $(MODEL_BUILD)/test_$$name.log; \
	done; \
	exit $$status

# about 2 s after the build
cases-check: model-build
	@rtl=$$(sed -n 's/^ *parameter FIT_WINDOW *= *\([0-9]*\).*/\1/p' rtl/top/lane_core.v); \
	model=$$(sed -n 's/^constexpr int kFitWindow = \([0-9]*\);/\1/p' model/src/sched.h); \
	if [ -z "$$rtl" ] || [ "$$rtl" != "$$model" ]; then echo "cases-check: fit window of lane_core ($$rtl) and model ($$model) differ"; exit 1; fi
	@rm -rf $(MODEL_BUILD)/cases
	@$(MODEL_BUILD)/bin/mkcases --out $(MODEL_BUILD)/cases
	@test -d tests/cases || { echo "cases-check: tests/cases missing"; exit 1; }
	@diff -r -x host_protocol -x pnr_summary tests/cases $(MODEL_BUILD)/cases > $(MODEL_BUILD)/cases.diff || { head -n 40 $(MODEL_BUILD)/cases.diff; echo "cases-check: tests/cases differs from the model, run make cases"; exit 1; }
	@echo "cases-check: $$(ls $(MODEL_BUILD)/cases | wc -l) cases match the model"

cases:
	@$(MODEL_MAKE) $(MODEL_BUILD)/bin/mkcases
	@rm -rf $(MODEL_BUILD)/cases-new
	@$(MODEL_BUILD)/bin/mkcases --out $(MODEL_BUILD)/cases-new
	@for name in $$(ls $(MODEL_BUILD)/cases-new); do rm -rf tests/cases/$$name; done
	@cp -r $(MODEL_BUILD)/cases-new/. tests/cases/
	@echo "cases: tests/cases rewritten"

truncation:
	@$(MODEL_MAKE) $(MODEL_BUILD)/bin/truncation
	@mkdir -p $(MODEL_BUILD)/runs
	@$(MODEL_BUILD)/bin/truncation --events 100000 --seed 1 | tee $(MODEL_BUILD)/runs/truncation.txt; \
	exit $${PIPESTATUS[0]}

TEST_TARGETS += model-tests cases-check
RELEASE_TARGETS += truncation
