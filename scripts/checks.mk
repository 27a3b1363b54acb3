# Own checks of the layout netlists, beside sign-off. Included after
# flow/flow.mk, whose paths and tool commands they use.

# SCAN_STAGE and FLAT_STAGE name the databases that the netlists are written
# from: 6_final, or 3_place for a placed level.
SCAN_STAGE ?= 6_final
FLAT_STAGE ?= 6_final

stage_stamp = $(if $(filter 3_place,$(1)),$($(2)_PLACE_STAMP),$($(2)_FINAL_STAMP))

# SCAN SHIFT

scan_env = PNR_RUN="$(PNR_RUN)" SIMULATE="$(SIMULATE)" PYTHON=$(PYTHON) KIT_DIR=$(KIT_DIR) \
	TILE_DB=$(TILE_RESULTS)/$(SCAN_STAGE).odb TOP_DB=$(TOP_RESULTS)/$(SCAN_STAGE).odb

scan-tile: $(call stage_stamp,$(SCAN_STAGE),TILE)
	$(scan_env) scripts/scan_shift.sh tile

# The released top is the routed base after its metal-only changes, whose
# used spare flops are listed in eco/release_1_4.
scan-top: $(call stage_stamp,$(SCAN_STAGE),TILE) $(call stage_stamp,$(SCAN_STAGE),TOP) $(TOP_RELEASE_STAMP)
	$(scan_env) TOP_DB=$(TOP_RELEASE)/6_final.odb TOP_USED_SPARES=eco/release_1_4/chained_spares.txt \
		scripts/scan_shift.sh top

# FLAT TIMING
# The tile's timing views must come from the same tile database.
FLAT_DIR := build/flat_timing

flat_level = TIMING_LIBS="$(SS_CELL_LIBS) $(MACRO_LIB) $(3)" DB_FILE=$(1) NETLIST_FILE=$(FLAT_DIR)/$(2).v \
	SPEF_FILE=$(FLAT_DIR)/$(2).spef KIT_DIR=$(KIT_DIR) $(PNR_RUN) scripts/flat_level.tcl > $(FLAT_DIR)/$(2).log 2>&1 \
	|| { tail -n 20 $(FLAT_DIR)/$(2).log; exit 1; }

flat_view = FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_DIR=$(FLAT_DIR) KIT_DIR=$(KIT_DIR) \
	CORNER_LIBS="$(call corner_libs,$(4)) $(MACRO_LIB)" TILE_LEF=$(TILE_VIEWS)/mlse_tile.lef \
	TILE_VIEW=$(TILE_VIEWS)/mlse_tile_$(5).lib TOP_SDC=$(TOP_SDC) \
	$(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1

# Each mode and corner runs to the end, so that one failure still leaves the others' figures.
flat_pair = { $(call flat_view,abstract,$(1),$(2),$(3),$(4)) && $(call flat_view,flat,$(1),$(2),$(3),$(4)); } \
	|| { echo "$(1) $(2)" >> $(FLAT_DIR)/failed; tail -n 3 $(FLAT_DIR)/*_$(1)_$(2).log; }

# A routed top is the released one, the base after its metal-only changes.
FLAT_TOP_DB = $(if $(filter 3_place,$(FLAT_STAGE)),$(TOP_RESULTS)/3_place.odb,$(TOP_RELEASE)/6_final.odb)

flat-timing: $(call stage_stamp,$(FLAT_STAGE),TILE) $(call stage_stamp,$(FLAT_STAGE),TOP) $(TILE_VIEW_STAMP) \
		$(if $(filter 3_place,$(FLAT_STAGE)),,$(TOP_RELEASE_STAMP))
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call flat_level,$(TILE_RESULTS)/$(FLAT_STAGE).odb,mlse_tile)
	$(call flat_level,$(FLAT_TOP_DB),nebo_mlse,$(TILE_VIEWS)/mlse_tile_slow.lib)
	$(call flat_pair,func,ss,SS,slow)
	$(call flat_pair,func,ff,FF,fast)
	$(call flat_pair,shift,ss,SS,slow)
	$(call flat_pair,shift,ff,FF,fast)
	grep -h "^FLAT" $(FLAT_DIR)/flat_*.log | tee $(FLAT_DIR)/summary.txt
	test ! -f $(FLAT_DIR)/failed

.PHONY: scan-tile scan-top flat-timing

# IR DROP WITH SPREAD TILE CURRENT
# Sign-off's drop analysis feeds each tile's current into one node of each of
# its supply pin shapes. This check runs the same grid with the tile's current
# spread over its M5 straps. It reads a whole sign-off run of both levels: the
# cells' power from the top's power report and the tile's power from the
# tile's report.
IR_DIR      := build/ir_spread
IR_SINKS    ?= spread
IR_MACRO_MW ?=
IR_LEFS      = $(TECH_LEF) $(CELL_LEFS) $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEF) $(TILE_VIEWS)/mlse_tile.lef

ir-spread: $(TOP_RELEASE_STAMP)
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	$(PYTHON) scripts/power_sources.py signoff/nebo_mlse.toml > $(IR_DIR)/sources.tcl
	IR_MACRO_MW=$(IR_MACRO_MW) $(PYTHON) scripts/ir_inputs.py build/signoff/mlse_tile/report.json \
		signoff/nebo_mlse.limits.toml signoff/mlse_tile.limits.toml > $(IR_DIR)/inputs.sh
	. $(IR_DIR)/inputs.sh && LEF_FILES="$(IR_LEFS)" DEF_FILE=$(TOP_RELEASE_DIR)/nebo_mlse.def \
		POWER_TSV=build/signoff/nebo_mlse/power/instances.tsv SOURCES_TCL=$(IR_DIR)/sources.tcl \
		OUT_DIR=$(abspath $(IR_DIR)) IR_SINKS=$(IR_SINKS) $(GRID_RUN) scripts/ir_spread.tcl > $(IR_DIR)/run.log 2>&1 \
		; status=$$? ; grep "^IR SPREAD" $(IR_DIR)/run.log ; test $$status -eq 0 && test $$(grep -c "^IR SPREAD PASS" $(IR_DIR)/run.log) -eq 2

.PHONY: ir-spread

# REGISTER FILES' CLOCKS
# Slew and arrival at the register files' clock pins, their clock gates'
# enable checks, hold into their inputs and setup from their read data, on
# the routed tile at both corners, each in a session of its own.
regfile_clocks = TIMING_LIBS="$(2) $(MACRO_LIB)" DB_FILE=$(TILE_RESULTS)/6_final.odb SDC_FILE=$(TILE_SDC) \
	KIT_DIR=$(KIT_DIR) $(PNR_RUN) scripts/regfile_clocks.tcl > build/regfile_clocks/$(1).rpt 2>&1 \
	|| { tail -20 build/regfile_clocks/$(1).rpt; exit 1; }

regfile-clocks: $(TILE_FINAL_STAMP)
	rm -rf build/regfile_clocks && mkdir -p build/regfile_clocks
	$(call regfile_clocks,slow,$(SS_CELL_LIBS))
	$(call regfile_clocks,fast,$(call corner_libs,FF))
	grep -h "^regfile" build/regfile_clocks/slow.rpt build/regfile_clocks/fast.rpt

.PHONY: regfile-clocks

# CLOCK INSERTION
# Clock arrivals at every register in the flat view that flat-timing writes,
# at each corner in a session of its own. The top's places come from its
# database of the same stage.
CLOCK_DIR  := build/clock_insertion
clock_rule := =======================================================  ================  ================

clock_insertion = CLOCK_CORNER=$(1) FLAT_DIR=$(FLAT_DIR) KIT_DIR=$(KIT_DIR) TOP_DB=$(FLAT_TOP_DB) \
	CORNER_LIBS="$(call corner_libs,$(1)) $(MACRO_LIB)" TOP_SDC=$(TOP_SDC) \
	$(PNR_RUN) scripts/clock_insertion.tcl > $(CLOCK_DIR)/$(1).log 2>&1 \
	|| { grep "^INSERTION FAIL" $(CLOCK_DIR)/$(1).log || tail -n 20 $(CLOCK_DIR)/$(1).log; exit 1; }
clock_rows = sed -n 's/^INSERTION\t//p' $(CLOCK_DIR)/$(1).log > $(CLOCK_DIR)/$(1).txt && test -s $(CLOCK_DIR)/$(1).txt

clock-insertion: flat-timing
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(call clock_insertion,SS)
	$(call clock_insertion,FF)
	$(call clock_rows,SS)
	$(call clock_rows,FF)
	awk -F '\t' -v rule='$(clock_rule)' \
		'NR == FNR { label[FNR] = $$1; slow[FNR] = $$2; count = FNR; next } \
		$$1 != label[FNR] { differ = 1 } { fast[FNR] = $$2; rows = FNR } \
		END { if (differ || rows != count) { print "clock-insertion: the rows of SS and FF differ"; exit 1 } \
			print rule; printf "%-55s  %-16s  %s\n", "Clock arrival", "SS (ps)", "FF (ps)"; print rule; \
			for (row = 1; row <= rows; row++) printf "%-55s  %-16s  %s\n", label[row], slow[row], fast[row]; \
			print rule }' $(CLOCK_DIR)/SS.txt $(CLOCK_DIR)/FF.txt > $(CLOCK_DIR)/table.rst \
		|| { cat $(CLOCK_DIR)/table.rst; exit 1; }
	cat $(CLOCK_DIR)/table.rst

.PHONY: clock-insertion

# SPARE CELLS
# Every spare group and revision tie cell on each routed layout, by type and
# place, against the list that placed them.
SPARE_LEFS := --lef $(CELL_LEFS) --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

check-spares: $(TILE_FINAL_STAMP) $(TOP_FINAL_STAMP) $(TOP_RELEASE_STAMP)
	$(PYTHON) scripts/check_spares.py $(SPARE_LEFS) --list $(TILE_DIR)/place/spares.csv \
		--report $(TILE_DIR)/final/spares.txt $(TILE_DIR)/final/mlse_tile.def
	$(PYTHON) scripts/check_spares.py $(SPARE_LEFS) --list $(TOP_DIR)/place/spares.csv \
		--report $(TOP_DIR)/final/spares.txt $(TOP_DIR)/final/nebo_mlse.def
	test -s $(TOP_RELEASE_DIR)/spares_used.txt
	$(PYTHON) scripts/check_spares.py $(SPARE_LEFS) --list $(TOP_DIR)/place/spares.csv \
		$$(awk '{ printf " --used %s", $$1 }' $(TOP_RELEASE_DIR)/spares_used.txt) \
		--report $(TOP_RELEASE_DIR)/spares.txt $(TOP_RELEASE_DIR)/nebo_mlse.def

.PHONY: check-spares
