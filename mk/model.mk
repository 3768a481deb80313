# Murphi models

MODEL_THREADS := $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)
MODEL_RUN = env MODEL_OUT=$(BUILD)/model MODEL_THREADS=$(MODEL_THREADS) \
  sh model/murphi/check.sh

# Checks that each fault variant must fail
segment_protocol_fault_1 := ownership: a command runs twice
segment_protocol_fault_2 := deadlock: every command is answered
segment_protocol_fault_3 := order: software reads another command's result
segment_protocol_fault_4 := message: request rose while the core holds a command
segment_protocol_fault_5 := ownership: a command completes that the core does not hold
segment_protocol_fault_6 := data: entry holds what the last command and in-order segments imply
segment_protocol_fault_7 := data: software reads done for a command that did not run

lane_pipeline_fault_1 := write lost: a write buffer is loaded before it has written
lane_pipeline_fault_2 := order: a verdict does not use the state that earlier segments left
lane_pipeline_fault_3 := data: read data used while the macro output is unknown
lane_pipeline_fault_4 := port: a macro is read and written in one cycle
lane_pipeline_fault_5 := deadlock
lane_pipeline_fault_6 := data: entry written differs from the reference
lane_pipeline_fault_7 := order: a verdict does not use the state that earlier segments left
lane_pipeline_fault_8 := order: a segment's first parsed word sees another segment's offset

# Run one variant: $(call model_fault,MODEL,DEADLOCK_MODE,FAULT)
define model_fault
	$(MODEL_RUN) $(1) $(2) $(3) "$($(1)_fault_$(3))"

endef

.PHONY: model model-faults

# The lane pipeline runs in the base revision and in revision B
model:
	$(MODEL_RUN) segment_protocol off 0
	$(MODEL_RUN) lane_pipeline stuttering 0
	env MODEL_REVISION=1 $(MODEL_RUN) lane_pipeline stuttering 0

# Run the variants on one thread, so that the search order, and with it the
# first check to fail, is the same on every run.
model-faults: MODEL_THREADS := 1
model-faults:
	$(foreach fault,1 2 3 4 5 6 7,$(call model_fault,segment_protocol,off,$(fault)))
	$(foreach fault,1 2 3 4 5 6 7,$(call model_fault,lane_pipeline,stuttering,$(fault)))
	env MODEL_REVISION=1 $(MODEL_RUN) lane_pipeline stuttering 8 "$(lane_pipeline_fault_8)"
