include tools/tools.mk

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
export PLATFORM_DIR THREADS

# kit views at the slow corner, LVT and RVT
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS := $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram_256x64.lib
CELL_LIBS_TT := $(subst _SS_,_TT_,$(CELL_LIBS))
CELL_LIBS_FF := $(subst _SS_,_FF_,$(CELL_LIBS))
export CELL_LIBS

design_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json)
FLOW_COMMON := flow/common.tcl flow/scan.tcl

TILE := build/dbg_tile
TOP := build/dbg_top
TILE_RTL := $(call design_files,dbg_tile)
TOP_RTL := $(call design_files,dbg_top)

.PHONY: all synth floorplan place tile-synth tile-floorplan tile-place tile-abstract \
        tile-cts tile-route \
        top-synth top-floorplan top-place check check-tile check-top early early-tile early-top \
        design design-tile design-top equiv equiv-tile equiv-top model picture ci clean

all: place

# tile
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-abstract: $(TILE)/dbg_tile.lef

$(TILE)/1_synth.v: $(TILE_RTL) constraints/dbg_tile.func.sdc tools/synth.tcl
	$(call synthesize,dbg_tile,$(TILE_RTL),constraints/dbg_tile.func.sdc,,)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(FLOW_COMMON) flow/strip.tcl flow/dbg_tile/setup.tcl flow/dbg_tile/floorplan.tcl flow/dbg_tile/pdn.tcl constraints/dbg_tile.func.sdc
	$(call layout,dbg_tile,flow/dbg_tile/floorplan.tcl,2_floorplan)

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb flow/dbg_tile/place.tcl
	$(call layout,dbg_tile,flow/dbg_tile/place.tcl,3_place)

# clock tree and routing, outside ci, with the router on a fixed share of the cores
ROUTE_THREADS ?= 4
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb

$(TILE)/4_cts.odb: $(TILE)/3_place.odb flow/dbg_tile/cts.tcl
	$(call layout,dbg_tile,flow/dbg_tile/cts.tcl,4_cts)

$(TILE)/5_route.odb: $(TILE)/4_cts.odb flow/dbg_tile/route.tcl
	$(call layout,dbg_tile,flow/dbg_tile/route.tcl,5_route,THREADS=$(ROUTE_THREADS))

$(TILE)/4_cts.def: $(TILE)/4_cts.odb ;
$(TILE)/5_route.def $(TILE)/5_route.v $(TILE)/5_route.spef: $(TILE)/5_route.odb ;

# the top's view of the tile, from its latest layout
$(TILE)/dbg_tile.lef: $(TILE)/3_place.odb flow/dbg_tile/abstract.tcl
	$(call layout,dbg_tile,flow/dbg_tile/abstract.tcl,abstract_SS,CORNER=SS)
	$(call layout,dbg_tile,flow/dbg_tile/abstract.tcl,abstract_TT,CORNER=TT CELL_LIBS="$(CELL_LIBS_TT)")
	$(call layout,dbg_tile,flow/dbg_tile/abstract.tcl,abstract_FF,CORNER=FF CELL_LIBS="$(CELL_LIBS_FF)")

# top, with the tile as a black box
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

$(TOP)/1_synth.v: $(TOP_RTL) constraints/dbg_top.func.sdc tools/synth.tcl $(TILE)/dbg_tile.lef
	$(call synthesize,dbg_top,$(TOP_RTL),constraints/dbg_top.func.sdc,$(SRAM_LIBS) $(TILE)/dbg_tile_SS.lib,dbg_tile)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(FLOW_COMMON) flow/strip.tcl flow/dbg_top/setup.tcl flow/dbg_top/floorplan.tcl flow/dbg_top/taps.tcl flow/dbg_top/pdn.tcl constraints/dbg_top.func.sdc
	$(call layout,dbg_top,flow/dbg_top/floorplan.tcl,2_floorplan)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/dbg_top/place.tcl
	$(call layout,dbg_top,flow/dbg_top/place.tcl,3_place)

synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place

$(TILE)/3_place.def $(TILE)/3_place.v: $(TILE)/3_place.odb ;
$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_place.odb ;

# floorplan and scan targets on the placed levels
check: check-tile check-top
check-tile: $(TILE)/3_place.def
	LEVEL=dbg_tile DEF=$< $(OPENROAD) -exit -no_init scripts/check_layout.tcl
check-top: $(TOP)/3_place.def $(TILE)/dbg_tile.lef
	LEVEL=dbg_top DEF=$< $(OPENROAD) -exit -no_init scripts/check_layout.tcl

# constraints and taps of each placed level
early: early-tile early-top
early-tile: $(TILE)/3_place.def
	$(SIGNOFF) run signoff/dbg_tile.toml --early $<
early-top: $(TOP)/3_place.def
	$(SIGNOFF) run signoff/dbg_top.toml --early $<

# sources, benches and mutants
design: design-tile design-top
design-tile:
	$(SIGNOFF) run signoff/dbg_tile.toml --only lock,design,bench,mutants -j $(THREADS)
design-top:
	$(SIGNOFF) run signoff/dbg_top.toml --only lock,design,bench,mutants -j $(THREADS)

# the last netlist of each level against its RTL
equiv: equiv-tile equiv-top
equiv-tile: $(TILE)/3_place.v
	$(call prove_equal,dbg_tile,$(TILE_RTL),,)
equiv-top: $(TOP)/3_place.v
	$(call prove_equal,dbg_top,$(TOP_RTL),dbg_tile,$(SRAM_LIBS) $(TILE)/dbg_tile_SS.lib)

# scan shift and reset from an unknown state, on the placed netlists in the simulator
.PHONY: scan-sim xcheck
scan-sim: $(TILE)/3_place.v $(TOP)/3_place.v
	SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh scan dbg_tile
	SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh scan dbg_top
xcheck: $(TILE)/3_place.v $(TOP)/3_place.v
	SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh xcheck dbg_tile
	SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh xcheck dbg_top

model:
	$(MAKE) -C model/murphi model

# layout pictures of the placed levels, drawn by KLayout
KLAYOUT ?= klayout
picture: $(TILE)/3_place.def $(TOP)/3_place.def $(TILE)/dbg_tile.lef
	DEF=$(TILE)/3_place.def PNG=runs/pictures/dbg_tile_place.png WIDTH=300 $(KLAYOUT) -zz -r scripts/layout_picture.py
	DEF=$(TOP)/3_place.def EXTRA_LEFS=$(TILE)/dbg_tile.lef PNG=runs/pictures/dbg_top_place.png $(KLAYOUT) -zz -r scripts/layout_picture.py

ci: design place check early equiv

clean:
	rm -rf $(TILE) $(TOP)
