# Flat timing, clock tree and IR split of the hierarchy

STA ?= sta
LANE_SIGNOFF ?= build/signoff/parser_lane
QUEUE_SIGNOFF ?= build/signoff/record_queue
TOP_SIGNOFF ?= build/signoff/record_parser
STA_CORNERS ?= SS TT FF
STA_DIR ?= $(BUILD)/sta
STA_THREADS := $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)
PARASITICS ?= spef
LATENCY_LIMIT_PS ?= 600
SKEW_LIMIT_PS ?= 100
PARTITION_IR_SHARE_PCT ?= 0.5
TOP_IR_SHARE_PCT ?= 1.5

STA_ENV = env LANE_OUT=$(LANE_SIGNOFF) QUEUE_OUT=$(QUEUE_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF) \
  PARASITICS=$(PARASITICS) THREADS=$(STA_THREADS) LATENCY_LIMIT_PS=$(LATENCY_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)

# Run one flat check at every corner and judge them together: $(call sta_corners,NAME)
define sta_corners
@failed=""; \
for corner in $(STA_CORNERS); do \
  mkdir -p $(STA_DIR)/$(1)/$$corner; \
  $(STA_ENV) CORNER=$$corner REPORT_DIR=$(STA_DIR)/$(1)/$$corner \
    $(STA) -no_init -no_splash -exit checks/$(1).tcl 2>&1 | tee $(STA_DIR)/$(1)/$$corner.log \
    | grep "^$(1) "; \
  if ! grep -q "^$(1) $$corner: PASS$$" $(STA_DIR)/$(1)/$$corner.log; then \
    failed="$$failed $$corner"; \
    grep -q "^$(1) $$corner: FAIL$$" $(STA_DIR)/$(1)/$$corner.log || tail -n 3 $(STA_DIR)/$(1)/$$corner.log; \
  fi; \
done; \
if [ -n "$$failed" ]; then echo "$(1): FAIL at$$failed"; exit 1; fi; \
echo "$(1): PASS at $(STA_CORNERS)"
endef

.PHONY: flat-timing clock-skew ir-split

flat-timing:
	$(call sta_corners,flat_timing)

clock-skew:
	$(call sta_corners,clock_skew)

ir-split:
	tclsh checks/ir_split.tcl parser_lane $(LANE_SIGNOFF) $(PARTITION_IR_SHARE_PCT) \
	  record_queue $(QUEUE_SIGNOFF) $(PARTITION_IR_SHARE_PCT) record_parser $(TOP_SIGNOFF) $(TOP_IR_SHARE_PCT)
