# Hand-off views and reports

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := parser_lane record_queue record_parser
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
REVISION_B_DIR ?= $(BUILD)/revision_b
REPORTS_DIR ?= reports
SIGNOFF_RUNS ?= build/signoff
REVISION_B_SIGNOFF_RUNS ?= $(SIGNOFF_RUNS)/revision_b

.PHONY: handoff handoff-base handoff-revision-b reports reports-base reports-revision-b \
  $(foreach level,$(HANDOFF_LEVELS),handoff-base-$(level) handoff-revision-b-$(level) \
    report-base-$(level) report-revision-b-$(level))

handoff: handoff-base handoff-revision-b
handoff-base: $(addprefix handoff-base-,$(HANDOFF_LEVELS))
handoff-revision-b: $(addprefix handoff-revision-b-,$(HANDOFF_LEVELS))

reports: reports-base reports-revision-b
reports-base: $(addprefix report-base-,$(HANDOFF_LEVELS))
reports-revision-b: $(addprefix report-revision-b-,$(HANDOFF_LEVELS))

# Build folder and sign-off run of each level. Revision B changes only the
# lanes, so its queue is the base queue with the base queue's run.
HANDOFF_SOURCE_base_parser_lane := $(BUILD)/parser_lane
HANDOFF_SOURCE_base_record_queue := $(BUILD)/record_queue
HANDOFF_SOURCE_base_record_parser := $(BUILD)/record_parser
HANDOFF_SOURCE_revision_b_parser_lane := $(REVISION_B_DIR)/parser_lane
HANDOFF_SOURCE_revision_b_record_queue := $(BUILD)/record_queue
HANDOFF_SOURCE_revision_b_record_parser := $(REVISION_B_DIR)/record_parser

HANDOFF_RUN_base_parser_lane = $(SIGNOFF_RUNS)/parser_lane
HANDOFF_RUN_base_record_queue = $(SIGNOFF_RUNS)/record_queue
HANDOFF_RUN_base_record_parser = $(SIGNOFF_RUNS)/record_parser
HANDOFF_RUN_revision_b_parser_lane = $(REVISION_B_SIGNOFF_RUNS)/parser_lane
HANDOFF_RUN_revision_b_record_queue = $(SIGNOFF_RUNS)/record_queue
HANDOFF_RUN_revision_b_record_parser = $(REVISION_B_SIGNOFF_RUNS)/record_parser

# The final stage writes the netlist and the SPEF beside its database
$(foreach level,$(HANDOFF_LEVELS),$(eval $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef: $(BUILD)/$(level)/6_final.odb ;))

# Revision B's databases come from its ECO flow, which these rules do not run,
# so a missing one stops the hand-off with its name. An explicit rule that
# builds the file takes precedence over these.
define handoff_missing
$(REVISION_B_DIR)/%/$(1):
	@echo "handoff: $$@ is missing. Revision B's layout comes from its ECO flow, which has not written this file."
	@exit 1
endef

$(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.spef,$(eval $(call handoff_missing,$(file))))

$(REVISION_B_DIR)/record_queue/%:
	@echo "handoff: $@ is missing. Revision B's top reads the base queue's views from $(REVISION_B_DIR)/record_queue, where its ECO flow puts them."
	@exit 1

# Run abstract.tcl on one level in the session of one corner: $(call handoff_abstract_run,LEVEL,FOLDER,CORNER,SUFFIX)
define handoff_abstract_run
@echo "handoff: views of $(2) at $(3)"
cd $(CURDIR) && env LEVEL=$(1) BUILD_DIR=$(2) THREADS=$(THREADS) CORNER=$(3) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/pnr/abstract.tcl \
  > $(2)/abstract_$(4).log 2>&1 || { tail -20 $(2)/abstract_$(4).log; exit 1; }
@grep -h "^wrote\|pieces$$" $(2)/abstract_$(4).log
endef

# Abstract and timing models of the levels that pnr.mk does not abstract: the
# top of both revisions and revision B's lane. The top's session reads the
# partitions' models of its corner from the folders beside its own. The corners
# run one after another, since each session rewrites the level's model SDC.
define handoff_abstract
$(2)/$(1)/$(1).lef $(2)/$(1)/$(1)_ss.lib &: $(2)/$(1)/6_final.odb $(2)/$(1)/6_final.spef $(3) \
  $(if $(filter record_parser,$(1)),$(2)/parser_lane/parser_lane_ss.lib $(2)/record_queue/record_queue_ss.lib)
	$$(call handoff_abstract_run,$(1),$(2)/$(1),SS,ss)

$(2)/$(1)/$(1)_tt.lib: $(2)/$(1)/6_final.odb $(2)/$(1)/6_final.spef $(3) \
  $(if $(filter record_parser,$(1)),$(2)/parser_lane/parser_lane_tt.lib $(2)/record_queue/record_queue_tt.lib) \
  | $(2)/$(1)/$(1)_ss.lib
	$$(call handoff_abstract_run,$(1),$(2)/$(1),TT,tt)

$(2)/$(1)/$(1)_ff.lib: $(2)/$(1)/6_final.odb $(2)/$(1)/6_final.spef $(3) \
  $(if $(filter record_parser,$(1)),$(2)/parser_lane/parser_lane_ff.lib $(2)/record_queue/record_queue_ff.lib) \
  | $(2)/$(1)/$(1)_tt.lib
	$$(call handoff_abstract_run,$(1),$(2)/$(1),FF,ff)
endef

HANDOFF_ABSTRACT_INPUTS = flow/pnr/abstract.tcl flow/pnr/common.tcl flow/constraints/$(1)_func.sdc

$(eval $(call handoff_abstract,record_parser,$(BUILD),$(call HANDOFF_ABSTRACT_INPUTS,record_parser)))
$(eval $(call handoff_abstract,parser_lane,$(REVISION_B_DIR),$(call HANDOFF_ABSTRACT_INPUTS,parser_lane)))
$(eval $(call handoff_abstract,record_parser,$(REVISION_B_DIR),$(call HANDOFF_ABSTRACT_INPUTS,record_parser)))

# Copy one view into the hand-off folder
define handoff_copy
@mkdir -p $(@D)
cp $< $@.part
mv $@.part $@
endef

# Views of one level of one revision: $(call handoff_level,REVISION,TARGET,LEVEL,SOURCE)
# ASAP7 has one set of extraction rules, so the three SPEF files are one
# extraction under the names of the corners.
define handoff_level
HANDOFF_VIEWS_$(1)_$(3) := $(addprefix $(HANDOFF_DIR)/$(1)/$(3)/$(3),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-$(2)-$(3): $$(HANDOFF_VIEWS_$(1)_$(3))
	@echo "handoff: $(1) $(3) complete in $(HANDOFF_DIR)/$(1)/$(3)"

$(HANDOFF_DIR)/$(1)/$(3)/$(3).gds: $(4)/6_final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(3)/$(3).lef: $(4)/$(3).lef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(3)/$(3).v: $(4)/6_final.v
	$$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(3)/$(3)_$(corner).lib: $(4)/$(3)_$(corner).lib
	$$(handoff_copy)
)

$(HANDOFF_DIR)/$(1)/$(3)/$(3)_ss.spef: $(4)/6_final.spef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(3)/$(3)_tt.spef $(HANDOFF_DIR)/$(1)/$(3)/$(3)_ff.spef: $(HANDOFF_DIR)/$(1)/$(3)/$(3)_ss.spef
	ln -f $$< $$@

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(3)/$(3)_$(mode).sdc: flow/constraints/$(3)_$(mode).sdc
	$$(handoff_copy)
)

report-$(2)-$(3):
	python3 flow/tools/handoff_reports.py --revision $(1) --level $(3) --run $$(HANDOFF_RUN_$(1)_$(3)) \
	  --out $(REPORTS_DIR)/$(1)/$(3).rst
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,base,base,$(level),$(HANDOFF_SOURCE_base_$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,revision_b,revision-b,$(level),$(HANDOFF_SOURCE_revision_b_$(level)))))
