# Indigirka-BWE implementation flow

SHELL := /bin/bash
LEVELS := bwe_slice indigirka_bwe
LEVEL ?= bwe_slice
BUILD := build
THREADS := 4
# Detailed routing runs on more threads. Its result depends on the count
# (the slice routed on 8 and on 14 threads came out with different wires and
# slack), so the count is pinned here, and the layouts on record were routed
# on 14.
ROUTE_THREADS := 14

include $(foreach level,$(LEVELS),flow/config/$(level).mk)

RTL_FILES := rtl/bwe_pkg.sv $(filter-out rtl/bwe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM_FILES := flow/config/platform.tcl
SESSION_FILES := flow/open.tcl $(PLATFORM_FILES)
TOOLS := $(shell yosys -V; openroad -version)
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
YOSYS := yosys

.PHONY: all ci ci-flow ci-signoff ci-early ci-checks mutants clean FORCE
all: slice-place slice-cts slice-image slice-report top-place top-image top-report

# Run one stage: $(1) level, $(2) stage, $(3) command
run_stage = @LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILES="$($(1)_SDC_FILES)" RTL_FILES="$(RTL_FILES)" \
	flow/run.sh $(BUILD)/$(1) $(2) $(3)

# Stamp a stage's inputs: $(1) level, $(2) stage, $(3) inputs
define stamp_rule
$(BUILD)/$(1)/$(2).inputs: $(3) FORCE | $(BUILD)/$(1)
	@flow/stamp.sh $$@ "$(TOOLS) $($(1)_SDC_FILES)" $(3)
endef

# Rules of one level
define level_rules
$(BUILD)/$(1):
	mkdir -p $$@

$(call stamp_rule,$(1),synth,flow/synth.tcl $(PLATFORM_FILES) flow/config/$(1).tcl $(RTL_FILES))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	$(call run_stage,$(1),synth,$(YOSYS) -c flow/synth.tcl)

$(call stamp_rule,$(1),floorplan,flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan.tcl $(SESSION_FILES) flow/config/$(1).tcl $($(1)_FLOW_SDC_INPUTS) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/synth.v)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$(call run_stage,$(1),floorplan,$(OPENROAD) flow/floorplan.tcl)

$(call stamp_rule,$(1),pdn,flow/pdn.tcl flow/pdn_$(1).tcl $(SESSION_FILES) flow/config/$(1).tcl $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/floorplan.odb)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	$(call run_stage,$(1),pdn,$(OPENROAD) flow/pdn.tcl)

$(call stamp_rule,$(1),global_place,flow/global_place.tcl flow/scan.tcl flow/scan_$(1).tcl $(SESSION_FILES) flow/config/$(1).tcl $($(1)_FLOW_SDC_INPUTS) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/pdn.odb)
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.inputs
	$(call run_stage,$(1),global_place,$(OPENROAD) flow/global_place.tcl)

$(call stamp_rule,$(1),place,flow/place.tcl $(SESSION_FILES) flow/config/$(1).tcl $($(1)_FLOW_SDC_INPUTS) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/global_place.odb)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	$(call run_stage,$(1),place,$(OPENROAD) flow/place.tcl)

$(call stamp_rule,$(1),cts,flow/cts.tcl flow/clock_lib.tcl $(SESSION_FILES) flow/config/$(1).tcl $($(1)_FLOW_SDC_INPUTS) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/place.odb)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	$(call run_stage,$(1),cts,$(OPENROAD) flow/cts.tcl)

$(call stamp_rule,$(1),global_route,flow/global_route.tcl $(SESSION_FILES) flow/config/$(1).tcl $($(1)_FLOW_SDC_INPUTS) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/cts.odb)
$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.inputs
	$(call run_stage,$(1),global_route,$(OPENROAD) flow/global_route.tcl)

$(call stamp_rule,$(1),route,flow/route.tcl $(SESSION_FILES) flow/config/$(1).tcl $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/global_route.odb)
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.inputs
	$(call run_stage,$(1),route,env THREADS=$(ROUTE_THREADS) openroad -no_splash -threads $(ROUTE_THREADS) -exit flow/route.tcl)

$(call stamp_rule,$(1),eco,flow/eco.tcl flow/eco_checks.tcl flow/eco_route.tcl flow/eco_route.sh flow/extract.tcl $($(1)_ECO_FILES) $(SESSION_FILES) flow/config/$(1).tcl $($(1)_FLOW_SDC_INPUTS) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/route.odb)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.inputs
	$(call run_stage,$(1),route_extract,env STAGE=route $(OPENROAD) flow/extract.tcl)
	$(call run_stage,$(1),eco,$(OPENROAD) flow/eco.tcl)
	$(call run_stage,$(1),eco_route,env THREADS=$(ROUTE_THREADS) flow/eco_route.sh)

$(call stamp_rule,$(1),swap,flow/swap.tcl flow/eco_checks.tcl flow/extract.tcl $($(1)_ECO_FILES) $(SESSION_FILES) flow/config/$(1).tcl $($(1)_FLOW_SDC_INPUTS) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/eco.odb)
$(BUILD)/$(1)/swap.odb: $(BUILD)/$(1)/swap.inputs
	$(call run_stage,$(1),eco_extract,env STAGE=eco $(OPENROAD) flow/extract.tcl)
	$(call run_stage,$(1),swap_choose,env SWAP_STEP=choose $(OPENROAD) flow/swap.tcl)
	$(call run_stage,$(1),swap,env SWAP_STEP=apply $(OPENROAD) flow/swap.tcl)

$(call stamp_rule,$(1),image,flow/image.tcl $(SESSION_FILES) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/place.odb)
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/image.inputs
	$(call run_stage,$(1),image,env STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl)

$(call stamp_rule,$(1),report,flow/report_timing.tcl $(SESSION_FILES) $(wildcard constraints/$(1)/*.sdc) $($(1)_BLOCK_VIEWS) $(BUILD)/$(1)/place.odb)
$(BUILD)/$(1)/place_func.timing.rpt: $(BUILD)/$(1)/report.inputs
	$(call run_stage,$(1),report,env STAGE=place MODE=func CORNERS=SS SDC_FILES="$($(1)_FUNC_SDC_FILES)" $(OPENROAD) flow/report_timing.tcl)

.PHONY: $($(1)_NAME)-synth $($(1)_NAME)-floorplan $($(1)_NAME)-pdn $($(1)_NAME)-global-place $($(1)_NAME)-place $($(1)_NAME)-cts $($(1)_NAME)-global-route $($(1)_NAME)-route $($(1)_NAME)-eco $($(1)_NAME)-swap $($(1)_NAME)-image $($(1)_NAME)-report
$($(1)_NAME)-synth: $(BUILD)/$(1)/synth.v
$($(1)_NAME)-floorplan: $(BUILD)/$(1)/floorplan.odb
$($(1)_NAME)-pdn: $(BUILD)/$(1)/pdn.odb
$($(1)_NAME)-global-place: $(BUILD)/$(1)/global_place.odb
$($(1)_NAME)-place: $(BUILD)/$(1)/place.odb
$($(1)_NAME)-cts: $(BUILD)/$(1)/cts.odb
$($(1)_NAME)-global-route: $(BUILD)/$(1)/global_route.odb
$($(1)_NAME)-route: $(BUILD)/$(1)/route.odb
$($(1)_NAME)-eco: $(BUILD)/$(1)/eco.odb
$($(1)_NAME)-swap: $(BUILD)/$(1)/swap.odb
$($(1)_NAME)-image: $(BUILD)/$(1)/place.png
$($(1)_NAME)-report: $(BUILD)/$(1)/place_func.timing.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/backend.mk


# Stages of the level named by LEVEL
STAGES := synth floorplan pdn global-place place cts global-route route eco swap image report
.PHONY: $(STAGES)
$(STAGES): %: $($(LEVEL)_NAME)-%

# The slice through global placement, with its checks of constraints, macros and grid
ci-flow: slice-global-place

# Continuous integration, the test command that the README names
ci: ci-signoff ci-flow ci-early ci-checks fourstate

# Check the sources, the bench, its coverage and the slice's mutants
# The top's mutant run stays out of CI: Yosys's read of the flattened top once
# stopped after 106 s and once stalled for over an hour, where it usually takes
# half a minute. Run it with make mutants.
ci-signoff:
	signoff run signoff/indigirka_bwe.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_indigirka_bwe -j $(THREADS)
	signoff run signoff/bwe_slice.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_bwe_slice -j $(THREADS)

# Draw and run the mutants of the top configuration
mutants:
	signoff run signoff/indigirka_bwe.toml --only mutants --out $(BUILD)/signoff/mutants_indigirka_bwe -j $(THREADS)

# Hold each level's constraints to the limits before routing
ci-early: ci-flow $(BUILD)/indigirka_bwe/synth.v
	signoff run signoff/bwe_slice.toml --early $(BUILD)/bwe_slice/global_place.odb --out $(BUILD)/signoff/early_bwe_slice -j $(THREADS)
	signoff run signoff/indigirka_bwe.toml --early $(BUILD)/indigirka_bwe/synth.v --out $(BUILD)/signoff/early_indigirka_bwe -j $(THREADS)

# Hold the placed slice to the floorplan and scan targets, and show that the check fails on a damaged copy
ci-checks: ci-flow
	LEVEL=bwe_slice PLACED_STAGE=global_place openroad -no_init -exit scripts/check_floorplan.tcl
	PLACED_STAGE=global_place tclsh scripts/check_floorplan_case.tcl bwe_slice tests/cases/floorplan_bad_slice.tcl orientation keep-out "pin sides" "chain "

# Scan chain definitions, the slice's first since the top's chains run through it
.PHONY: scan-chains scan-shift bist-netlist
scan-chains: $(BUILD)/bwe_slice/final.odb $(BUILD)/indigirka_bwe/final.odb
	LEVEL=bwe_slice RESULTS_DIR=$(BUILD)/bwe_slice openroad -no_splash -exit scripts/scan_chains.tcl
	LEVEL=indigirka_bwe RESULTS_DIR=$(BUILD)/indigirka_bwe SLICE_SCAN_CHAINS=$(BUILD)/bwe_slice/bwe_slice.scan_chains \
	  openroad -no_splash -exit scripts/scan_chains.tcl
	@if LEVEL=bwe_slice RESULTS_DIR=$(BUILD)/scan_case DATABASE=$(BUILD)/bwe_slice/final.odb \
	  CASE=tests/cases/scan_chains_cut.tcl openroad -no_splash -exit scripts/scan_chains.tcl; then \
	  echo "FAIL: the chain tracer passed a cut chain"; exit 1; \
	else \
	  echo "The chain tracer failed its cut chain, as it must"; \
	fi

# Shift every chain of the final netlists, and show that a bypassed flop fails
scan-shift: scan-chains
	python3 scripts/netlist_sim.py shift --jobs $(THREADS)
	@if python3 scripts/netlist_sim.py shift --jobs $(THREADS) --case tests/cases/scan_bypass_flop.py; then \
	  echo "FAIL: the shift run passed a chain with a bypassed flop"; exit 1; \
	else \
	  echo "The shift run failed its bypassed flop, as it must"; \
	fi

# Run the bench's BIST session on the final netlists
bist-netlist: $(BUILD)/bwe_slice/final.odb $(BUILD)/indigirka_bwe/final.odb
	python3 scripts/netlist_sim.py bist --jobs $(THREADS)

# Hold each routed level to its SLVT share, utilisation, channels, pin sides
# and macro orientation, and show that damaged copies fail
.PHONY: level-checks clock-levels flat-timing checks signoff
level-checks: $(BUILD)/bwe_slice/final.odb $(BUILD)/indigirka_bwe/final.odb
	LEVEL=bwe_slice RESULTS_DIR=$(BUILD)/bwe_slice STAGE=final openroad -no_splash -exit scripts/check_level.tcl
	LEVEL=indigirka_bwe RESULTS_DIR=$(BUILD)/indigirka_bwe STAGE=final openroad -no_splash -exit scripts/check_level.tcl
	@for level_case in bwe_slice:level_bad_slice indigirka_bwe:level_bad_top; do \
	  level=$${level_case%%:*}; case_name=$${level_case#*:}; \
	  if LEVEL=$$level RESULTS_DIR=$(BUILD)/$$level STAGE=final CASE=tests/cases/$$case_name.tcl \
	    openroad -no_splash -exit scripts/check_level.tcl; then \
	    echo "FAIL: the level check passed $$case_name"; exit 1; \
	  fi; \
	  echo "The level check failed $$case_name, as it must"; \
	done

# Clock insertion and skew across the levels at SS and FF
clock-levels: $(BUILD)/bwe_slice/final.odb $(BUILD)/indigirka_bwe/final.odb
	RESULTS_DIR=$(BUILD)/clock_levels sta -no_init -no_splash -exit scripts/clock_levels.tcl

# Flat timing of the top with the slice netlists and their parasitics, every
# mode at SS and FF, and a damaged constraint that must fail
flat-timing: $(BUILD)/bwe_slice/final.odb $(BUILD)/indigirka_bwe/final.odb
	RESULTS_DIR=$(BUILD)/flat_timing JOBS=2 sta -no_init -no_splash -exit scripts/flat_timing.tcl
	@if RESULTS_DIR=$(BUILD)/flat_timing_case CASE=tests/cases/flat_bad_constraints.tcl MODE=func CORNER=SS \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl; then \
	  echo "FAIL: flat timing passed a constraint that matches nothing"; exit 1; \
	else \
	  echo "Flat timing failed its damaged constraint, as it must"; \
	fi

# The project's own checks of the final layout and netlists
checks: fourstate scan-shift bist-netlist level-checks clock-levels flat-timing

# Rebuild both levels to GDS and views, run the complete sign-off of the
# slice and then of the top, and then the project's own checks. Every step
# runs, and the target fails if any of them failed.
signoff:
	$(MAKE) slice-gds slice-views top-gds top-views
	@status=0; \
	signoff run signoff/bwe_slice.toml --out $(BUILD)/signoff/bwe_slice -j $(THREADS) --record || status=1; \
	signoff run signoff/indigirka_bwe.toml --out $(BUILD)/signoff/indigirka_bwe -j $(THREADS) --record || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Four-state reset simulation of the RTL, and its damaged case, which must fail
.PHONY: fourstate
fourstate:
	scripts/fourstate.sh
	@if scripts/fourstate.sh --case tests/cases/fourstate_output_last_no_reset.sv; then \
	  echo "FAIL: the four-state run passed a top level whose tlast register has no reset"; exit 1; \
	else \
	  echo "The four-state run failed its damaged case, as it must"; \
	fi

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:
