# Revision B ECO on the routed lane

REVISION_B_LANE := $(REVISION_B_DIR)/parser_lane

.PHONY: eco-revision-b picture-revision-b

# The stage reads the base's routed lane and revision B's synthesized lane,
# and makes neither, so that it never starts a rebuild of the frozen database
eco-revision-b:
	@test -f $(BUILD)/parser_lane/6_final.odb || { echo "eco-revision-b: run make gds-parser_lane first"; exit 1; }
	@test -f $(REVISION_B_LANE)/1_synth.v || { echo "eco-revision-b: run make synth-revision-b first"; exit 1; }
	@echo "eco: parser_lane, revision B"
	@mkdir -p $(REVISION_B_LANE)
	cd $(CURDIR) && env LEVEL=parser_lane BUILD_DIR=$(REVISION_B_LANE) BASE_DIR=$(BUILD)/parser_lane \
	  REVISION_NETLIST=$(REVISION_B_LANE)/1_synth.v THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) eco/revision_b_eco.tcl \
	  > $(REVISION_B_LANE)/eco.log 2>&1 || { tail -20 $(REVISION_B_LANE)/eco.log; exit 1; }
	@grep -h "^cones: \|^eco: \|^scan: " $(REVISION_B_LANE)/eco.log
	@echo "gds: parser_lane, revision B"
	klayout -zz -r flow/pnr/stream.py -rd def_file=$(REVISION_B_LANE)/6_final.def -rd top=parser_lane \
	  -rd lefs="$(PNR_LEFS)" -rd gds_files="$(PNR_GDS)" -rd allow_empty="fakeram.*" \
	  -rd out_file=$(REVISION_B_LANE)/6_final_part.gds > $(REVISION_B_LANE)/stream.log 2>&1 \
	  || { tail -20 $(REVISION_B_LANE)/stream.log; exit 1; }
	mv $(REVISION_B_LANE)/6_final_part.gds $(REVISION_B_LANE)/6_final.gds
	@cat $(REVISION_B_LANE)/revision_b_eco.rpt

# Picture of the changed region for the run record
picture-revision-b:
	@mkdir -p runs/revision_b_eco
	klayout -zz -r eco/revision_b_picture.py -rd def_file=$(REVISION_B_LANE)/6_final.def \
	  -rd base_def=$(BUILD)/parser_lane/6_final.def -rd png=runs/revision_b_eco/parser_lane_changed.png
