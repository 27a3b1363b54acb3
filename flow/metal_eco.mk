# METAL-ONLY CHANGES
# A scratch copy of a level's routed base takes one change made with its
# spare cells, in metal alone, and is routed and written out as a flow
# variant of its own. The base is read and never written. For a later
# metal-only release, the change script is the only new input.
metal_eco = ECO_LIBS="$(SS_CELL_LIBS) $(MACRO_LIB) $(4)" BASE_DB=$(abspath $(2))/6_final.odb \
	ECO_DB=$(abspath $(3))/6_1_fill.odb ECO_DIR=$(abspath $(1)) METAL_ECO_CHANGE=$(5) \
	FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=$(6) MAX_ROUTING_LAYER=$(7) \
	$(PNR_RUN) flow/common/metal_eco.tcl > $(1)/eco.log 2>&1 || { tail -20 $(1)/eco.log; exit 1; }

# Change, final report and GDS of the variant, then the layout's files
# beside the base's, under the variant's name. The base's SDC and the
# variant's name are the last two arguments.
define metal_eco_level
	rm -rf $(1) $(3) && mkdir -p $(1) $(3)
	/usr/bin/time -f "%e s" -o $(1)/eco_time.txt env $(call metal_eco,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	cp $(9) $(3)/6_1_fill.sdc
	$(call orfs,$(8)) FLOW_VARIANT=$(10) do-6_report do-gds
	cp $(3)/6_final.def $(1)/$(8).def
	cp $(3)/6_final.gds $(1)/$(8).gds
	cp $(3)/6_final.v $(1)/$(8).v
endef

TILE_METAL         := $(TILE_DIR)/metal_eco
TILE_METAL_RESULTS := $(TILE_DIR)/orfs/results/asap7/mlse_tile/metal_eco
TOP_METAL          := $(TOP_DIR)/metal_eco
TOP_METAL_RESULTS  := $(TOP_DIR)/orfs/results/asap7/nebo_mlse/metal_eco

metal-eco-tile: $(TILE_FINAL_STAMP)
	$(call metal_eco_level,$(TILE_METAL),$(TILE_RESULTS),$(TILE_METAL_RESULTS),,flow/mlse_tile/metal_eco_change.tcl,M3,M5,mlse_tile,$(TILE_RESULTS)/6_final.sdc,metal_eco)

# Release 1.3's change of the top is a stage of the build, redone when the
# base or the change's scripts change.
TOP_METAL_STAMP := $(TOP_METAL)/stamp.$(call hash_of,$(TOP_FINAL_STAMP) flow/common/metal_eco.tcl \
	flow/nebo_mlse/metal_eco_change.tcl flow/common/fastroute.tcl)

metal-eco-top: $(TOP_METAL_STAMP)

$(TOP_METAL_STAMP): $(TOP_FINAL_STAMP)
	$(call metal_eco_level,$(TOP_METAL),$(TOP_RESULTS),$(TOP_METAL_RESULTS),$(TILE_VIEWS)/mlse_tile_slow.lib,flow/nebo_mlse/metal_eco_change.tcl,M4,M7,nebo_mlse,$(TOP_RESULTS)/6_final.sdc,metal_eco)
	touch $@

# SCRATCH SIGN-OFF
# The tile's change of release 1.2 keeps its function, so it is judged in
# this project against the base. The top's change is release 1.3, which the
# top's own sign-off judges.
METAL_CHECKS := frozen,equiv,rtl,structure,placement,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical

signoff-metal-tile: metal-eco-tile
	$(SIGNOFF) run signoff/mlse_tile_metal_eco.toml -D stage=metal_eco --only $(METAL_CHECKS) \
		--out build/signoff/metal_eco_mlse_tile -j $(JOBS)

# Setup at SS and hold at FF of the spare flop that the tile's change used,
# each corner in a session of its own
TILE_METAL_FLOP := spare_g14_flop

timing-metal-tile: $(TILE_METAL_RESULTS)/6_final.odb
	$(call report_timing,$(TILE_METAL_RESULTS)/6_final.odb,$(TILE_SDC),,$(TILE_METAL)/timing_slow.rpt,,TIMING_ROUTED=1 TIMING_REGISTERS=$(TILE_METAL_FLOP))
	$(call report_timing,$(TILE_METAL_RESULTS)/6_final.odb,$(TILE_SDC),$(MACRO_LIB),$(TILE_METAL)/timing_fast.rpt,$(call corner_libs,FF),TIMING_ROUTED=1 TIMING_REGISTERS=$(TILE_METAL_FLOP))
	$(call slack_met,$(TILE_METAL)/timing_slow.rpt $(TILE_METAL)/timing_fast.rpt)
	grep -h "slack (" $(TILE_METAL)/timing_slow.rpt $(TILE_METAL)/timing_fast.rpt | tail -n 8

# RELEASE 1.3
# The new RTL is synthesized on its own, as the reference that equivalence
# proves the changed top against. The layout is never built from it. Release
# 1.3's change is the base of release 1.4's, and its own synthesis and proof
# stay out of the sign-off and CI.
TOP_SYNTH_1_3 := $(TOP_DIR)/synth_1_3
# The RTL copy is made during the build, so the stamp hashes its sources by
# the copy's stamp name.
TOP_SYNTH_1_3_STAMP := $(TOP_SYNTH_1_3)/stamp.$(call hash_of,$(TOP_SDC) tools/synth.tcl $(TILE_VIEW_STAMP) $(RTL_1_3_STAMP))

synth-top-1.3: $(TOP_SYNTH_1_3_STAMP)

$(TOP_SYNTH_1_3_STAMP): $(RTL_1_3_STAMP) | $(TILE_VIEW_STAMP)
	rm -rf $(TOP_SYNTH_1_3) && mkdir -p $(TOP_SYNTH_1_3)
	$(call synth_env,nebo_mlse,$(TOP_SYNTH_1_3),$(TOP_SDC),$(TOP_RTL_1_3),$(TILE_VIEWS)/mlse_tile_slow.lib,mlse_tile) \
		$(call synthesize,$(TOP_SYNTH_1_3)) > $(TOP_SYNTH_1_3)/synth.log 2>&1 || { tail -30 $(TOP_SYNTH_1_3)/synth.log; exit 1; }
	touch $@

eq-top-1.3: $(TOP_METAL_STAMP) $(TOP_SYNTH_1_3_STAMP)
	$(call write_netlist,$(TOP_METAL_RESULTS)/6_final.odb,$(TOP_METAL)/nebo_mlse_equivalence.v)
	$(call equivalence,$(TOP_DIR)/equivalence_1_3,nebo_mlse,$(abspath $(TOP_METAL)/nebo_mlse_equivalence.v),$(TOP_SYNTH_1_3)/stages,$(TOP_RTL_1_3),$(EQ_LIBS) $(abspath $(TILE_VIEWS))/mlse_tile_slow.lib,clk reg_clk,mlse_tile,$(THREADS))

.PHONY: synth-top-1.3 eq-top-1.3

# RELEASE 1.4
# Release 1.4's change is made in the same way on release 1.3's routed top,
# which it reads and never writes. Release 1.4 is the released top.
TOP_METAL_1_4         := $(TOP_DIR)/metal_eco_1_4
TOP_METAL_1_4_RESULTS := $(TOP_DIR)/orfs/results/asap7/nebo_mlse/metal_eco_1_4
TOP_METAL_1_4_STAMP   := $(TOP_METAL_1_4)/stamp.$(call hash_of,$(TOP_METAL_STAMP) flow/common/metal_eco.tcl \
	flow/nebo_mlse/metal_eco_change_1_4.tcl flow/common/fastroute.tcl)

metal-eco-top-1.4: $(TOP_METAL_1_4_STAMP)

$(TOP_METAL_1_4_STAMP): $(TOP_METAL_STAMP)
	$(call metal_eco_level,$(TOP_METAL_1_4),$(TOP_METAL_RESULTS),$(TOP_METAL_1_4_RESULTS),$(TILE_VIEWS)/mlse_tile_slow.lib,flow/nebo_mlse/metal_eco_change_1_4.tcl,M4,M7,nebo_mlse,$(TOP_METAL_RESULTS)/6_1_fill.sdc,metal_eco_1_4)
	touch $@

TOP_SYNTH_1_4       := $(TOP_DIR)/synth_1_4
TOP_SYNTH_1_4_STAMP := $(TOP_SYNTH_1_4)/stamp.$(call hash_of,$(TOP_SDC) tools/synth.tcl $(TILE_VIEW_STAMP) $(RTL_1_4_STAMP))

synth-top-1.4: $(TOP_SYNTH_1_4_STAMP)

$(TOP_SYNTH_1_4_STAMP): $(RTL_1_4_STAMP) | $(TILE_VIEW_STAMP)
	rm -rf $(TOP_SYNTH_1_4) && mkdir -p $(TOP_SYNTH_1_4)
	$(call synth_env,nebo_mlse,$(TOP_SYNTH_1_4),$(TOP_SDC),$(TOP_RTL_1_4),$(TILE_VIEWS)/mlse_tile_slow.lib,mlse_tile) \
		$(call synthesize,$(TOP_SYNTH_1_4)) > $(TOP_SYNTH_1_4)/synth.log 2>&1 || { tail -30 $(TOP_SYNTH_1_4)/synth.log; exit 1; }
	touch $@

eq-top-1.4: $(TOP_METAL_1_4_STAMP) $(TOP_SYNTH_1_4_STAMP)
	$(call write_netlist,$(TOP_METAL_1_4_RESULTS)/6_final.odb,$(TOP_METAL_1_4)/nebo_mlse_equivalence.v)
	$(call equivalence,$(TOP_DIR)/equivalence_1_4,nebo_mlse,$(abspath $(TOP_METAL_1_4)/nebo_mlse_equivalence.v),$(TOP_SYNTH_1_4)/stages,$(TOP_RTL_1_4),$(EQ_LIBS) $(abspath $(TILE_VIEWS))/mlse_tile_slow.lib,clk reg_clk,mlse_tile,$(THREADS))

.PHONY: metal-eco-top-1.4 synth-top-1.4 eq-top-1.4

# RELEASED TOP
TOP_RELEASE_DIR   := $(TOP_METAL_1_4)
TOP_RELEASE       := $(TOP_METAL_1_4_RESULTS)
TOP_RELEASE_STAMP := $(TOP_METAL_1_4_STAMP)

# Picture of the released top with the used spares marked
picture-top-release: $(TOP_RELEASE_STAMP)
	PICTURE_USED=$(TOP_RELEASE_DIR)/spares_used.txt \
		$(call picture,$(TOP_RELEASE_DIR)/nebo_mlse.def,$(TOP_RELEASE_DIR)/nebo_mlse.png,$(TILE_VIEWS)/mlse_tile.lef,0.25)

# Setup at SS and hold at FF of the spare flops that the top's changes
# chained, and of the registers beside them
timing-metal-top: $(TOP_RELEASE_STAMP)
	$(call report_timing,$(TOP_RELEASE)/6_final.odb,$(TOP_SDC),$(TILE_VIEWS)/mlse_tile_slow.lib,$(TOP_RELEASE_DIR)/timing_slow.rpt,,TIMING_ROUTED=1 TIMING_REGISTERS="$$(cat $(TOP_RELEASE_DIR)/chained_spares.txt)")
	$(call report_timing,$(TOP_RELEASE)/6_final.odb,$(TOP_SDC),$(MACRO_LIB) $(TILE_VIEWS)/mlse_tile_fast.lib,$(TOP_RELEASE_DIR)/timing_fast.rpt,$(call corner_libs,FF),TIMING_ROUTED=1 TIMING_REGISTERS="$$(cat $(TOP_RELEASE_DIR)/chained_spares.txt)")
	$(call slack_met,$(TOP_RELEASE_DIR)/timing_slow.rpt $(TOP_RELEASE_DIR)/timing_fast.rpt)

.PHONY: metal-eco-tile metal-eco-top signoff-metal-tile timing-metal-tile timing-metal-top picture-top-release

# RELEASE 1.1 LAYOUT
# Release 1.1's routed layouts, rebuilt from its commit in a clone of its own,
# for the frozen check that compares the new base with them. Its thread count
# is the one the release was built with, so that the layout repeats exactly.
RELEASE_1_1 := 3379e27
RELEASE_1_1_THREADS := 8

release-1.1-layout:
	rm -rf build/release_1_1 && mkdir -p build/release_1_1
	git clone -q --no-checkout . build/release_1_1/repo
	git -C build/release_1_1/repo checkout -q $(RELEASE_1_1)
	$(MAKE) -C build/release_1_1/repo --no-print-directory route THREADS=$(RELEASE_1_1_THREADS)
	cp build/release_1_1/repo/build/mlse_tile/final/mlse_tile.def build/release_1_1/mlse_tile.def
	cp build/release_1_1/repo/build/nebo_mlse/final/nebo_mlse.def build/release_1_1/nebo_mlse.def

against-1.1: final-tile final-top
	$(SIGNOFF) run signoff/mlse_tile_release_1_1.toml --only frozen --out build/signoff/against_1_1_mlse_tile -j $(JOBS)
	$(SIGNOFF) run signoff/nebo_mlse_release_1_1.toml --only frozen --out build/signoff/against_1_1_nebo_mlse -j $(JOBS)

.PHONY: release-1.1-layout against-1.1
