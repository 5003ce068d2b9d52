# Sequential equivalence against release 1.1

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_RTL ?= rtl
EQUIV_REFERENCE ?= d3d6ab5
EQUIV_THREADS ?= 2
EQUIV_TIMEOUT ?= 300
EQUIV_BUDGET ?= 840
# The SPI reply tag, register accesses beside a waiting memory access and
# the judgement after the last dump record changed these modules' function
# after release 1.1, so they are named and left unproven. corr_core only
# wires the tag between the first two, but its inner units' ports then
# differ from the reference, which the proof cannot match. The bench's
# spi_reply, spi_waiting and fault_bit runs cover the change.
EQUIV_REPAIRED ?= spi_target host_regs block_sequencer corr_core
EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_CHECK = python3 scripts/equiv_units.py --reference $(EQUIV_REFERENCE) --liberty $(EQUIV_LIBERTY) \
	--repaired $(EQUIV_REPAIRED) \
	--jobs $(EQUIV_THREADS) --timeout $(EQUIV_TIMEOUT) --budget $(EQUIV_BUDGET)

.PHONY: equiv equiv-faults

# Prove every instance of a changed module against its release 1.1 form
equiv:
	@mkdir -p $(EQUIV_DIR)
	set -o pipefail; $(EQUIV_CHECK) --rtl $(EQUIV_RTL) --out $(EQUIV_DIR)/check 2>&1 | tee $(EQUIV_DIR)/equiv.log

# Plant each fault and see the check give the expected verdict on its unit
# Each entry is fault:module:gate:term:unit:verdict. A fault copies the RTL
# and drops the term from the OR that enables the gate, or from the OR of the
# enable's signal named after an @ (term@signal). The fault self
# proves the module's release 1.1 form against itself, and no_reference
# names a commit that does not exist, so the check must stop at once.
EQUIV_FAULTS := \
	lane_load_dropped:corr_lane:lane_gate:load_enable:kankan_corr.core.engine.lane[0].correlator:NOT_EQUIVALENT \
	lane_collect:corr_lane:partials_gate:collect@partials_load:kankan_corr.core.engine.lane[3].correlator:NOT_EQUIVALENT \
	self:corr_lane:-:-:kankan_corr.core.engine.lane[0].correlator:EQUIVALENT \
	self:sram_512x64:-:-:kankan_corr.core.engine.states.state0:EQUIVALENT \
	no_reference:-:-:-:-:EQUIV+FAIL

equiv-faults:
	@mkdir -p $(EQUIV_DIR)/faults
	@missed=0; \
	for entry in $(EQUIV_FAULTS); do \
	  IFS=: read fault module gate term unit expected <<< "$$entry"; \
	  expected=$${expected//+/ }; \
	  name=$$fault-$$module; \
	  log=$(EQUIV_DIR)/faults/$$name.log; \
	  case $$fault in \
	    self) \
	      $(EQUIV_CHECK) --gate-reference --include $$module --only "$$unit" --out $(EQUIV_DIR)/faults/$$name > $$log 2>&1 ;; \
	    no_reference) \
	      $(EQUIV_CHECK) --reference 0000000000000000000000000000000000000000 --rtl $(EQUIV_RTL) \
	        --out $(EQUIV_DIR)/faults/$$name > $$log 2>&1 ;; \
	    *) \
	      signal=; [ "$${term#*@}" != "$$term" ] && signal="--signal $${term#*@}"; \
	      python3 scripts/equiv_fault.py --rtl $(EQUIV_RTL) --module $$module --gate $$gate --drop $${term%@*} $$signal \
	        --out $(EQUIV_DIR)/faults/$$name/rtl > $$log 2>&1 \
	      && $(EQUIV_CHECK) --rtl $(EQUIV_DIR)/faults/$$name/rtl --only "$$unit" --out $(EQUIV_DIR)/faults/$$name >> $$log 2>&1 ;; \
	  esac; \
	  if [ "$$unit" = - ]; then \
	    verdict=$$(grep -E '^EQUIV (PASS|FAIL)$$' $$log | tail -1); \
	  else \
	    verdict=$$(grep -F "equiv: $$unit ($$module) " $$log | sed -E 's/.*\) ([A-Z_]+) in .*/\1/'); \
	  fi; \
	  result=MISSED; \
	  [ "$$verdict" = "$$expected" ] && result=seen; \
	  [ $$result = seen ] || missed=$$((missed + 1)); \
	  printf "equiv faults: %-18s %-12s %-7s %s\n" $$fault $$module $$result "$$(grep -m1 -E 'equiv: .*(EQUIVALENT|ERROR|TIMEOUT|UNDECIDED|reference commit)' $$log)"; \
	done; \
	echo "equiv faults: $$missed missed, logs in $(EQUIV_DIR)/faults"; \
	test $$missed -eq 0
