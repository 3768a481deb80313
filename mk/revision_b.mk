# Revision B ECO on the routed lane

REVISION_B_LANE := $(REVISION_B_DIR)/parser_lane
REVISION_B_TAPS := $(REVISION_B_DIR)/taps
REVISION_B_PATCH_FILE := $(REVISION_B_LANE)/eco_patch.txt
REVISION_B_LOGIC := eco/revision_b_logic.sv eco/revision_b_start_offset.sv eco/revision_b_segment_end.sv \
  eco/revision_b_stall.sv

# The specification's limit on cells added or moved. The splice and the
# stage refuse a patch above it unless REVISION_B_OVER_LIMIT=1 is given,
# which lets a patch that misses it be applied and judged by sign-off.
REVISION_B_CELL_LIMIT := 300
REVISION_B_OVER_LIMIT ?= 0

# Hold the patch to the limit: $(call revision_b_limit,TARGET)
define revision_b_limit
@added=$$(grep -c "^cell" $(REVISION_B_PATCH_FILE)); \
  over=$$((added - $(REVISION_B_CELL_LIMIT))); \
  if [ $$over -le 0 ]; then \
    echo "$(1): $$added cells to add, within the limit of $(REVISION_B_CELL_LIMIT) added or moved"; \
  elif [ "$(REVISION_B_OVER_LIMIT)" = 1 ]; then \
    echo "$(1): above the limit, $$added cells to add against $(REVISION_B_CELL_LIMIT) added or moved, $$over over, applied because REVISION_B_OVER_LIMIT=1"; \
  else \
    echo "$(1): $$added cells to add, $$over above the limit of $(REVISION_B_CELL_LIMIT) added or moved, refused (REVISION_B_OVER_LIMIT=1 applies it)"; \
    exit 1; \
  fi
endef

.PHONY: synth-revision-b-taps revision-b-splice eco-revision-b eco-revision-b-repair picture-revision-b

# Synthesize the base lane with the tap ports that name the base logic the
# patch reads, with the flow's script
synth-revision-b-taps:
	@echo "synth: parser_lane with taps for revision B"
	rm -rf $(REVISION_B_TAPS)/rtl
	mkdir -p $(REVISION_B_TAPS)
	cp -r rtl $(REVISION_B_TAPS)/rtl
	cd $(REVISION_B_TAPS) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/revision_b_taps.patch
	scratch=$$(mktemp -d /tmp/ys.XXXXXX) && \
	env LEVEL=parser_lane OUT_DIR=$(REVISION_B_TAPS) THREADS=$(THREADS) BLACKBOXES="" \
	  PLAN_CELLS=$(SYNTH_PLAN_parser_lane) ABC_DELAY_PS=$(SYNTH_ABC_DELAY_PS) \
	  RTL_FILES="$$(ls $(REVISION_B_TAPS)/rtl/common/*.sv $(REVISION_B_TAPS)/rtl/lane/*.sv | sort)" \
	  TMPDIR=$$scratch TERM=xterm \
	  $(YOSYS) -c flow/synth/synth.tcl > $(REVISION_B_TAPS)/1_synth.log 2>&1 || { rm -rf $$scratch; tail -20 $(REVISION_B_TAPS)/1_synth.log; exit 1; }; \
	  rm -rf $$scratch

# Splice the patch logic into the routed lane's netlist, prove the result
# against revision B's synthesis and refuse a patch above the limit
revision-b-splice:
	@test -f $(BUILD)/parser_lane/6_final.v || { echo "revision-b-splice: run make gds-parser_lane first"; exit 1; }
	@test -f $(REVISION_B_LANE)/1_synth.v || { echo "revision-b-splice: run make synth-revision-b first"; exit 1; }
	@test -f $(REVISION_B_TAPS)/1_synth.v || { echo "revision-b-splice: run make synth-revision-b-taps first"; exit 1; }
	@echo "splice: parser_lane, revision B"
	python3 eco/revision_b_splice.py --base $(BUILD)/parser_lane/6_final.v --taps $(REVISION_B_TAPS)/1_synth.v \
	  --revision $(REVISION_B_LANE)/1_synth.v --logic $(REVISION_B_LOGIC) --liberty $(ASAP7_NLDM) \
	  --synth-libs $(REVISION_B_TAPS)/lib --work $(REVISION_B_LANE)/splice --patch $(REVISION_B_PATCH_FILE) \
	  > $(REVISION_B_LANE)/splice.log 2>&1 || { grep -v "not proven:" $(REVISION_B_LANE)/splice.log | tail -20; exit 1; }
	@grep -h "^splice: \(taps, \|advance\|last\|end slot\|splices\|patch logic\|reuse\|proof\|patch:\)" $(REVISION_B_LANE)/splice.log
	$(call revision_b_limit,revision-b-splice)

# The stage reads the base's routed lane and the splice's patch, and makes
# neither, so that it never starts a rebuild of the frozen database
eco-revision-b:
	@test -f $(BUILD)/parser_lane/6_final.odb || { echo "eco-revision-b: run make gds-parser_lane first"; exit 1; }
	@test -f $(REVISION_B_PATCH_FILE) || { echo "eco-revision-b: run make revision-b-splice first"; exit 1; }
	$(call revision_b_limit,eco-revision-b)
	@echo "eco: parser_lane, revision B"
	@mkdir -p $(REVISION_B_LANE)
	cd $(CURDIR) && env LEVEL=parser_lane BUILD_DIR=$(REVISION_B_LANE) BASE_DIR=$(BUILD)/parser_lane \
	  REVISION_NETLIST=$(REVISION_B_LANE)/1_synth.v PATCH_FILE=$(REVISION_B_PATCH_FILE) \
	  CELL_LIMIT=$(REVISION_B_CELL_LIMIT) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) eco/revision_b_eco.tcl \
	  > $(REVISION_B_LANE)/eco.log 2>&1 || { tail -20 $(REVISION_B_LANE)/eco.log; exit 1; }
	@grep -h "^splice: \|^eco: \|^scan: \|^placed\|^design repaired\|^setup repaired\|^sizes returned\|^swapped\|^timing repaired\|^legalized" $(REVISION_B_LANE)/eco.log
	rm -f $(REVISION_B_LANE)/6_route_only.odb $(REVISION_B_LANE)/6_route_only.spef
	$(MAKE) --no-print-directory eco-revision-b-repair

# Repair setup, hold, slew and capacitance on the routed lane's extracted
# wires, route the changes and write the final views. It starts from the
# stage's routed lane each time, which it keeps as 6_route_only.
eco-revision-b-repair:
	@test -f $(REVISION_B_LANE)/6_final.odb || { echo "eco-revision-b-repair: run make eco-revision-b first"; exit 1; }
	@echo "repair: parser_lane, revision B"
	cd $(CURDIR) && env LEVEL=parser_lane BUILD_DIR=$(REVISION_B_LANE) BASE_DIR=$(BUILD)/parser_lane \
	  REVISION_NETLIST=$(REVISION_B_LANE)/1_synth.v THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) eco/revision_b_repair.tcl \
	  > $(REVISION_B_LANE)/repair.log 2>&1 || { tail -20 $(REVISION_B_LANE)/repair.log; exit 1; }
	@grep -h "^eco: \|^routed\|^swapped\|^sizes returned\|^repaired\|^final\|round" $(REVISION_B_LANE)/repair.log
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
