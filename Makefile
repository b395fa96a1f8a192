# Top-level flow. Each area adds its own targets in mk/*.mk.
SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR ?= /tmp
BUILD := build

# test: what CI runs; release: the full-size runs, outside CI
TEST_TARGETS :=
RELEASE_TARGETS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: test release
test:
	@BACKGROUND_STAGES="synth pack model-faults | merger-equiv rank-equiv-cells event-equiv worker-equiv rank-equiv" scripts/run_stages.sh $(TEST_TARGETS)

release: $(RELEASE_TARGETS)
