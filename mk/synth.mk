# Synthesis and constraint checks

SYNTH_LEVELS := parser_lane record_queue record_parser
YOSYS ?= yosys
STA ?= sta
STAMP := flow/tools/stamp.sh
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sources and planned size of each level
SYNTH_RTL_parser_lane = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
SYNTH_RTL_record_queue = $(sort $(wildcard rtl/common/*.sv rtl/queue/*.sv))
SYNTH_RTL_record_parser = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv rtl/queue/*.sv))
SYNTH_BLACKBOXES_record_parser := parser_lane record_queue
SYNTH_PLAN_parser_lane := 22000
SYNTH_PLAN_record_queue := 20000
SYNTH_PLAN_record_parser := 12000
SYNTH_PLAN_ALL := 120000

# ABC's delay target
SYNTH_ABC_DELAY_PS := 1066

SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script
SYNTH_LIBS := $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(ASAP7_NLDM)/asap7sc7p5t_$(group)_LVT_SS_* $(ASAP7_NLDM)/asap7sc7p5t_$(group)_SLVT_SS_*)) \
  $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_SS_*) $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram7_64x256.lib
TIMING_SCRIPTS := flow/synth/synth_timing.tcl flow/tools/check_constraints.tcl /opt/signoff/sdc.tcl
TIMING_LIBS := $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL,$(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*))) \
  $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram7_64x256.lib

.PHONY: FORCE synth synth-summary $(foreach level,$(SYNTH_LEVELS),synth-$(level) sdc-$(level))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
	@$(MAKE) --no-print-directory synth-summary

# Cells of all levels against the plan, each lane counted four times
synth-summary:
	@total=0; \
	for level in $(SYNTH_LEVELS); do \
	  cells=$$(awk '/^Cells, macros included/ {print $$NF}' $(BUILD)/$$level/1_synth_stat.txt); \
	  copies=1; if [ $$level = parser_lane ]; then copies=4; fi; \
	  total=$$((total + copies * cells)); \
	  printf '%-16s %8d x %d\n' $$level $$cells $$copies; \
	done; \
	printf '%-16s %8d   plan %d\n' "all levels" $$total $(SYNTH_PLAN_ALL)

# Synthesis of one level
define synth_level
synth-$(1): $(BUILD)/$(1)/1_synth.v

$(BUILD)/$(1)/1_synth.stamp: FORCE
	@$(STAMP) $$@ -v "$(SYNTH_BLACKBOXES_$(1))" -v "$(SYNTH_PLAN_$(1)) $(SYNTH_ABC_DELAY_PS)" \
	  $(SYNTH_SCRIPTS) $(SYNTH_LIBS) $(SYNTH_RTL_$(1))

$(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth_stat.txt &: $(BUILD)/$(1)/1_synth.stamp
	@echo "synth: $(1)"
	@rm -rf $(BUILD)/$(1)/lib
	@# yosys-abc hangs with a long TMPDIR when TERM is unset, as it is in CI,
	@# so each run gets a short folder of its own under /tmp
	scratch=$$$$(mktemp -d /tmp/ys.XXXXXX) && \
	env LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	  PLAN_CELLS=$(SYNTH_PLAN_$(1)) ABC_DELAY_PS=$(SYNTH_ABC_DELAY_PS) RTL_FILES="$(SYNTH_RTL_$(1))" \
	  TMPDIR=$$$$scratch TERM=xterm \
	  $(YOSYS) -c flow/synth/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1 || { rm -rf $$$$scratch; tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }; \
	  rm -rf $$$$scratch
	@rm -rf $(BUILD)/$(1)/lib
	@sed "/^Run time/q" $(BUILD)/$(1)/1_synth_stat.txt
endef

# Constraint check and worst paths of one level and mode on its netlist
define synth_timing
$(BUILD)/$(1)/1_synth_timing_$(2).stamp: $(BUILD)/$(1)/1_synth.v $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/1_synth.v $(3) $(TIMING_SCRIPTS) $(TIMING_LIBS) flow/constraints/$(1)_$(2).sdc

$(BUILD)/$(1)/1_synth_timing_$(2).txt $(4) &: $(BUILD)/$(1)/1_synth_timing_$(2).stamp
	@echo "sdc: $(1) $(2)"
	env LEVEL=$(1) MODE=$(2) BUILD_DIR=$(BUILD)/$(1) \
	  $(STA) -no_init -exit -threads $(THREADS) flow/synth/synth_timing.tcl \
	  > $(BUILD)/$(1)/1_synth_timing_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth_timing_$(2).log; exit 1; }
	@grep -h "^check:\|^$(1) $(2):" $(BUILD)/$(1)/1_synth_timing_$(2).log

sdc-$(1): $(BUILD)/$(1)/1_synth_timing_$(2).txt
endef

SYNTH_MODELS := $(foreach level,parser_lane record_queue,$(BUILD)/$(level)/1_synth_model_ss.lib $(BUILD)/$(level)/1_synth_tied_outputs.txt)

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
$(eval $(call synth_timing,parser_lane,func,,$(BUILD)/parser_lane/1_synth_model_ss.lib $(BUILD)/parser_lane/1_synth_tied_outputs.txt))
$(eval $(call synth_timing,parser_lane,shift))
$(eval $(call synth_timing,record_queue,func,,$(BUILD)/record_queue/1_synth_model_ss.lib $(BUILD)/record_queue/1_synth_tied_outputs.txt))
$(eval $(call synth_timing,record_queue,shift))
$(eval $(call synth_timing,record_parser,func,$(SYNTH_MODELS)))
$(eval $(call synth_timing,record_parser,shift,$(SYNTH_MODELS)))
