# ==============================================================================
# views.mk : hand-off views of bpm_tile from the final stage
# ==============================================================================

VIEWS          = build/views
VIEWS_WORK     = $(VIEWS)/work
VIEWS_DATABASE = 6_final.odb
CHECK_VIEW     = $(OPENROAD) $(CURDIR)/flow/views_check.tcl

# The final stage extracts one SPEF with one OpenRCX corner, and both timing
# corners read it. An empty VIEWS_SPEF makes the timing models use placement
# estimates, which is only meant for trials on a database that is not routed.
VIEWS_SPEF    ?= $(RESULTS)/6_final.spef

# Timing models at the flow's two corners and at the typical corner, which
# reads the platform's TC Liberty files.
VIEW_CORNERS = $(CORNERS) typical
TYPICAL_LIB_FILES = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

# Each corner has a late model, for setup, and an early one, for hold.
VIEW_LATE_MODELS  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bpm_tile_$(corner).lib)
VIEW_EARLY_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bpm_tile_$(corner)_early.lib)
VIEW_MODELS       = $(VIEW_LATE_MODELS) $(VIEW_EARLY_MODELS)

VIEW_FILES = $(VIEWS)/bpm_tile.gds $(VIEWS)/bpm_tile.lef $(VIEWS)/bpm_tile.v \
             $(VIEW_MODELS) \
             $(VIEWS)/bpm_tile.spef $(VIEWS)/bpm_tile_func.sdc $(VIEWS)/bpm_tile_shift.sdc

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-test
views:         $(VIEW_FILES)
views-gds:     $(VIEWS)/bpm_tile.gds
views-lef:     $(VIEWS)/bpm_tile.lef
views-lib:     $(VIEW_MODELS)
views-netlist: $(VIEWS)/bpm_tile.v
views-spef:    $(VIEWS)/bpm_tile.spef
views-sdc:     $(VIEWS)/bpm_tile_func.sdc $(VIEWS)/bpm_tile_shift.sdc

# Each view is written to a .new file, checked, and only then renamed, so a
# view that fails its check never stands as a target. The flow's results are
# checked in the recipes rather than named as prerequisites, so that make -j
# waits for the final stage instead of stopping on a file not yet written.

# $(call view_input,FILE): fail unless the flow left FILE
view_input = @test -s $(1) || { echo "FAIL views: $(1) is missing or empty"; exit 1; }

# $(call view_run,SCRIPT,LOG,SETTINGS): one OpenROAD session in the flow's
# environment, its log kept under VIEWS_WORK
define view_run
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(call view_input,$(RESULTS)/$(VIEWS_DATABASE))
	$(FLOW_RUN) RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(CURDIR)/flow/$(1) \
	  VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_OUT=$(CURDIR)/$@.new $(3) \
	  > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# ---- layout
$(VIEWS)/bpm_tile.gds: $(STAMPS)/gds.done
	@mkdir -p $(@D)
	$(call view_input,$(RESULTS)/6_final.gds)
	cp $(RESULTS)/6_final.gds $@.new
	@test "$$(head -c 4 $@.new | od -An -tx1 | tr -d ' \n')" = 00060002 \
	  || { echo "FAIL gds: $@.new has no stream header"; exit 1; }
	@grep -qa bpm_tile $@.new || { echo "FAIL gds: no structure bpm_tile"; exit 1; }
	mv $@.new $@

# ---- netlist
# Taps, fillers and decaps are left out.
$(VIEWS)/bpm_tile.v: $(STAMPS)/gds.done flow/views_netlist.tcl flow/views_check.tcl rtl/bpm_tile.sv
	$(call view_run,views_netlist.tcl,views_netlist)
	VIEWS_KIND=netlist VIEWS_FILE=$@.new VIEWS_RTL=rtl/bpm_tile.sv $(CHECK_VIEW)
	mv $@.new $@

# ---- abstract
$(VIEWS)/bpm_tile.lef: $(STAMPS)/gds.done $(VIEWS)/bpm_tile.v flow/views_lef.tcl \
                       flow/views_check.tcl
	$(call view_run,views_lef.tcl,views_lef)
	VIEWS_KIND=lef VIEWS_FILE=$@.new VIEWS_NETLIST=$(VIEWS)/bpm_tile.v $(CHECK_VIEW)
	mv $@.new $@

# ---- timing models
# write_timing_model adds the clock port's driving cell to every arc, so the
# model's constraints are func.sdc without set_driving_cell. Port delays and
# set_load are dropped as well, together with the arrivals they are placed
# against, because the parent brings its own budgets and loads and the output
# arcs are tables over load. write_timing_model sets the derates aside, and
# gives each clocked output its latest arrival only, so the derates go to a
# file of their own, and the same session times every port arc with and
# without them (flow/views_liberty.tcl). scripts/liberty_derate.py then
# writes the late model (setup margins and latest clock-to-output, with the
# derates) and the early model (the same margins, earliest clock-to-output).
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_timing_derate)[[:space:]]|at_mean_arrival' \
	  $< > $@.new
	mv $@.new $@

$(VIEWS_WORK)/func_derate.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -E '^[[:space:]]*set_timing_derate[[:space:]]' $< > $@.new \
	  || { echo "FAIL views: no set_timing_derate in $<"; exit 1; }
	mv $@.new $@

# Every model is written in its own session that holds only its corner's
# Liberty. The fakeram and fakeregfile macros have one Liberty view, a
# typical one, which every corner reads. The check holds each model's port
# arcs against the budgets of the func SDC view, and at the slow corner
# against their values.
model_settings = CORNERS=$* TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES)' \
                 VIEWS_SDC=$(CURDIR)/$(VIEWS_WORK)/func_model.sdc VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
                 VIEWS_DERATE=$(CURDIR)/$(VIEWS_WORK)/func_derate.sdc \
                 VIEWS_DERATE_OUT=$(CURDIR)/$(VIEWS_WORK)/bpm_tile_$*_figures.csv.new

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/bpm_tile_$(corner)_raw.lib): $(VIEWS_WORK)/bpm_tile_%_raw.lib: \
    $(STAMPS)/gds.done $(VIEWS_WORK)/func_model.sdc $(VIEWS_WORK)/func_derate.sdc flow/views_liberty.tcl
	$(if $(VIEWS_SPEF),$(call view_input,$(VIEWS_SPEF)))
	$(call view_run,views_liberty.tcl,views_liberty_$*,$(model_settings))
	mv $(VIEWS_WORK)/bpm_tile_$*_figures.csv.new $(VIEWS_WORK)/bpm_tile_$*_figures.csv
	mv $@.new $@

check_model = VIEWS_KIND=liberty VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS)/bpm_tile_func.sdc \
              VIEWS_ARRIVAL=$(VIEWS_WORK)/clock_arrival_func.txt $(CHECK_VIEW)

$(VIEW_LATE_MODELS): $(VIEWS)/bpm_tile_%.lib: $(VIEWS_WORK)/bpm_tile_%_raw.lib scripts/liberty_derate.py \
    $(VIEWS)/bpm_tile_func.sdc flow/views_check.tcl
	scripts/liberty_derate.py $< $(VIEWS_WORK)/bpm_tile_$*_figures.csv $@.new $(VIEWS)/bpm_tile_$*_early.lib.new \
	  > $(VIEWS_WORK)/liberty_derate_$*.txt || { cat $(VIEWS_WORK)/liberty_derate_$*.txt; exit 1; }
	@cat $(VIEWS_WORK)/liberty_derate_$*.txt
	VIEWS_FILE=$@.new $(check_model)
	VIEWS_FILE=$(VIEWS)/bpm_tile_$*_early.lib.new $(check_model)
	mv $(VIEWS)/bpm_tile_$*_early.lib.new $(VIEWS)/bpm_tile_$*_early.lib
	mv $@.new $@

$(VIEW_EARLY_MODELS): $(VIEWS)/bpm_tile_%_early.lib: $(VIEWS)/bpm_tile_%.lib
	@test -s $@ || { echo "FAIL views: $@ was not written with $<"; exit 1; }

# ---- parasitics
$(VIEWS)/bpm_tile.spef: $(STAMPS)/gds.done
	@mkdir -p $(@D)
	$(call view_input,$(RESULTS)/6_final.spef)
	cp $(RESULTS)/6_final.spef $@.new
	@head -n 1 $@.new | grep -q '^\*SPEF' || { echo "FAIL spef: $@.new has no SPEF header"; exit 1; }
	@grep -q '^\*DESIGN "bpm_tile"' $@.new || { echo "FAIL spef: design is not bpm_tile"; exit 1; }
	@grep -q '^\*D_NET' $@.new || { echo "FAIL spef: no nets"; exit 1; }
	mv $@.new $@

# ---- constraints
# Handed over as the flow reads them after the tree, for timing the block on
# its own. The port delays are placed against the clock arrival of a register
# inside the block, which at_mean_arrival of the sign-off procs picks on the
# final database at both flow corners. The view names that register's clock
# pin instead, so it sources nothing from outside the repository. The
# driving cell and the 5 fF load on every port stand in for the parent, so
# none of them carry over to a parent's SDC.
sdc_settings = $(call settings,CORNERS) VIEWS_MODE=$* VIEWS_ROOT=$(CURDIR) \
               VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_ARRIVAL=$(CURDIR)/$(VIEWS_WORK)/clock_arrival_$*.txt

$(VIEWS)/bpm_tile_%.sdc: $(STAMPS)/gds.done constraints/%.sdc $(VIEWS)/bpm_tile.v \
    flow/views_sdc.tcl flow/views_check.tcl
	$(if $(VIEWS_SPEF),$(call view_input,$(VIEWS_SPEF)))
	$(call view_run,views_sdc.tcl,views_sdc_$*,$(sdc_settings))
	VIEWS_KIND=sdc VIEWS_FILE=$@.new VIEWS_NETLIST=$(VIEWS)/bpm_tile.v $(CHECK_VIEW)
	mv $@.new $@

# ---- bad input
# Each check must fail on its bad view, or this target fails: the abstract
# with the pin cw_in_flit[0] cut out or moved to the wrong half of its edge,
# the netlist with a port bit less than the RTL, the SDC that sources the
# sign-off procs, and the slow model against a core clock 300 ps late. The
# model writer must also refuse figures whose derated hold slack of one
# input lies 100 ps above its plain slack.
VIEWS_BAD = $(VIEWS_WORK)/bad

# $(call expect_fail,SETTINGS,NAME,FAIL LINE): the check fails with FAIL LINE
define expect_fail
	@if $(1) $(CHECK_VIEW) > $(VIEWS_BAD)/$(2).out 2>&1; then \
	  echo "views_check passed the bad view $(2)"; exit 1; \
	fi
	grep '^FAIL $(3)' $(VIEWS_BAD)/$(2).out
endef

views-test: $(VIEWS)/bpm_tile.lef $(VIEWS)/bpm_tile.v $(VIEWS)/bpm_tile_func.sdc $(VIEWS)/bpm_tile_slow.lib \
            $(VIEWS_WORK)/bpm_tile_fast_raw.lib
	@mkdir -p $(VIEWS_BAD)
	awk '/^  PIN cw_in_flit\[0\]$$/ {skip = 1} !skip {print} /^  END cw_in_flit\[0\]$$/ {skip = 0}' \
	  $(VIEWS)/bpm_tile.lef > $(VIEWS_BAD)/pin_missing.lef
	tests/cases/views_bad.sh $(VIEWS) $(VIEWS_BAD)
	$(call expect_fail,VIEWS_KIND=lef VIEWS_FILE=$(VIEWS_BAD)/pin_missing.lef VIEWS_NETLIST=$(VIEWS)/bpm_tile.v,pin_missing,lef: pin cw_in_flit\[0\] )
	$(call expect_fail,VIEWS_KIND=lef VIEWS_FILE=$(VIEWS_BAD)/pin_side.lef VIEWS_NETLIST=$(VIEWS)/bpm_tile.v,pin_side,lef: pin cw_in_flit\[0\] on the west edge in M4 at y 1.020)
	$(call expect_fail,VIEWS_KIND=netlist VIEWS_FILE=$(VIEWS_BAD)/ports.v VIEWS_RTL=rtl/bpm_tile.sv,ports,netlist: port scan_out\[15\] missing)
	$(call expect_fail,VIEWS_KIND=sdc VIEWS_FILE=$(VIEWS_BAD)/sourced.sdc VIEWS_NETLIST=$(VIEWS)/bpm_tile.v,sourced,sdc: .* sources a file)
	$(call expect_fail,VIEWS_KIND=liberty VIEWS_FILE=$(VIEWS)/bpm_tile_slow.lib VIEWS_CORNER=slow \
	  VIEWS_SDC=$(VIEWS)/bpm_tile_func.sdc VIEWS_ARRIVAL=$(VIEWS_BAD)/late_arrival.txt,late_arrival,liberty: cw_in_)
	awk -F, 'BEGIN {OFS = ","} $$1 == "cw_in_flit[0]" && $$4 == "hold_rise" && $$5 == "derated" {$$6 += 100} {print}' \
	  $(VIEWS_WORK)/bpm_tile_fast_figures.csv > $(VIEWS_BAD)/figures_hold.csv
	@if scripts/liberty_derate.py $(VIEWS_WORK)/bpm_tile_fast_raw.lib $(VIEWS_BAD)/figures_hold.csv \
	    $(VIEWS_BAD)/late.lib $(VIEWS_BAD)/early.lib > $(VIEWS_BAD)/figures_hold.out 2>&1; then \
	  echo "liberty_derate passed the bad figures"; exit 1; \
	fi
	grep '^FAIL liberty_derate: cw_in_flit\[0\]: the derates lower the hold margin' $(VIEWS_BAD)/figures_hold.out
	@echo "bad views detected"
