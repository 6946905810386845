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
export CELL_LIBS CELL_LIBS_FF

design_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json)
# the hooks that every stage or every clock-tree stage runs count as the flow's own files
FLOW_COMMON := flow/common.tcl flow/scan.tcl $(wildcard $(LAYOUT_HOOKS)/repair_settings.tcl $(LAYOUT_HOOKS)/clock_tree.tcl)

TILE := build/dbg_tile
TOP := build/dbg_top
TILE_RTL := $(call design_files,dbg_tile)
TOP_RTL := $(call design_files,dbg_top)

.PHONY: all synth floorplan place tile-synth tile-floorplan tile-place tile-abstract \
        tile-cts tile-route \
        tile-eco tile-final tile-gds top-cts top-route top-eco top-final top-gds \
        top-synth top-floorplan top-place check check-tile check-top early early-tile early-top \
        design design-tile design-top equiv equiv-tile equiv-top \
        model picture ci clean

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

# clock tree, routing and the routed repair, with the router on a fixed share of the cores
ROUTE_THREADS ?= 8
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-eco: $(TILE)/5_eco.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds

$(TILE)/4_cts.odb: $(TILE)/3_place.odb flow/dbg_tile/cts.tcl
	$(call layout,dbg_tile,flow/dbg_tile/cts.tcl,4_cts)

$(TILE)/5_route.odb: $(TILE)/4_cts.odb flow/dbg_tile/route.tcl
	$(call layout,dbg_tile,flow/dbg_tile/route.tcl,5_route,THREADS=$(ROUTE_THREADS))

$(TILE)/5_eco.odb: $(TILE)/5_route.odb flow/dbg_tile/eco.tcl $(wildcard $(LAYOUT_HOOKS)/eco.tcl)
	$(call layout,dbg_tile,flow/dbg_tile/eco.tcl,5_eco,THREADS=$(ROUTE_THREADS))

$(TILE)/6_final.odb: $(TILE)/5_eco.odb flow/dbg_tile/final.tcl
	$(call layout,dbg_tile,flow/dbg_tile/final.tcl,6_final)

$(TILE)/5_route.spef $(TILE)/5_route.def: $(TILE)/5_route.odb ;
$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# GDS from the layout and the kit's cells, with the tile's own GDS at the top. The kit has no
# layout of its SRAMs, so they are streamed as empty cells.
KLAYOUT ?= klayout
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
RAM_NAMES := fakeram7_64x256 fakeram_256x64
RAM_LEFS := $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)

$(TILE)/6_final.gds: $(TILE)/6_final.def scripts/def_to_gds.py
	DEF=$< LEFS="$(TECH_LEF) $(CELL_LEFS)" GDS_IN="$(CELL_GDS)" OUT=$@ TOP=dbg_tile \
	  $(KLAYOUT) -zz -r scripts/def_to_gds.py

# the top's view of the tile, from its final layout, one corner a session
$(TILE)/dbg_tile.lef: $(TILE)/6_final.odb flow/dbg_tile/abstract.tcl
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

top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/dbg_top/cts.tcl $(wildcard $(LAYOUT_HOOKS)/hold_repair.tcl)
	$(call layout,dbg_top,flow/dbg_top/cts.tcl,4_cts)

$(TOP)/5_route.odb: $(TOP)/4_cts.odb flow/dbg_top/route.tcl
	$(call layout,dbg_top,flow/dbg_top/route.tcl,5_route,THREADS=$(ROUTE_THREADS))

$(TOP)/5_eco.odb: $(TOP)/5_route.odb flow/dbg_top/eco.tcl $(wildcard $(LAYOUT_HOOKS)/eco.tcl)
	$(call layout,dbg_top,flow/dbg_top/eco.tcl,5_eco,THREADS=$(ROUTE_THREADS))

$(TOP)/6_final.odb: $(TOP)/5_eco.odb flow/dbg_top/final.tcl
	$(call layout,dbg_top,flow/dbg_top/final.tcl,6_final)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds $(TILE)/dbg_tile.lef scripts/def_to_gds.py
	DEF=$< LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) $(TILE)/dbg_tile.lef" \
	  GDS_IN="$(CELL_GDS) $(TILE)/6_final.gds" NO_LAYOUT="$(RAM_NAMES)" OUT=$@ TOP=dbg_top \
	  $(KLAYOUT) -zz -r scripts/def_to_gds.py

# hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode
.PHONY: views check-views views-test
VIEWS := build/views
HANDOFF_SDC := $(foreach level,dbg_tile dbg_top,$(foreach mode,func shift,$(VIEWS)/$(level)/$(level).$(mode).sdc))

views: $(TILE)/6_final.gds $(TILE)/dbg_tile.lef $(TOP)/6_final.gds $(TOP)/views/dbg_top.lef $(HANDOFF_SDC)
	mkdir -p $(VIEWS)/dbg_tile $(VIEWS)/dbg_top
	cp $(TILE)/6_final.gds $(VIEWS)/dbg_tile/dbg_tile.gds
	cp $(TILE)/dbg_tile.lef $(TILE)/dbg_tile_SS.lib $(TILE)/dbg_tile_TT.lib $(TILE)/dbg_tile_FF.lib $(VIEWS)/dbg_tile/
	cp $(TILE)/6_final.v $(VIEWS)/dbg_tile/dbg_tile.v
	cp $(TILE)/6_final.spef $(VIEWS)/dbg_tile/dbg_tile.spef
	cp $(TOP)/6_final.gds $(VIEWS)/dbg_top/dbg_top.gds
	cp $(TOP)/views/dbg_top.lef $(TOP)/views/dbg_top_SS.lib $(TOP)/views/dbg_top_TT.lib \
	  $(TOP)/views/dbg_top_FF.lib $(VIEWS)/dbg_top/
	cp $(TOP)/6_final.v $(VIEWS)/dbg_top/dbg_top.v
	cp $(TOP)/6_final.spef $(VIEWS)/dbg_top/dbg_top.spef
	ls -l $(VIEWS)/dbg_tile $(VIEWS)/dbg_top

$(TOP)/views/dbg_top.lef: $(TOP)/6_final.odb flow/dbg_top/abstract.tcl $(TILE)/dbg_tile.lef
	$(call layout,dbg_top,flow/dbg_top/abstract.tcl,abstract_SS,CORNER=SS)
	$(call layout,dbg_top,flow/dbg_top/abstract.tcl,abstract_TT,CORNER=TT CELL_LIBS="$(CELL_LIBS_TT)")
	$(call layout,dbg_top,flow/dbg_top/abstract.tcl,abstract_FF,CORNER=FF CELL_LIBS="$(CELL_LIBS_FF)")

# constraints of level $(1) in mode $(2) on the routed netlist of $(3), read at SS and then at FF,
# where the file is written, with macro views $(4) at SS and $(5) at FF
define handoff_sdc
	mkdir -p $(VIEWS)/work $(VIEWS)/$(1)
	LEVEL=$(1) MODE=$(2) CORNER=SS LIBS="$(CELL_LIBS)" MACRO_LIBS="$(4)" NETLIST=$(3)/6_final.v SPEF=$(3)/6_final.spef \
	  WORK_DIR=$(VIEWS)/work SDC_OUT=$@ $(STA) -no_init -exit -threads 4 scripts/write_handoff_sdc.tcl \
	  > $(VIEWS)/work/$(1).$(2).SS.log 2>&1 || { tail -5 $(VIEWS)/work/$(1).$(2).SS.log; exit 1; }
	LEVEL=$(1) MODE=$(2) CORNER=FF LIBS="$(CELL_LIBS_FF)" MACRO_LIBS="$(5)" NETLIST=$(3)/6_final.v SPEF=$(3)/6_final.spef \
	  WORK_DIR=$(VIEWS)/work SDC_OUT=$@ $(STA) -no_init -exit -threads 4 scripts/write_handoff_sdc.tcl \
	  > $(VIEWS)/work/$(1).$(2).FF.log 2>&1 || { tail -5 $(VIEWS)/work/$(1).$(2).FF.log; exit 1; }
	grep -h -E "^dbg_" $(VIEWS)/work/$(1).$(2).SS.log $(VIEWS)/work/$(1).$(2).FF.log
endef

$(VIEWS)/dbg_tile/dbg_tile.%.sdc: constraints/dbg_tile.%.sdc $(TILE)/6_final.v $(TILE)/6_final.spef scripts/write_handoff_sdc.tcl
	$(call handoff_sdc,dbg_tile,$*,$(TILE),,)

$(VIEWS)/dbg_top/dbg_top.%.sdc: constraints/dbg_top.%.sdc $(TOP)/6_final.v $(TOP)/6_final.spef $(TILE)/dbg_tile.lef scripts/write_handoff_sdc.tcl
	$(call handoff_sdc,dbg_top,$*,$(TOP),$(SRAM_LIBS) $(TILE)/dbg_tile_SS.lib,$(SRAM_LIBS) $(TILE)/dbg_tile_FF.lib)

# the views read back in the tools that take them, one session a level and mode, each failing on a miss
CHECK_VIEWS = VIEWS=$(VIEWS) CELL_LIBS="$(CELL_LIBS)" $(OPENROAD) -exit -no_init -threads 4 scripts/check_views.tcl
check-views:
	mkdir -p $(VIEWS)/work
	status=0; for level in dbg_tile dbg_top; do \
	  def=build/$$level/6_final.def; \
	  LEVEL=$$level DEF=$$def MODE=func $(CHECK_VIEWS) > $(VIEWS)/work/check_$$level.func.log 2>&1 || status=1; \
	  LEVEL=$$level DEF=$$def MODE=shift CHECKS=sdc $(CHECK_VIEWS) > $(VIEWS)/work/check_$$level.shift.log 2>&1 || status=1; \
	  grep -h -E "^(ok|FAIL|check-views)" $(VIEWS)/work/check_$$level.func.log $(VIEWS)/work/check_$$level.shift.log; \
	done; exit $$status

# the read-back fed one broken view of each kind, each of which must fail
views-test:
	VIEWS=$(VIEWS) CELL_LIBS="$(CELL_LIBS)" OPENROAD=$(OPENROAD) bash tests/views/run.sh

# cells, registers and area of each level by unit, and of the tile by pipeline stage, from a
# synthesis that groups the flat run's cells by module. Each account must equal the flat run.
.PHONY: size size-test
SIZE := build/size
size: $(SIZE)/dbg_tile.txt $(SIZE)/dbg_top.txt

$(SIZE)/dbg_tile/units.v: $(TILE_RTL) constraints/dbg_tile.func.sdc tools/synth_units.tcl
	$(call synthesize_units,dbg_tile,$(TILE_RTL),constraints/dbg_tile.func.sdc,,)

$(SIZE)/dbg_top/units.v: $(TOP_RTL) constraints/dbg_top.func.sdc tools/synth_units.tcl $(TILE)/dbg_tile.lef
	$(call synthesize_units,dbg_top,$(TOP_RTL),constraints/dbg_top.func.sdc,$(SRAM_LIBS) $(TILE)/dbg_tile_SS.lib,dbg_tile)

$(SIZE)/dbg_tile.txt: $(SIZE)/dbg_tile/units.v $(TILE)/1_synth.v scripts/cell_account.py
	LEVEL=dbg_tile NETLIST=$< UNITS_LOG=$(SIZE)/dbg_tile/units.log FLAT_LOG=$(TILE)/1_synth.log \
	  CELL_LIBS="$(CELL_LIBS)" STAGE_INPUTS=pix_ OUT=$@ $(PYTHON) scripts/cell_account.py

$(SIZE)/dbg_top.txt: $(SIZE)/dbg_top/units.v $(TOP)/1_synth.v scripts/cell_account.py
	LEVEL=dbg_top NETLIST=$< UNITS_LOG=$(SIZE)/dbg_top/units.log FLAT_LOG=$(TOP)/1_synth.log \
	  CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(SRAM_LIBS) $(TILE)/dbg_tile_SS.lib" OUT=$@ $(PYTHON) scripts/cell_account.py

# the size rule: the whole block (eight tiles and the top's own cells) synthesized at N = 2, 3 and 4,
# each from a copy of the package with only CROSS_EVALUATORS changed; the top counts the tile as a box
SIZE_RULE_N ?= 2 3 4
.PHONY: size-rule
size-rule: $(foreach n,$(SIZE_RULE_N),$(SIZE)/rule/$(n)/dbg_tile/1_synth.v $(SIZE)/rule/$(n)/dbg_top/1_synth.v)
	@for n in $(SIZE_RULE_N); do \
	  tile=$$(awk '/^cells /{print $$2}' $(SIZE)/rule/$$n/dbg_tile/1_synth.log); \
	  top=$$(awk '/^cells /{print $$2}' $(SIZE)/rule/$$n/dbg_top/1_synth.log); \
	  macros=$$(grep -cE '^ *(dbg_tile|fakeram7_64x256|fakeram_256x64) ' $(SIZE)/rule/$$n/dbg_top/1_synth.v); \
	  test -n "$$tile" -a -n "$$top" -a "$$macros" = 18 || { echo "size-rule: N = $$n unreadable"; exit 1; }; \
	  echo "size-rule: N = $$n, tile $$tile cells, top $$((top - macros)) of its own, block $$((8 * tile + top - macros))"; \
	done

$(SIZE)/rule/%/dbg_pkg.sv: rtl/dbg_pkg.sv
	mkdir -p $(dir $@)
	sed 's/CROSS_EVALUATORS = [0-9]*;/CROSS_EVALUATORS = $*;/' $< > $@
	grep -q "CROSS_EVALUATORS = $*;" $@

$(SIZE)/rule/%/dbg_tile/1_synth.v: $(SIZE)/rule/%/dbg_pkg.sv $(TILE_RTL) constraints/dbg_tile.func.sdc tools/synth.tcl
	$(call synthesize_into,dbg_tile,$< $(filter-out rtl/dbg_pkg.sv,$(TILE_RTL)),constraints/dbg_tile.func.sdc,,,$(dir $@))

$(SIZE)/rule/%/dbg_top/1_synth.v: $(SIZE)/rule/%/dbg_pkg.sv $(TOP_RTL) constraints/dbg_top.func.sdc tools/synth.tcl
	$(call synthesize_into,dbg_top,$< $(filter-out rtl/dbg_pkg.sv,$(TOP_RTL)),constraints/dbg_top.func.sdc,$(SRAM_LIBS),dbg_tile,$(dir $@))

# the account fed broken copies of the tile's inputs, each of which must fail
size-test: $(SIZE)/dbg_tile/units.v $(TILE)/1_synth.v
	CELL_LIBS="$(CELL_LIBS)" PYTHON=$(PYTHON) bash tests/cell_account/run.sh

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

# the routed levels: legal macros, joined supplies, every net routed, no router violation, and
# setup and hold met, or listed in signoff/pending
check-final: check-final-tile check-final-top
check-final-tile: $(TILE)/6_final.def
	LEVEL=dbg_tile STAGE=6_final DRC_STAGE=5_eco DEF=$< $(OPENROAD) -exit -no_init scripts/check_layout.tcl
check-final-top: $(TOP)/6_final.def $(TILE)/dbg_tile.lef
	LEVEL=dbg_top STAGE=6_final DRC_STAGE=5_eco DEF=$< $(OPENROAD) -exit -no_init scripts/check_layout.tcl

# the routed checks fed broken copies of the tile's final layout, each of which must fail
.PHONY: check-layout-test
check-layout-test: $(TILE)/6_final.def
	OPENROAD=$(OPENROAD) bash tests/check_layout/run.sh

# constraints and taps of each routed level
early: early-tile early-top
early-tile: $(TILE)/6_final.def
	$(SIGNOFF) run signoff/dbg_tile.toml --early $< --out build/signoff/early_dbg_tile
early-top: $(TOP)/6_final.def
	$(SIGNOFF) run signoff/dbg_top.toml --early $< --out build/signoff/early_dbg_top

# sources, benches, mutants and coverage (held from the RTL freeze on)
design: design-tile design-top
design-tile:
	$(SIGNOFF) run signoff/dbg_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/design_dbg_tile
design-top:
	$(SIGNOFF) run signoff/dbg_top.toml --only lock,design,bench,mutants,coverage,faults -j $(THREADS) --out build/signoff/design_dbg_top

# the routed netlist of each level against its RTL
equiv: fold-test equiv-tile equiv-top
# the folding of clock-gate copies ahead of the proof, fed copies that must fold and copies that must not
fold-test:
	bash tests/fold_gate_copies/run.sh
equiv-tile: $(TILE)/6_final.v
	NETLIST=$< $(call prove_equal,dbg_tile,$(TILE_RTL),,)
equiv-top: $(TOP)/6_final.v
	NETLIST=$< $(call prove_equal,dbg_top,$(TOP_RTL),dbg_tile,$(SRAM_LIBS) $(TILE)/dbg_tile_SS.lib)

# scan shift and reset from an unknown state, on the routed netlists in the simulator
.PHONY: scan-sim xcheck fold-test
NETLISTS := TILE_NETLIST=$(TILE)/6_final.v TOP_NETLIST=$(TOP)/6_final.v TOP_DIR=$(TOP) \
  TOP_CHAIN_LOG=3_place.log TOP_CHAIN_NETLIST=3_place.v
scan-sim: $(TILE)/6_final.v $(TOP)/6_final.v
	$(NETLISTS) SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh scan dbg_tile
	$(NETLISTS) WORK_DIR=$(TOP)/scan SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh scan dbg_top
xcheck: $(TILE)/6_final.v $(TOP)/6_final.v
	$(NETLISTS) SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh xcheck dbg_tile
	$(NETLISTS) WORK_DIR=$(TOP)/xcheck SIMULATOR=$(SIMULATOR) bash tools/netlist_sim.sh xcheck dbg_top

# latency segments of isolated updates against the specification, on the RTL
.PHONY: latency
latency:
	SIMULATOR=$(SIMULATOR) SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR) bash tests/latency/run.sh

# partial-pixel and record rates on small-triangle traffic other than the workload, printed and not judged
.PHONY: rate
rate:
	SIMULATOR=$(SIMULATOR) SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR) bash tests/rate/run.sh

model:
	$(MAKE) -C model/murphi model

# the routed tile and the floorplan of the routed top, drawn by KLayout
.PHONY: picture
picture: $(TILE)/6_final.def $(TOP)/6_final.def $(TILE)/dbg_tile.lef
	DEF=$(TILE)/6_final.def PNG=runs/pictures/dbg_tile_route.png WIDTH=300 $(KLAYOUT) -zz -r scripts/layout_picture.py
	DEF=$(TOP)/6_final.def TILE_DEF=$(TILE)/6_final.def TILE_LEF=$(TILE)/dbg_tile.lef PNG=runs/pictures/dbg_top_route.png \
	  $(KLAYOUT) -zz -r scripts/floorplan_picture.py

# layout of both levels to GDS
.PHONY: layout check-final check-final-tile check-final-top signoff
layout: $(TILE)/6_final.gds $(TOP)/6_final.gds

# the layout first, since its chain of stages is the longest; the design checks and each level's routed
# checks run beside it once their inputs exist
ci: layout design latency rate check check-final early equiv

# every level from its sources to GDS, the sign-off command at each level with its figures recorded,
# then the own checks and the netlist runs. Run it with -k so that every part runs, and with -j 2 at
# most, since a flat timing session takes 11 GB beside the top's sign-off (three jobs ran out of 48 GB).
.PHONY: signoff-tile signoff-top release
SIGNOFF_FLAGS ?= --record
signoff: signoff-tile signoff-top own-checks equiv scan-sim xcheck latency rate
signoff-tile: $(TILE)/6_final.gds
	$(SIGNOFF) run signoff/dbg_tile.toml $(SIGNOFF_FLAGS) -j $(THREADS)
signoff-top: $(TOP)/6_final.gds signoff-tile
	$(SIGNOFF) run signoff/dbg_top.toml $(SIGNOFF_FLAGS) -j $(THREADS)

# a release: the same, with the release bars in each level's sign-off run instead of recording, so that
# its figures are held to the record of the last make signoff, then the hand-off views built from that
# build and read back. Every part runs; any failure fails the target.
.PHONY: release-signoff
release-signoff: signoff-tile signoff-top own-checks equiv scan-sim xcheck latency rate
release:
	status=0; \
	$(MAKE) -k release-signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) -k check-views || status=1; \
	$(MAKE) views-test || status=1; \
	exit $$status

own-checks: layout

# the project's own checks across both levels on the final views, outside CI
STA ?= sta
OWN := build/own_checks
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TILE_NETLIST ?= $(TILE)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_TILE_SPEF ?= $(TILE)/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) CLOCKS=$(FLAT_CLOCKS) SRAM_LIBS="$(SRAM_LIBS)"

.PHONY: own-checks flat-timing clock-skew bank-loop vt-mix tile-utilization own-checks-test
own-checks: vt-mix tile-utilization flat-timing clock-skew bank-loop

# one session a corner and mode, setup at SS and hold at FF. Each reads the whole flat design, so each
# is a pattern target of its own that make -j can run beside the others. They must not be phony, or
# make skips their rule.
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))
flat-%: layout
	mkdir -p $(OWN)
	$(FLAT_ENV) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  $(STA) -no_init -exit -threads 4 scripts/flat_timing.tcl > $(OWN)/flat_$*.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|PEND|note|parasitics:|design:)|^flat " $(OWN)/flat_$*.log; exit $$status

clock-skew: skew-SS skew-FF
skew-%: layout
	mkdir -p $(OWN)
	$(FLAT_ENV) MODE=func CORNER=$* $(STA) -no_init -exit -threads 4 scripts/clock_skew.tcl \
	  > $(OWN)/skew_func_$*.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|PEND|note)|spread|^clock skew " $(OWN)/skew_func_$*.log; exit $$status

# the bank's merge-and-forward loop at SS, flat, and as the top's sign-off sees it from the routed
# DEF, which the top's view extracts afresh in OpenROAD
bank-loop: bank-loop-flat bank-loop-top
BANK_LOOP_GREP = grep -E "^(ok|FAIL|PEND|note|parasitics:|design:|banks:)|^bank loop [a-z]+( u_bank[0-9]+)?:|^outside the loop [a-z]+: worst"
# a floor under the loop's slack in ps, for a change that must keep a layout's loop; none when empty
LOOP_FLOOR_TOP ?=
LOOP_FLOOR_FLAT ?=
bank-loop-flat: layout
	mkdir -p $(OWN)
	$(FLAT_ENV) LOOP_FLOOR_PS=$(LOOP_FLOOR_FLAT) VIEW=flat $(STA) -no_init -exit -threads 4 scripts/bank_loop.tcl \
	  > $(OWN)/bank_loop_flat.log 2>&1; status=$$?; $(BANK_LOOP_GREP) $(OWN)/bank_loop_flat.log; exit $$status
bank-loop-top: layout
	mkdir -p $(OWN)
	SRAM_LIBS="$(SRAM_LIBS)" TOP_DEF=$(TOP)/6_final.def TILE_LEF=$(TILE)/dbg_tile.lef TILE_LIB=$(TILE)/dbg_tile_SS.lib \
	  SPEF_OUT=$(OWN)/bank_loop_top.spef LOOP_FLOOR_PS=$(LOOP_FLOOR_TOP) VIEW=top $(OPENROAD) -no_init -exit -threads 4 scripts/bank_loop.tcl \
	  > $(OWN)/bank_loop_top.log 2>&1; status=$$?; $(BANK_LOOP_GREP) $(OWN)/bank_loop_top.log; exit $$status

vt-mix: layout
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) $(PYTHON) scripts/vt_mix.py

tile-utilization: layout
	DEF=$(TILE)/6_final.def LEVEL=dbg_tile $(PYTHON) scripts/utilization.py

# each check fed an input that must fail
own-checks-test:
	$(FLAT_ENV) TILE_DEF=$(TILE)/6_final.def TOP_DEF=$(TOP)/6_final.def TILE_LEF=$(TILE)/dbg_tile.lef \
	  TILE_LIB=$(TILE)/dbg_tile_SS.lib STA=$(STA) OPENROAD=$(OPENROAD) bash tests/own_checks/run.sh \
	  vt_mix utilization unlinked parasitics unannotated slack skew skew_limit skew_reference bank_loop bank_loop_parasitics \
	  bank_loop_floor


clean:
	rm -rf $(TILE) $(TOP)
