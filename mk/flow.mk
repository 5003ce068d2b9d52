# Physical design flow

FLOW_DIR ?= $(BUILD)/flow
FLOW_LOGS := $(FLOW_DIR)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_PERIOD_PS ?= 8333
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export PLATFORM_DIR FLOW_PERIOD_PS
export FLOW_OUT = $(FLOW_DIR)
export FLOW_REPORTS = $(FLOW_DIR)/reports
export FLOW_THREADS = $(THREADS)
export FLOW_RTL_FILES = $(RTL_FILES)
export QT_QPA_PLATFORM = offscreen

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl
BONDPAD_INPUTS = flow/bondpad_lef.py
FLOORPLAN_INPUTS = $(FLOW_DIR)/synth.stamp $(FLOW_DIR)/bondpad.stamp flow/floorplan.tcl flow/scan.tcl flow/ports.tcl flow/platform.tcl flow/layer_rc.tcl
PDN_INPUTS = $(FLOW_DIR)/floorplan.stamp flow/pdn.tcl flow/platform.tcl
PLACE_INPUTS = $(FLOW_DIR)/pdn.stamp flow/place.tcl flow/scan.tcl flow/platform.tcl flow/fences.tcl flow/buffer_tree.tcl \
	$(wildcard flow/constraints/*.sdc)

# Run a stage when the hash of its inputs and command differs from its stamp
# The hash follows file content, not dates, because the build folder
# outlives the checkout. Arguments: stage, inputs, output, command.
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@hash=$$( { cat $(2); echo '$(4)'; } | sha256sum | cut -c1-32 ); \
	if [ -f $(3) ] && [ -f $(FLOW_DIR)/$(1).stamp ] && [ "$$(cat $(FLOW_DIR)/$(1).stamp)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  echo "$(1): running, log in $(FLOW_LOGS)/$(1).log"; \
	  rm -f $(FLOW_DIR)/$(1).stamp; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_LOGS)/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(FLOW_DIR)/$(1).stamp; \
	fi
endef

.PHONY: synth bondpad floorplan pdn place check-floorplan

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(FLOW_DIR)/1_synth.v,yosys -c flow/synth.tcl)

bondpad:
	$(call run_stage,bondpad,$(BONDPAD_INPUTS),$(FLOW_DIR)/lef/bondpad_70x70.lef,$(PYTHON_EXE) flow/bondpad_lef.py)

floorplan: synth bondpad
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_DIR)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,$(PDN_INPUTS),$(FLOW_DIR)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,$(PLACE_INPUTS),$(FLOW_DIR)/4_place.odb,$(OPENROAD) flow/place.tcl)

check-floorplan: place
	set -o pipefail; $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log
