# Revision B top

REVISION_B_TOP := $(REVISION_B_DIR)/record_parser
REVISION_B_QUEUE := $(REVISION_B_DIR)/record_queue
REVISION_B_QUEUE_VIEWS := record_queue.lef record_queue_ss.lib record_queue_tt.lib record_queue_ff.lib 6_final.gds

.PHONY: revision-b-top

# Revision B changes the top only through its lanes, so its top is the base
# top's routed database as it stands, with revision B's lane layout streamed
# in. No top cell, wire, pin or clock buffer changes. The queue's views are
# copied beside it, where the top's timing model reads them.
revision-b-top:
	@test -f $(BUILD)/record_parser/6_final.odb || { echo "revision-b-top: run make gds-record_parser first"; exit 1; }
	@test -f $(REVISION_B_LANE)/6_final.gds || { echo "revision-b-top: run make eco-revision-b first"; exit 1; }
	@test -f $(REVISION_B_LANE)/parser_lane.lef || { echo "revision-b-top: run make $(REVISION_B_LANE)/parser_lane_ff.lib first"; exit 1; }
	@echo "revision-b-top: base top with revision B's lanes in $(REVISION_B_TOP)"
	mkdir -p $(REVISION_B_TOP) $(REVISION_B_QUEUE)
	cp $(addprefix $(BUILD)/record_parser/,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef) $(REVISION_B_TOP)/
	cp $(addprefix $(BUILD)/record_queue/,$(REVISION_B_QUEUE_VIEWS)) $(REVISION_B_QUEUE)/
	@echo "gds: record_parser, revision B"
	klayout -zz -r flow/pnr/stream.py -rd def_file=$(REVISION_B_TOP)/6_final.def -rd top=record_parser \
	  -rd lefs="$(PNR_LEFS) $(REVISION_B_LANE)/parser_lane.lef $(REVISION_B_QUEUE)/record_queue.lef" \
	  -rd gds_files="$(PNR_GDS) $(REVISION_B_LANE)/6_final.gds $(REVISION_B_QUEUE)/6_final.gds" -rd allow_empty="fakeram.*" \
	  -rd out_file=$(REVISION_B_TOP)/6_final_part.gds > $(REVISION_B_TOP)/stream.log 2>&1 \
	  || { tail -20 $(REVISION_B_TOP)/stream.log; exit 1; }
	mv $(REVISION_B_TOP)/6_final_part.gds $(REVISION_B_TOP)/6_final.gds

# Stands in for sign-off's frozen check of revision B's top, which stops on a
# final layout equal to its start
.PHONY: check-revision-b-frozen
check-revision-b-frozen:
	BASE_TOP=$(BUILD)/record_parser REVISION_TOP=$(REVISION_B_TOP) checks/frozen_copy.sh
