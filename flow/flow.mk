# Layout flow of both levels. Each stage leaves a stamp named by the hash of
# its inputs, so a stage is redone when their content changes and never for a
# date alone.

include tools/tools.mk

# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
PYTHON    ?= python3

KIT_DIR   := $(abspath build/kit/asap7)
KIT_LIB   := $(KIT_DIR)/lib/NLDM
KIT_LEF   := $(KIT_DIR)/lef

# CONTENT STAMPS
hash_of = $(shell { echo '$(sort $(1))'; cat $(sort $(1)) 2>/dev/null; } | sha256sum | cut -c1-16)
design_files = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(1)")); print(" ".join(d["files"]))')

# KIT
KIT_STAMP := build/kit/stamp.$(call hash_of,flow/kit/setup_platform.sh)

kit: $(KIT_STAMP)

$(KIT_STAMP):
	rm -f build/kit/stamp.*
	flow/kit/setup_platform.sh build/kit/asap7
	touch $@

# LIBRARIES
SS_CELL_LIBS := $(addprefix $(KIT_LIB)/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
corner_libs   = $(addprefix $(KIT_LIB)/,asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
	asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib)
MACRO_LIB    := $(KIT_LIB)/fakeregfile_64x64.lib
TECH_LEF     := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEF    := $(KIT_LEF)/fakeregfile_64x64.lef

# Cells without a scan twin or kept out of the rows, as well as the platform's own list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIB) $(5)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(THREADS)

# ORFS STAGES
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath build/$(1)/orfs) PLATFORM_DIR=$(KIT_DIR) \
	NUM_CORES=$(THREADS) $(PNR_FLOW_VARS) BUILD_DIR=$(abspath build/$(1))

write_def = DB_FILE=$(1) DEF_FILE=$(2) $(PNR_RUN) flow/common/write_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# The router's own report of the violations it left, empty when it closed
route_clean = test ! -s $(abspath build/$(1)/orfs/reports/asap7/$(1)/base)/5_route_drc.rpt \
	|| { echo "$(1): the router left $$(grep -c '^violation' build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt) violations"; exit 1; }

# ECO on the routed database, one mode and corner a session, each step
# reading the last one's result. The routed database is kept beside it.
eco_step = SIGNOFF_MODE=$(3) ECO_LIBS="$(4)" ROUTED_DB=$(5) ECO_DB=$(6) ECO_DIR=$(abspath $(1)) \
	PROJECT_SDC=$(2) KIT_DIR=$(KIT_DIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DETAILED_ROUTE_END_ITERATION=64 \
	FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L" $(PNR_RUN) flow/common/eco.tcl > $(1)/$(3)_$(7).log 2>&1 \
	|| { tail -20 $(1)/$(3)_$(7).log; exit 1; }
run_eco = test -f $(2)/5_route_routed.odb || cp $(2)/5_route.odb $(2)/5_route_routed.odb ; \
	$(call eco_step,$(1),$(3),func,$(4),$(2)/5_route_routed.odb,$(1)/func_fast.odb,fast) ; \
	$(call eco_step,$(1),$(3),shift,$(4),$(1)/func_fast.odb,$(1)/shift_fast.odb,fast) ; \
	$(call eco_step,$(1),$(3),func,$(5),$(1)/shift_fast.odb,$(1)/func_slow.odb,slow) ; \
	$(call eco_step,$(1),$(3),shift,$(5),$(1)/func_slow.odb,$(2)/5_route.odb,slow) ; \
	grep -h "FLW-007" $(1)/*.log
ECO_HOLD_MARGIN ?= 0

# Negative slack in a timing report fails the target.
slack_met = awk '/^worst slack/ { if ($$4 < 0) bad = 1; print FILENAME ": " $$0 } END { exit bad }' $(1)

# Wall time of each step of a stage, from the flow's logs
stage_time = grep -H "^Elapsed time" $(abspath build/$(1)/orfs/logs/asap7/$(1)/base)/$(2)*.log > $(3)/elapsed.txt || true

# TILE
TILE_DIR      := build/mlse_tile
TILE_RESULTS  := $(TILE_DIR)/orfs/results/asap7/mlse_tile/base
TILE_RTL      ?= $(call design_files,designs/mlse_tile.json)
TILE_SDC      := constraints/mlse_tile.sdc

TILE_SYNTH_STAMP := $(TILE_DIR)/synth/stamp.$(call hash_of,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(DONT_USE))
# The tile's outline was frozen with the RTL (doc/plan.rst, RTL freeze): sized
# then at 62% utilization, and held since.
TILE_OUTLINE := --outline 70.848 213.840
TILE_FLOOR_INPUTS := flow/mlse_tile/config.mk flow/mlse_tile/floorplan.tcl flow/mlse_tile/pdn.tcl flow/common/scan_swap.tcl flow/common/fastroute.tcl scripts/floorplan_size.py
TILE_FLOOR_STAMP := $(TILE_DIR)/floorplan/stamp.$(call hash_of,$(TILE_SYNTH_STAMP) $(TILE_FLOOR_INPUTS) $(TILE_OUTLINE))
TILE_PLACE_STAMP := $(TILE_DIR)/place/stamp.$(call hash_of,$(TILE_FLOOR_STAMP) flow/common/scan_stitch.tcl flow/common/port_buffers.tcl \
	flow/mlse_tile/spares.tcl flow/common/spare_cells.tcl)

synth-tile: $(TILE_SYNTH_STAMP)
place-tile: $(TILE_PLACE_STAMP)

$(TILE_SYNTH_STAMP): | $(KIT_STAMP)
	rm -rf $(TILE_DIR)/synth && mkdir -p $(TILE_DIR)/synth
	$(call synth_env,mlse_tile,$(TILE_DIR)/synth,$(TILE_SDC),$(TILE_RTL)) $(call synthesize,$(TILE_DIR)/synth) > $(TILE_DIR)/synth/synth.log 2>&1 \
		|| { tail -30 $(TILE_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(TILE_DIR)/synth/synth.log || true
	touch $@

$(TILE_FLOOR_STAMP): | $(TILE_SYNTH_STAMP)
	rm -rf $(TILE_DIR)/floorplan $(TILE_DIR)/orfs && mkdir -p $(TILE_DIR)/floorplan $(TILE_RESULTS)
	$(PYTHON) scripts/floorplan_size.py --level tile --top mlse_tile --netlist $(TILE_DIR)/synth/mlse_tile.v $(TILE_OUTLINE) \
		--lef $(CELL_LEFS) --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(MACRO_LEF) --output $(TILE_DIR)/floorplan/size.mk
	cp $(TILE_DIR)/synth/mlse_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call orfs,mlse_tile) do-1_synth do-2_1_floorplan
	cp $(TILE_RESULTS)/2_1_floorplan.odb $(TILE_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,mlse_tile) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call write_def,$(TILE_RESULTS)/2_floorplan.odb,$(TILE_DIR)/floorplan/mlse_tile.def)
	touch $@

$(TILE_PLACE_STAMP): | $(TILE_FLOOR_STAMP)
	rm -rf $(TILE_DIR)/place && mkdir -p $(TILE_DIR)/place
	$(call orfs,mlse_tile) do-place
	cp $(TILE_RESULTS)/spares.csv $(TILE_DIR)/place/spares.csv
	$(call write_def,$(TILE_RESULTS)/3_place.odb,$(TILE_DIR)/place/mlse_tile.def)
	touch $@

TILE_CTS_STAMP   := $(TILE_DIR)/cts/stamp.$(call hash_of,$(TILE_PLACE_STAMP) flow/mlse_tile/clock_tree.mk \
	flow/common/pre_clock_tree.tcl flow/common/post_clock_tree.tcl flow/common/scan_restitch.tcl $(TILE_SDC))
TILE_GRT_STAMP   := $(TILE_DIR)/grt/stamp.$(call hash_of,$(TILE_CTS_STAMP) flow/mlse_tile/route.mk flow/common/post_global_route.tcl)
TILE_ROUTE_STAMP := $(TILE_DIR)/route/stamp.$(call hash_of,$(TILE_GRT_STAMP))
TILE_ECO_STAMP   := $(TILE_DIR)/eco/stamp.$(call hash_of,$(TILE_ROUTE_STAMP) flow/common/eco.tcl)
TILE_FINAL_STAMP := $(TILE_DIR)/final/stamp.$(call hash_of,$(TILE_ECO_STAMP))

cts-tile: $(TILE_CTS_STAMP)
grt-tile: $(TILE_GRT_STAMP)
route-tile: $(TILE_ROUTE_STAMP)
eco-tile: $(TILE_ECO_STAMP)
final-tile: $(TILE_FINAL_STAMP)

$(TILE_CTS_STAMP): | $(TILE_PLACE_STAMP)
	rm -rf $(TILE_DIR)/cts $(TILE_DIR)/grt $(TILE_DIR)/route $(TILE_DIR)/eco $(TILE_DIR)/final && mkdir -p $(TILE_DIR)/cts
	$(call orfs,mlse_tile) clean_cts clean_route do-cts
	$(call write_def,$(TILE_RESULTS)/4_cts.odb,$(TILE_DIR)/cts/mlse_tile.def)
	$(call stage_time,mlse_tile,4_1_cts,$(TILE_DIR)/cts)
	touch $@

$(TILE_GRT_STAMP): | $(TILE_CTS_STAMP)
	rm -rf $(TILE_DIR)/grt $(TILE_DIR)/route $(TILE_DIR)/eco $(TILE_DIR)/final && mkdir -p $(TILE_DIR)/grt
	$(call orfs,mlse_tile) clean_route do-5_1_grt
	$(call stage_time,mlse_tile,5_1_grt,$(TILE_DIR)/grt)
	touch $@

$(TILE_ROUTE_STAMP): | $(TILE_GRT_STAMP)
	rm -rf $(TILE_DIR)/route $(TILE_DIR)/eco $(TILE_DIR)/final && mkdir -p $(TILE_DIR)/route
	$(call orfs,mlse_tile) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route_routed.odb
	$(call write_def,$(TILE_RESULTS)/5_route.odb,$(TILE_DIR)/route/mlse_tile.def)
	$(call stage_time,mlse_tile,5_2_route,$(TILE_DIR)/route)
	$(call route_clean,mlse_tile)
	touch $@

$(TILE_ECO_STAMP): | $(TILE_ROUTE_STAMP)
	rm -rf $(TILE_DIR)/eco $(TILE_DIR)/final && mkdir -p $(TILE_DIR)/eco
	$(call run_eco,$(TILE_DIR)/eco,$(TILE_RESULTS),$(TILE_SDC),$(call corner_libs,FF) $(MACRO_LIB),$(SS_CELL_LIBS) $(MACRO_LIB))
	touch $@

$(TILE_FINAL_STAMP): | $(TILE_ECO_STAMP)
	rm -rf $(TILE_DIR)/final && mkdir -p $(TILE_DIR)/final
	$(call orfs,mlse_tile) do-finish do-gds
	cp $(TILE_RESULTS)/6_final.def $(TILE_DIR)/final/mlse_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_DIR)/final/mlse_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_DIR)/final/mlse_tile.v
	touch $@

# Timing views and abstract of the routed tile, for the top. Each corner is
# written in a session of its own.
TILE_VIEWS       := $(TILE_DIR)/views
TILE_VIEW_STAMP  := $(TILE_VIEWS)/stamp.$(call hash_of,$(TILE_FINAL_STAMP) flow/common/abstract.tcl $(TILE_SDC))
view = TIMING_VIEW=1 TIMING_LIBS="$(call corner_libs,$(2)) $(MACRO_LIB)" DB_FILE=$(TILE_RESULTS)/6_final.odb \
	SDC_FILE=$(TILE_SDC) KIT_DIR=$(KIT_DIR) VIEW_NAME=mlse_tile VIEW_LIB=$(TILE_VIEWS)/mlse_tile_$(1).lib $(3) \
	$(PNR_RUN) flow/common/abstract.tcl > $(TILE_VIEWS)/$(1).log 2>&1 || { tail -20 $(TILE_VIEWS)/$(1).log; exit 1; }

views-tile: $(TILE_VIEW_STAMP)

$(TILE_VIEW_STAMP): | $(TILE_FINAL_STAMP)
	rm -rf $(TILE_VIEWS) && mkdir -p $(TILE_VIEWS)
	$(call view,slow,SS,VIEW_LEF=$(TILE_VIEWS)/mlse_tile.lef)
	$(call view,typ,TT)
	$(call view,fast,FF)
	touch $@

.PHONY: kit synth-tile place-tile cts-tile grt-tile route-tile eco-tile final-tile views-tile

# REPORTS AND PICTURES
SLOW_TIMING_LIBS = $(SS_CELL_LIBS) $(MACRO_LIB)
report_timing = TIMING_LIBS="$(or $(5),$(SLOW_TIMING_LIBS)) $(3)" DB_FILE=$(1) SDC_FILE=$(2) KIT_DIR=$(KIT_DIR) $(6) \
	$(PNR_RUN) flow/common/report_timing.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
picture = PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(3)" DEF_FILE=$(1) PICTURE_FILE=$(2) \
	PICTURE_RESOLUTION=$(or $(4),0.1) PICTURE_MARKS=$(dir $(1))../place/spares.csv \
	$(VIEWER_RUN) flow/common/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

timing-tile: $(TILE_PLACE_STAMP)
	$(call report_timing,$(TILE_RESULTS)/3_place.odb,$(TILE_SDC),,$(TILE_DIR)/place/timing.rpt)
	grep -A2 "worst slack\|tns" $(TILE_DIR)/place/timing.rpt | head -12

# The routed tile at both corners, each in a session of its own
timing-tile-final: $(TILE_FINAL_STAMP)
	$(call report_timing,$(TILE_RESULTS)/6_final.odb,$(TILE_SDC),,$(TILE_DIR)/final/timing_slow.rpt,,TIMING_ROUTED=1)
	$(call report_timing,$(TILE_RESULTS)/6_final.odb,$(TILE_SDC),$(MACRO_LIB),$(TILE_DIR)/final/timing_fast.rpt,$(call corner_libs,FF),TIMING_ROUTED=1)
	$(call slack_met,$(TILE_DIR)/final/timing_slow.rpt $(TILE_DIR)/final/timing_fast.rpt)

picture-tile: $(TILE_PLACE_STAMP)
	$(call picture,$(TILE_DIR)/place/mlse_tile.def,$(TILE_DIR)/place/mlse_tile.png)

picture-tile-final: $(TILE_FINAL_STAMP)
	$(call picture,$(TILE_DIR)/final/mlse_tile.def,$(TILE_DIR)/final/mlse_tile.png)

.PHONY: timing-tile timing-tile-final picture-tile picture-tile-final

# RELEASE 1.3 RTL
# rtl/ holds release 1.2's frozen RTL, which builds the base. Release 1.3's
# change is a patch applied to a copy.
RTL_1_3       := build/release_1_3/rtl
RTL_1_3_STAMP := build/release_1_3/stamp.$(call hash_of,$(wildcard rtl/*.sv rtl/*/*.sv) eco/release_1_3/rtl.patch)

rtl-1.3: $(RTL_1_3_STAMP)

$(RTL_1_3_STAMP):
	rm -rf build/release_1_3 && mkdir -p build/release_1_3
	cp -r rtl $(RTL_1_3)
	patch -s -d build/release_1_3 -p1 < eco/release_1_3/rtl.patch
	touch $@

.PHONY: rtl-1.3

# RELEASE 1.4 RTL
# Release 1.4's change is a second patch, applied after release 1.3's, and
# the design's file list names this copy.
RTL_1_4       := build/release_1_4/rtl
RTL_1_4_STAMP := build/release_1_4/stamp.$(call hash_of,$(wildcard rtl/*.sv rtl/*/*.sv) eco/release_1_3/rtl.patch eco/release_1_4/rtl.patch)

rtl-1.4: $(RTL_1_4_STAMP)

$(RTL_1_4_STAMP):
	rm -rf build/release_1_4 && mkdir -p build/release_1_4
	cp -r rtl $(RTL_1_4)
	patch -s -d build/release_1_4 -p1 < eco/release_1_3/rtl.patch
	patch -s -d build/release_1_4 -p1 < eco/release_1_4/rtl.patch
	touch $@

.PHONY: rtl-1.4

# TOP
TOP_DIR      := build/nebo_mlse
TOP_RESULTS  := $(TOP_DIR)/orfs/results/asap7/nebo_mlse/base
TOP_RTL_1_4  := $(call design_files,designs/nebo_mlse.json)
TOP_RTL_1_3  := $(subst $(RTL_1_4)/,$(RTL_1_3)/,$(TOP_RTL_1_4))
TOP_RTL      ?= $(subst $(RTL_1_4)/,rtl/,$(TOP_RTL_1_4))
TOP_SDC      := constraints/nebo_mlse.sdc

TOP_SYNTH_STAMP := $(TOP_DIR)/synth/stamp.$(call hash_of,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TILE_VIEW_STAMP))
TOP_FLOOR_INPUTS := flow/nebo_mlse/config.mk flow/nebo_mlse/floorplan.tcl flow/nebo_mlse/pdn.tcl flow/common/scan_swap.tcl flow/common/fastroute.tcl scripts/floorplan_size.py
# The top's strips keep release 1.1's widths, so the tiles and the east pins
# stay where the chip's floorplan expects them (doc/plan.rst, Spare cells).
TOP_STRIPS := --strips 7.344 4.320
TOP_FLOOR_STAMP := $(TOP_DIR)/floorplan/stamp.$(call hash_of,$(TOP_SYNTH_STAMP) $(TOP_FLOOR_INPUTS) $(TOP_STRIPS))
TOP_PLACE_STAMP := $(TOP_DIR)/place/stamp.$(call hash_of,$(TOP_FLOOR_STAMP) flow/nebo_mlse/scan_stitch.tcl flow/common/port_buffers.tcl \
	flow/nebo_mlse/spares.tcl flow/common/spare_cells.tcl)

synth-top: $(TOP_SYNTH_STAMP)
place-top: $(TOP_PLACE_STAMP)

$(TOP_SYNTH_STAMP): | $(TILE_VIEW_STAMP)
	rm -rf $(TOP_DIR)/synth && mkdir -p $(TOP_DIR)/synth
	$(call synth_env,nebo_mlse,$(TOP_DIR)/synth,$(TOP_SDC),$(TOP_RTL),$(TILE_VIEWS)/mlse_tile_slow.lib,mlse_tile) \
		$(call synthesize,$(TOP_DIR)/synth) > $(TOP_DIR)/synth/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(TOP_DIR)/synth/synth.log || true
	touch $@

$(TOP_FLOOR_STAMP): | $(TOP_SYNTH_STAMP)
	rm -rf $(TOP_DIR)/floorplan $(TOP_DIR)/orfs && mkdir -p $(TOP_DIR)/floorplan $(TOP_RESULTS)
	$(PYTHON) scripts/floorplan_size.py --level top --top nebo_mlse --netlist $(TOP_DIR)/synth/nebo_mlse.v \
		--lef $(CELL_LEFS) --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(MACRO_LEF) \
		--tile-lef $(TILE_VIEWS)/mlse_tile.lef --east-pattern u_output_stage $(TOP_STRIPS) --output $(TOP_DIR)/floorplan/size.mk
	cp $(TOP_DIR)/synth/nebo_mlse.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,nebo_mlse) do-1_synth do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,nebo_mlse) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_DIR)/floorplan/nebo_mlse.def)
	touch $@

$(TOP_PLACE_STAMP): | $(TOP_FLOOR_STAMP)
	rm -rf $(TOP_DIR)/place && mkdir -p $(TOP_DIR)/place
	$(call orfs,nebo_mlse) do-place
	cp $(TOP_RESULTS)/spares.csv $(TOP_DIR)/place/spares.csv
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$(TOP_DIR)/place/nebo_mlse.def)
	touch $@

TOP_CTS_STAMP   := $(TOP_DIR)/cts/stamp.$(call hash_of,$(TOP_PLACE_STAMP) flow/nebo_mlse/clock_tree.mk \
	flow/common/pre_clock_tree.tcl flow/common/post_clock_tree.tcl $(TOP_SDC))
TOP_GRT_STAMP   := $(TOP_DIR)/grt/stamp.$(call hash_of,$(TOP_CTS_STAMP) flow/nebo_mlse/route.mk flow/common/post_global_route.tcl)
TOP_ROUTE_STAMP := $(TOP_DIR)/route/stamp.$(call hash_of,$(TOP_GRT_STAMP))
TOP_ECO_STAMP   := $(TOP_DIR)/eco/stamp.$(call hash_of,$(TOP_ROUTE_STAMP) flow/common/eco.tcl $(TILE_VIEW_STAMP))
TOP_FINAL_STAMP := $(TOP_DIR)/final/stamp.$(call hash_of,$(TOP_ECO_STAMP) flow/nebo_mlse/final_rc.tcl $(TILE_FINAL_STAMP))

cts-top: $(TOP_CTS_STAMP)
grt-top: $(TOP_GRT_STAMP)
route-top: $(TOP_ROUTE_STAMP)
eco-top: $(TOP_ECO_STAMP)
final-top: $(TOP_FINAL_STAMP)

$(TOP_CTS_STAMP): | $(TOP_PLACE_STAMP)
	rm -rf $(TOP_DIR)/cts $(TOP_DIR)/grt $(TOP_DIR)/route $(TOP_DIR)/eco $(TOP_DIR)/final && mkdir -p $(TOP_DIR)/cts
	$(call orfs,nebo_mlse) clean_cts clean_route do-cts
	$(call write_def,$(TOP_RESULTS)/4_cts.odb,$(TOP_DIR)/cts/nebo_mlse.def)
	$(call stage_time,nebo_mlse,4_1_cts,$(TOP_DIR)/cts)
	touch $@

$(TOP_GRT_STAMP): | $(TOP_CTS_STAMP)
	rm -rf $(TOP_DIR)/grt $(TOP_DIR)/route $(TOP_DIR)/eco $(TOP_DIR)/final && mkdir -p $(TOP_DIR)/grt
	$(call orfs,nebo_mlse) clean_route do-5_1_grt
	$(call stage_time,nebo_mlse,5_1_grt,$(TOP_DIR)/grt)
	touch $@

$(TOP_ROUTE_STAMP): | $(TOP_GRT_STAMP)
	rm -rf $(TOP_DIR)/route $(TOP_DIR)/eco $(TOP_DIR)/final && mkdir -p $(TOP_DIR)/route
	$(call orfs,nebo_mlse) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	$(call write_def,$(TOP_RESULTS)/5_route.odb,$(TOP_DIR)/route/nebo_mlse.def)
	$(call stage_time,nebo_mlse,5_2_route,$(TOP_DIR)/route)
	$(call route_clean,nebo_mlse)
	touch $@

# The tile's GDS is merged into the top's.
$(TOP_ECO_STAMP): | $(TOP_ROUTE_STAMP)
	rm -rf $(TOP_DIR)/eco $(TOP_DIR)/final && mkdir -p $(TOP_DIR)/eco
	$(call run_eco,$(TOP_DIR)/eco,$(TOP_RESULTS),$(TOP_SDC),$(call corner_libs,FF) $(MACRO_LIB) $(TILE_VIEWS)/mlse_tile_fast.lib,$(SS_CELL_LIBS) $(MACRO_LIB) $(TILE_VIEWS)/mlse_tile_slow.lib)
	touch $@

$(TOP_FINAL_STAMP): | $(TOP_ECO_STAMP) $(TILE_FINAL_STAMP)
	rm -rf $(TOP_DIR)/final && mkdir -p $(TOP_DIR)/final
	$(call orfs,nebo_mlse) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final/nebo_mlse.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final/nebo_mlse.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final/nebo_mlse.v
	touch $@

timing-top: $(TOP_PLACE_STAMP)
	$(call report_timing,$(TOP_RESULTS)/3_place.odb,$(TOP_SDC),$(TILE_VIEWS)/mlse_tile_slow.lib,$(TOP_DIR)/place/timing.rpt)
	grep -A2 "worst slack\|tns" $(TOP_DIR)/place/timing.rpt | head -12

# The routed top at both corners, with the tile's views of each corner
timing-top-final: $(TOP_FINAL_STAMP)
	$(call report_timing,$(TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(TILE_VIEWS)/mlse_tile_slow.lib,$(TOP_DIR)/final/timing_slow.rpt,,TIMING_ROUTED=1)
	$(call report_timing,$(TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(MACRO_LIB) $(TILE_VIEWS)/mlse_tile_fast.lib,$(TOP_DIR)/final/timing_fast.rpt,$(call corner_libs,FF),TIMING_ROUTED=1)
	$(call slack_met,$(TOP_DIR)/final/timing_slow.rpt $(TOP_DIR)/final/timing_fast.rpt)

picture-top: $(TOP_PLACE_STAMP)
	$(call picture,$(TOP_DIR)/place/nebo_mlse.def,$(TOP_DIR)/place/nebo_mlse.png,$(TILE_VIEWS)/mlse_tile.lef,0.5)

picture-top-final: $(TOP_FINAL_STAMP)
	$(call picture,$(TOP_DIR)/final/nebo_mlse.def,$(TOP_DIR)/final/nebo_mlse.png,$(TILE_VIEWS)/mlse_tile.lef,0.25)

.PHONY: synth-top place-top cts-top grt-top route-top eco-top final-top timing-top timing-top-final picture-top picture-top-final

# SIGN-OFF BEFORE ROUTING
early-tile: $(TILE_PLACE_STAMP)
	signoff run signoff/mlse_tile.toml --early $(TILE_DIR)/place/mlse_tile.def

early-top: $(TOP_PLACE_STAMP) synth-top-1.4
	signoff run signoff/nebo_mlse.toml --early $(TOP_DIR)/place/nebo_mlse.def

# FLOORPLAN AND SCAN TARGETS
CHECK_LEFS := --lef $(CELL_LEFS) --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(MACRO_LEF)

check-floorplan: $(TILE_PLACE_STAMP) $(TOP_PLACE_STAMP)
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_DIR)/place/mlse_tile.def $(CHECK_LEFS) \
		--config flow/mlse_tile/config.mk --chains 16 --spare-flops 24 \
		--slot 'A0=*u_bank0_low*=MY' --slot 'B0=*u_bank1_low*=R0' --slot 'A1=*u_bank0_high*=MY' --slot 'B1=*u_bank1_high*=R0'
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/place/nebo_mlse.def $(CHECK_LEFS) \
		--lef $(TILE_VIEWS)/mlse_tile.lef --config flow/nebo_mlse/config.mk --chains 17 --spare-flops 24
	$(PYTHON) scripts/check_vt.py $(TILE_DIR)/place/mlse_tile.def
	$(PYTHON) scripts/check_vt.py $(TOP_DIR)/place/nebo_mlse.def

# WITHDRAWN MACRO
# Every netlist and layout that the flow has made so far.
check-macros: $(TILE_FINAL_STAMP) $(TOP_FINAL_STAMP)
	$(PYTHON) scripts/check_macros.py $(TILE_DIR)/synth/mlse_tile.v $(TILE_DIR)/floorplan/mlse_tile.def \
		$(TILE_DIR)/place/mlse_tile.def $(TOP_DIR)/synth/nebo_mlse.v $(TOP_DIR)/floorplan/nebo_mlse.def \
		$(TOP_DIR)/place/nebo_mlse.def $(TILE_DIR)/final/mlse_tile.def $(TILE_DIR)/final/mlse_tile.v \
		$(TILE_DIR)/final/mlse_tile.gds $(TOP_DIR)/final/nebo_mlse.def $(TOP_DIR)/final/nebo_mlse.v \
		$(TOP_DIR)/final/nebo_mlse.gds

# EQUIVALENCE OF THE ROUTED NETLISTS
write_netlist = DB_FILE=$(1) NETLIST_FILE=$(2) $(PNR_RUN) flow/common/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
EQ_LIBS = $(SS_CELL_LIBS) $(MACRO_LIB)

eq-tile: $(TILE_FINAL_STAMP)
	$(call write_netlist,$(TILE_RESULTS)/6_final.odb,$(TILE_DIR)/final/mlse_tile_equivalence.v)
	$(call equivalence,$(TILE_DIR)/equivalence,mlse_tile,$(abspath $(TILE_DIR)/final/mlse_tile_equivalence.v),$(TILE_DIR)/synth/stages,$(TILE_RTL),$(EQ_LIBS),clk,,$(THREADS))

eq-top: $(TOP_FINAL_STAMP)
	$(call write_netlist,$(TOP_RESULTS)/6_final.odb,$(TOP_DIR)/final/nebo_mlse_equivalence.v)
	$(call equivalence,$(TOP_DIR)/equivalence,nebo_mlse,$(abspath $(TOP_DIR)/final/nebo_mlse_equivalence.v),$(TOP_DIR)/synth/stages,$(TOP_RTL),$(EQ_LIBS) $(abspath $(TILE_VIEWS))/mlse_tile_slow.lib,clk reg_clk,mlse_tile,$(THREADS))

.PHONY: early-tile early-top check-floorplan check-macros eq-tile eq-top

include flow/metal_eco.mk
include flow/handoff.mk

.DEFAULT_GOAL := $(flow_default_goal)
