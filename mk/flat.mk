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

flat_inputs = $(VIEWS)/bpm_tile.v $(VIEWS)/bpm_tile.spef $(FLAT)/port_caps.txt flow/flat_timing.tcl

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
