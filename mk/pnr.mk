# Floorplan, power grid and placement

PNR_LEVELS := parser_lane record_queue record_parser
PNR_PARTITIONS := parser_lane record_queue
PNR_COMMON := flow/pnr/common.tcl flow/tools/check_constraints.tcl
PNR_STAMP := flow/tools/stamp.sh
OPENROAD ?= openroad
RUN ?= placement
PICTURE_SIZE ?= 600

.PHONY: FORCE pnr-all $(foreach level,$(PNR_LEVELS),floorplan-$(level) pdn-$(level) place-$(level) picture-$(level)) \
  $(foreach level,$(PNR_PARTITIONS),abstract-$(level))

pnr-all: $(addprefix place-,$(PNR_LEVELS))

# Run one stage script of one level: $(call pnr_stage,LEVEL,SCRIPT,ENVIRONMENT,LOG_SUFFIX)
define pnr_stage
@echo "pnr: $(1) $(2) $(3)"
@mkdir -p $(BUILD)/$(1)
cd $(CURDIR) && env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(3) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/pnr/$(2).tcl \
  > $(BUILD)/$(1)/$(2)$(4).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)$(4).log; exit 1; }
@grep -h "^die \|^synthesized\|^worst slack\|^tns\|^scan swap\|VT cells\|^Total  \|constant outputs\|^partitions and strips" $(BUILD)/$(1)/$(2)$(4).log || true
endef

# Stages of one level, where the top also reads the partitions' views
define pnr_level
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(2) FORCE
	@$(PNR_STAMP) $$@ $(BUILD)/$(1)/1_synth.v $(2) $(PNR_COMMON) flow/pnr/scan.tcl flow/pnr/floorplan.tcl flow/pnr/$(1).tcl
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	$$(call pnr_stage,$(1),floorplan)

$(BUILD)/$(1)/3_pdn.stamp: $(BUILD)/$(1)/2_floorplan.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/pdn.tcl $(3)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp $(BUILD)/$(1)/2_floorplan.odb
	$$(call pnr_stage,$(1),pdn)

$(BUILD)/$(1)/4_place.stamp: $(BUILD)/$(1)/3_pdn.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/scan.tcl flow/pnr/place.tcl flow/pnr/$(1)_pins.tcl \
	  flow/constraints/$(1)_func.sdc /opt/signoff/sdc.tcl
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp $(BUILD)/$(1)/3_pdn.odb
	$$(call pnr_stage,$(1),place)

picture-$(1): $(BUILD)/$(1)/4_place.odb
	$$(call pnr_stage,$(1),picture)
	@mkdir -p runs/$(RUN)
	python3 flow/pnr/picture.py $(BUILD)/$(1)/4_place_boxes.txt runs/$(RUN)/$(1).png $(PICTURE_SIZE)
endef

# Partition views at SS and FF, one session a corner
define pnr_views
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ff.lib

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/4_place.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/abstract.tcl
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib &: $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/4_place.odb
	$$(call pnr_stage,$(1),abstract,CORNER=SS,_ss)
$(BUILD)/$(1)/$(1)_ff.lib: $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/4_place.odb
	$$(call pnr_stage,$(1),abstract,CORNER=FF,_ff)
endef

PNR_VIEWS := $(foreach level,$(PNR_PARTITIONS),$(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_ss.lib $(BUILD)/$(level)/$(level)_ff.lib)

$(eval $(call pnr_level,parser_lane))
$(eval $(call pnr_level,record_queue))
$(eval $(call pnr_level,record_parser,$(PNR_VIEWS),flow/pnr/top_grid.tcl))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_views,$(level))))
