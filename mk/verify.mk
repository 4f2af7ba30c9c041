# ==============================================================================
# verify.mk : protocol models, bench, sign-off and CI targets
# ==============================================================================

SIGNOFF        = signoff run signoff/bpm_tile.toml
SIGNOFF_CORES ?= 4
CHECK_BUILD    = build/check

# ---- protocol models
# Each Murphi model is compiled with its own checker and must end with
# "No error found". Run outside CI.
MODELS       = ring_link pool_pipeline
MODEL_BUILD  = build/model

.PHONY: model
model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.log: murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $@.new 2>&1 || { tail -40 $@.new; exit 1; }
	grep -q "No error found" $@.new || { tail -40 $@.new; exit 1; }
	mv $@.new $@
	grep -E "states|No error" $@

# The ring link model on four stops, reduced (one tag, every stop leaving
# reset at once and granting one clock later), with its progress property.
# The per-stop property that each own response is sent is left out here:
# "every request answered" implies it, since no request pending means no
# flit anywhere, and each liveness property adds a pass of its own. No
# error in 11,311,986 states, 48 minutes on four threads.
RING4_BUILD = $(MODEL_BUILD)/ring_link_4_reduced
.PHONY: model-ring4
model-ring4: $(RING4_BUILD).log

$(RING4_BUILD).log: murphi/ring_link.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  STOPS             : 3;$$/  STOPS             : 4;/' \
	    -e 's/^  TAGS              : OUTSTANDING;$$/  TAGS              : 1;/' \
	    -e 's/^  RESET_SKEW        : 2;$$/  RESET_SKEW        : 0;/' \
	    -e 's/^  START_WAIT        : 2;$$/  START_WAIT        : 0;/' \
	    -e '/^-- An own response leaves only by being sent\.$$/,/^end;$$/d' $< > $(RING4_BUILD).m
	@test "$$(diff $< $(RING4_BUILD).m | grep -c '^>')" = 4 \
	  || { echo "FAIL model-ring4: the four constants were not all set"; exit 1; }
	@test "$$(diff $< $(RING4_BUILD).m | grep -c '^<')" = 9 \
	  || { echo "FAIL model-ring4: not exactly the per-stop property removed"; exit 1; }
	grep -q '^liveness "every request answered"' $(RING4_BUILD).m
	! grep -q 'liveness "own response sent"' $(RING4_BUILD).m
	rumur --threads 4 --output $(RING4_BUILD).c $(RING4_BUILD).m
	cc -O2 -mcx16 -o $(RING4_BUILD) $(RING4_BUILD).c -lpthread
	timeout 7200 $(RING4_BUILD) > $@.new 2>&1 || { tail -40 $@.new; exit 1; }
	grep -q "No error found" $@.new || { tail -40 $@.new; exit 1; }
	mv $@.new $@
	grep -E "states|No error" $@

# ---- function
.PHONY: bench mutants coverage
bench:
	$(SIGNOFF) --only lock,design,bench --out $(CHECK_BUILD)/bench -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) --only mutants --out $(CHECK_BUILD)/mutants -j $(SIGNOFF_CORES)

coverage:
	$(SIGNOFF) --only coverage --out $(CHECK_BUILD)/coverage -j $(SIGNOFF_CORES)

# ---- own checks on the netlist, the RTL and the placement
# Each runs on the flow's newest stage database unless OWNCHECK_DATABASE
# names one; scan-shift also takes a netlist as SCAN_NETLIST. Each -test
# target runs the check on its bad case in tests/cases and fails unless
# the check fails there as it should.
OWNCHECK           = build/owncheck
OWNCHECK_DATABASE ?=
SCAN_NETLIST      ?=
SCAN_SHIFT         = scripts/scan_shift.py $(if $(OWNCHECK_DATABASE),--database $(OWNCHECK_DATABASE))
VT_SHARE           = VT_DATABASE=$(OWNCHECK_DATABASE) openroad -no_init -threads 4 -exit scripts/vt_share.tcl

.PHONY: scan-shift scan-shift-test xcheck xcheck-test vt-share vt-share-test
scan-shift:
	@mkdir -p $(OWNCHECK)
	set -o pipefail; $(SCAN_SHIFT) $(SCAN_NETLIST) | tee $(OWNCHECK)/scan_shift.txt

scan-shift-test:
	@mkdir -p $(OWNCHECK)
	@if $(SCAN_SHIFT) --case tests/cases/scan_shift_bad.tcl --out $(OWNCHECK)/scan_shift_bad \
	      > $(OWNCHECK)/scan_shift_bad.txt 2>&1; then \
	  echo "scan_shift passed the broken chain"; exit 1; \
	fi
	grep '^FAIL chain  5 core_clk' $(OWNCHECK)/scan_shift_bad.txt
	@echo "broken chain detected"

xcheck:
	@mkdir -p $(OWNCHECK)
	set -o pipefail; scripts/reset_xcheck.py | tee $(OWNCHECK)/xcheck.txt

xcheck-test:
	@mkdir -p $(OWNCHECK)
	@if scripts/reset_xcheck.py --case tests/cases/xcheck_bad.patch --out $(OWNCHECK)/xcheck_bad \
	      > $(OWNCHECK)/xcheck_bad.txt 2>&1; then \
	  echo "reset_xcheck passed the unreset register"; exit 1; \
	fi
	grep '^FAIL status_error ' $(OWNCHECK)/xcheck_bad.txt
	@echo "unreset register detected"

vt-share:
	@mkdir -p $(OWNCHECK)
	set -o pipefail; $(VT_SHARE) | tee $(OWNCHECK)/vt_share.txt

vt-share-test:
	@mkdir -p $(OWNCHECK)
	@if VT_CASE=tests/cases/vt_share_bad.tcl $(VT_SHARE) > $(OWNCHECK)/vt_share_bad.txt 2>&1; then \
	  echo "vt_share passed the SLVT-heavy placement"; exit 1; \
	fi
	grep '^FAIL vt share: SLVT' $(OWNCHECK)/vt_share_bad.txt
	@echo "SLVT excess detected"
