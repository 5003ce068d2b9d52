# Hand-off views from the final routed database
# The views are written into $(BUILD)/handoff from the final stage's
# database, GDS and extraction, which are built only when one is missing.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(FLOW_DIR)/6_final.odb
HANDOFF_GDS ?= $(FLOW_DIR)/6_final.gds
HANDOFF_SPEF ?= $(FLOW_DIR)/6_final
HANDOFF_FINAL = $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF)_slow.spef $(HANDOFF_SPEF)_fast.spef
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(THREADS)
HANDOFF_CHECK = $(PYTHON_EXE) flow/handoff_check.py
HANDOFF_MODES = func shift bist

export HANDOFF_ODB

# Build a view, then time it and size its files
# Arguments: view, files, command. The command writes and checks the
# files, and each of them must then exist and be non-empty.
define handoff_view
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@rm -f $(2)
	@echo "handoff: writing the $(1) view, log in $(HANDOFF_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! ( $(3) ) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: FAIL $(1)"; exit 1; \
	fi; \
	for file in $(2); do \
	  test -s $$file || { echo "handoff: FAIL $(1), $$file is missing or empty"; exit 1; }; \
	done; \
	grep -E '^handoff (check|sdc|lef|liberty|netlist):' $(HANDOFF_LOGS)/$(1).log; \
	printf "%-14s %5d s %12d bytes  %s\n" $(1) $$(( $$(date +%s) - start )) $$(cat $(2) | wc -c) "$(notdir $(2))" \
	  | tee -a $(HANDOFF_DIR)/views.txt
endef

.PHONY: handoff handoff-final handoff-gds handoff-lef handoff-liberty-slow handoff-liberty-fast handoff-netlist \
	handoff-spef handoff-sdc

handoff: handoff-final
	@mkdir -p $(HANDOFF_DIR) && rm -f $(HANDOFF_DIR)/views.txt
	@$(MAKE) --no-print-directory handoff-gds handoff-lef handoff-liberty-slow handoff-liberty-fast handoff-netlist \
	  handoff-spef handoff-sdc
	@echo "handoff: every view written in $(HANDOFF_DIR)"
	@cat $(HANDOFF_DIR)/views.txt

# Build the final stage only when one of its outputs is missing
handoff-final:
	@missing=; \
	for file in $(HANDOFF_FINAL); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: building the final stage, missing$$missing"; $(MAKE) --no-print-directory final; \
	else \
	  echo "handoff: final stage outputs present in $(FLOW_DIR), not rebuilt"; \
	fi

# Copy the GDS that sign-off judged
handoff-gds:
	$(call handoff_view,gds,$(HANDOFF_DIR)/kankan_corr.gds,cp $(HANDOFF_GDS) $(HANDOFF_DIR)/kankan_corr.gds \
	  && cmp $(HANDOFF_GDS) $(HANDOFF_DIR)/kankan_corr.gds && $(HANDOFF_CHECK) gds $(HANDOFF_DIR)/kankan_corr.gds)

handoff-lef:
	$(call handoff_view,lef,$(HANDOFF_DIR)/kankan_corr.lef,HANDOFF_LEF=$(HANDOFF_DIR)/kankan_corr.lef \
	  HANDOFF_OPENINGS=$(HANDOFF_WORK)/bond_openings.txt $(HANDOFF_OPENROAD) flow/handoff_lef.tcl \
	  && $(HANDOFF_CHECK) lef $(HANDOFF_DIR)/kankan_corr.lef --openings $(HANDOFF_WORK)/bond_openings.txt)

# Model each corner in a session of its own from func without the driving cell
handoff-liberty-slow handoff-liberty-fast: handoff-liberty-%:
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON_EXE) flow/handoff_sdc.py flow/constraints/func.sdc $(HANDOFF_WORK)/func_model.sdc --drop set_driving_cell \
	  --title "Kankan-CORR func mode for the timing model"
	$(call handoff_view,liberty_$*,$(HANDOFF_DIR)/kankan_corr_$*.lib,HANDOFF_CORNER=$* \
	  HANDOFF_SPEF=$(HANDOFF_SPEF)_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc \
	  HANDOFF_LIBERTY=$(HANDOFF_DIR)/kankan_corr_$*.lib HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$*.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl \
	  && $(HANDOFF_CHECK) liberty $(HANDOFF_DIR)/kankan_corr_$*.lib --ports $(HANDOFF_WORK)/ports_$*.txt \
	    --constant scan_en --constant scan_mode)

handoff-netlist:
	$(call handoff_view,netlist,$(HANDOFF_DIR)/kankan_corr.v $(HANDOFF_DIR)/kankan_corr_power.v,\
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/kankan_corr HANDOFF_PORTS=$(HANDOFF_WORK)/ports_netlist.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl \
	  && $(HANDOFF_CHECK) verilog $(HANDOFF_DIR)/kankan_corr.v --ports $(HANDOFF_WORK)/ports_netlist.txt \
	  && $(HANDOFF_CHECK) verilog $(HANDOFF_DIR)/kankan_corr_power.v --ports $(HANDOFF_WORK)/ports_netlist.txt --power)

handoff-spef:
	$(call handoff_view,spef,$(HANDOFF_DIR)/kankan_corr_slow.spef $(HANDOFF_DIR)/kankan_corr_fast.spef,\
	  for corner in slow fast; do \
	    cp $(HANDOFF_SPEF)_$$corner.spef $(HANDOFF_DIR)/kankan_corr_$$corner.spef \
	    && cmp $(HANDOFF_SPEF)_$$corner.spef $(HANDOFF_DIR)/kankan_corr_$$corner.spef \
	    && $(HANDOFF_CHECK) spef $(HANDOFF_DIR)/kankan_corr_$$corner.spef || exit 1; \
	  done)

handoff-sdc:
	$(call handoff_view,sdc,$(HANDOFF_MODES:%=$(HANDOFF_DIR)/kankan_corr_%.sdc),\
	  for mode in $(HANDOFF_MODES); do \
	    $(PYTHON_EXE) flow/handoff_sdc.py flow/constraints/$$mode.sdc $(HANDOFF_DIR)/kankan_corr_$$mode.sdc \
	      --title "Kankan-CORR $$mode mode" \
	    && HANDOFF_SDC=$(HANDOFF_DIR)/kankan_corr_$$mode.sdc $(HANDOFF_OPENROAD) flow/handoff_sdc_check.tcl || exit 1; \
	  done)

# Pad list and port timing tables of the integration notes
PAD_LIST_ODB ?= $(HANDOFF_ODB)
PAD_LIST_SOURCE ?= the final database $(PAD_LIST_ODB)
PORT_TIMING_SIGNOFF ?= $(BUILD)/signoff/full
PORT_TIMING_SOURCE ?= the models in $(HANDOFF_DIR) and the sign-off run in $(PORT_TIMING_SIGNOFF)

.PHONY: pad-list pad-list-check port-timing

pad-list:
	openroad -python -exit scripts/pad_list.py $(PAD_LIST_ODB) --source "$(PAD_LIST_SOURCE)"

# Fail when the committed pad list differs from the database
pad-list-check:
	set -o pipefail; openroad -python -exit scripts/pad_list.py $(PAD_LIST_ODB) --source "$(PAD_LIST_SOURCE)" --check 2>&1 \
	  | grep '^pad list:'

port-timing:
	$(PYTHON_EXE) scripts/port_timing.py --slow $(HANDOFF_DIR)/kankan_corr_slow.lib --fast $(HANDOFF_DIR)/kankan_corr_fast.lib \
	  --signoff $(PORT_TIMING_SIGNOFF) --source "$(PORT_TIMING_SOURCE)"
