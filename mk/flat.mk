# ==============================================================================
# flat.mk : the tile timed flat inside a two-stop parent
# ==============================================================================

FLAT             = build/flat
FLAT_CORNERS     = slow fast
FLAT_SLACK_BOUND = 100
FLAT_PAIR        = tests/flat/bpm_pair.v
FLAT_PAIR_SDC    = tests/flat/bpm_pair.sdc
FLAT_BAD_SDC     = tests/cases/flat_skew_bad.sdc
FLAT_CHECK       = scripts/check_flat_timing.py

# Two instances of the tile's netlist view, each with the tile's SPEF under
# its own path, close one ring (tests/flat/bpm_pair.v). The nets across the
# tile edges carry the port nets' wire capacitance, which OpenSTA does not
# take from the SPEF there. The same views alone, with their own SDC, give
# the figures to compare. One OpenSTA session a corner and a design, each
# holding only its corner's Liberty.

# ---- Liberty of one corner
.PRECIOUS: $(FLAT)/libraries_%.txt
$(FLAT)/libraries_%.txt: $(STAMPS)/platform.done
	@mkdir -p $(@D)
	$(ORFS) print-$(shell echo $* | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*_LIB_FILES: //p' > $@.new
	@test -s $@.new || { echo "FAIL flat: no Liberty files for corner $*"; exit 1; }
	mv $@.new $@

# ---- wire of each port net
$(FLAT)/port_caps.txt: $(VIEWS)/bpm_tile.spef scripts/spef_port_caps.py
	@mkdir -p $(@D)
	scripts/spef_port_caps.py $< $@.new
	mv $@.new $@

# $(call flat_run,TOP,TILES,SDC,CORNER): one OpenSTA session, its result in $@
define flat_run
	@mkdir -p $(@D)
	FLAT_LIBS=$(FLAT)/libraries_$(4).txt FLAT_NETLIST=$(VIEWS)/bpm_tile.v FLAT_SPEF=$(VIEWS)/bpm_tile.spef \
	  FLAT_PARENT=$(if $(2),$(FLAT_PAIR)) FLAT_TOP=$(1) FLAT_TILES='$(2)' FLAT_SDC='$(3)' \
	  FLAT_SLACK_BOUND=$(FLAT_SLACK_BOUND) FLAT_CORNER=$(4) FLAT_PORT_CAPS=$(FLAT)/port_caps.txt FLAT_OUT=$@.new \
	  sta -no_splash -exit flow/flat_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv $@.new $@
endef

flat_inputs = $(VIEWS)/bpm_tile.v $(VIEWS)/bpm_tile.spef $(FLAT)/port_caps.txt flow/flat_timing.tcl \
              flow/link_timing.tcl

$(FLAT)/pair_%.txt: $(FLAT)/libraries_%.txt $(flat_inputs) $(FLAT_PAIR) $(FLAT_PAIR_SDC)
	$(call flat_run,bpm_pair,u_a u_b,$(FLAT_PAIR_SDC),$*)

$(FLAT)/alone_%.txt: $(FLAT)/libraries_%.txt $(flat_inputs) $(VIEWS)/bpm_tile_func.sdc
	$(call flat_run,bpm_tile,,$(VIEWS)/bpm_tile_func.sdc,$*)

# ---- check
.PHONY: flat-timing flat-timing-test
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/pair_$(corner).txt $(FLAT)/alone_$(corner).txt)
	$(FLAT_CHECK) --pair $(foreach corner,$(FLAT_CORNERS),$(FLAT)/pair_$(corner).txt) \
	  --alone $(foreach corner,$(FLAT_CORNERS),$(FLAT)/alone_$(corner).txt) | tee $(FLAT)/flat_timing.txt

# The bad case clocks stop b 300 ps after stop a, which the ring links from
# a to b cannot hold at the fast corner. The check must fail on it, or this
# target fails.
$(FLAT)/bad_fast.txt: $(FLAT)/libraries_fast.txt $(flat_inputs) $(FLAT_PAIR) $(FLAT_PAIR_SDC) $(FLAT_BAD_SDC)
	$(call flat_run,bpm_pair,u_a u_b,$(FLAT_PAIR_SDC) $(FLAT_BAD_SDC),fast)

flat-timing-test: $(FLAT)/bad_fast.txt $(FLAT)/alone_fast.txt
	@if $(FLAT_CHECK) --pair $< --alone $(FLAT)/alone_fast.txt > $(FLAT)/flat_timing_bad.txt 2>&1; then \
	  cat $(FLAT)/flat_timing_bad.txt; \
	  echo "check_flat_timing passed the bad case"; exit 1; \
	fi
	grep -E '^FAIL link u_b' $(FLAT)/flat_timing_bad.txt
	@echo "bad flat timing detected"

# ---- the same pair timed from the Liberty models
# Each tile is its late model for setup and its early model for hold, which
# carry the derates of the func SDC, so the parent derates neither
# (tests/flat/bpm_pair_models.sdc). The ring links must read no more than
# the optimism below above their flat figures at each corner, so that a
# parent timed from the models finds every miss that flat timing finds,
# and no more than MODEL_PESSIMISM below them. Flat timing lumps the wire
# of both tiles' port nets at the driver of each link, without resistance
# (flat_timing.tcl), where the models time the driver on its own net's RC
# and the receiving net as its pin capacitance. On run r30's views that
# put flat setup up to 6.4 ps at SS below the models' (cw_out_credit[1]:
# 4.6 ps at the port buffer, 1.8 ps at the receiving buffer from the
# slower transition), and hold within 1 ps; setup on the links has 715 ps
# or more.
MODEL_PAIR_SDC        = $(FLAT_PAIR_SDC) tests/flat/bpm_pair_models.sdc
MODEL_SETUP_OPTIMISM  = 10
MODEL_HOLD_OPTIMISM   = 1
MODEL_PESSIMISM       = 20
MODEL_CHECK           = scripts/check_model_timing.py --setup-optimism $(MODEL_SETUP_OPTIMISM) \
                        --hold-optimism $(MODEL_HOLD_OPTIMISM) --pessimism $(MODEL_PESSIMISM)

# $(call model_run,LATE,EARLY,CORNER): one OpenSTA session, its result in $@
define model_run
	@mkdir -p $(@D)
	MODEL_LIBS=$(FLAT)/libraries_$(3).txt MODEL_LATE=$(1) MODEL_EARLY=$(2) MODEL_PARENT=$(FLAT_PAIR) \
	  MODEL_TOP=bpm_pair MODEL_TILES='u_a u_b' MODEL_SDC='$(MODEL_PAIR_SDC)' MODEL_CORNER=$(3) MODEL_OUT=$@.new \
	  sta -no_splash -exit flow/model_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv $@.new $@
endef

$(FLAT)/models_%.txt: $(FLAT)/libraries_%.txt $(VIEWS)/bpm_tile_%.lib $(VIEWS)/bpm_tile_%_early.lib \
    $(FLAT_PAIR) $(MODEL_PAIR_SDC) flow/model_timing.tcl flow/link_timing.tcl
	$(call model_run,$(VIEWS)/bpm_tile_$*.lib,$(VIEWS)/bpm_tile_$*_early.lib,$*)

.PHONY: model-timing model-timing-test
model-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/models_$(corner).txt $(FLAT)/pair_$(corner).txt)
	$(MODEL_CHECK) --flat $(foreach corner,$(FLAT_CORNERS),$(FLAT)/pair_$(corner).txt) \
	  --models $(foreach corner,$(FLAT_CORNERS),$(FLAT)/models_$(corner).txt) | tee $(FLAT)/model_timing.txt

# The bad case is the fast model as write_timing_model writes it, without
# the derates and with each output's latest arrival, read for setup and
# hold alike. The check must fail on it, or this target fails.
$(FLAT)/bad_models_fast.txt: $(FLAT)/libraries_fast.txt $(VIEWS_WORK)/bpm_tile_fast_raw.lib \
    $(FLAT_PAIR) $(MODEL_PAIR_SDC) flow/model_timing.tcl flow/link_timing.tcl
	$(call model_run,$(VIEWS_WORK)/bpm_tile_fast_raw.lib,$(VIEWS_WORK)/bpm_tile_fast_raw.lib,fast)

model-timing-test: $(FLAT)/bad_models_fast.txt $(FLAT)/pair_fast.txt
	@if $(MODEL_CHECK) --flat $(FLAT)/pair_fast.txt --models $< > $(FLAT)/model_timing_bad.txt 2>&1; then \
	  cat $(FLAT)/model_timing_bad.txt; \
	  echo "check_model_timing passed the bad case"; exit 1; \
	fi
	grep -E '^FAIL link u_a cw_in hold at fast: the models read' $(FLAT)/model_timing_bad.txt
	@echo "optimistic models detected"
