# Continuous integration

SIGNOFF_OUT := $(BUILD)/signoff
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-function-run_reader ci-function-nancy_cmu ci-layout check-floorplan

# Run the function checks beside the flow, then the early checks
ci:
	@echo "ci: started at $$(date +%T)"
	$(MAKE) -j3 --no-print-directory ci-model ci-function-run_reader ci-function-nancy_cmu ci-layout
	@echo "ci: passed at $$(date +%T)"

# Check the model and that the committed cases are what its generator writes
ci-model:
	python3 tests/test_model.py
	python3 model/make_cases.py --check

# Run the testbench and its mutants at each level
ci-function-run_reader ci-function-nancy_cmu:
	signoff run signoff/$(@:ci-function-%=%).toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_$(@:ci-function-%=%)

# Place the partition, synthesize the top, and hold both to their constraints
# The flow's stages run one after another, so the sub-makes leave the job
# server of the function checks.
ci-layout:
	$(MAKE) -j1 --no-print-directory flow-ci
	signoff run signoff/run_reader.toml --early $(BUILD)/run_reader/results/3_place.odb
	$(MAKE) -j1 --no-print-directory check-floorplan
	$(MAKE) -j1 --no-print-directory nancy_cmu-synth ABSTRACT_STAGE=place
	signoff run signoff/nancy_cmu.toml --early $(BUILD)/nancy_cmu/results/1_synth.v -D partition=build/run_reader/results

# Hold the placed partition and the flow settings to the floorplan and scan targets
check-floorplan: $(BUILD)/run_reader/results/3_place.odb
	CHECK_ODB=$(BUILD)/run_reader/results/3_place.odb \
	RUN_READER_CONFIG=flow/run_reader/config.mk \
	NANCY_CMU_CONFIG=flow/nancy_cmu/config.mk \
	openroad -exit -no_init scripts/check_floorplan.tcl
