# ==============================================================================
# Makefile : bpm_tile build targets
# ==============================================================================

SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS := 8

export OMP_NUM_THREADS := $(THREADS)

.PHONY: all
all: place

# ---- sources
RTL ?= rtl/bpm_pkg.sv \
       $(sort $(wildcard rtl/lib/*.sv)) \
       $(filter-out rtl/bpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SDC = constraints/func.sdc constraints/shift.sdc

# ==============================================================================
# ---- implementation flow
# ==============================================================================
# Stages run through OpenROAD-flow-scripts. A stage is redone when the content
# of its inputs changes: each *.inputs file holds the hashes of the inputs and
# is rewritten only when they differ, so that dates in a fresh checkout do not
# count. The stock do-* targets are used because they skip the date checks.

FLOW_BUILD = build/flow
PLATFORM   = build/platform/asap7
STAMPS     = $(FLOW_BUILD)/stamps
RESULTS    = $(FLOW_BUILD)/results/asap7/bpm_tile/base
REPORTS    = $(FLOW_BUILD)/reports
PLACED     = $(FLOW_BUILD)/placed.odb

ORFS_ARGS ?=
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
         PLATFORM_HOME=$(CURDIR)/$(dir $(PLATFORM)) \
         NUM_CORES=$(THREADS) \
         VERILOG_FILES="$(abspath $(RTL) flow/blackboxes.sv)" \
         $(ORFS_ARGS)

OPENROAD = openroad -no_init -threads $(THREADS) -exit

# Settings of the clock, route and final stages
include flow/backend.mk

# Inputs of each stage. Settings passed on the command line count as well.
platform_inputs  = flow/platform.sh flow/cells/dont_use.txt $(FLOW_HOME)/platforms/asap7/config.mk
synth_inputs     = $(RTL) flow/blackboxes.sv flow/synth_keep.tcl constraints/func.sdc flow/config.mk
floorplan_inputs = flow/config.mk flow/outline.mk flow/scan_swap.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                   flow/layer_rc_table.tcl
place_inputs     = flow/config.mk flow/scan_stitch.tcl flow/port_registers.tcl flow/port_registers_free.tcl \
                   flow/place.tcl flow/stage_margin.tcl flow/stage_margins.csv flow/layer_rc_table.tcl
clock_inputs     = flow/config.mk flow/clock_pre.tcl flow/clock.tcl flow/hold_trim.tcl flow/stage_margin.tcl flow/stage_margins.csv flow/cells/hold_fix.txt \
                   flow/layer_rc_table.tcl $(SDC)
grt_inputs       = flow/config.mk flow/route_pre.tcl flow/route_post.tcl flow/layer_rc_table.tcl
route_inputs     = flow/config.mk flow/route_detail_pre.tcl
eco_inputs       = flow/config.mk flow/eco.tcl flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_reroute.tcl flow/eco_check.tcl \
                   flow/eco_route.tcl flow/hold_trim.tcl flow/stage_slack.tcl flow/layer_rc_table.tcl
eco_swap_inputs  = flow/config.mk flow/eco_swap.tcl flow/eco_route.tcl flow/eco_check.tcl
final_inputs     = flow/config.mk flow/layer_rc_table.tcl
gds_inputs       = flow/config.mk

# Settings of flow/backend.mk count by value, each for its own stages.
clock_settings   = $(CLOCK_SETTINGS)
grt_settings     = $(ROUTE_SETTINGS)
route_settings   = $(ROUTE_SETTINGS)
eco_settings     = $(ECO_SETTINGS)
eco_swap_settings = $(ECO_SETTINGS)
final_settings   = $(FINAL_SETTINGS)
gds_settings     = $(FINAL_SETTINGS)

# $(call record,FILES,SETTINGS): write the target only when the hashes or
# the settings change. The scratch file is named by the shell's process, so
# that makes running side by side (scripts/signoff.sh) do not write into
# each other's copy. Paths inside the checkout are recorded relative to it,
# so that a clone in another folder finds a copied build up to date.
define record
	@mkdir -p $(@D)
	@{ echo '$(subst $(CURDIR)/,,$(ORFS_ARGS))'; $(if $(2),printf '%s\n' $(subst $(CURDIR)/,,$(2));) sha256sum $(1); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/%.inputs: FORCE
	$(call record,$($*_inputs),$(call settings,$($*_settings)))

# ---- platform
# A set-up that is gone is generated again, whatever its stamp says.
ifeq ($(wildcard $(PLATFORM)/config.mk),)
$(shell rm -f $(STAMPS)/platform.done)
endif

$(STAMPS)/platform.done: $(STAMPS)/platform.inputs
	flow/platform.sh $(PLATFORM)
	touch $@

# ---- synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs $(STAMPS)/platform.done
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(REPORTS)
	cp $(FLOW_BUILD)/reports/asap7/bpm_tile/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	RESULTS_DIR=$(RESULTS) $(OPENROAD) flow/report_units.tcl | tee $(REPORTS)/synth_units.txt
	touch $@

# ---- floorplan, macros, taps and power grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# ---- placement
$(STAMPS)/place.done: $(STAMPS)/place.inputs $(STAMPS)/floorplan.done
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(PLACED)
	touch $@

# ---- clock tree
$(STAMPS)/clock.done: $(STAMPS)/clock.inputs $(STAMPS)/place.done
	$(ORFS) $(call settings,$(CLOCK_SETTINGS)) do-cts
	touch $@

# ---- global route, judged on its own before detailed route
$(STAMPS)/grt.done: $(STAMPS)/grt.inputs $(STAMPS)/clock.done
	$(ORFS) $(call settings,$(ROUTE_SETTINGS)) do-5_1_grt
	touch $@

# ---- detailed route and fill cells
$(STAMPS)/route.done: $(STAMPS)/route.inputs $(STAMPS)/grt.done
	$(ORFS) $(call settings,$(ROUTE_SETTINGS)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ---- timing ECO on the routed database
# flow/eco.tcl repairs the routed database (5_3_fillcell.odb) on extracted
# wires and reroutes the nets that it changed, each step in an OpenROAD
# session of its own. Its result replaces 5_route.odb, which the final stage
# reads.
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs $(STAMPS)/route.done
	$(FLOW_RUN) $(call settings,$(ECO_SETTINGS)) RUN_LOG_NAME_STEM=5_4_eco \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	touch $@

# ---- input pin swaps for the nets that the ECO left named
# flow/eco_swap.tcl swaps the inputs of a cell where two of the nets meet,
# routes them again, and the router's rule check then looks at the windows
# round their new wires. Its markers are counted and left to sign-off's
# routing check.
ORFS_REPORTS = $(FLOW_BUILD)/reports/asap7/bpm_tile/base
SWAP_CHECK   = $(CURDIR)/$(ORFS_REPORTS)/5_4_eco_swap_check

$(STAMPS)/eco_swap.done: $(STAMPS)/eco_swap.inputs $(STAMPS)/eco.done
	$(FLOW_RUN) $(call settings,$(ECO_SETTINGS)) RUN_LOG_NAME_STEM=5_4_eco_swap \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl
	if [ -s $(ORFS_REPORTS)/5_4_eco_swap_tiles.txt ]; then \
	  ECO_TILES=$(CURDIR)/$(ORFS_REPORTS)/5_4_eco_swap_tiles.txt ECO_CHECK=$(SWAP_CHECK) \
	    $(FLOW_RUN) RUN_LOG_NAME_STEM=5_4_eco_swap_check RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl && \
	  test -s $(SWAP_CHECK).done && \
	  awk 'FNR == NR { gsub(/\\/, ""); routed["net:" $$0] = 1; next } \
	       /^[ \t]*srcs:/ { gsub(/\\/, ""); hit = 0; \
	                        for (i = 2; i <= NF; i++) if ($$i in routed) hit = 1; \
	                        if (hit) { count++; print "eco_swap: marker on a swapped net:" $$0 } } \
	       END { print "eco_swap: " count + 0 " markers of the rule check name a swapped net" }' \
	    $(ORFS_REPORTS)/5_4_eco_swap_routed.txt $(SWAP_CHECK)_*.rpt; \
	fi
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	touch $@

# ---- final stage: extraction and reports
$(STAMPS)/final.done: $(STAMPS)/final.inputs $(STAMPS)/eco_swap.done
	$(ORFS) $(call settings,$(FINAL_SETTINGS)) do-final
	touch $@

# ---- layout stream
$(STAMPS)/gds.done: $(STAMPS)/gds.inputs $(STAMPS)/final.done
	$(ORFS) $(call settings,$(FINAL_SETTINGS)) do-gds
	touch $@

.PHONY: platform synth floorplan place clock grt route eco eco-swap final gds
platform:  $(STAMPS)/platform.done
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
clock:     $(STAMPS)/clock.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
eco-swap:  $(STAMPS)/eco_swap.done
final:     $(STAMPS)/final.done
gds:       $(STAMPS)/gds.done

# ---- reports at placement
# Scripts that need the flow's settings and libraries run through its own
# environment (make run).
FLOW_RUN = FLOW_REPORTS=$(CURDIR)/$(REPORTS) $(ORFS) run

.PHONY: place-reports
place-reports: $(STAMPS)/place.done
	@mkdir -p $(REPORTS)
	$(FLOW_RUN) RUN_LOG_NAME_STEM=report_place RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  | tee $(REPORTS)/place_summary.txt
	PICTURE_DB=$(CURDIR)/$(PLACED) PICTURE_OUT=$(CURDIR)/$(REPORTS)/place.jpg QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) flow/picture.tcl > $(REPORTS)/picture.log 2>&1

# ---- reports from the clock tree on
# Slack of each stage at both corners (stage_slack.csv; global route adds
# its own rows) and the clock tree's figures at the clock and final stages.
# Net capacitance against the extraction is make net-rc (mk/rc.mk).
STAGE_REPORT = $(FLOW_RUN) $(call settings,CORNERS) RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl

.PHONY: clock-reports final-reports
clock-reports: $(STAMPS)/clock.done
	$(STAGE_REPORT) STAGE=clock RUN_LOG_NAME_STEM=report_stage_clock
	$(FLOW_RUN) $(call settings,CORNERS) STAGE=clock RUN_LOG_NAME_STEM=report_clock_clock \
	  RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl

# The final layout's picture: units, macros and pin sides
.PHONY: final-picture
final-picture: $(STAMPS)/final.done
	@mkdir -p $(REPORTS)
	PICTURE_DB=$(CURDIR)/$(RESULTS)/6_final.odb PICTURE_OUT=$(CURDIR)/$(REPORTS)/final.jpg \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) flow/picture.tcl > $(REPORTS)/final_picture.log 2>&1

final-reports: $(STAMPS)/final.done
	$(STAGE_REPORT) STAGE=place RUN_LOG_NAME_STEM=report_stage_place
	$(STAGE_REPORT) STAGE=clock RUN_LOG_NAME_STEM=report_stage_clock
	$(STAGE_REPORT) STAGE=final RUN_LOG_NAME_STEM=report_stage_final
	$(FLOW_RUN) $(call settings,CORNERS) STAGE=final RUN_LOG_NAME_STEM=report_clock_final \
	  RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl

# Slew on placement estimates against extracted: design repair before
# routing sees only the estimate, so SLEW_MARGIN must cover the ratio.
SLEW_MARGIN := $(shell sed -n 's/^export SLEW_MARGIN *= *//p' flow/config.mk)
.PHONY: slew-margin slew-margin-test
slew-margin: $(STAMPS)/final.done
	$(FLOW_RUN) RUN_LOG_NAME_STEM=report_slew RUN_SCRIPT=$(CURDIR)/flow/report_slew.tcl
	scripts/slew_margin.py $(REPORTS)/slew_estimate.txt $(REPORTS)/slew_extracted.txt $(SLEW_MARGIN)

# A margin of 0 must fail on the same listings.
slew-margin-test:
	@if scripts/slew_margin.py $(REPORTS)/slew_estimate.txt $(REPORTS)/slew_extracted.txt 0; then \
	  echo "slew_margin passed a margin of 0"; exit 1; \
	fi
	@echo "margin of 0 detected"

# ==============================================================================
# ---- checks
# ==============================================================================

# Floorplan and scan targets on the placed design
FLOORPLAN_DATABASE ?= $(PLACED)
CHECK_FLOORPLAN = $(FLOW_RUN) RUN_LOG_NAME_STEM=check_floorplan \
                    RUN_SCRIPT="$(CURDIR)/scripts/check_floorplan.py $(abspath $(FLOORPLAN_DATABASE))"

.PHONY: check-floorplan
check-floorplan: $(STAMPS)/place.done
	$(CHECK_FLOORPLAN)

# The bad case must be caught: the check fails on it, or this target fails.
.PHONY: check-floorplan-test
check-floorplan-test: $(STAMPS)/place.done
	@mkdir -p $(REPORTS)
	@if $(FLOW_RUN) RUN_LOG_NAME_STEM=check_floorplan_bad \
	      RUN_SCRIPT="$(CURDIR)/scripts/check_floorplan.py $(CURDIR)/$(PLACED) $(CURDIR)/tests/cases/floorplan_bad.tcl" \
	      > $(REPORTS)/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed the bad floorplan"; exit 1; \
	fi
	grep '^FAIL' $(REPORTS)/check_floorplan_bad.txt
	@echo "bad floorplan detected"

# The ECO's reading of the router's rule check (flow/eco.tcl), on reports
# with known markers and on a broken one
.PHONY: eco-check-test
eco-check-test:
	tclsh tests/eco_check.tcl

# Constraints of both modes, macros and supplies, as CI holds them
.PHONY: ci-flow
ci-flow: $(STAMPS)/place.done
	for sdc in $(SDC); do \
	  CHECK_SDC=$(CURDIR)/$$sdc $(FLOW_RUN) RUN_LOG_NAME_STEM=check_flow \
	    RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl || exit 1; \
	done
	$(CHECK_FLOORPLAN)

.PHONY: early
early: $(STAMPS)/place.done
	signoff run signoff/bpm_tile.toml --early $(PLACED) --out build/check/early -j $(THREADS)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD) $(dir $(PLATFORM))

# ==============================================================================
# ---- verification and CI
# ==============================================================================
include mk/verify.mk
include mk/views.mk
include mk/margins.mk
include mk/platform.mk
include mk/rc.mk
include mk/flat.mk

# The test command of the repository: function sign-off, the flow through
# placement with its checks, and early sign-off on the placed database.
.PHONY: ci
ci:
	scripts/ci.sh

# The full sign-off: the layout to GDS and its views, the project's own
# checks on the final layout, and every group of the sign-off command.
.PHONY: signoff
SIGNOFF_ARGS ?=
signoff:
	THREADS=$(THREADS) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff.sh
