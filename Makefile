# Pickaxen-EAT build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
THREADS ?= 8

BUILD := build

.PHONY: all test unit check-floorplan-cases signoff-function signoff-early views signoff clean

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
# targets that sign-off does not measure. The slice's router may leave nets of its ECO in violation, and those are
# routed again. The top takes two ECO rounds, the second on the extraction of the first one's routing, and then a
# round of flavour swaps that changes no wire. The input port wires nearest the slew limit are then routed again on
# the extraction of that result, and a second flavour round and a round of hold buffers, each on the extraction of the
# rerouted top, answer the hold that the shorter wires take away. The flavour swaps change no wire, so both rounds
# read the same extraction.
signoff:
	$(MAKE) slice-final
	signoff run signoff/eat_slice.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_slice_eco
	$(MAKE) slice-eco SLICE_ECO_PARASITICS=$(BUILD)/signoff/eat_slice_eco/parasitics
	if grep -q 'net:' $(BUILD)/eat_slice/reports/11_eco_drc.rpt; then $(MAKE) slice-reroute; fi
	$(MAKE) slice-abstract top-gds
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco
	$(MAKE) top-final-eco TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco/parasitics
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco2
	$(MAKE) top-final-eco TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco2/parasitics
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco3
	$(MAKE) top-final-vt TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco3/parasitics
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco4
	$(MAKE) top-final-reroute TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco4/parasitics
	signoff run signoff/eat_top.toml --only parasitics -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top_eco5
	$(MAKE) top-final-vt TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco5/parasitics
	$(MAKE) top-final-hold TOP_ECO_PARASITICS=$(BUILD)/signoff/eat_top_eco5/parasitics
	signoff run signoff/eat_slice.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_slice
	signoff run signoff/eat_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eat_top
	$(MAKE) flat-timing clock-tree scan-shift xcheck-layout ir-drop-shift ir-drop-shift-top
	$(MAKE) cell-shares CELL_SHARES_DB=$(BUILD)/eat_slice/final.odb
	$(MAKE) cell-shares CELL_SHARES_DB=$(BUILD)/eat_top/final.odb

# HAND-OFF VIEWS
views: signoff
	mkdir -p $(BUILD)/views
	cp $(BUILD)/eat_top/final.gds $(BUILD)/eat_slice/final.gds $(BUILD)/views/
	cp $(BUILD)/eat_slice/eat_slice.lef $(BUILD)/eat_slice/eat_slice_*.lib $(BUILD)/views/
	cp $(BUILD)/signoff/eat_top/layout/final.v $(BUILD)/views/eat_top.v
	cp $(BUILD)/signoff/eat_slice/layout/final.v $(BUILD)/views/eat_slice.v
	for corner in SS TT FF; do \
	  cp $(BUILD)/signoff/eat_top/parasitics/$$corner.spef $(BUILD)/views/eat_top_$$corner.spef; \
	  cp $(BUILD)/signoff/eat_slice/parasitics/$$corner.spef $(BUILD)/views/eat_slice_$$corner.spef; \
	done
	cp constraints/*.sdc $(BUILD)/views/

clean:
	rm -rf $(BUILD)/*

# The top's synthesis reads the slice's abstract views.
$(BUILD)/eat_top/synth.digest: $(BUILD)/eat_slice/eat_slice.lef $(BUILD)/eat_slice/eat_slice_slow.lib $(BUILD)/eat_slice/eat_slice_typical.lib \
  $(BUILD)/eat_slice/eat_slice_fast.lib
