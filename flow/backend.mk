# ==============================================================================
# backend.mk : clock tree, routing, final database, GDS and tile views
# ==============================================================================

.PHONY: cts-tile grt-tile route-tile final-tile gds-tile views-tile
.PHONY: cts-top grt-top route-top final-top gds-top

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# KLayout technology of a level: $(1) level folder, $(2) macro LEFs. The LEF
# paths are written relative to the DEF's folder, where KLayout looks for them.
lyt = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/$(1)/klayout.lyt \
	--lef-files $(CELL_LEFS) $(2) --reference-dir $(BUILD)/$(1)

# The flow's DEF to GDS merge: $(1) level folder, $(2) design, $(3) macro GDS
gds = klayout -zz -rd design_name=$(2) -rd in_def=$(BUILD)/$(1)/7_final.def \
	-rd in_files="$(CELL_GDS) $(3)" -rd seal_file= -rd layer_map= \
	-rd out_file=$(BUILD)/$(1)/7_final.gds -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	-r $(FLOW_HOME)/util/def2stream.py

# ==============================================================================
# Tile
# ==============================================================================
TILE_BACKEND := flow/backend.tcl flow/tile/backend_settings.tcl $(TILE_SHARED)

cts-tile: place-tile
	$(STAGE) $(TILE)/5_cts.odb $(TILE)/4_2_place.odb.sha256 $(TILE_BACKEND) flow/cts.tcl -- \
	  $(call stage,tile,flow/cts.tcl,5_cts)

grt-tile: cts-tile
	$(STAGE) $(TILE)/6_1_grt.odb $(TILE)/5_cts.odb.sha256 $(TILE_BACKEND) flow/route.tcl -- \
	  env ROUTE_STAGE=global $(call stage,tile,flow/route.tcl,6_1_grt)

route-tile: grt-tile
	$(STAGE) $(TILE)/6_2_route.odb $(TILE)/6_1_grt.odb.sha256 $(TILE_BACKEND) flow/route.tcl -- \
	  env ROUTE_STAGE=detail $(call stage,tile,flow/route.tcl,6_2_route)

final-tile: route-tile
	$(STAGE) $(TILE)/7_final.odb $(TILE)/6_2_route.odb.sha256 $(TILE_BACKEND) flow/final.tcl -- \
	  $(call stage,tile,flow/final.tcl,7_final)

gds-tile: final-tile
	$(call lyt,remosaic_tile,)
	$(STAGE) $(TILE)/7_final.gds $(TILE)/7_final.odb.sha256 -- \
	  $(call gds,remosaic_tile,remosaic_tile,)

# One session a corner
views-tile: final-tile
	$(STAGE) $(TILE)/views/remosaic_tile_slow.lib $(TILE)/7_final.odb.sha256 $(TILE_BACKEND) flow/views.tcl -- \
	  env CORNER=SS $(call stage,tile,flow/views.tcl,views_slow)
	$(STAGE) $(TILE)/views/remosaic_tile_typical.lib $(TILE)/7_final.odb.sha256 $(TILE_BACKEND) flow/views.tcl -- \
	  env CORNER=TT $(call stage,tile,flow/views.tcl,views_typical)
	$(STAGE) $(TILE)/views/remosaic_tile_fast.lib $(TILE)/7_final.odb.sha256 $(TILE_BACKEND) flow/views.tcl -- \
	  env CORNER=FF $(call stage,tile,flow/views.tcl,views_fast)

# ==============================================================================
# Top
# ==============================================================================
# The top's back end reads the tile's routed views and its insertion delays
TILE_VIEWS  := $(foreach role,slow typical fast,$(TILE)/views/remosaic_tile_$(role).lib.sha256)
TOP_BACKEND := flow/backend.tcl flow/top/backend_settings.tcl $(TOP_SHARED) $(TILE_VIEWS)
BUFFER_LEF  := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

cts-top: place-top views-tile
	$(STAGE) $(TOP)/5_cts.odb $(TOP)/4_2_place.odb.sha256 $(TOP_BACKEND) flow/top/tile_clock.tcl flow/cts.tcl -- \
	  $(call stage,top,flow/cts.tcl,5_cts)

grt-top: cts-top
	$(STAGE) $(TOP)/6_1_grt.odb $(TOP)/5_cts.odb.sha256 $(TOP_BACKEND) flow/route.tcl -- \
	  env ROUTE_STAGE=global $(call stage,top,flow/route.tcl,6_1_grt)

route-top: grt-top
	$(STAGE) $(TOP)/6_2_route.odb $(TOP)/6_1_grt.odb.sha256 $(TOP_BACKEND) flow/route.tcl -- \
	  env ROUTE_STAGE=detail $(call stage,top,flow/route.tcl,6_2_route)

final-top: route-top
	$(STAGE) $(TOP)/7_final.odb $(TOP)/6_2_route.odb.sha256 $(TOP_BACKEND) flow/final.tcl -- \
	  $(call stage,top,flow/final.tcl,7_final)

# The line buffers have no layout, so their cells stay empty in the GDS
gds-top: final-top gds-tile
	$(call lyt,remosaic_top,$(TILE)/views/remosaic_tile.lef $(BUFFER_LEF))
	$(STAGE) $(TOP)/7_final.gds $(TOP)/7_final.odb.sha256 $(TILE)/7_final.gds.sha256 -- \
	  env GDS_ALLOW_EMPTY=fakeram_256x128 $(call gds,remosaic_top,remosaic_top,$(TILE)/7_final.gds)

# Hand-off views of the top, one session a corner
.PHONY: views-top flat-timing
views-top: final-top
	$(STAGE) $(TOP)/views/remosaic_top_slow.lib $(TOP)/7_final.odb.sha256 $(TOP_BACKEND) flow/views.tcl -- \
	  env CORNER=SS $(call stage,top,flow/views.tcl,views_slow)
	$(STAGE) $(TOP)/views/remosaic_top_typical.lib $(TOP)/7_final.odb.sha256 $(TOP_BACKEND) flow/views.tcl -- \
	  env CORNER=TT $(call stage,top,flow/views.tcl,views_typical)
	$(STAGE) $(TOP)/views/remosaic_top_fast.lib $(TOP)/7_final.odb.sha256 $(TOP_BACKEND) flow/views.tcl -- \
	  env CORNER=FF $(call stage,top,flow/views.tcl,views_fast)

# ==============================================================================
# Flat timing
# ==============================================================================
# Both final netlists, each tile's parasitics by path, every mode and corner
FLAT := $(BUILD)/flat
FLAT_RUNS := $(foreach mode,func shift bist,$(foreach corner,SS FF,$(mode)_$(corner)))
flat-timing: final-top
	@mkdir -p $(FLAT)
	@for run in $(FLAT_RUNS); do \
	  ( MODE=$${run%_*} CORNER=$${run#*_} TOP_NET=$(TOP)/7_final.v TILE_NET=$(TILE)/7_final.v \
	      TOP_SPEF=$(TOP)/7_final.spef TILE_SPEF=$(TILE)/7_final.spef \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$$run.log 2>&1; \
	    echo $$? > $(FLAT)/$$run.status ) & \
	done; wait
	@status=0; for run in $(FLAT_RUNS); do \
	  grep -h "^flat_timing:" $(FLAT)/$$run.log | sed "s/^/$$run /"; \
	  [ "$$(cat $(FLAT)/$$run.status)" = 0 ] || { echo "$$run: FAIL, see $(FLAT)/$$run.log"; status=1; }; \
	done; exit $$status

# ==============================================================================
# Hand-off
# ==============================================================================
# GDS, abstract, timing views, netlists, parasitics and constraints of the
# top, with the tile's netlist and parasitics for flat timing
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: gds-top views-top
	@mkdir -p $(HANDOFF)
	cp $(TOP)/7_final.gds $(HANDOFF)/remosaic_top.gds
	cp $(TOP)/views/remosaic_top.lef $(HANDOFF)/remosaic_top.lef
	for role in slow typical fast; do cp $(TOP)/views/remosaic_top_$$role.lib $(HANDOFF)/; done
	cp $(TOP)/7_final.v $(HANDOFF)/remosaic_top.v
	cp $(TOP)/7_final.spef $(HANDOFF)/remosaic_top.spef
	cp $(TILE)/7_final.v $(HANDOFF)/remosaic_tile.v
	cp $(TILE)/7_final.spef $(HANDOFF)/remosaic_tile.spef
	for mode in func shift bist; do cp constraints/remosaic_top_$$mode.sdc $(HANDOFF)/; done
	ls -l $(HANDOFF)
