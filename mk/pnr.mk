# Floorplan, power grid and placement

PNR_LEVELS := parser_lane record_queue record_parser
PNR_PARTITIONS := parser_lane record_queue
PNR_COMMON := flow/pnr/common.tcl flow/tools/check_constraints.tcl
PNR_STAMP := flow/tools/stamp.sh
OPENROAD ?= openroad
RUN ?= placement
PICTURE_SIZE ?= 600

.PHONY: FORCE pnr-all $(foreach level,$(PNR_LEVELS),floorplan-$(level) pdn-$(level) place-$(level) picture-$(level) picture-routed-$(level) \
  cts-$(level) grt-$(level) route-$(level) eco-$(level) eco-load-$(level) final-$(level) gds-$(level)) $(foreach level,$(PNR_PARTITIONS),abstract-$(level))

pnr-all: $(addprefix gds-,$(PNR_LEVELS))

# Run one stage script of one level: $(call pnr_stage,LEVEL,SCRIPT,ENVIRONMENT,LOG_SUFFIX)
define pnr_stage
@echo "pnr: $(1) $(2) $(3)"
@mkdir -p $(BUILD)/$(1)
cd $(CURDIR) && env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(3) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/pnr/$(2).tcl \
  > $(BUILD)/$(1)/$(2)$(4).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)$(4).log; exit 1; }
@grep -h "^die \|^synthesized\|^worst slack\|^tns\|^scan swap\|VT cells\|^Total  \|constant outputs\|^partitions and strips" $(BUILD)/$(1)/$(2)$(4).log || true
endef

# Run one stage in a folder of its own, FOLDER, which holds hard links to the
# level's files: $(call pnr_stage_in,LEVEL,SCRIPT,ENVIRONMENT,LOG_SUFFIX,FOLDER).
# The partition views that a stage reads lie beside its folder, so the top's
# early stages, run in $(BUILD)/early/record_parser, read the partitions' early
# views. The stage's files are linked back into $(BUILD)/LEVEL, where every
# later stage and check reads them. With no FOLDER this is pnr_stage.
define pnr_stage_in
$(if $(strip $(5)),@mkdir -p $(strip $(5)) && find $(BUILD)/$(1) -maxdepth 1 -type f -exec ln -f -t $(strip $(5)) {} +,@true)
$(call pnr_stage,$(1),$(2),$(if $(strip $(5)),BUILD_DIR=$(strip $(5))) $(3),$(4))
$(if $(strip $(5)),@find $(strip $(5)) -maxdepth 1 -type f -exec ln -f -t $(BUILD)/$(1) {} +,@true)
endef

# Stages of one level, where the top also reads the partitions' views:
# $(call pnr_level,LEVEL,VIEWS,GRID,GDS,LEFS,FLAT_ECO,EARLY_FOLDER,FINAL_VIEWS).
# VIEWS are those that floorplan to detailed route read, run in EARLY_FOLDER
# where one is given; FINAL_VIEWS are those that the ECO stage and all after
# it read.
define pnr_level
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(2) FORCE
	@$(PNR_STAMP) $$@ $(BUILD)/$(1)/1_synth.v $(2) $(PNR_COMMON) flow/pnr/scan.tcl flow/pnr/floorplan.tcl flow/pnr/$(1).tcl
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	$$(call pnr_stage_in,$(1),floorplan,,,$(7))

$(BUILD)/$(1)/3_pdn.stamp: $(BUILD)/$(1)/2_floorplan.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/pdn.tcl $(3)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp $(BUILD)/$(1)/2_floorplan.odb
	$$(call pnr_stage_in,$(1),pdn,,,$(7))

$(BUILD)/$(1)/4_place.stamp: $(BUILD)/$(1)/3_pdn.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/scan.tcl flow/pnr/place.tcl flow/pnr/pin_plan.tcl flow/pnr/$(1)_pins.tcl \
	  flow/constraints/$(1)_func.sdc /opt/signoff/sdc.tcl
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp $(BUILD)/$(1)/3_pdn.odb
	$$(call pnr_stage_in,$(1),place,,,$(7))

cts-$(1): $(BUILD)/$(1)/5_cts.odb
grt-$(1): $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
eco-load-$(1): $(BUILD)/$(1)/5_4_load.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
gds-$(1): $(BUILD)/$(1)/6_final.gds

$(BUILD)/$(1)/5_cts.stamp: $(BUILD)/$(1)/4_place.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/cts.tcl $(wildcard flow/pnr/cts_$(1).tcl)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp $(BUILD)/$(1)/4_place.odb
	$$(call pnr_stage_in,$(1),cts,,,$(7))

$(BUILD)/$(1)/5_1_grt.stamp: $(BUILD)/$(1)/5_cts.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/grt.tcl
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.stamp $(BUILD)/$(1)/5_cts.odb
	$$(call pnr_stage_in,$(1),grt,,,$(7))

$(BUILD)/$(1)/5_2_route.stamp: $(BUILD)/$(1)/5_1_grt.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/route.tcl
$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.stamp $(BUILD)/$(1)/5_1_grt.odb
	$$(call pnr_stage_in,$(1),route,,,$(7))

$(BUILD)/$(1)/5_3_eco.stamp: $(BUILD)/$(1)/5_2_route.stamp $(8) FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/eco.tcl flow/pnr/swaps.tcl flow/pnr/clock_refit.tcl flow/pnr/extract.tcl $(8)
# The stage runs in passes, each a session of its own that reads the last
# pass's database and writes it again. 5_3_eco.pass names the pass that is
# running and is removed when the last one ends, so a database left by a
# stopped run is not taken for the stage's result: make runs the stage
# again, and goes on from the stopped pass where the stage's inputs are
# older than the database, or from the first pass where they changed. The
# database is precious, so that a pass that fails, or a make that is
# stopped, leaves the last finished pass's database in place instead of
# deleting it.
.PRECIOUS: $(BUILD)/$(1)/5_3_eco.odb
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.stamp $(BUILD)/$(1)/5_2_route.odb \
  $(if $(wildcard $(BUILD)/$(1)/5_3_eco.pass),FORCE)
	@rm -f $(BUILD)/$(1)/5_3_eco.next
	$(if $(8),flow/tools/same_abstracts.sh $(PNR_EARLY_LEFS))
	@if [ -f $(BUILD)/$(1)/5_3_eco.pass ] && [ "$$$$(cat $(BUILD)/$(1)/5_3_eco.pass)" -gt 1 ] \
	  && [ $(BUILD)/$(1)/5_3_eco.odb -nt $(BUILD)/$(1)/5_3_eco.stamp ] \
	  && [ $(BUILD)/$(1)/5_3_eco.odb -nt $(BUILD)/$(1)/5_2_route.odb ]; then \
	  cp $(BUILD)/$(1)/5_3_eco.pass $(BUILD)/$(1)/5_3_eco.next; \
	  echo "pnr: $(1) eco goes on from pass $$$$(cat $(BUILD)/$(1)/5_3_eco.pass), where its last run stopped"; \
	fi
	@[ -f $(BUILD)/$(1)/5_3_eco.next ] || echo 1 > $(BUILD)/$(1)/5_3_eco.next
	@mkdir -p $(BUILD)/$(1)
	@while [ -f $(BUILD)/$(1)/5_3_eco.next ]; do \
	  pass=$$$$(cat $(BUILD)/$(1)/5_3_eco.next); rm $(BUILD)/$(1)/5_3_eco.next; \
	  echo $$$$pass > $(BUILD)/$(1)/5_3_eco.pass; \
	  log=$(BUILD)/$(1)/eco_pass$$$$pass.log; [ $$$$pass -gt 1 ] || log=$(BUILD)/$(1)/eco.log; \
	  echo "pnr: $(1) eco pass $$$$pass"; \
	  env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$$(THREADS) ECO_PASS=$$$$pass \
	    $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/pnr/eco.tcl \
	    > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep -hE "^(routed|after swaps|repaired|eco):|nothing to repair" $$$$log || true; \
	done
	@rm -f $(BUILD)/$(1)/5_3_eco.pass

$(BUILD)/$(1)/5_4_load.stamp: $(BUILD)/$(1)/5_3_eco.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/eco_load.tcl flow/pnr/swaps.tcl flow/pnr/extract.tcl $(6)
$(BUILD)/$(1)/5_4_load.odb: $(BUILD)/$(1)/5_4_load.stamp $(BUILD)/$(1)/5_3_eco.odb
	$$(call pnr_stage,$(1),eco_load)
	@grep -h "^eco:\|no net over" $(BUILD)/$(1)/eco_load.log || true
	$(if $(6),$$(call pnr_stage,$(1),eco_flat))
	$(if $(6),@grep -h "^flat_eco:" $(BUILD)/$(1)/eco_flat.log)

$(BUILD)/$(1)/6_final.stamp: $(BUILD)/$(1)/5_4_load.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/final.tcl
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp $(BUILD)/$(1)/5_4_load.odb
	$$(call pnr_stage,$(1),final)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/pnr/stream.py $(4)
	@echo "gds: $(1)"
	klayout -zz -r flow/pnr/stream.py -rd def_file=$(BUILD)/$(1)/6_final.def -rd top=$(1) \
	  -rd lefs="$(PNR_LEFS) $(5)" -rd gds_files="$(PNR_GDS) $(4)" -rd allow_empty="fakeram.*" \
	  -rd out_file=$(BUILD)/$(1)/6_final_part.gds > $(BUILD)/$(1)/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/stream.log; exit 1; }
	mv $(BUILD)/$(1)/6_final_part.gds $$@

picture-$(1): $(BUILD)/$(1)/4_place.odb
	$$(call pnr_stage,$(1),picture)
	@mkdir -p runs/$(RUN)
	python3 flow/pnr/picture.py $(BUILD)/$(1)/4_place_boxes.txt runs/$(RUN)/$(1).png $(PICTURE_SIZE)

picture-routed-$(1): $(BUILD)/$(1)/6_final.odb
	$$(call pnr_stage,$(1),picture,PICTURE_STAGE=6_final,_routed)
	@mkdir -p runs/$(RUN)
	python3 flow/pnr/picture.py $(BUILD)/$(1)/6_final_boxes.txt runs/$(RUN)/$(1)_routed.png $(PICTURE_SIZE)
endef

# Partition views of the routed block at SS, TT and FF, one session a corner,
# one after another, since each session rewrites the level's model SDC
define pnr_views
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/6_final.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/abstract.tcl
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib &: $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/6_final.odb
	$$(call pnr_stage,$(1),abstract,CORNER=SS,_ss)
$(BUILD)/$(1)/$(1)_tt.lib: $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/6_final.odb | $(BUILD)/$(1)/$(1)_ss.lib
	$$(call pnr_stage,$(1),abstract,CORNER=TT,_tt)
$(BUILD)/$(1)/$(1)_ff.lib: $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/6_final.odb | $(BUILD)/$(1)/$(1)_tt.lib
	$$(call pnr_stage,$(1),abstract,CORNER=FF,_ff)
endef

PNR_VIEWS := $(foreach level,$(PNR_PARTITIONS),$(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_ss.lib \
  $(BUILD)/$(level)/$(level)_tt.lib $(BUILD)/$(level)/$(level)_ff.lib)

# Early views of a partition, written in the same way from its routed database
# before its ECO, in $(BUILD)/early/LEVEL. The top's floorplan to detailed
# route read them, so that the top need not wait for the partitions' ECO and
# load stages; its ECO stage re-fits its clock to the final views and repairs
# on them, and every later stage and sign-off reads only the final views. The
# ECO stage first requires each early abstract to equal the final one, since
# the top was placed and routed against the early one.
define pnr_early_views
.PHONY: early-$(1)
early-$(1): $(BUILD)/early/$(1)/$(1).lef $(BUILD)/early/$(1)/$(1)_ss.lib $(BUILD)/early/$(1)/$(1)_tt.lib $(BUILD)/early/$(1)/$(1)_ff.lib

$(BUILD)/early/$(1)/views.stamp: $(BUILD)/$(1)/5_2_route.stamp FORCE
	@$(PNR_STAMP) $$@ $$< $(PNR_COMMON) flow/pnr/abstract.tcl flow/pnr/extract.tcl
$(BUILD)/early/$(1)/$(1).lef $(BUILD)/early/$(1)/$(1)_ss.lib $(BUILD)/early/$(1)/$(1)_tt.lib $(BUILD)/early/$(1)/$(1)_ff.lib &: \
  $(BUILD)/early/$(1)/views.stamp $(BUILD)/$(1)/5_2_route.odb
	@mkdir -p $(BUILD)/early/$(1)
	ln -f $(BUILD)/$(1)/5_2_route.odb $(BUILD)/early/$(1)/5_2_route.odb
	$$(call pnr_stage,$(1),extract,BUILD_DIR=$(BUILD)/early/$(1) STAGE=5_2_route,_early)
	$$(call pnr_stage,$(1),abstract,BUILD_DIR=$(BUILD)/early/$(1) ABSTRACT_SOURCE=5_2_route CORNER=SS,_early_ss)
	$$(call pnr_stage,$(1),abstract,BUILD_DIR=$(BUILD)/early/$(1) ABSTRACT_SOURCE=5_2_route CORNER=TT,_early_tt)
	$$(call pnr_stage,$(1),abstract,BUILD_DIR=$(BUILD)/early/$(1) ABSTRACT_SOURCE=5_2_route CORNER=FF,_early_ff)
endef
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_early_views,$(level))))

PNR_EARLY_VIEWS := $(foreach level,$(PNR_PARTITIONS),$(BUILD)/early/$(level)/$(level).lef $(BUILD)/early/$(level)/$(level)_ss.lib \
  $(BUILD)/early/$(level)/$(level)_tt.lib $(BUILD)/early/$(level)/$(level)_ff.lib)
PNR_EARLY_LEFS := $(foreach level,$(PNR_PARTITIONS),$(BUILD)/early/$(level)/$(level).lef $(BUILD)/$(level)/$(level).lef)

# Kit views for the GDS, and the partitions' own at the top
PNR_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
PNR_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_PARTITION_GDS := $(foreach level,$(PNR_PARTITIONS),$(BUILD)/$(level)/6_final.gds)
PNR_PARTITION_LEFS := $(foreach level,$(PNR_PARTITIONS),$(BUILD)/$(level)/$(level).lef)

$(eval $(call pnr_level,parser_lane))
$(eval $(call pnr_level,record_queue))
# The top's load stage ends with its flat-timing ECO, which reads the routed partitions
PNR_FLAT_ECO := flow/pnr/eco_flat.tcl flow/pnr/flat_paths.tcl flow/pnr/flat_netlist.tcl checks/flat_design.tcl \
  $(foreach level,$(PNR_PARTITIONS),$(BUILD)/$(level)/6_final.stamp)
$(eval $(call pnr_level,record_parser,$(PNR_EARLY_VIEWS),flow/pnr/top_grid.tcl,$(PNR_PARTITION_GDS),$(PNR_PARTITION_LEFS),$(PNR_FLAT_ECO),\
  $(BUILD)/early/record_parser,$(PNR_VIEWS)))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_views,$(level))))

# Bump feed points for the top's drop analysis, written into the sign-off configuration
bumps: $(BUILD)/record_parser/3_pdn.odb
	env SOURCE_ODB=$< OUTPUT=signoff/record_parser_power.toml \
	  $(OPENROAD) -no_init -no_splash -exit flow/tools/bump_sources.tcl
