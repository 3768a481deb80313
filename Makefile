# Garua-ULP record parser

BUILD ?= build
THREADS ?= 4
LEVELS := parser_lane record_queue record_parser
PARTITIONS := parser_lane record_queue

export BUILD THREADS
export TMPDIR ?= /tmp

# Remove what a failed recipe wrote, so that a stage that stopped half way
# runs again instead of passing as current
.DELETE_ON_ERROR:

.PHONY: all help ci check-lock bench early targets clean signoff
.DEFAULT_GOAL := help

help:
	@echo "make ci             what CI runs: lock, design, bench, lane placement, early sign-off, targets"
	@echo "make bench          sign-off bench at every level"
	@echo "make synth-LEVEL    synthesis of one level"
	@echo "make place-LEVEL    floorplan, grid and placement of one level"
	@echo "make signoff        every level to GDS, its sign-off run and the own checks (hours)"
	@echo "make model          Murphi models (outside CI)"
	@echo "make handoff        hand-off views of both revisions in $(BUILD)/handoff"
	@echo "make reports        hand-off reports in reports/ from the sign-off runs"

include $(wildcard mk/*.mk)

# Everything that CI runs
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) checks/ci.sh

# Floorplan and scan targets of a placed level
targets-%:
	env LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=floorplan openroad -no_init -no_splash -exit checks/floorplan_targets.tcl
	env LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=placed openroad -no_init -no_splash -exit checks/floorplan_targets.tcl

# Sign-off of the RTL at one level
bench-%:
	@mkdir -p $(BUILD)/signoff-out
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff-out/$*.bench

bench: $(addprefix bench-,$(LEVELS))

clean:
	rm -rf $(BUILD)/*

# Every level from the sources to GDS, its sign-off run and the project's own checks
signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) checks/signoff.sh
