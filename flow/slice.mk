# EAT_SLICE IMPLEMENTATION

SLICE ?= $(BUILD)/eat_slice
SLICE_EARLY ?= $(SLICE)/early
SLICE_ROUTED ?= $(SLICE)/routed
SLICE_FILES ?= rtl/slice.f
SLICE_CONFIG := flow/eat_slice/config.mk
SLICE_RTL = $(shell grep -v '^\s*\(#\|//\|$$\)' $(SLICE_FILES) 2>/dev/null)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SLICE)/orfs SLICE_FILE_LIST=$(CURDIR)/$(SLICE_FILES) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_KIT_VARIABLES := PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS \
	PLACE_SITE MAKE_TRACKS SET_RC_TCL TAP_CELL_NAME TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT

SLICE_FINISH_VARIABLES := FILL_CELLS RCX_RULES

SLICE_CORNERS ?= slow fast
SLICE_OPENROAD = set -o pipefail; BUILD_DIR=$(SLICE) CORNERS="$(or $(2),$(SLICE_CORNERS))" $(3) /usr/bin/time -f '%e s' -o $(SLICE)/logs/$(1).time \
	openroad -no_init -no_splash -threads $(THREADS) -exit
SLICE_LOG = 2>&1 | tee $(SLICE)/logs/$(1).log
SLICE_TCL := flow/common/corners.tcl flow/common/parasitics.tcl flow/common/checks.tcl \
	constraints/eat_slice.sdc $(SLICE)/platform.tcl

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-cts slice-repair slice-groute slice-route slice-final slice-eco slice-reroute slice-eco2 slice-abstract slice-early-views slice-routed-views slice-picture slice-estimates \
	check-floorplan slice-check-floorplan slice-check-final slice-check-flow-faults check-floorplan-cases slice-force

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/4_scan.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-repair: $(SLICE)/7_repair.odb
slice-groute: $(SLICE)/8_groute.odb
slice-route: $(SLICE)/9_route.odb
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds
slice-abstract: $(SLICE)/eat_slice.lef $(SLICE)/eat_slice_slow.lib $(SLICE)/eat_slice_typical.lib $(SLICE)/eat_slice_fast.lib
slice-early-views: $(SLICE_EARLY)/eat_slice.lef $(SLICE_EARLY)/eat_slice_slow.lib $(SLICE_EARLY)/eat_slice_typical.lib \
	$(SLICE_EARLY)/eat_slice_fast.lib
slice-routed-views: $(SLICE_ROUTED)/eat_slice.lef $(SLICE_ROUTED)/eat_slice_slow.lib $(SLICE_ROUTED)/eat_slice_typical.lib \
	$(SLICE_ROUTED)/eat_slice_fast.lib
slice-picture: $(SLICE)/eat_slice_place.png $(if $(wildcard $(SLICE)/final.odb),$(SLICE)/eat_slice_route.png)

# A stage's checksum file is rewritten only when the content of an input changes, so a stage reruns on content alone.
# Of the settings, a stage counts its own section and those of the stages before it.
SLICE_SETTINGS := flow/eat_slice/settings.tcl
slice_settings = $(shell awk '/^\# [A-Z ]+$$/ && found {exit} /^\# $(1)$$/ {found = 1} {print}' $(SLICE_SETTINGS) | sha256sum)

define slice_sum
@mkdir -p $(@D)/logs
@{ sha256sum $(filter-out slice-force,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

slice-force:

# SYNTHESIS
$(SLICE)/synth.sum: $(SLICE_FILES) $(SLICE_RTL) $(SLICE_CONFIG) constraints/eat_slice.sdc slice-force
	$(call slice_sum,$(SLICE_DONT_USE))

# The platform's rule for the netlist has two targets, so a parallel make runs Yosys twice at once, and the two runs
# race on the same memory report. Synthesis therefore runs as one job.
$(SLICE)/1_synth.v: $(SLICE)/synth.sum
	rm -rf $(SLICE)/orfs
	set -o pipefail; /usr/bin/time -f '%e s' -o $(SLICE)/logs/1_synth.time $(SLICE_ORFS) -j1 synth $(call SLICE_LOG,1_synth)
	mkdir -p $(SLICE)/reports
	cp $(SLICE)/orfs/reports/asap7/eat_slice/base/synth_stat.txt $(SLICE)/reports/1_synth_stat.txt
	cp $(SLICE)/orfs/results/asap7/eat_slice/base/1_2_yosys.v $@

$(SLICE)/platform.tcl: $(SLICE)/synth.sum
	$(SLICE_ORFS) -s $(addprefix print-,$(SLICE_KIT_VARIABLES)) | sed -E 's/^([A-Z_]+): *(.*)$$/set env(\1) {\2}/' > $@.new
	echo 'set env(SLOW_LIB_FILES) [concat $$env(WC_NLDM_LIB_FILES) $$env(ADDITIONAL_LIBS)]' >> $@.new
	echo 'set env(TYPICAL_LIB_FILES) [concat $$env(TC_NLDM_LIB_FILES) $$env(ADDITIONAL_LIBS)]' >> $@.new
	echo 'set env(FAST_LIB_FILES) [concat $$env(BC_NLDM_LIB_FILES) $$env(ADDITIONAL_LIBS)]' >> $@.new
	mv $@.new $@

# FLOORPLAN
$(SLICE)/floorplan.sum: $(SLICE)/1_synth.v flow/eat_slice/floorplan.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,FLOORPLAN))

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sum
	$(call SLICE_OPENROAD,2_floorplan) flow/eat_slice/floorplan.tcl $(call SLICE_LOG,2_floorplan)

# POWER GRID
$(SLICE)/pdn.sum: $(SLICE)/2_floorplan.odb flow/eat_slice/pdn.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,POWER GRID))

$(SLICE)/3_pdn.odb: $(SLICE)/pdn.sum
	$(call SLICE_OPENROAD,3_pdn) flow/eat_slice/pdn.tcl $(call SLICE_LOG,3_pdn)

# SCAN FLOPS
$(SLICE)/scan.sum: $(SLICE)/3_pdn.odb flow/eat_slice/scan.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,SCAN))

$(SLICE)/4_scan.odb: $(SLICE)/scan.sum
	$(call SLICE_OPENROAD,4_scan) flow/eat_slice/scan.tcl $(call SLICE_LOG,4_scan)

# PLACEMENT
$(SLICE)/place.sum: $(SLICE)/4_scan.odb flow/eat_slice/place.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,PLACEMENT))

$(SLICE)/5_place.odb: $(SLICE)/place.sum
	$(call SLICE_OPENROAD,5_place) flow/eat_slice/place.tcl $(call SLICE_LOG,5_place)

# CLOCK TREE
$(SLICE)/cts.sum: $(SLICE)/5_place.odb flow/eat_slice/cts.tcl flow/eat_slice/chains.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,CLOCK TREE AND REPAIR))

# The tree is balanced on arrivals at SS alone: with the fast corner loaded too, an arrival's early and late ends come
# from different corners.
$(SLICE)/6_cts.odb: $(SLICE)/cts.sum
	$(call SLICE_OPENROAD,6_cts,slow) flow/eat_slice/cts.tcl $(call SLICE_LOG,6_cts)

# TIMING REPAIR
$(SLICE)/repair.sum: $(SLICE)/6_cts.odb flow/eat_slice/repair.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,CLOCK TREE AND REPAIR))

$(SLICE)/7_repair.odb: $(SLICE)/repair.sum
	$(call SLICE_OPENROAD,7_repair) flow/eat_slice/repair.tcl $(call SLICE_LOG,7_repair)

# GLOBAL ROUTE
$(SLICE)/groute.sum: $(SLICE)/7_repair.odb flow/eat_slice/groute.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,ROUTING))

$(SLICE)/8_groute.odb: $(SLICE)/groute.sum
	$(call SLICE_OPENROAD,8_groute) flow/eat_slice/groute.tcl $(call SLICE_LOG,8_groute)

# DETAILED ROUTE
$(SLICE)/route.sum: $(SLICE)/8_groute.odb flow/eat_slice/route.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,ROUTING))

$(SLICE)/9_route.odb: $(SLICE)/route.sum
	$(call SLICE_OPENROAD,9_route) flow/eat_slice/route.tcl $(call SLICE_LOG,9_route)

# FILL AND EXTRACTION
$(SLICE)/platform_finish.tcl: $(SLICE)/synth.sum
	$(SLICE_ORFS) -s $(addprefix print-,$(SLICE_FINISH_VARIABLES)) | sed -E 's/^([A-Z_]+): *(.*)$$/set env(\1) {\2}/' > $@.new
	mv $@.new $@

$(SLICE)/final.sum: $(SLICE)/9_route.odb flow/eat_slice/final.tcl $(SLICE)/platform_finish.tcl $(SLICE_TCL) slice-force
	$(call slice_sum,$(call slice_settings,ROUTING))

$(SLICE)/final.odb: $(SLICE)/final.sum
	$(call SLICE_OPENROAD,10_final) flow/eat_slice/final.tcl $(call SLICE_LOG,10_final)

$(SLICE)/final.def $(SLICE)/final.spef: $(SLICE)/final.odb ;

# ECO
# Repairs the last violations on the routed slice, timed on sign-off's extraction for each corner, and puts the
# result in place of the final database, DEF and SPEF. The GDS and the views then follow from it.
SLICE_ECO_PARASITICS ?= $(BUILD)/signoff/eat_slice_full2/parasitics
slice-eco: $(SLICE)/final.odb $(SLICE)/platform_finish.tcl
	$(call SLICE_OPENROAD,11_eco,slow typical fast,ECO_PARASITICS=$(SLICE_ECO_PARASITICS)) flow/eat_slice/eco.tcl \
		$(call SLICE_LOG,11_eco)
	for kind in odb def spef; do mv $(SLICE)/final.$$kind $(SLICE)/pre_eco.$$kind; mv $(SLICE)/eco.$$kind $(SLICE)/final.$$kind; done
	$(MAKE) --no-print-directory $(SLICE)/final.gds

# REROUTE
# Routes again the nets that the ECO's router left in violation, and puts the result in place of the final database,
# DEF and SPEF. The GDS follows from it.
slice-reroute: $(SLICE)/final.odb $(SLICE)/platform_finish.tcl
	$(call SLICE_OPENROAD,12_reroute,slow typical fast,REROUTE_REPORT=$(REROUTE_REPORT)) flow/eat_slice/reroute.tcl $(call SLICE_LOG,12_reroute)
	for kind in odb def spef; do mv $(SLICE)/final.$$kind $(SLICE)/pre_reroute.$$kind; mv $(SLICE)/reroute.$$kind $(SLICE)/final.$$kind; done
	$(MAKE) --no-print-directory $(SLICE)/final.gds

# SECOND ECO ROUND
# Resizes or splits the drivers of nets over their slew limit on sign-off's extraction and adds hold buffers on
# endpoints below the ECO's hold margin, routes only their nets again and puts the result in place of the final
# database, DEF and SPEF. With nothing to mend it writes nothing and keeps the final database.
slice-eco2: $(SLICE)/final.odb $(SLICE)/platform_finish.tcl
	rm -f $(SLICE)/eco.odb $(SLICE)/eco.def $(SLICE)/eco.v $(SLICE)/eco.spef $(SLICE)/reports/13_eco2_drc.rpt
	$(call SLICE_OPENROAD,13_eco2,slow typical fast,ECO_PARASITICS=$(abspath $(SLICE_ECO_PARASITICS))) flow/eat_slice/eco2.tcl \
		$(call SLICE_LOG,13_eco2)
	if [ ! -e $(SLICE)/eco.odb ]; then echo "eco2: nothing to change, final database kept"; exit 0; fi; \
	for kind in odb def spef; do mv $(SLICE)/final.$$kind $(SLICE)/pre_eco2.$$kind; mv $(SLICE)/eco.$$kind $(SLICE)/final.$$kind; done; \
	rm -f $(SLICE)/eco.v; \
	$(MAKE) --no-print-directory $(SLICE)/final.gds

# GDS
# The platform's stream-out runs on a copy of the DEF in its results folder, from where its layer file finds the LEFs.
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/eat_slice/base
$(SLICE)/final.gds: $(SLICE)/final.def
	mkdir -p $(SLICE_RESULTS)
	cp $< $(SLICE_RESULTS)/6_final.def
	set -o pipefail; $(SLICE_ORFS) do-klayout_tech do-klayout do-gds-merged $(call SLICE_LOG,gds)
	cp $(SLICE_RESULTS)/6_1_merged.gds $@

$(SLICE)/2_floorplan.def: $(SLICE)/2_floorplan.odb ;
$(SLICE)/4_scan.def: $(SLICE)/4_scan.odb ;
$(SLICE)/5_place.def: $(SLICE)/5_place.odb ;

# ABSTRACT
# The views come from the routed slice once it exists, else from the placed one. They are written from the SDC
# without its driving cells, each in a session with its corner alone.
SLICE_VIEW_STAGE ?= $(if $(wildcard $(SLICE)/final.odb),final,5_place)
SLICE_VIEW_SOURCE := $(SLICE)/$(SLICE_VIEW_STAGE).odb $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE)/final.spef)

$(SLICE)/abstract.sdc: constraints/eat_slice.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE)/eat_slice.lef: $(SLICE_VIEW_SOURCE) flow/eat_slice/abstract.tcl $(SLICE)/abstract.sdc
	$(call SLICE_OPENROAD,abstract_lef,slow,VIEWS=lef STAGE=$(SLICE_VIEW_STAGE) VIEW_DIR=$(SLICE)) flow/eat_slice/abstract.tcl \
		$(call SLICE_LOG,abstract_lef)

$(SLICE)/eat_slice_%.lib: $(SLICE_VIEW_SOURCE) flow/eat_slice/abstract.tcl $(SLICE)/abstract.sdc
	$(call SLICE_OPENROAD,abstract_$*,$*,VIEWS=lib STAGE=$(SLICE_VIEW_STAGE) VIEW_DIR=$(SLICE)) flow/eat_slice/abstract.tcl \
		$(call SLICE_LOG,abstract_$*)

# The top is synthesised and placed against early views from the slice's global route, and its clock tree and routing
# follow the routed views of the slice before its ECO, so that both levels are built side by side. The top's ECO
# rounds and both sign-off runs then read the final views above. The top's tree balances its taps to the mean of the
# slice's clock paths, which the early views put 12 ps later than the routed slice's (290.5 against 278.7 ps at SS).
# The slice routes signals on M1 to M5 only, which its grid already occupies at global route, so every abstract has
# the same obstructions. CI takes the early views from placement, since it only synthesises the top.
SLICE_EARLY_STAGE ?= 8_groute

$(SLICE_EARLY)/eat_slice.lef: $(SLICE)/$(SLICE_EARLY_STAGE).odb flow/eat_slice/abstract.tcl $(SLICE)/abstract.sdc
	$(call SLICE_OPENROAD,early_abstract_lef,slow,VIEWS=lef STAGE=$(SLICE_EARLY_STAGE) VIEW_DIR=$(SLICE_EARLY)) \
		flow/eat_slice/abstract.tcl $(call SLICE_LOG,early_abstract_lef)

$(SLICE_EARLY)/eat_slice_%.lib: $(SLICE)/$(SLICE_EARLY_STAGE).odb flow/eat_slice/abstract.tcl $(SLICE)/abstract.sdc
	$(call SLICE_OPENROAD,early_abstract_$*,$*,VIEWS=lib STAGE=$(SLICE_EARLY_STAGE) VIEW_DIR=$(SLICE_EARLY)) \
		flow/eat_slice/abstract.tcl $(call SLICE_LOG,early_abstract_$*)

# The routed views follow the final digest, not the final database, which the ECO later replaces in place.
$(SLICE_ROUTED)/eat_slice.lef: $(SLICE)/final.sum flow/eat_slice/abstract.tcl $(SLICE)/abstract.sdc | $(SLICE)/final.odb
	$(call SLICE_OPENROAD,routed_abstract_lef,slow,VIEWS=lef STAGE=final VIEW_DIR=$(SLICE_ROUTED)) \
		flow/eat_slice/abstract.tcl $(call SLICE_LOG,routed_abstract_lef)

$(SLICE_ROUTED)/eat_slice_%.lib: $(SLICE)/final.sum flow/eat_slice/abstract.tcl $(SLICE)/abstract.sdc | $(SLICE)/final.odb
	$(call SLICE_OPENROAD,routed_abstract_$*,$*,VIEWS=lib STAGE=final VIEW_DIR=$(SLICE_ROUTED)) \
		flow/eat_slice/abstract.tcl $(call SLICE_LOG,routed_abstract_$*)

# PICTURES
# Each picture is reduced to 16 colours to stay small enough to keep beside the run records.
$(SLICE)/eat_slice_place.png: $(SLICE)/5_place.odb flow/eat_slice/picture.tcl
	$(call SLICE_OPENROAD,picture_place,,QT_QPA_PLATFORM=offscreen STAGE=5_place) flow/eat_slice/picture.tcl \
		$(call SLICE_LOG,picture_place)
	convert $(SLICE)/5_place_full.png -colors 16 $@

$(SLICE)/eat_slice_route.png: $(SLICE)/final.odb flow/eat_slice/picture.tcl
	$(call SLICE_OPENROAD,picture_route,,QT_QPA_PLATFORM=offscreen STAGE=final) flow/eat_slice/picture.tcl \
		$(call SLICE_LOG,picture_route)
	convert $(SLICE)/final_full.png -colors 16 $@

# STATIC DROP AND CONGESTION
slice-estimates: $(SLICE)/5_place.odb
	$(call SLICE_OPENROAD,estimates,slow) flow/eat_slice/estimates.tcl $(call SLICE_LOG,estimates)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: slice-check-floorplan slice-check-flow-faults

slice-check-floorplan: $(SLICE)/4_scan.def $(SLICE)/5_place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/eat_slice/settings.tcl \
		--floorplan $(SLICE)/4_scan.def $(SLICE)/5_place.def

slice-check-final: $(SLICE)/4_scan.def $(SLICE)/final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/eat_slice/settings.tcl \
		--floorplan $(SLICE)/4_scan.def $(SLICE)/final.def

# Each check of the flow stops once on a fault put into the placed slice.
slice-check-flow-faults: $(SLICE)/5_place.odb
	$(call SLICE_OPENROAD,flow_faults) tests/cases/eat_slice_flow_faults.tcl $(call SLICE_LOG,flow_faults)

check-floorplan-cases:
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/eat_slice/settings.tcl \
		tests/cases/eat_slice_bad_floorplan.def; then \
		echo "check_floorplan.py passed a floorplan that breaks the targets"; exit 1; \
	else echo "check_floorplan.py failed the bad floorplan, as it must"; fi
