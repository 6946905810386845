SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
# a bench run: top, file list, plusargs
SIMULATE ?= bash tools/bench_sim.sh
EQUIVALENCE_TOOL ?= eqcheck

# steps that the layout stages hand to the layout tool's own commands
LAYOUT_HOOKS ?= tools/hooks

# synthesis of level $(1) from $(2) (RTL), $(3) (SDC), $(4) (macro Liberty), $(5) (black boxes)
define synthesize
	mkdir -p build/$(1)
	DESIGN=$(1) OUT_DIR=build/$(1) THREADS=$(THREADS) LIB_FILES="$(CELL_LIBS)" MACRO_LIB_FILES="$(4)" \
	  RTL_FILES="$(2)" SDC_FILE=$(3) BLACKBOXES="$(5)" \
	  $(SYNTHESIS_TOOL) tools/synth.tcl > build/$(1)/1_synth.log 2>&1 \
	  || { tail -30 build/$(1)/1_synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" build/$(1)/1_synth.log
endef

# the same synthesis of level $(1) into folder $(6), for counts of other sizes
define synthesize_into
	mkdir -p $(6)
	DESIGN=$(1) OUT_DIR=$(6) THREADS=$(THREADS) LIB_FILES="$(CELL_LIBS)" MACRO_LIB_FILES="$(4)" \
	  RTL_FILES="$(2)" SDC_FILE=$(3) BLACKBOXES="$(5)" \
	  $(SYNTHESIS_TOOL) tools/synth.tcl > $(6)/1_synth.log 2>&1 \
	  || { tail -30 $(6)/1_synth.log; exit 1; }
endef

# layout stage $(2) (script) of level $(1), logged as $(3), with settings $(4)
define layout
	$(4) BUILD_DIR=build/$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit $(2) > build/$(1)/$(3).log 2>&1 \
	  || { tail -30 build/$(1)/$(3).log; exit 1; }
	grep -E "^stage |^floorplan:|^scan:|^eco:" build/$(1)/$(3).log || true
endef

# equivalence of the last netlist of level $(1) with its RTL $(2), black boxes $(3), macro Liberty $(4),
# in build folder $(5) where it is not the level's own
define prove_equal
	BUILD_DIR=$(if $(5),$(5),build/$(1)) DESIGN=$(1) RTL_FILES="$(2)" BLACKBOXES="$(3)" LIB_FILES="$(CELL_LIBS) $(4)" \
	  SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) THREADS=$(THREADS) \
	  bash tools/equiv.sh
endef

# the same synthesis with the cells grouped by module, for the size account of level $(1)
define synthesize_units
	mkdir -p build/size/$(1)
	DESIGN=$(1) OUT_DIR=build/size/$(1) THREADS=$(THREADS) LIB_FILES="$(CELL_LIBS)" MACRO_LIB_FILES="$(4)" \
	  RTL_FILES="$(2)" SDC_FILE=$(3) BLACKBOXES="$(5)" \
	  $(SYNTHESIS_TOOL) tools/synth_units.tcl > build/size/$(1)/units.log 2>&1 \
	  || { tail -30 build/size/$(1)/units.log; exit 1; }
endef
