# TOP VIEWS
# As the tile's, one corner a session, each with the tile's view of the same
# corner under its six copies. The top's views are those of the released
# layout (flow/metal_eco.mk).
TOP_VIEWS      := $(TOP_DIR)/views
TOP_VIEW_STAMP := $(TOP_VIEWS)/stamp.$(call hash_of,$(TOP_RELEASE_STAMP) $(TILE_VIEW_STAMP) flow/common/abstract.tcl $(TOP_SDC))

top_view = TIMING_VIEW=1 TIMING_LIBS="$(call corner_libs,$(2)) $(TILE_VIEWS)/mlse_tile_$(1).lib" \
	DB_FILE=$(TOP_RELEASE)/6_final.odb SDC_FILE=$(TOP_SDC) KIT_DIR=$(KIT_DIR) VIEW_NAME=nebo_mlse \
	VIEW_LIB=$(TOP_VIEWS)/nebo_mlse_$(1).lib $(3) \
	$(PNR_RUN) flow/common/abstract.tcl > $(TOP_VIEWS)/$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }

views-top: $(TOP_VIEW_STAMP)

$(TOP_VIEW_STAMP): | $(TOP_RELEASE_STAMP) $(TILE_VIEW_STAMP)
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	$(call top_view,slow,SS,VIEW_LEF=$(TOP_VIEWS)/nebo_mlse.lef)
	$(call top_view,typ,TT)
	$(call top_view,fast,FF)
	touch $@

# MODE CONSTRAINTS
# Each mode's SDC is written from a timing session on the routed database,
# so it stands without the environment and the sign-off command's helpers.
TILE_MODES      := $(TILE_DIR)/modes
TOP_MODES       := $(TOP_DIR)/modes
TILE_MODE_STAMP := $(TILE_MODES)/stamp.$(call hash_of,$(TILE_FINAL_STAMP) flow/common/mode_sdc.tcl $(TILE_SDC))
TOP_MODE_STAMP  := $(TOP_MODES)/stamp.$(call hash_of,$(TOP_RELEASE_STAMP) $(TILE_VIEW_STAMP) flow/common/mode_sdc.tcl $(TOP_SDC))

mode_sdc = SIGNOFF_MODE=$(4) TIMING_LIBS="$(SS_CELL_LIBS) $(3)" DB_FILE=$(1) SDC_FILE=$(2) \
	MODE_SDC=$(5)/$(notdir $(basename $(2)))_$(4).sdc $(PNR_RUN) flow/common/mode_sdc.tcl > $(5)/$(4).log 2>&1 \
	|| { tail -20 $(5)/$(4).log; exit 1; }

modes-tile: $(TILE_MODE_STAMP)
modes-top: $(TOP_MODE_STAMP)

$(TILE_MODE_STAMP): | $(TILE_FINAL_STAMP)
	rm -rf $(TILE_MODES) && mkdir -p $(TILE_MODES)
	$(call mode_sdc,$(TILE_RESULTS)/6_final.odb,$(TILE_SDC),$(MACRO_LIB),func,$(TILE_MODES))
	$(call mode_sdc,$(TILE_RESULTS)/6_final.odb,$(TILE_SDC),$(MACRO_LIB),shift,$(TILE_MODES))
	touch $@

$(TOP_MODE_STAMP): | $(TOP_RELEASE_STAMP) $(TILE_VIEW_STAMP)
	rm -rf $(TOP_MODES) && mkdir -p $(TOP_MODES)
	$(call mode_sdc,$(TOP_RELEASE)/6_final.odb,$(TOP_SDC),$(TILE_VIEWS)/mlse_tile_slow.lib,func,$(TOP_MODES))
	$(call mode_sdc,$(TOP_RELEASE)/6_final.odb,$(TOP_SDC),$(TILE_VIEWS)/mlse_tile_slow.lib,shift,$(TOP_MODES))
	touch $@

.PHONY: views-top modes-tile modes-top

# CHECK OF THE TOP'S VIEWS
# Port slacks of the top's model against the routed top, with the top's SDC
# in the functional mode. Each corner runs the model, the routed top with
# budgets from the clock edge and the routed top as signed off, in that order.
VIEW_CHECK  := $(TOP_VIEWS)/check
PORT_GROUPS := in_* out_* reg_* scan_*

port_libs = $(call corner_libs,$(2)) $(if $(filter model,$(1)),,$(TILE_VIEWS)/mlse_tile_$(3).lib)
port_slack = PORT_VIEW=$(1) PORT_CORNER=$(3) PORT_DIR=$(VIEW_CHECK) PORT_GROUPS="$(PORT_GROUPS)" KIT_DIR=$(KIT_DIR) \
	TIMING_LIBS="$(call port_libs,$(1),$(2),$(3))" SDC_FILE=$(TOP_SDC) DB_FILE=$(TOP_RELEASE)/6_final.odb \
	NETLIST_FILE=$(TOP_RELEASE)/6_final.v VIEW_LEF=$(TOP_VIEWS)/nebo_mlse.lef VIEW_LIB=$(TOP_VIEWS)/nebo_mlse_$(3).lib \
	$(PNR_RUN) flow/common/port_slack.tcl > $(VIEW_CHECK)/$(1)_$(3).log 2>&1 || { tail -5 $(VIEW_CHECK)/$(1)_$(3).log; exit 1; }
port_corner = $(call port_slack,model,$(1),$(2)); $(call port_slack,routed_edge,$(1),$(2)); $(call port_slack,routed,$(1),$(2))

check-top-views: $(TOP_VIEW_STAMP)
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	$(call port_corner,SS,slow)
	$(call port_corner,TT,typ)
	$(call port_corner,FF,fast)
	grep -h "^PORTS" $(VIEW_CHECK)/routed_slow.log $(VIEW_CHECK)/routed_typ.log $(VIEW_CHECK)/routed_fast.log \
		| tee $(VIEW_CHECK)/comparison.txt

.PHONY: check-top-views

# HAND-OFF
# Every file of both levels must exist and hold data, and the top's GDS
# must hold the tile's own layout, not the abstract's empty cell.
HANDOFF := build/handoff
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),+local changes)

handoff_names = $(1).gds $(1).lef $(foreach corner,slow typ fast,$(1)_$(corner).lib) $(1).v $(1).spef \
	$(1)_func.sdc $(1)_shift.sdc

handoff_level = mkdir -p $(HANDOFF)/$(1) \
	&& cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v \
	&& cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef \
	&& cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/ \
	&& cp $(4)/$(1)_func.sdc $(4)/$(1)_shift.sdc $(HANDOFF)/$(1)/

define handoff_readme
Hand-off views of Nebo-MLSE
===========================

Written by ``make handoff`` at commit ``$(HANDOFF_COMMIT)`` from the routed
databases of both levels: the tile of release 1.2 and the top of release 1.4,
which is release 1.2's routed top after the metal-only changes of releases
1.3 and 1.4. Each level has its folder, and ``LEVEL`` below stands
for ``mlse_tile`` or ``nebo_mlse``. Every file was checked to exist and hold
data, and the top's GDS to hold the tile's layout in all six copies.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``LEVEL.gds``          layout, the flow's ``6_final.gds`` (the top's with the tile merged)
``LEVEL.lef``          abstract
``LEVEL_slow.lib``     timing model, SS 0.63 V 100 C
``LEVEL_typ.lib``      timing model, TT 0.70 V 25 C
``LEVEL_fast.lib``     timing model, FF 0.77 V 0 C
``LEVEL.v``            routed netlist without physical-only cells
``LEVEL.spef``         parasitics of the routed level
``LEVEL_func.sdc``     constraints of the functional mode (``scan_en`` low)
``LEVEL_shift.sdc``    constraints of the shift mode (``scan_en`` high)
=====================  ==========================================================

- The timing models are written one corner a session from the routed
  database with extracted wires and propagated clocks. Their port budgets
  count from the clock edge at the port, and no driver is set on the inputs.
  The top's models time each tile through the tile's model of the same corner.
- The register files have a typical view only, which every corner's model
  uses, so figures from paths through them are estimates.
- The kit's extraction rules hold one RC corner, so each level has one SPEF,
  which the flow's final stage writes and which serves all three corners.
- Each mode's SDC is written by ``write_sdc`` from a timing session on the
  routed database at SS, with the project's SDC read under ``SIGNOFF_MODE``.
  Port budgets count from the registers' mean clock arrival, so every input
  and output delay names its reference pin, as at sign-off.
endef

handoff: export HANDOFF_README = $(handoff_readme)

define collect_handoff
rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
$(call handoff_level,mlse_tile,$(TILE_RESULTS),$(TILE_VIEWS),$(TILE_MODES))
$(call handoff_level,nebo_mlse,$(TOP_RELEASE),$(TOP_VIEWS),$(TOP_MODES))
for file in $(foreach level,mlse_tile nebo_mlse,$(addprefix $(HANDOFF)/$(level)/,$(call handoff_names,$(level)))); do \
	test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
cmp $(TOP_RELEASE)/6_final.gds $(HANDOFF)/nebo_mlse/nebo_mlse.gds
$(PYTHON) flow/common/merged_gds.py $(HANDOFF)/nebo_mlse/nebo_mlse.gds --cell mlse_tile --copies 6
printf '%s\n' "$$HANDOFF_README" > $(HANDOFF)/README.rst
ls -l $(HANDOFF)/*/
endef
