# Pickaxen-EAT build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
THREADS ?= 8

BUILD := build

.PHONY: all test unit check-floorplan-cases signoff-function signoff-early views signoff signoff-slice-route signoff-slice-eco signoff-slice-signoff signoff-top-place signoff-top-route signoff-top-eco views-files views-sdc clean

all: test

# TESTS
test: unit check-floorplan-cases top-check-floorplan-cases xcheck xcheck-cases cell-shares-cases signoff-function

unit:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

SIGNOFF_CORES ?= 8

signoff-function:
	signoff run signoff/eat_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_slice.function
	signoff run signoff/eat_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top.function

signoff-early: slice-place top-synth
	signoff run signoff/eat_slice.toml --early $(BUILD)/eat_slice/5_place.odb --out $(BUILD)/signoff/eat_slice.early
	signoff run signoff/eat_top.toml --early $(BUILD)/eat_top/1_synth.v --out $(BUILD)/signoff/eat_top.early

-include model/model.mk
-include tb/bench.mk
-include flow/slice.mk
-include flow/top.mk
-include flow/checks.mk

# FULL SIGN-OFF
# Every level is rebuilt to GDS and repaired by ECO on sign-off's own extraction, then signed off, then held to the
# targets that sign-off does not measure. Once the slice is globally routed, its early views let the top be synthesised
# and placed while the slice is routed, and its routed views let the top's tree be built and routed while the slice
# is repaired, each side with its own threads. The slice is signed off beside the top's ECO rounds. The slice's router may leave nets of its ECO
# in violation, and those are routed again. A second slice round, on sign-off's extraction of that result, mends the
# slew of nets that the routes laid longer than the ECO estimated and the hold that the reroute took away. The top takes two ECO rounds, the second on the extraction of the first one's routing, and then a
# round of flavour swaps that changes no wire. The input port wires nearest the slew limit are then routed again on
# the extraction of that result, and a second flavour round and a round of hold buffers, each on the extraction of the
# rerouted top, answer the hold that the shorter wires take away. The flavour swaps change no wire, so both rounds
# read the same extraction. A port reroute that finds no input wire near the slew limit, or a hold round that finds no
# endpoint below its margin, writes nothing and keeps the final database as it is.
#
# Each ECO round and each sign-off run leaves a stamp in $(STEPS), so that an interrupted run goes on from the step
# it was in. A round edits the final database in place and must not run twice on it. A slice or top that is built
# again from an earlier stage has a newer final digest than the first stamp, so its rounds start over. A round whose
# own script changes is not run again by itself: remove $(STEPS) for that.
STEPS := $(BUILD)/signoff_steps
SLICE_FINAL_DIGEST := $(BUILD)/eat_slice/final.sum
TOP_FINAL_DIGEST := $(BUILD)/eat_top/final.digest

SLICE_THREADS ?= $(THREADS)

signoff:
	$(MAKE) slice-early-views
	$(MAKE) -j2 signoff-slice-route signoff-top-place
	$(MAKE) -j2 signoff-slice-eco signoff-top-route
	$(MAKE) -j2 signoff-slice-signoff signoff-top-eco
	@test -e $(STEPS)/signoff_slice || { echo "the slice's sign-off failed (build/signoff/eat_slice)"; exit 1; }
	$(MAKE) $(STEPS)/top_flat_vt
	$(MAKE) $(STEPS)/signoff_top
	$(MAKE) -j4 -k layout-checks

# The project's checks of both signed-off layouts run side by side, and each goes on when another fails. Flat timing
# and the tree report run one after the other at THREADS threads; the scan flush takes one thread and the drop runs
# IR_SHIFT_THREADS, the top's after the slice's, whose shift power it reads.
.PHONY: layout-checks layout-checks-timing layout-checks-drop layout-checks-cells
layout-checks: layout-checks-timing scan-shift xcheck-layout layout-checks-drop layout-checks-cells

layout-checks-timing:
	$(MAKE) -k flat-timing clock-tree

layout-checks-drop:
	$(MAKE) ir-drop-shift
	$(MAKE) ir-drop-shift-top

layout-checks-cells:
	@failed=0; \
	for level in eat_slice eat_top; do \
		$(MAKE) --no-print-directory cell-shares CELL_SHARES_DB=$(BUILD)/$$level/final.odb || failed=1; \
	done; \
	exit $$failed

signoff-slice-route:
	$(MAKE) slice-final slice-routed-views THREADS=$(SLICE_THREADS)

signoff-slice-eco:
	$(MAKE) $(STEPS)/slice_eco THREADS=$(SLICE_THREADS) SIGNOFF_CORES=$(SLICE_THREADS)
	$(MAKE) $(STEPS)/slice_eco2 THREADS=$(SLICE_THREADS) SIGNOFF_CORES=$(SLICE_THREADS)
	$(MAKE) slice-abstract THREADS=$(SLICE_THREADS)

# The slice's sign-off runs beside the top's ECO rounds. If it fails, the top's rounds still finish, and the build
# stops after them.
signoff-slice-signoff:
	-$(MAKE) $(STEPS)/signoff_slice SIGNOFF_CORES=$(SLICE_THREADS)

# The top's side takes the slice's stages as they stand, so that the two sides never both refresh the slice's digests.
signoff-top-place:
	$(MAKE) top-place -o $(SLICE)/8_groute.odb

signoff-top-route:
	$(MAKE) top-final -o $(SLICE)/8_groute.odb -o $(SLICE_FINAL_DIGEST)

signoff-top-eco:
	$(MAKE) top-gds -o $(SLICE)/8_groute.odb -o $(SLICE_FINAL_DIGEST)
	$(MAKE) $(STEPS)/top_hold -o $(SLICE)/8_groute.odb -o $(SLICE_FINAL_DIGEST)

$(STEPS)/slice_eco: $(SLICE_FINAL_DIGEST)
	signoff run signoff/eat_slice.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_slice_eco
	$(MAKE) slice-eco SLICE_ECO_PARASITICS=$(BUILD)/signoff/eat_slice_eco/parasitics
	if grep -q 'net:' $(BUILD)/eat_slice/reports/11_eco_drc.rpt; then $(MAKE) slice-reroute; fi
	@mkdir -p $(@D); touch $@

# The ECO buffers nets on its own estimates of their new wires, which the router can lay longer, and the reroute
# changes clock wires, so a second round mends slew and hold on sign-off's extraction of the result. Nets that its
# router leaves in violation are routed again as well.
$(STEPS)/slice_eco2: $(STEPS)/slice_eco
	signoff run signoff/eat_slice.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_slice_eco2
	$(MAKE) slice-eco2 SLICE_ECO_PARASITICS=$(BUILD)/signoff/eat_slice_eco2/parasitics
	if [ -e $(BUILD)/eat_slice/reports/13_eco2_drc.rpt ] && grep -q 'net:' $(BUILD)/eat_slice/reports/13_eco2_drc.rpt; then \
	  $(MAKE) slice-reroute REROUTE_REPORT=$(BUILD)/eat_slice/reports/13_eco2_drc.rpt; fi
	@mkdir -p $(@D); touch $@

$(STEPS)/top_eco: $(TOP_FINAL_DIGEST) $(STEPS)/slice_eco2
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco
	$(MAKE) top-final-eco TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco/parasitics
	@mkdir -p $(@D); touch $@

$(STEPS)/top_eco2: $(STEPS)/top_eco
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco2
	$(MAKE) top-final-eco TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco2/parasitics
	@mkdir -p $(@D); touch $@

$(STEPS)/top_vt: $(STEPS)/top_eco2
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco3
	$(MAKE) top-final-vt TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco3/parasitics
	@mkdir -p $(@D); touch $@

$(STEPS)/top_reroute: $(STEPS)/top_vt
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco4
	$(MAKE) top-final-reroute TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco4/parasitics
	@mkdir -p $(@D); touch $@

$(STEPS)/top_vt2: $(STEPS)/top_reroute
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco5
	$(MAKE) top-final-vt TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco5/parasitics
	@mkdir -p $(@D); touch $@

$(STEPS)/top_hold: $(STEPS)/top_vt2
	$(MAKE) top-final-hold TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco5/parasitics
	@mkdir -p $(@D); touch $@

# A sign-off run that fails leaves no stamp and stops the build. One that ends open, with every miss pending, goes on.
$(STEPS)/signoff_slice: $(STEPS)/slice_eco2
	signoff run signoff/eat_slice.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_slice
	@mkdir -p $(@D); touch $@

# The slice's views carry none of its derates, so the flat timing of both levels, on sign-off's extraction of the
# top after its last round, chooses the flavour steps that paths into a slice need for hold.
$(STEPS)/top_flat_vt: $(STEPS)/top_hold $(STEPS)/signoff_slice
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco6
	$(MAKE) top-final-flat-vt FLAT_VT_SIGNOFF=$(BUILD)/signoff/eat_top_eco6
	@mkdir -p $(@D); touch $@

$(STEPS)/signoff_top: $(STEPS)/top_flat_vt
	signoff run signoff/eat_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top
	@mkdir -p $(@D); touch $@

# HAND-OFF VIEWS
# views-files writes and gathers the views of an existing build without signing it off again.
VIEWS := $(BUILD)/views
SLICE_VIEW_SIGNOFF ?= $(BUILD)/signoff/eat_slice

views: signoff
	$(MAKE) -j3 views-files

views-files: top-views views-sdc
	cp $(BUILD)/eat_top/final.gds $(VIEWS)/eat_top.gds
	cp $(BUILD)/eat_slice/final.gds $(VIEWS)/eat_slice.gds
	cp $(BUILD)/eat_slice/eat_slice.lef $(BUILD)/eat_slice/eat_slice_*.lib $(VIEWS)/
	cp $(TOP_BUILD)/eat_top.lef $(TOP_BUILD)/eat_top_slow.lib $(TOP_BUILD)/eat_top_typical.lib $(TOP_BUILD)/eat_top_fast.lib \
	  $(VIEWS)/
	cp $(BUILD)/signoff/eat_top/layout/final.v $(VIEWS)/eat_top.v
	cp $(BUILD)/signoff/eat_slice/layout/final.v $(VIEWS)/eat_slice.v
	for corner in SS TT FF; do \
	  cp $(BUILD)/signoff/eat_top/parasitics/$$corner.spef $(VIEWS)/eat_top_$$corner.spef; \
	  cp $(BUILD)/signoff/eat_slice/parasitics/$$corner.spef $(VIEWS)/eat_slice_$$corner.spef; \
	done

# STAND-ALONE SDC
# at_mean_arrival picks its reference register on the layout, which takes sign-off's file. Each mode's SDC is read
# on its level's final database with sign-off's extraction of all three corners loaded, so that the pick is the register
# nearest the mean at every corner, and the copy in $(VIEWS) holds the words that each call returned in place of the
# call. The copy must then read in sta on the layout's netlist and SS extraction alone. An earlier stage is timed on
# placement estimates, and its own netlist and estimates stand in for the layout's. The func sessions also write the
# mean clock arrivals at each corner, which clock_arrival.txt gathers.
HANDOFF_WORK := $(BUILD)/handoff_sdc
TOP_HANDOFF_SDCS := $(VIEWS)/eat_top.sdc $(VIEWS)/eat_top_shift.sdc
SLICE_HANDOFF_SDCS := $(VIEWS)/eat_slice.sdc $(VIEWS)/eat_slice_shift.sdc

views-sdc: $(TOP_HANDOFF_SDCS) $(SLICE_HANDOFF_SDCS) $(VIEWS)/clock_arrival.txt

$(TOP_HANDOFF_SDCS): HANDOFF_LEVEL := eat_top
$(TOP_HANDOFF_SDCS): HANDOFF_BUILD := $(TOP_BUILD)
$(TOP_HANDOFF_SDCS): HANDOFF_STAGE := $(TOP_VIEW_STAGE)
$(TOP_HANDOFF_SDCS): HANDOFF_KIT := $(TOP_BUILD)/platform.tcl $(TOP_BUILD)/platform_views.tcl
$(TOP_HANDOFF_SDCS): HANDOFF_SIGNOFF := $(TOP_VIEW_SIGNOFF)
$(TOP_HANDOFF_SDCS): $(TOP_BUILD)/$(TOP_VIEW_STAGE).odb $(TOP_BUILD)/platform_views.tcl

$(SLICE_HANDOFF_SDCS): HANDOFF_LEVEL := eat_slice
$(SLICE_HANDOFF_SDCS): HANDOFF_BUILD := $(SLICE)
$(SLICE_HANDOFF_SDCS): HANDOFF_STAGE := $(SLICE_VIEW_STAGE)
$(SLICE_HANDOFF_SDCS): HANDOFF_KIT := $(SLICE)/platform.tcl
$(SLICE_HANDOFF_SDCS): HANDOFF_SIGNOFF := $(SLICE_VIEW_SIGNOFF)
$(SLICE_HANDOFF_SDCS): $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SLICE)/platform.tcl

HANDOFF_SDC = set -o pipefail; PHASE=$(1) LEVEL=$(HANDOFF_LEVEL) OUT=$(HANDOFF_WORK)/$*/$*.sdc KIT_FILES="$(HANDOFF_KIT)" \
  SLICE_VIEWS=$(TOP_SIGNOFF_VIEWS)
HANDOFF_LAYOUT = $(if $(filter final,$(HANDOFF_STAGE)),NETLIST=$(HANDOFF_SIGNOFF)/layout/final.v \
  SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef,NETLIST=$(HANDOFF_WORK)/$*/$(HANDOFF_LEVEL).v SPEF=$(HANDOFF_WORK)/$*/$(HANDOFF_LEVEL)_slow.spef)

$(TOP_HANDOFF_SDCS) $(SLICE_HANDOFF_SDCS): $(VIEWS)/%.sdc: constraints/%.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/$*
	$(call HANDOFF_SDC,write) SDC=constraints/$*.sdc WORK=$(HANDOFF_WORK)/$* BUILD_DIR=$(HANDOFF_BUILD) STAGE=$(HANDOFF_STAGE) \
	  PARASITICS=$(HANDOFF_SIGNOFF)/parasitics CORNERS="slow typical fast" \
	  $(if $(filter $(HANDOFF_LEVEL),$*),ARRIVALS=$(HANDOFF_WORK)/$*/arrivals.txt) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/$*/write.log
	$(call HANDOFF_SDC,check) $(HANDOFF_LAYOUT) sta -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
	  2>&1 | tee $(HANDOFF_WORK)/$*/check.log
	cp $(HANDOFF_WORK)/$*/$*.sdc $@

$(VIEWS)/clock_arrival.txt: $(VIEWS)/eat_top.sdc $(VIEWS)/eat_slice.sdc
	{ echo "Mean clock arrival in ps at the registers in func, on eat_top $(TOP_VIEW_STAGE) and eat_slice $(SLICE_VIEW_STAGE)"; \
	  printf '%-10s %-6s%8s%8s%8s\n' level clock SS TT FF; \
	  cat $(HANDOFF_WORK)/eat_top/arrivals.txt $(HANDOFF_WORK)/eat_slice/arrivals.txt; } > $@

clean:
	rm -rf $(BUILD)/*

# The top's synthesis reads the slice's early views.
$(BUILD)/eat_top/synth.digest: $(SLICE_EARLY)/eat_slice.lef $(SLICE_EARLY)/eat_slice_slow.lib $(SLICE_EARLY)/eat_slice_typical.lib \
  $(SLICE_EARLY)/eat_slice_fast.lib
