# ==============================================================================
# rc.mk : estimated net capacitance against the extraction
# ==============================================================================

NET_RC_REPORTS = $(REPORTS)
NET_CAP_RUN    = $(FLOW_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/report_net_cap.tcl

# ---- measurement on the final layout
# Lengths and extraction come from the final database, the global-route
# estimate from 5_1_grt.odb. The two OpenROAD sessions run one after the
# other, since each holds a whole database.
.PHONY: net-rc
net-rc: $(STAMPS)/final.done
	@for file in 5_1_grt.odb 6_final.odb 6_final.spef; do \
	  test -s $(RESULTS)/$$file || { echo "FAIL net_rc: $(RESULTS)/$$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(NET_RC_REPORTS)
	rm -f $(NET_RC_REPORTS)/net_length.csv $(NET_RC_REPORTS)/net_cap_grt.csv $(NET_RC_REPORTS)/net_cap.csv
	$(FLOW_RUN) RUN_LOG_NAME_STEM=net_length \
	  RUN_SCRIPT="$(CURDIR)/scripts/net_length.py $(abspath $(RESULTS))/6_final.odb $(CURDIR)/$(NET_RC_REPORTS)/net_length.csv"
	$(NET_CAP_RUN) NET_CAP_STAGE=grt RUN_LOG_NAME_STEM=net_cap_grt
	$(NET_CAP_RUN) NET_CAP_STAGE=final RUN_LOG_NAME_STEM=net_cap
	scripts/check_net_rc.py $(NET_RC_REPORTS)/net_cap.csv --lengths $(NET_RC_REPORTS)/net_length.csv \
	  --worst $(NET_RC_REPORTS)/net_rc_worst.txt | tee $(NET_RC_REPORTS)/net_rc.txt

# The bad case must be caught: from the measured table, the placement
# estimate made exact passes and the global-route estimate made 25% high
# fails, or this target fails.
.PHONY: net-rc-test
net-rc-test:
	@test -s $(NET_RC_REPORTS)/net_cap.csv || { echo "FAIL net_rc: run make net-rc first"; exit 1; }
	awk -f tests/cases/net_rc_bad.awk $(NET_RC_REPORTS)/net_cap.csv > $(NET_RC_REPORTS)/net_cap_bad.csv
	@if scripts/check_net_rc.py $(NET_RC_REPORTS)/net_cap_bad.csv > $(NET_RC_REPORTS)/net_rc_bad.txt 2>&1; then \
	  echo "check_net_rc passed the bad table"; exit 1; \
	fi
	grep '^FAIL net_rc: grt estimate' $(NET_RC_REPORTS)/net_rc_bad.txt
	@! grep '^FAIL net_rc: placement' $(NET_RC_REPORTS)/net_rc_bad.txt
	@echo "bad net capacitance detected"

# ---- how close any layer RC table can bring the estimates
# The estimates' lengths by direction and by layer, fitted on this run's own
# nets, and the bound that the routed lengths give, each also with the other
# nets' guides beside each net (scripts/net_rc_bounds.py).
# It reports and judges nothing; it fails only when it can't run.
NET_EST_RUN = $(FLOW_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/report_net_estimates.tcl

.PHONY: net-rc-bounds
net-rc-bounds:
	@test -s $(NET_RC_REPORTS)/net_cap.csv || { echo "FAIL net_rc_bounds: run make net-rc first"; exit 1; }
	rm -f $(NET_RC_REPORTS)/net_est_place.csv $(NET_RC_REPORTS)/net_est_grt.csv $(NET_RC_REPORTS)/net_guide_density.csv
	$(NET_EST_RUN) NET_EST_STAGE=final RUN_LOG_NAME_STEM=net_est_place
	$(NET_EST_RUN) NET_EST_STAGE=grt RUN_LOG_NAME_STEM=net_est_grt
	$(FLOW_RUN) RUN_LOG_NAME_STEM=net_guide_density \
	  RUN_SCRIPT="$(CURDIR)/scripts/net_guide_density.py $(abspath $(RESULTS))/5_1_grt.odb $(CURDIR)/$(NET_RC_REPORTS)/net_length.csv $(CURDIR)/$(NET_RC_REPORTS)/net_guide_density.csv"
	scripts/net_rc_bounds.py --cap $(NET_RC_REPORTS)/net_cap.csv --lengths $(NET_RC_REPORTS)/net_length.csv \
	  --place $(NET_RC_REPORTS)/net_est_place.csv --grt $(NET_RC_REPORTS)/net_est_grt.csv \
	  --density $(NET_RC_REPORTS)/net_guide_density.csv \
	  --spef $(RESULTS)/6_final.spef --run "$(or $(NET_RC_RUN),$(notdir $(CURDIR)))" \
	  > $(NET_RC_REPORTS)/net_rc_bounds.txt
	cat $(NET_RC_REPORTS)/net_rc_bounds.txt

# ---- layer RC table
# Fitted from the tables that make net-rc left; LAYER_RC_RUN names the run
# that made them.
.PHONY: layer-rc-table
layer-rc-table:
	@test -n "$(LAYER_RC_RUN)" || { echo "FAIL layer_rc: LAYER_RC_RUN names no run"; exit 1; }
	scripts/fit_layer_rc.py --cap $(NET_RC_REPORTS)/net_cap.csv --lengths $(NET_RC_REPORTS)/net_length.csv \
	  --spef $(RESULTS)/6_final.spef --kit $(PLATFORM)/setRC.tcl --rules $(PLATFORM)/rcx_patterns.rules \
	  --run $(LAYER_RC_RUN) --out flow/layer_rc_table.tcl
