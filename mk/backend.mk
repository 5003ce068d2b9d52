# Back-end flow from the clock tree to GDS
# Each stage restarts from the database of the one before it, under the
# same content-hash stamps as the front of the flow. make final runs them
# all and leaves 6_final.odb and 6_final.gds in the flow folder.

PYTHON_EXE ?= python3
SDC_FILES = $(wildcard flow/constraints/*.sdc)

CTS_INPUTS = $(FLOW_DIR)/place.stamp flow/cts.tcl flow/platform.tcl flow/fences.tcl scripts/report_clock_tree.tcl $(SDC_FILES)
GRT_INPUTS = $(FLOW_DIR)/cts.stamp flow/grt.tcl flow/dont_touch.tcl flow/weak_drivers.tcl flow/platform.tcl flow/fences.tcl $(SDC_FILES)
ROUTE_INPUTS = $(FLOW_DIR)/grt.stamp flow/route.tcl flow/platform.tcl
DRIVERS_INPUTS = $(FLOW_DIR)/route.stamp flow/drivers.tcl flow/weak_drivers.tcl flow/long_nets.tcl flow/dont_touch.tcl flow/eco_route.tcl flow/extract.tcl flow/platform.tcl \
	flow/fences.tcl $(SDC_FILES)
MODES_INPUTS = $(FLOW_DIR)/drivers.stamp flow/close_modes.py flow/mode_timing.tcl flow/eco.tcl flow/gate_skew.tcl flow/long_nets.tcl flow/weak_drivers.tcl flow/eco_route.tcl flow/dont_touch.tcl flow/extract.tcl \
	flow/platform.tcl flow/fences.tcl $(SDC_FILES)
ANTENNAS_INPUTS = $(FLOW_DIR)/modes.stamp flow/antennas.tcl flow/dont_touch.tcl flow/eco_route.tcl flow/platform.tcl flow/fences.tcl
RETIME_INPUTS = $(FLOW_DIR)/antennas.stamp flow/close_modes.py flow/mode_timing.tcl flow/eco.tcl flow/gate_skew.tcl flow/long_nets.tcl flow/weak_drivers.tcl flow/eco_route.tcl flow/dont_touch.tcl \
	flow/extract.tcl flow/platform.tcl flow/fences.tcl $(SDC_FILES)
FINISH_INPUTS = $(FLOW_DIR)/retime.stamp flow/finish.tcl flow/extract.tcl flow/platform.tcl flow/close_modes.py flow/mode_timing.tcl $(SDC_FILES)
GDS_INPUTS = $(FLOW_DIR)/finish.stamp flow/gds.py flow/fill.py

.PHONY: cts grt route drivers modes antennas retime finish gds final

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(FLOW_DIR)/5_cts.odb,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),$(FLOW_DIR)/5_grt.odb,$(OPENROAD) flow/grt.tcl)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),$(FLOW_DIR)/5_route.odb,$(OPENROAD) flow/route.tcl)

# Strong drivers on the nets that the extracted wires make slow
DRIVERS_SLEW ?= 1.5
DRIVERS_CAP ?= 0.30
DRIVERS_WEAK_SLEW ?= 0.6
DRIVERS_WEAK_SLACK ?= 0.5
DRIVERS_CLOCK_SLEW ?= 0.18
DRIVERS_CLOCK_FAR ?= 150
# A routed net over the bounds whose farthest load lies as far along its
# wire as the placement's repair wire length (2,000 um, flow/platform.tcl)
# or farther is split at the middle of that path
DRIVERS_LONG_WIRE ?= 2000
drivers: route
	$(call run_stage,drivers,$(DRIVERS_INPUTS),$(FLOW_DIR)/5_drivers.odb,DRIVERS_INPUT=5_route DRIVERS_OUTPUT=5_drivers DRIVERS_SLEW=$(DRIVERS_SLEW) DRIVERS_CAP=$(DRIVERS_CAP) DRIVERS_WEAK_SLEW=$(DRIVERS_WEAK_SLEW) DRIVERS_WEAK_SLACK=$(DRIVERS_WEAK_SLACK) DRIVERS_CLOCK_SLEW=$(DRIVERS_CLOCK_SLEW) DRIVERS_CLOCK_FAR=$(DRIVERS_CLOCK_FAR) DRIVERS_LONG_WIRE=$(DRIVERS_LONG_WIRE) $(OPENROAD) flow/drivers.tcl)

# Rounds until every mode is clean at both corners
# Each round repairs the mode that fails (setup in func first, then hold
# in func, bist and shift), and all three modes are timed again on the
# round's extraction before the next.
MODES_ROUNDS ?= 4
modes: drivers
	$(call run_stage,modes,$(MODES_INPUTS),$(FLOW_DIR)/5_modes.odb,DRIVERS_LONG_WIRE=$(DRIVERS_LONG_WIRE) $(PYTHON_EXE) flow/close_modes.py 5_drivers 5_modes $(MODES_ROUNDS))

# Antenna diodes in the wrappers' fence groups
antennas: modes
	$(call run_stage,antennas,$(ANTENNAS_INPUTS),$(FLOW_DIR)/5_eco_final.odb,ANTENNAS_INPUT=5_modes ANTENNAS_OUTPUT=5_eco_final $(OPENROAD) flow/antennas.tcl)

# Closing rounds again after the antenna stage
# The antenna stage reroutes the nets that take diodes and times nothing:
# in the clone at 5c864fd its reroute gave a lane 0 net 0.25 pF behind an
# a21oi_1 (setup -0.773 ns) and two flip-flop outputs over 300 fF. The
# modes stage's rounds run again on its database, with antenna repair in
# each round, so that no rerouted net is left over the ratio.
retime: antennas
	$(call run_stage,retime,$(RETIME_INPUTS),$(FLOW_DIR)/5_retime.odb,MODES_ANTENNAS=1 DRIVERS_LONG_WIRE=$(DRIVERS_LONG_WIRE) $(PYTHON_EXE) flow/close_modes.py 5_eco_final 5_retime $(MODES_ROUNDS))

finish: retime
	$(call run_stage,finish,$(FINISH_INPUTS),$(FLOW_DIR)/6_final.odb,$(OPENROAD) flow/finish.tcl && $(PYTHON_EXE) flow/close_modes.py --report 6_final)

gds: finish
	$(call run_stage,gds,$(GDS_INPUTS),$(FLOW_DIR)/6_final.gds,$(PYTHON_EXE) flow/gds.py)

final: gds
