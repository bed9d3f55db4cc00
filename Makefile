# nancy-cmu physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := $(CURDIR)/build
LEVELS := run_reader nancy_cmu
ABSTRACT_CORNERS := WC TC BC

export FLOW_HOME
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# The platform overwrites a design's DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Run ORFS for one level, writing under build/LEVEL, or under build/LEVEL/eco
# for the ECO
# Its stage targets must run in order, so it gets -j1 under make -j2.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1)$(2) \
	RESULTS_DIR=$(BUILD)/$(1)$(2)/results \
	LOG_DIR=$(BUILD)/$(1)$(2)/logs \
	REPORTS_DIR=$(BUILD)/$(1)$(2)/reports \
	OBJECTS_DIR=$(BUILD)/$(1)$(2)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# List the inputs of each stage
rtl_run_reader = $(shell tclsh flow/lib/rtl_files.tcl rtl run_reader)
rtl_nancy_cmu = $(shell tclsh flow/lib/rtl_files.tcl rtl nancy_cmu run_reader)
common_inputs = flow/$(1)/config.mk constraints/$(1).func.sdc constraints/$(1).flow.sdc
synth_inputs = $(common_inputs) $(rtl_$(1)) flow/lib/rtl_files.tcl
floorplan_inputs = $(common_inputs) $(wildcard flow/$(1)/fastroute.tcl) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/lib/flow.tcl flow/lib/scan_replace.tcl
place_inputs = $(common_inputs) $(wildcard flow/$(1)/place.tcl flow/$(1)/resize.tcl flow/$(1)/corridors.tcl) flow/$(1)/scan.tcl flow/lib/scan_stitch.tcl flow/lib/place_repair.tcl flow/lib/place_finish.tcl
cts_inputs = $(common_inputs) $(wildcard flow/$(1)/clock_prepare.tcl flow/$(1)/corridors.tcl flow/$(1)/hold_chains.tcl) flow/$(1)/clock.tcl $(if $(filter nancy_cmu,$(1)),flow/lib/clock_tree.tcl flow/nancy_cmu/repair_limit.tcl)
route_inputs = $(common_inputs) $(wildcard flow/$(1)/route.tcl flow/$(1)/detail_route.tcl) flow/lib/route_timing.tcl
final_inputs = $(common_inputs)
eco_inputs = $(common_inputs) flow/$(1)/eco.tcl $(wildcard flow/$(1)/hold_chains.tcl flow/$(1)/marker_nets.tcl flow/$(1)/route_session.tcl) flow/lib/eco.tcl flow/lib/flow.tcl
abstract_inputs = $(common_inputs) flow/lib/abstract.tcl flow/lib/flow.tcl flow/lib/clock_tree.tcl

# Start the top from the partition's views
# The synthesized database already holds the partition's LEF, so a new
# abstract reruns the top from synthesis.
nancy_cmu_synth_after = $(BUILD)/run_reader/keys/abstract

# Write a stage key from the hash of its inputs and of the keys before it
# The file is rewritten only when its content changes, so a fresh checkout
# with an old build/ reruns nothing, and a changed input reruns its stage and
# every stage after it.
define write_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(DONT_USE_CELLS)'; cat $(2) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(subst $(BUILD)/,,$@): inputs changed"; fi
endef

# Run the ORFS targets of a stage and report how long they took
define run_stage
	@echo "$(1)-$(2): started at $$(date +%T)"
	@start=$$(date +%s); \
	$(call orfs,$(1)) $(3); \
	status=$$?; \
	echo "$(1)-$(2): ended after $$(( $$(date +%s) - start )) s with status $$status"; \
	exit $$status
endef

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-check

$(1)-synth: $(BUILD)/$(1)/results/1_synth.odb
$(1)-floorplan: $(BUILD)/$(1)/results/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/results/3_place.odb
$(1)-cts: $(BUILD)/$(1)/results/4_cts.odb
$(1)-route: $(BUILD)/$(1)/results/5_route.odb
$(1)-final: $(BUILD)/$(1)/results/6_final.gds

$(BUILD)/$(1)/keys/synth: $$($(1)_synth_after) FORCE
	$$(call write_key,$$(call synth_inputs,$(1)),$$($(1)_synth_after))

$(BUILD)/$(1)/keys/floorplan: $(BUILD)/$(1)/keys/synth FORCE
	$$(call write_key,$$(call floorplan_inputs,$(1)),$(BUILD)/$(1)/keys/synth)

$(BUILD)/$(1)/keys/place: $(BUILD)/$(1)/keys/floorplan FORCE
	$$(call write_key,$$(call place_inputs,$(1)),$(BUILD)/$(1)/keys/floorplan)

$(BUILD)/$(1)/keys/cts: $(BUILD)/$(1)/keys/place FORCE
	$$(call write_key,$$(call cts_inputs,$(1)),$(BUILD)/$(1)/keys/place)

$(BUILD)/$(1)/keys/route: $(BUILD)/$(1)/keys/cts FORCE
	$$(call write_key,$$(call route_inputs,$(1)),$(BUILD)/$(1)/keys/cts)

$(BUILD)/$(1)/keys/final: $(BUILD)/$(1)/keys/route FORCE
	$$(call write_key,$$(call final_inputs,$(1)),$(BUILD)/$(1)/keys/route)

$(BUILD)/$(1)/results/1_synth.odb: $(BUILD)/$(1)/keys/synth
	$$(call run_stage,$(1),synth,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(BUILD)/$(1)/results/1_2_yosys.v $(BUILD)/$(1)/results/1_synth.v

$(BUILD)/$(1)/results/2_floorplan.odb: $(BUILD)/$(1)/keys/floorplan | $(BUILD)/$(1)/results/1_synth.odb
	$$(call run_stage,$(1),floorplan,do-floorplan)

$(BUILD)/$(1)/results/3_place.odb: $(BUILD)/$(1)/keys/place | $(BUILD)/$(1)/results/2_floorplan.odb
	$$(call run_stage,$(1),place,do-place)

$(BUILD)/$(1)/results/4_cts.odb: $(BUILD)/$(1)/keys/cts | $(BUILD)/$(1)/results/3_place.odb
	$$(call run_stage,$(1),cts,do-cts)

$(BUILD)/$(1)/results/5_route.odb: $(BUILD)/$(1)/keys/route | $(BUILD)/$(1)/results/4_cts.odb
	$$(call run_stage,$(1),route,do-route)

$(BUILD)/$(1)/results/6_final.gds: $(BUILD)/$(1)/keys/final | $(BUILD)/$(1)/results/5_route.odb
	$$(call run_stage,$(1),final,do-finish do-gds)

# Check the placed level in each mode
$(1)-check: $(1)-place
	@for mode in func shift; do \
		$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/check.tcl RUN_LOG_NAME_STEM=check_$$$$mode \
			CHECK_ODB=$(BUILD)/$(1)/results/3_place.odb CHECK_SDC=$(CURDIR)/constraints/$(1).$$$$mode.sdc \
			|| exit 1; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Write the partition's views for the top, one session for each corner
.PHONY: run_reader-abstract
run_reader-abstract: $(BUILD)/run_reader/results/run_reader.lef

# The views come from the routed partition. CI sets ABSTRACT_STAGE=place to
# synthesize the top against views of the placed partition instead.
ABSTRACT_STAGE ?= final
abstract_odb_place = 3_place.odb
abstract_odb_final = 6_final.odb
abstract_after_place = 3_place.odb
abstract_after_final = 6_final.gds

$(BUILD)/run_reader/keys/abstract: $(BUILD)/run_reader/keys/$(ABSTRACT_STAGE) FORCE
	$(call write_key,$(call abstract_inputs,run_reader),$(BUILD)/run_reader/keys/$(ABSTRACT_STAGE))

$(BUILD)/run_reader/results/run_reader.lef: $(BUILD)/run_reader/keys/abstract | $(BUILD)/run_reader/results/$(abstract_after_$(ABSTRACT_STAGE))
	@for corner in $(ABSTRACT_CORNERS); do \
		echo "run_reader-abstract: corner $$corner from $(abstract_odb_$(ABSTRACT_STAGE))"; \
		$(call orfs,run_reader) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNER=$$corner CORNERS= \
			ABSTRACT_ODB=$(BUILD)/run_reader/results/$(abstract_odb_$(ABSTRACT_STAGE)) || exit 1; \
	done

$(BUILD)/nancy_cmu/results/1_synth.odb: | $(BUILD)/run_reader/results/run_reader.lef

# Write the views of the partition's hand-off database, after its ECO
# The top's ECO times and streams against these. The ECO adds and resizes
# cells under the partition's obstructions only, so its abstract must match
# the one that the top was placed and routed with, which the rule checks.
.PHONY: run_reader-eco-abstract
run_reader-eco-abstract: $(BUILD)/run_reader/eco/results/run_reader.lef

$(BUILD)/run_reader/keys/eco-abstract: $(BUILD)/run_reader/keys/eco FORCE
	$(call write_key,$(call abstract_inputs,run_reader),$(BUILD)/run_reader/keys/eco)

$(BUILD)/run_reader/eco/results/run_reader.lef: $(BUILD)/run_reader/keys/eco-abstract | $(BUILD)/run_reader/eco/results/6_final.gds
	@for corner in $(ABSTRACT_CORNERS); do \
		echo "run_reader-eco-abstract: corner $$corner"; \
		$(call orfs,run_reader,/eco) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNER=$$corner CORNERS= \
			ABSTRACT_ODB=$(BUILD)/run_reader/eco/results/6_final.odb || exit 1; \
	done
	@if cmp -s $(BUILD)/run_reader/results/run_reader.lef $@; then \
		echo "run_reader-eco-abstract: the abstract equals the one that the top was built with"; \
	else \
		echo "run_reader-eco-abstract: the ECO changed the abstract, so the top must be built again"; \
		rm -f $@; exit 1; \
	fi

# Write the top's views from its hand-off database, after its ECO
.PHONY: nancy_cmu-eco-abstract
nancy_cmu-eco-abstract: $(BUILD)/nancy_cmu/eco/results/nancy_cmu.lef

$(BUILD)/nancy_cmu/keys/eco-abstract: $(BUILD)/nancy_cmu/keys/eco-decode FORCE
	$(call write_key,$(call abstract_inputs,nancy_cmu),$(BUILD)/nancy_cmu/keys/eco-decode)

$(BUILD)/nancy_cmu/eco/results/nancy_cmu.lef: $(BUILD)/nancy_cmu/keys/eco-abstract | $(BUILD)/nancy_cmu/eco/decode.done
	@for corner in $(ABSTRACT_CORNERS); do \
		echo "nancy_cmu-eco-abstract: corner $$corner"; \
		$(call orfs,nancy_cmu,/eco) $(nancy_cmu_eco_settings) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNER=$$corner CORNERS= \
			ABSTRACT_ODB=$(BUILD)/nancy_cmu/eco/results/6_final.odb || exit 1; \
	done

# Collect the hand-off views of each level from its ECO's database: GDS,
# LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode
# The SPEFs are sign-off's extraction of the same database. The checksums
# show that the top's ECO read the partition views that are handed off.
.PHONY: handoff
handoff: run_reader-eco-abstract nancy_cmu-eco-abstract
	@for level in $(LEVELS); do \
		views=$(BUILD)/$$level/eco/results; \
		out=$(BUILD)/handoff/$$level; \
		rm -rf $$out; mkdir -p $$out; \
		cp $$views/6_final.gds $$out/$$level.gds || exit 1; \
		cp $$views/6_final.v $$out/$$level.v || exit 1; \
		cp $$views/$$level.lef $$views/$${level}_WC.lib $$views/$${level}_TC.lib $$views/$${level}_BC.lib $$out/ || exit 1; \
		cp $$views/$${level}_WC.latency $$views/$${level}_TC.latency $$views/$${level}_BC.latency $$out/ || exit 1; \
		for corner in SS TT FF; do \
			cp $(BUILD)/signoff/$${level}_eco/parasitics/$$corner.spef $$out/$${level}_$$corner.spef || exit 1; \
		done; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$out/ || exit 1; \
		(cd $$out && sha256sum * > SHA256SUMS); \
		echo "handoff: $$level views in $$out"; \
	done
	@mkdir -p $(BUILD)/handoff/run_reader/budgets
	@ls $(CHECKS)/flat_timing/port_budgets/func/*.sdc $(CHECKS)/flat_timing/port_budgets/shift/*.sdc > /dev/null || \
		{ echo "handoff: no port budgets; run make checks first"; exit 1; }
	cp $(CHECKS)/flat_timing/port_budgets/func/*.sdc $(CHECKS)/flat_timing/port_budgets/shift/*.sdc $(BUILD)/handoff/run_reader/budgets/
	@cd $(BUILD)/run_reader/eco/results && sha256sum run_reader.lef run_reader_WC.lib run_reader_TC.lib run_reader_BC.lib 6_final.gds \
		| sed 's/6_final.gds/run_reader.gds/' | sort -k2 > $(BUILD)/handoff/read_by_top_eco.sha256
	@cd $(BUILD)/handoff/run_reader && grep -E ' (run_reader\.lef|run_reader_(WC|TC|BC)\.lib|run_reader\.gds)$$' SHA256SUMS \
		| sort -k2 | diff - $(BUILD)/handoff/read_by_top_eco.sha256 \
		&& echo "handoff: the partition views read by the top's ECO are the handed-off files"

# Repair a level's routed database by ECO, with the parasitics that sign-off
# extracted from it, and stream the result under build/LEVEL/eco
# The repaired database takes the place of the fill stage's, so the flow's own
# final report writes its netlist, SPEF and GDS.
# The top's ECO times against the partition's hand-off views and merges its
# hand-off GDS
nancy_cmu_eco_after = $(BUILD)/run_reader/keys/eco-abstract
nancy_cmu_eco_views = $(BUILD)/run_reader/eco/results/run_reader.lef
nancy_cmu_eco_settings = PARTITION_DIR=$(BUILD)/run_reader/eco/results

define eco_rules
.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(1)/eco/results/6_final.gds

$(BUILD)/$(1)/keys/eco: $(BUILD)/$(1)/keys/final $$($(1)_eco_after) FORCE
	$$(call write_key,$$(call eco_inputs,$(1)),$(BUILD)/$(1)/keys/final $$($(1)_eco_after))

$(BUILD)/$(1)/eco/results/6_final.gds: $(BUILD)/$(1)/keys/eco | $(BUILD)/$(1)/results/6_final.gds $$($(1)_eco_views)
	@for corner in SS FF; do \
		test -f $(BUILD)/signoff/$(1)/parasitics/$$$$corner.spef || \
			{ echo "$(1)-eco: no sign-off parasitics for $$$$corner; run make signoff-$(1) first"; exit 1; }; \
	done
	mkdir -p $(BUILD)/$(1)/eco/results
	cp $(BUILD)/$(1)/results/6_1_fill.sdc $(BUILD)/$(1)/results/6_final.sdc $(BUILD)/$(1)/eco/results/
	@echo "$(1)-eco: started at $$$$(date +%T)"
	@start=$$$$(date +%s); \
	$(call orfs,$(1),/eco) $$($(1)_eco_settings) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_ODB=$(BUILD)/$(1)/results/6_final.odb ECO_OUT_ODB=$(BUILD)/$(1)/eco/results/6_1_fill.odb \
		ECO_SPEF_SLOW=$(BUILD)/signoff/$(1)/parasitics/SS.spef ECO_SPEF_FAST=$(BUILD)/signoff/$(1)/parasitics/FF.spef \
		ECO_DRC_REPORT=$(BUILD)/$(1)/eco/reports/eco_drc.rpt ECO_ROUTE_DRC=$(BUILD)/$(1)/reports/5_route_drc.rpt \
		ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 && \
	$(if $(wildcard flow/$(1)/route_session.tcl),$(call orfs,$(1),/eco) $$($(1)_eco_settings) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/route_session.tcl \
		RUN_LOG_NAME_STEM=6_eco_route ECO_OUT_ODB=$(BUILD)/$(1)/eco/results/6_1_fill.odb \
		ECO_DRC_REPORT=$(BUILD)/$(1)/eco/reports/eco_drc.rpt &&) \
	$(call orfs,$(1),/eco) $$($(1)_eco_settings) do-6_report do-gds; \
	status=$$$$?; \
	echo "$(1)-eco: ended after $$$$(( $$$$(date +%s) - start )) s with status $$$$status"; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

.PHONY: synth floorplan place cts route final flow-ci
synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)
cts: $(LEVELS:%=%-cts)
route: $(LEVELS:%=%-route)
final: $(LEVELS:%=%-final)

# Place the partition and check it, for CI
flow-ci: run_reader-check

.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

include ci.mk

# Sign off each level with the sign-off command, then run the project's own
# checks on the routed levels
# SIGNOFF_FLAGS=--record writes the verdicts to runs/signoff.csv.
SIGNOFF_FLAGS ?=
CHECKS := $(BUILD)/checks
RUN_READER_FINAL := $(BUILD)/run_reader/eco/results
NANCY_CMU_FINAL := $(BUILD)/nancy_cmu/eco/results

.PHONY: signoff signoff-run_reader signoff-nancy_cmu signoff-run_reader_eco signoff-nancy_cmu_eco checks
signoff: signoff-run_reader_eco signoff-nancy_cmu_eco
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory drc-whole

# Extract each routed level as sign-off does, for its ECO
# The routed databases before the ECOs are not hand-off databases, so only
# their parasitics are taken.
signoff-run_reader: run_reader-final
	signoff run signoff/run_reader.toml --only parasitics --out $(BUILD)/signoff/run_reader

signoff-nancy_cmu: nancy_cmu-final signoff-run_reader
	signoff run signoff/nancy_cmu.toml --only parasitics --out $(BUILD)/signoff/nancy_cmu

# Each ECO starts from its level's sign-off parasitics
# With make -j2 the partition's ECO and sign-off run beside the top's flow,
# which needs only the partition's views from before the ECO. The partition's
# sign-off then gets 4 cores, so that the two runs share the machine.
.PHONY: run_reader-views
run_reader-views: signoff-run_reader
	$(MAKE) --no-print-directory run_reader-eco-abstract

signoff-run_reader_eco: run_reader-views
	signoff run signoff/run_reader_eco.toml -j 4 $(SIGNOFF_FLAGS)

signoff-nancy_cmu_eco: signoff-nancy_cmu run_reader-views
	$(MAKE) --no-print-directory nancy_cmu-eco
	$(MAKE) --no-print-directory nancy_cmu-eco-decode
	signoff run signoff/nancy_cmu_eco.toml -j 10 $(SIGNOFF_FLAGS)

# Balance the top's fill valid decode on the sign-off extraction of its
# routed ECO database, and route the nets that this touches
# The stage edits the ECO's database in place, so it runs once for each ECO
# database and set of its own scripts.
decode_inputs = flow/nancy_cmu/eco_decode.tcl flow/nancy_cmu/decode_balance.tcl flow/nancy_cmu/marker_nets.tcl flow/nancy_cmu/route_session.tcl

.PHONY: nancy_cmu-eco-decode
nancy_cmu-eco-decode: $(BUILD)/nancy_cmu/eco/decode.done

$(BUILD)/nancy_cmu/keys/eco-decode: $(BUILD)/nancy_cmu/keys/eco FORCE
	$(call write_key,$(decode_inputs),$(BUILD)/nancy_cmu/keys/eco)

$(BUILD)/nancy_cmu/eco/decode.done: $(BUILD)/nancy_cmu/keys/eco-decode | $(BUILD)/nancy_cmu/eco/results/6_final.gds
	signoff run signoff/nancy_cmu_eco.toml --only parasitics --out $(BUILD)/signoff/nancy_cmu_eco_extracted
	$(call orfs,nancy_cmu,/eco) $(nancy_cmu_eco_settings) run RUN_SCRIPT=$(CURDIR)/flow/nancy_cmu/eco_decode.tcl RUN_LOG_NAME_STEM=6_eco_decode \
		ECO_OUT_ODB=$(BUILD)/nancy_cmu/eco/results/6_1_fill.odb \
		ECO_SPEF_SLOW=$(BUILD)/signoff/nancy_cmu_eco_extracted/parasitics/SS.spef \
		ECO_SPEF_FAST=$(BUILD)/signoff/nancy_cmu_eco_extracted/parasitics/FF.spef
	$(call orfs,nancy_cmu,/eco) $(nancy_cmu_eco_settings) run RUN_SCRIPT=$(CURDIR)/flow/nancy_cmu/route_session.tcl \
		RUN_LOG_NAME_STEM=6_eco_decode_route ECO_OUT_ODB=$(BUILD)/nancy_cmu/eco/results/6_1_fill.odb \
		ECO_DRC_REPORT=$(BUILD)/nancy_cmu/eco/reports/decode_drc.rpt
	$(call orfs,nancy_cmu,/eco) $(nancy_cmu_eco_settings) do-6_report do-gds
	touch $@

# Utilization, Vt mix, scan shift, four-state reset, latencies, flat timing
checks:
	UTILIZATION_ODB=$(RUN_READER_FINAL)/6_final.odb UTILIZATION_OUT=$(CHECKS)/utilization \
		openroad -no_init -exit scripts/utilization.tcl
	VT_MIX_PARTITION=$(RUN_READER_FINAL)/6_final.odb VT_MIX_TOP=$(NANCY_CMU_FINAL)/6_final.odb VT_MIX_OUT=$(CHECKS)/vt_mix \
		openroad -no_init -exit scripts/vt_mix.tcl
	python3 scripts/scan_shift.py --out $(CHECKS)/scan_shift/run_reader run_reader $(RUN_READER_FINAL)/6_final.v
	python3 scripts/scan_shift.py --out $(CHECKS)/scan_shift/nancy_cmu nancy_cmu $(NANCY_CMU_FINAL)/6_final.v $(RUN_READER_FINAL)/6_final.v
	python3 scripts/reset_xcheck.py --out $(CHECKS)/reset_xcheck $(NANCY_CMU_FINAL)/6_final.v $(RUN_READER_FINAL)/6_final.v
	python3 scripts/latency.py --out $(CHECKS)/latency $(NANCY_CMU_FINAL)/6_final.v $(RUN_READER_FINAL)/6_final.v
	mkdir -p $(CHECKS)/flat_timing_inputs
	cp $(BUILD)/signoff/run_reader_eco/layout/final.v $(CHECKS)/flat_timing_inputs/run_reader_final.v
	cp $(BUILD)/signoff/nancy_cmu_eco/layout/final.v $(CHECKS)/flat_timing_inputs/nancy_cmu_final.v
	for level in $(LEVELS); do \
		cp $(BUILD)/signoff/$${level}_eco/parasitics/SS.spef $(CHECKS)/flat_timing_inputs/$${level}_slow.spef || exit 1; \
		cp $(BUILD)/signoff/$${level}_eco/parasitics/FF.spef $(CHECKS)/flat_timing_inputs/$${level}_fast.spef || exit 1; \
	done
	FLAT_TIMING_OUT=$(CHECKS)/flat_timing scripts/flat_timing.sh $(CHECKS)/flat_timing_inputs

# Run the flow's deck over the whole die of each level's hand-off GDS
# Sign-off runs it on a sample of a large die's windows. The flow's own
# design gcd is the stock block whose broken rules are allowed.
PYTHON_EXE ?= python3
STOCK_BLOCK := $(BUILD)/stock/gcd
DRC_JOBS ?= 8

$(STOCK_BLOCK)/6_final.gds:
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
		WORK_HOME=$(STOCK_BLOCK) NUM_CORES=2
	cp $(STOCK_BLOCK)/results/asap7/gcd/base/6_final.gds $@

.PHONY: drc-whole
drc-whole: $(STOCK_BLOCK)/6_final.gds
	@status=0; \
	for level in $(LEVELS); do \
		$(PYTHON_EXE) scripts/drc_whole_die.py $(BUILD)/$$level/eco/results/6_final.gds --stock-gds $< \
			--allowed scripts/drc_whole_die_allowed.tsv --out $(CHECKS)/drc_whole/$$level --jobs $(DRC_JOBS) || status=1; \
	done; \
	exit $$status

# Write the bus plan from the top's hand-off database, the flat timing and
# the latencies of the netlist simulation (RUN names the run in its header)
.PHONY: bus-plan
bus-plan:
	BUS_PLAN_ODB=$(NANCY_CMU_FINAL)/6_final.odb BUS_PLAN_FLAT=$(CHECKS)/flat_timing BUS_PLAN_LATENCY=$(CHECKS)/latency/latency.tsv \
		BUS_PLAN_OUT=doc/bus_plan.rst BUS_PLAN_RUN=$(RUN) openroad -no_init -exit scripts/bus_plan.tcl
