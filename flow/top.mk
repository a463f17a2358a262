TOP_BUILD := $(BUILD)/eat_top
TOP_FLOW := flow/eat_top
SLICE_ABSTRACT ?= $(SLICE_EARLY)
TOP_ROUTED_VIEWS := $(abspath $(SLICE_ROUTED))
TOP_SIGNOFF_VIEWS := $(abspath $(SLICE))
TOP_FILELIST ?= rtl/top.f
SLICE_FILELIST ?= rtl/slice.f
TOP_ORFS_WORK := $(abspath $(TOP_BUILD)/orfs)
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/eat_top/base

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=$(THREADS) SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT)) \
  TOP_FILELIST=$(abspath $(TOP_FILELIST)) SLICE_FILELIST=$(abspath $(SLICE_FILELIST)) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_KIT_VARIABLES := PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES PLACE_SITE \
  MAKE_TRACKS SET_RC_TCL TAP_CELL_NAME TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT RCX_RULES
TOP_OPENROAD = set -o pipefail; BUILD_DIR=$(TOP_BUILD) SLICE_VIEWS=$(or $(3),$(abspath $(SLICE_ABSTRACT))) CORNERS="slow fast" /usr/bin/time -f '%e s' \
  -o $(TOP_BUILD)/logs/$(1).time openroad -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/$(2).tcl \
  2>&1 | tee $(TOP_BUILD)/logs/$(1).log

TOP_SLICE_VIEWS := $(SLICE_ABSTRACT)/eat_slice.lef $(SLICE_ABSTRACT)/eat_slice_slow.lib $(SLICE_ABSTRACT)/eat_slice_fast.lib
TOP_CTS_SLICE_VIEWS := $(SLICE_ROUTED)/eat_slice_slow.lib $(SLICE_ROUTED)/eat_slice_fast.lib
TOP_SETUP := $(TOP_FLOW)/settings.tcl flow/common/checks.tcl flow/common/corners.tcl flow/common/parasitics.tcl \
  $(TOP_BUILD)/platform.tcl constraints/eat_top.sdc

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-cts top-grt top-route top-eco top-final top-gds top-picture \
  top-final-eco top-final-vt top-final-reroute top-final-hold top-views top-check-floorplan top-check-floorplan-cases FORCE

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-grt: $(TOP_BUILD)/7_grt.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco: $(TOP_BUILD)/8_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-picture: $(TOP_BUILD)/eat_top_place.png $(if $(wildcard $(TOP_BUILD)/final.odb),$(TOP_BUILD)/eat_top_route.png)

# INPUT DIGESTS
# A stage restarts only when the digest of its inputs changes, so a touched but unchanged file costs nothing.
define top_digest
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

TOP_RTL = $(shell $(TOP_ORFS) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')

$(TOP_BUILD)/synth.digest: FORCE
	$(call top_digest,$(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl constraints/eat_top.sdc $(TOP_FILELIST) $(SLICE_FILELIST) $(TOP_RTL) $(TOP_SLICE_VIEWS),$(TOP_DONT_USE))

$(TOP_BUILD)/floorplan.digest: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/platform.tcl FORCE
	$(call top_digest,$< $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP))

$(TOP_BUILD)/pdn.digest: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/pdn.tcl $(TOP_SETUP))

$(TOP_BUILD)/scan.digest: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/scan.tcl $(TOP_SETUP))

$(TOP_BUILD)/place.digest: $(TOP_BUILD)/4_scan.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/place.tcl $(TOP_SETUP))

$(TOP_BUILD)/cts.digest: $(TOP_BUILD)/5_place.odb $(TOP_CTS_SLICE_VIEWS) FORCE
	$(call top_digest,$< $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/htree.tcl $(TOP_FLOW)/balance.tcl $(TOP_SETUP) $(TOP_CTS_SLICE_VIEWS))

$(TOP_BUILD)/grt.digest: $(TOP_BUILD)/6_cts.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/grt.tcl $(TOP_SETUP))

$(TOP_BUILD)/route.digest: $(TOP_BUILD)/7_grt.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/route.tcl $(TOP_SETUP))

$(TOP_BUILD)/eco.digest: $(TOP_BUILD)/8_route.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/eco.tcl $(TOP_SETUP))

$(TOP_BUILD)/final.digest: $(TOP_BUILD)/8_eco.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/final.tcl $(TOP_SETUP))

# SYNTHESIS
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.digest
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_WORK)/reports/asap7/eat_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# KIT FILES FOR THE OPENROAD STAGES
# The slow corner gets the slice's slow view and the fast corner its fast one. The SRAMs have one view for both.
# Synthesis and placement read the slice's early views, the clock tree and routing its routed ones and the ECO rounds
# its final ones, as each run's SLICE_VIEWS says.
$(TOP_BUILD)/platform.tcl: $(TOP_BUILD)/synth.digest
	$(TOP_ORFS) -s $(addprefix print-,$(TOP_KIT_VARIABLES)) | sed -E 's/^([A-Z_]+): *(.*)$$/set env(\1) {\2}/' > $@.new
	echo 'set env(SLOW_LIB_FILES) [list {*}$$env(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$env(SLICE_VIEWS)/eat_slice_slow.lib]' >> $@.new
	echo 'set env(FAST_LIB_FILES) [list {*}$$env(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$env(SLICE_VIEWS)/eat_slice_fast.lib]' >> $@.new
	mv $@.new $@

# OPENROAD STAGES
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.digest
	$(call TOP_OPENROAD,2_floorplan,floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.digest
	$(call TOP_OPENROAD,3_pdn,pdn)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/scan.digest
	$(call TOP_OPENROAD,4_scan,scan)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/place.digest
	$(call TOP_OPENROAD,5_place,place)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.digest
	$(call TOP_OPENROAD,6_cts,cts,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/grt.digest
	$(call TOP_OPENROAD,7_grt,grt,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/route.digest
	$(call TOP_OPENROAD,8_route,route,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/eco.digest
	$(call TOP_OPENROAD,8_eco,eco,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.digest
	$(call TOP_OPENROAD,9_final,final,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/2_floorplan.odb ;
$(TOP_BUILD)/5_place.def: $(TOP_BUILD)/5_place.odb ;
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# GDS
# The kit's merge script finds its LEFs from the DEF's folder, so the DEF is streamed from the ORFS results. The
# walk-cache SRAMs have no layout of their own and stay empty cells; the slices come from their own GDS.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(SLICE)/final.gds
	mkdir -p $(TOP_ORFS_RESULTS)
	cp $< $(TOP_ORFS_RESULTS)/6_final.def
	$(TOP_ORFS) do-klayout_tech do-klayout do-gds-merged GDS_ALLOW_EMPTY='fakeram.*' \
	  ADDITIONAL_GDS=$(abspath $(SLICE))/final.gds 2>&1 | tee $(TOP_BUILD)/logs/10_gds.log
	cp $(TOP_ORFS_RESULTS)/6_1_merged.gds $@

# FINAL ECO
# Repairs the routed top on sign-off's extraction for each corner and puts the result in place of the final database,
# DEF and netlist. The GDS then follows from it.
TOP_ECO_PARASITICS ?= $(BUILD)/signoff/eat_top/parasitics
top-final-eco: $(TOP_BUILD)/final.odb
	export ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)); $(call TOP_OPENROAD,10_final_eco,final_eco,$(TOP_SIGNOFF_VIEWS))
	for kind in odb def v spef; do \
	  if [ -e $(TOP_BUILD)/final.$$kind ]; then mv $(TOP_BUILD)/final.$$kind $(TOP_BUILD)/pre_eco.$$kind; fi; \
	  mv $(TOP_BUILD)/eco.$$kind $(TOP_BUILD)/final.$$kind; \
	done
	$(MAKE) --no-print-directory $(TOP_BUILD)/final.gds

# FLAVOUR ECO
# Swaps cells of the routed top between the kit's threshold-voltage flavours on sign-off's extraction, with no wire
# changed, and puts the result in place of the final database, DEF and netlist. The extraction stays the final one.
top-final-vt: $(TOP_BUILD)/final.odb
	export ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)); $(call TOP_OPENROAD,11_final_vt,final_vt,$(TOP_SIGNOFF_VIEWS))
	$(call TOP_OPENROAD,11_final_vt_apply,final_vt_apply,$(TOP_SIGNOFF_VIEWS))
	for kind in odb def v; do \
	  mv $(TOP_BUILD)/final.$$kind $(TOP_BUILD)/pre_vt.$$kind; \
	  mv $(TOP_BUILD)/eco.$$kind $(TOP_BUILD)/final.$$kind; \
	done
	$(MAKE) --no-print-directory $(TOP_BUILD)/final.gds

# FLAT HOLD FLAVOUR ECO
# Steps the launching top registers of paths into a slice that the flat timing of both levels finds short of hold at
# FF, in func and in shift, to a slower flavour, checks setup at SS on the stepped registers, and makes the swaps on
# the routed database with no wire changed. It times the layout and extraction of the sign-off run in
# FLAT_VT_SIGNOFF, which must be of the current final database. The slice's views carry none of its derates, which
# is why the top's own rounds cannot see these paths.
FLAT_VT_SIGNOFF ?= $(BUILD)/signoff/eat_top
FLAT_VT_STA = BUILD_DIR=$(TOP_BUILD) TOP_SIGNOFF=$(FLAT_VT_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) \
  sta -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/final_flat_vt.tcl
top-final-flat-vt: $(TOP_BUILD)/final.odb
	rm -f $(TOP_BUILD)/vt_swaps.txt $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def $(TOP_BUILD)/eco.v
	mkdir -p $(TOP_BUILD)/logs
	set -o pipefail; for mode in func shift; do \
	  PHASE=choose MODE=$$mode CORNER=fast $(FLAT_VT_STA) 2>&1 | tee $(TOP_BUILD)/logs/11_final_flat_vt_$$mode.log || exit 1; \
	done
	set -o pipefail; PHASE=check MODE=func CORNER=slow $(FLAT_VT_STA) 2>&1 | tee $(TOP_BUILD)/logs/11_final_flat_vt_check.log
	if [ ! -s $(TOP_BUILD)/vt_swaps.txt ]; then echo "final_flat_vt: nothing to step, final database kept"; exit 0; fi; \
	$(call TOP_OPENROAD,11_final_flat_vt_apply,final_vt_apply,$(TOP_SIGNOFF_VIEWS)) && \
	for kind in odb def v; do \
	  mv $(TOP_BUILD)/final.$$kind $(TOP_BUILD)/pre_flat_vt.$$kind; \
	  mv $(TOP_BUILD)/eco.$$kind $(TOP_BUILD)/final.$$kind; \
	done && $(MAKE) --no-print-directory $(TOP_BUILD)/final.gds

# The bad case steps the launching register of the flat timing's worst setup path at SS (+3.4 ps on the layout of
# make signoff before this stage) from SL to R, which the setup check must refuse. It needs a routed layout and its
# sign-off run, so it is not among the check cases that CI runs.
top-final-flat-vt-case:
	rm -rf $(BUILD)/flat_vt_case
	mkdir -p $(BUILD)/flat_vt_case
	cp tests/cases/flat_vt_bad_swaps.txt $(BUILD)/flat_vt_case/vt_swaps.txt
	@if PHASE=check MODE=func CORNER=slow BUILD_DIR=$(BUILD)/flat_vt_case TOP_SIGNOFF=$(FLAT_VT_SIGNOFF) \
		SLICE_SIGNOFF=$(SLICE_SIGNOFF) sta -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/final_flat_vt.tcl \
		> $(BUILD)/flat_vt_case/check.log 2>&1; then \
		echo "final_flat_vt.tcl passed a step that misses setup"; exit 1; fi; \
	grep -E '^(FAIL|Error)' $(BUILD)/flat_vt_case/check.log; \
	if grep -q '^FAIL  setup' $(BUILD)/flat_vt_case/check.log; then echo "final_flat_vt.tcl refused the step, as it must"; \
	else echo "final_flat_vt.tcl failed for another reason"; exit 1; fi

# PORT REROUTE
# Routes again, from guides of their own, the west and east input wires whose slew on sign-off's extraction comes near
# the limit, keeping every other wire, and puts the result in place of the final database, DEF, netlist and
# extraction. The GDS then follows from it.
top-final-reroute: $(TOP_BUILD)/final.odb
	rm -f $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def $(TOP_BUILD)/eco.v $(TOP_BUILD)/eco.spef
	export ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)); $(call TOP_OPENROAD,12_final_reroute,final_reroute,$(TOP_SIGNOFF_VIEWS))
	if [ ! -e $(TOP_BUILD)/eco.odb ]; then echo "final_reroute: nothing to change, final database kept"; exit 0; fi; \
	for kind in odb def v spef; do \
	  if [ -e $(TOP_BUILD)/final.$$kind ]; then mv $(TOP_BUILD)/final.$$kind $(TOP_BUILD)/pre_reroute.$$kind; fi; \
	  mv $(TOP_BUILD)/eco.$$kind $(TOP_BUILD)/final.$$kind; \
	done; \
	$(MAKE) --no-print-directory $(TOP_BUILD)/final.gds

# HOLD BUFFERS
# Inserts hold buffers on the routed top's endpoints below the hold margin on sign-off's extraction, routes only the
# changed nets with every other wire kept, and puts the result in place of the final database, DEF, netlist and
# extraction. The GDS then follows from it.
top-final-hold: $(TOP_BUILD)/final.odb
	rm -f $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def $(TOP_BUILD)/eco.v $(TOP_BUILD)/eco.spef
	export ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)); $(call TOP_OPENROAD,13_final_hold,final_hold,$(TOP_SIGNOFF_VIEWS))
	if [ ! -e $(TOP_BUILD)/eco.odb ]; then echo "final_hold: nothing to change, final database kept"; exit 0; fi; \
	for kind in odb def v spef; do \
	  if [ -e $(TOP_BUILD)/final.$$kind ]; then mv $(TOP_BUILD)/final.$$kind $(TOP_BUILD)/pre_hold.$$kind; fi; \
	  mv $(TOP_BUILD)/eco.$$kind $(TOP_BUILD)/final.$$kind; \
	done; \
	$(MAKE) --no-print-directory $(TOP_BUILD)/final.gds

# HAND-OFF VIEWS
# The abstract and the timing models of the top come from the final database, with the slice's final views. Each
# Liberty view is written in a session with its corner alone, from the SDC without its driving cells, on the extraction
# of that corner by the sign-off run in TOP_VIEW_SIGNOFF. With several corners loaded, the fast view would get the slow
# clock-to-output, and write_timing_model counts a clock port's driving cell into every arc. An earlier
# TOP_VIEW_STAGE is timed on placement estimates instead.
TOP_VIEW_STAGE ?= final
TOP_VIEW_SIGNOFF ?= $(BUILD)/signoff/eat_top
TOP_VIEW_INPUTS := $(TOP_BUILD)/$(TOP_VIEW_STAGE).odb $(TOP_FLOW)/abstract.tcl $(TOP_BUILD)/platform_views.tcl
TOP_VIEW_OPENROAD = set -o pipefail; BUILD_DIR=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SIGNOFF_VIEWS) STAGE=$(TOP_VIEW_STAGE) \
  VIEW_PARASITICS=$(TOP_VIEW_SIGNOFF)/parasitics CORNERS=$(2) VIEWS=$(3) /usr/bin/time -f '%e s' \
  -o $(TOP_BUILD)/logs/$(1).time openroad -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/abstract.tcl \
  2>&1 | tee $(TOP_BUILD)/logs/$(1).log

top-views: $(TOP_BUILD)/eat_top.lef $(TOP_BUILD)/eat_top_slow.lib $(TOP_BUILD)/eat_top_typical.lib $(TOP_BUILD)/eat_top_fast.lib

# The layout stages need no typical corner, so its libraries are kept apart from platform.tcl and its digests.
$(TOP_BUILD)/platform_views.tcl: $(TOP_FLOW)/config.mk
	@mkdir -p $(@D)
	$(TOP_ORFS) -s print-TC_NLDM_LIB_FILES | sed -E 's/^([A-Z_]+): *(.*)$$/set env(\1) {\2}/' > $@.new
	echo 'set env(TYPICAL_LIB_FILES) [list {*}$$env(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$env(SLICE_VIEWS)/eat_slice_typical.lib]' >> $@.new
	mv $@.new $@

$(TOP_BUILD)/abstract.sdc: constraints/eat_top.sdc
	grep -v '^set_driving_cell' $< > $@

$(TOP_BUILD)/eat_top.lef: $(TOP_VIEW_INPUTS)
	$(call TOP_VIEW_OPENROAD,abstract_lef,slow,lef)

$(TOP_BUILD)/eat_top_%.lib: $(TOP_VIEW_INPUTS) $(TOP_BUILD)/abstract.sdc $(SLICE)/eat_slice_%.lib \
  $(if $(filter final,$(TOP_VIEW_STAGE)),$(wildcard $(TOP_VIEW_SIGNOFF)/parasitics/*.spef))
	$(call TOP_VIEW_OPENROAD,abstract_$*,$*,lib)

# PICTURES
# The reduced copies keep each file under 300 KB.
TOP_PICTURE = BUILD_DIR=$(TOP_BUILD) STAGE=$(1) IMAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
  $(TOP_FLOW)/picture.tcl 2>&1 | tee $(TOP_BUILD)/logs/picture_$(1).log
$(TOP_BUILD)/eat_top_place.png: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/picture.tcl
	$(call TOP_PICTURE,5_place,eat_top_place)
	convert $(TOP_BUILD)/eat_top_place_full.png -resize 1000x1000 -colors 64 $@

$(TOP_BUILD)/eat_top_route.png: $(TOP_BUILD)/final.odb $(TOP_FLOW)/picture.tcl
	$(call TOP_PICTURE,final,eat_top_route)
	convert $(TOP_BUILD)/eat_top_route_full.png -resize 1000x1000 -colors 64 $@

# FLOORPLAN CHECK
top-check-floorplan: $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/5_place.def
	$(PYTHON) scripts/check_top_floorplan.py --settings $(TOP_FLOW)/settings.tcl --lef $(PLATFORM_DIR)/lef \
	  --lef $(SLICE_ABSTRACT) $^

# The bad floorplan breaks each target once; the check must fail it on each of those items.
TOP_BAD_ITEMS := 'square die' 'orientation u_slice1' 'port edge u_slice1' 'channel u_slice0/u_slice2' 'plain channels' \
  'place u_walk_queue' 'ingress pins ' 'ingress M4 pins' 'walk pins ' 'clk under the spine' 'blockages over u_slice3'
top-check-floorplan-cases:
	@mkdir -p $(TOP_BUILD)
	@$(PYTHON) scripts/check_top_floorplan.py --settings $(TOP_FLOW)/settings.tcl --lef $(PLATFORM_DIR)/lef \
	  --lef tests/cases tests/cases/eat_top_bad_floorplan.def > $(TOP_BUILD)/bad_floorplan.txt; \
	status=$$?; cat $(TOP_BUILD)/bad_floorplan.txt; missed=0; \
	for item in $(TOP_BAD_ITEMS); do \
	  grep -q "^FAIL  $$item" $(TOP_BUILD)/bad_floorplan.txt || { echo "not failed: $$item"; missed=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then echo "check_top_floorplan.py failed the bad floorplan on every planted fault"; \
	else echo "check_top_floorplan.py missed a fault of the bad floorplan"; exit 1; fi
