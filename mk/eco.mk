# Revision B, the overlap ECO

REVISION_B_PATCH := eco/revision_b.patch
REVISION_B_DIR ?= $(BUILD)/revision_b
REVISION_B_RTL = $(sort $(wildcard $(REVISION_B_DIR)/rtl/common/*.sv $(REVISION_B_DIR)/rtl/lane/*.sv \
  $(REVISION_B_DIR)/rtl/queue/*.sv $(REVISION_B_DIR)/rtl/top/*.sv))
REVISION_B_LANE_RTL = $(sort $(wildcard $(REVISION_B_DIR)/rtl/common/*.sv $(REVISION_B_DIR)/rtl/lane/*.sv))
VERILATOR ?= verilator

.PHONY: revision-b revision-b-elaborate synth-revision-b revision-b-cases revision-b-bench revision-b-bench-all

# Copy the frozen RTL and apply the patch. Any fuzz or rejected hunk stops
# the build, because the patch must match the frozen files exactly. The
# design files of revision B's sign-off name the copy, so they are written
# here from their templates in signoff/revision_b.
revision-b:
	@echo "revision-b: $(REVISION_B_DIR)/rtl"
	rm -rf $(REVISION_B_DIR)/rtl
	mkdir -p $(REVISION_B_DIR)
	cp -r rtl $(REVISION_B_DIR)/rtl
	cd $(REVISION_B_DIR) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(REVISION_B_PATCH)
	for level in parser_lane record_parser; do \
	  sed 's#\$$build/revision_b#$(REVISION_B_DIR)#g' signoff/revision_b/$$level.json > $(REVISION_B_DIR)/$$level.json; \
	done

# Elaborate the patched top with the kit's cells as black boxes
revision-b-elaborate: revision-b
	@echo "revision-b: elaborate record_parser"
	$(YOSYS) -q -p "read_liberty -lib $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(ASAP7_NLDM)/fakeram_256x128.lib; read_liberty -lib $(ASAP7_NLDM)/fakeram7_64x256.lib; \
	  read_slang --top record_parser --ignore-assertions -j $(THREADS) $(REVISION_B_RTL); \
	  hierarchy -check -top record_parser"

# Synthesize the patched lane with the flow's own script, and compare it
# with the base lane's synthesis
synth-revision-b: revision-b
	@echo "synth: parser_lane, revision B"
	@mkdir -p $(REVISION_B_DIR)/parser_lane
	scratch=$$(mktemp -d /tmp/ys.XXXXXX) && \
	env LEVEL=parser_lane OUT_DIR=$(REVISION_B_DIR)/parser_lane THREADS=$(THREADS) BLACKBOXES="" \
	  PLAN_CELLS=$(SYNTH_PLAN_parser_lane) ABC_DELAY_PS=$(SYNTH_ABC_DELAY_PS) RTL_FILES="$(REVISION_B_LANE_RTL)" \
	  TMPDIR=$$scratch TERM=xterm \
	  $(YOSYS) -c flow/synth/synth.tcl > $(REVISION_B_DIR)/parser_lane/1_synth.log 2>&1 || { rm -rf $$scratch; tail -20 $(REVISION_B_DIR)/parser_lane/1_synth.log; exit 1; }; \
	  rm -rf $$scratch
	@rm -rf $(REVISION_B_DIR)/parser_lane/lib
	@for item in "Cells, macros included" "Cells without buffers and ties" "Flip-flops" "Clock gates"; do \
	  base=$$(awk -v key="$$item" 'index($$0, key) == 1 {print $$NF; exit}' $(BUILD)/parser_lane/1_synth_stat.txt); \
	  eco=$$(awk -v key="$$item" 'index($$0, key) == 1 {print $$NF; exit}' $(REVISION_B_DIR)/parser_lane/1_synth_stat.txt); \
	  printf 'synth: %-32s base %7s  revision B %7s  added %6d\n' "$$item" $$base $$eco $$((eco - base)); \
	done

# Prove the directed cases against the reference model in both revisions
revision-b-cases:
	@for file in tests/cases/*.case; do \
	  grep -qx "$$(basename $$file)" tests/cases/index || { echo "revision-b-cases: $$file is not in the index"; exit 1; }; \
	done
	@mkdir -p $(REVISION_B_DIR)/cases
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module case_check \
	  --Mdir $(REVISION_B_DIR)/cases/obj model/record_parser_model.sv tb/record_parser_stimulus.sv eco/case_check.sv \
	  > $(REVISION_B_DIR)/cases/build.log 2>&1 || { tail -20 $(REVISION_B_DIR)/cases/build.log; exit 1; }
	$(REVISION_B_DIR)/cases/obj/Vcase_check +cases=tests/cases

# Testbench on the RTL of either revision, with the models of the kit's cells
REVISION_B_BENCH_DIR = $(REVISION_B_DIR)/bench
REVISION_B_BENCH_SOURCES := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/clock_gate_cell.sv \
  model/record_parser_model.sv tb/record_parser_stimulus.sv tb/record_parser_tb.sv
REVISION_B_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  --top-module record_parser_tb -Itb
REVISION_B_TESTS := workload descriptor_rate sequence split_headers dense_records short_segments backpressure \
  commands core_reset apb_reset registers command_order result_reset resync_fault long_tls start_latency

# Build the bench on one copy of the RTL: $(call revision_bench_build,NAME,RTL_FOLDER)
define revision_bench_build
@echo "revision-b-bench: building the bench on $(2)"
@mkdir -p $(REVISION_B_BENCH_DIR)/$(1)
$(VERILATOR) $(REVISION_B_BENCH_FLAGS) -j $(THREADS) --Mdir $(REVISION_B_BENCH_DIR)/$(1)/obj \
  $(2)/common/*.sv $(2)/lane/*.sv $(2)/queue/*.sv $(2)/top/*.sv $(REVISION_B_BENCH_SOURCES) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(REVISION_B_BENCH_DIR)/$(1)/build.log 2>&1 \
  || { tail -20 $(REVISION_B_BENCH_DIR)/$(1)/build.log; exit 1; }
endef

# Run the directed cases on one build with one revision's expectations, and
# require the given verdict: $(call revision_bench_case,NAME,REVISION,PASS|FAIL)
define revision_bench_case
@log=$(REVISION_B_BENCH_DIR)/$(1)/cases.revision_$(2).log; \
  timeout 300 $(REVISION_B_BENCH_DIR)/$(1)/obj/Vrecord_parser_tb +test=cases +cases=tests/cases +revision=$(2) \
    > $$log 2>&1; \
  grep -E "^PROGRESS case|^ERROR|^case " $$log | sed 's/^/revision-b-bench: $(1) RTL, revision $(2): /' | head -40; \
  verdict=FAIL; \
  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; fi; \
  echo "revision-b-bench: $(1) RTL judged as revision $(2): $$verdict, expected $(3) ($$log)"; \
  [ "$$verdict" = "$(3)" ]
endef

# Each revision's RTL must pass its own cases and fail the other revision's
revision-b-bench: revision-b
	$(call revision_bench_build,base,rtl)
	$(call revision_bench_build,revision_b,$(REVISION_B_DIR)/rtl)
	$(call revision_bench_case,base,A,PASS)
	$(call revision_bench_case,revision_b,B,PASS)
	$(call revision_bench_case,base,B,FAIL)
	$(call revision_bench_case,revision_b,A,FAIL)
	@echo "revision-b-bench: each revision passes its own cases and fails the other's"

# Every test of the bench on revision B's RTL, with revision B's reference model
revision-b-bench-all: revision-b-bench
	@for test in $(REVISION_B_TESTS); do \
	  log=$(REVISION_B_BENCH_DIR)/revision_b/$$test.log; \
	  timeout 300 $(REVISION_B_BENCH_DIR)/revision_b/obj/Vrecord_parser_tb +test=$$test +seed=1 +revision=B > $$log 2>&1; \
	  grep "^SUMMARY" $$log | sed 's/^/revision-b-bench-all: /'; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    grep "^ERROR" $$log | head -5; echo "revision-b-bench-all: $$test FAIL ($$log)"; exit 1; \
	  fi; \
	done
	@echo "revision-b-bench-all: every test passes on revision B"
