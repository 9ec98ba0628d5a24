FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

TILE := build/ciu_tile
TOP := build/ciu_top
BUMPS := signoff/ciu_top_bumps.toml
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/ciu_tile.json)
# the top takes the tile as a hardened block, by its views
TOP_RTL := $(filter-out rtl/tile/%,$(call design_files,designs/ciu_top.json))
# sign-off's run of a level is named after its build folder
signoff_run = build/signoff/$(notdir $(1))
FLOW_LIB := flow/common.tcl flow/checks.tcl flow/scan.tcl
# a speed grade's own settings, none for the 800 MHz grade
TILE_GRADE := $(wildcard flow/ciu_tile/grade_$(GRADE).tcl)
TOP_GRADE := $(wildcard flow/ciu_top/grade_$(GRADE).tcl)
# a speed grade's plans of spare islands, none for the 800 MHz grade
TILE_SPARES := $(wildcard flow/ciu_tile/spares_$(GRADE).json)
TOP_SPARES := $(wildcard flow/ciu_top/spares_$(GRADE).json)
# the abstract whose pins a grade's top keeps, none for the 800 MHz grade, and a revision's tile
TOP_PINS :=
TILE_PINS :=

.PHONY: test check-cases signoff handoff tile-early top-early pictures ci tile-equivalence tile-check-bitslice check-floorplan top-check-floorplan all tile tile-synth tile-floorplan tile-place tile-clock tile-views tile-groute tile-route tile-final tile-timing tile-eco tile-hold tile-picture top top-synth top-floorplan top-place top-clock top-groute top-route top-clock-eco top-final top-picture top-views tile-sdc top-sdc ci clean-tile clean-top FORCE

all: tile top

# Stages start again when the content of their inputs changes, not their dates: each stamp holds the sums
# of its inputs and is rewritten only when they differ.
# $(call stamp,STAMP,FILES,WORDS)
define stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3) $(TOOL_VERSIONS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# tile
tile: tile-final tile-views
tile-synth: $(TILE)/synth/ciu_tile.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-place: $(TILE)/2_place.odb
tile-clock: $(TILE)/3_clock.odb
tile-groute: $(TILE)/4_groute.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/final/ciu_tile.gds tile-timing
tile-timing: $(TILE)/reports/6_final_func.summary $(TILE)/reports/6_final_shift.summary
tile-views: $(TILE)/views/ciu_tile.lef $(TILE)/views/ciu_tile_SS.lib $(TILE)/views/ciu_tile_TT.lib $(TILE)/views/ciu_tile_FF.lib

$(eval $(call stamp,$(TILE)/stamps/synth,$(TILE_RTL) constraints/ciu_tile_func.sdc tools/synth.tcl,))
$(TILE)/synth/ciu_tile.v: $(TILE)/stamps/synth
	$(call synthesize,ciu_tile,$(TILE)/synth,constraints/ciu_tile_func.sdc,$(TILE_RTL))

$(eval $(call stamp,$(TILE)/stamps/floorplan,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/floorplan.tcl $(TILE_PINS),))
$(TILE)/1_floorplan.odb: $(TILE)/synth/ciu_tile.v $(TILE)/stamps/floorplan $(TILE_PINS)
	$(call layout,flow/ciu_tile/floorplan.tcl,$(TILE),floorplan,TILE_PINS=$(TILE_PINS))

$(eval $(call stamp,$(TILE)/stamps/place,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/place.tcl flow/bitslice.tcl flow/spares.tcl $(TILE_SPARES) constraints/ciu_tile_func.sdc,))
$(TILE)/2_place.odb: $(TILE)/1_floorplan.odb $(TILE)/stamps/place
	$(call layout,flow/ciu_tile/place.tcl,$(TILE),place)

$(eval $(call stamp,$(TILE)/stamps/clock,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/clock.tcl constraints/ciu_tile_func.sdc,))
$(TILE)/3_clock.odb: $(TILE)/2_place.odb $(TILE)/stamps/clock
	$(call layout,flow/ciu_tile/clock.tcl,$(TILE),clock)

$(eval $(call stamp,$(TILE)/stamps/groute,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/groute.tcl flow/bitslice.tcl constraints/ciu_tile_func.sdc,))
$(TILE)/4_groute.odb: $(TILE)/3_clock.odb $(TILE)/stamps/groute
	$(call layout,flow/ciu_tile/groute.tcl,$(TILE),groute)

$(eval $(call stamp,$(TILE)/stamps/route,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/route.tcl flow/bitslice.tcl constraints/ciu_tile_func.sdc,))
$(TILE)/5_route.odb: $(TILE)/4_groute.odb $(TILE)/stamps/route
	$(call layout,flow/ciu_tile/route.tcl,$(TILE),route)

# ECO on the routed database with sign-off's parasitics, run where the routed tile misses a limit
# (TILE_ECO=1), from the sign-off run in TILE_SIGNOFF
TILE_ECO ?= 0
TILE_SIGNOFF ?= build/signoff/ciu_tile
tile-eco: $(TILE)/5_eco.odb
$(eval $(call stamp,$(TILE)/stamps/eco,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/eco.tcl flow/bitslice.tcl constraints/ciu_tile_func.sdc,$(TILE_SIGNOFF)))
$(TILE)/5_eco.odb: $(TILE)/5_route.odb $(TILE)/stamps/eco
	$(call layout,flow/ciu_tile/eco.tcl,$(TILE),eco,SIGNOFF_DIR=$(TILE_SIGNOFF))

# hold repair on extracted wires after detailed route, where a grade asks for it (TILE_HOLD=1)
TILE_HOLD ?= 0
tile-hold: $(TILE)/5_hold.odb
$(eval $(call stamp,$(TILE)/stamps/hold,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/hold.tcl flow/bitslice.tcl constraints/ciu_tile_func.sdc,))
$(TILE)/5_hold.odb: $(TILE)/5_route.odb $(TILE)/stamps/hold
	$(call layout,flow/ciu_tile/hold.tcl,$(TILE),hold)

# final views from the routed database: DEF, ODB, netlist, parasitics and GDS
TILE_ROUTED := $(if $(filter 1,$(TILE_ECO)),5_eco,$(if $(filter 1,$(TILE_HOLD)),5_hold,5_route))
$(eval $(call stamp,$(TILE)/stamps/final,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/final.tcl flow/bitslice.tcl,$(TILE_ROUTED)))
$(TILE)/final/ciu_tile.odb: $(TILE)/$(TILE_ROUTED).odb $(TILE)/stamps/final
	$(call layout,flow/ciu_tile/final.tcl,$(TILE),final,ROUTED=$(TILE_ROUTED))

CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TILE)/final/ciu_tile.gds: $(TILE)/final/ciu_tile.odb flow/stream_gds.py
	python3 flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TILE)/final/ciu_tile.def --top ciu_tile \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --gds $(CELL_GDS) --out $@ > $(TILE)/logs/gds.log 2>&1 \
	  || { tail $(TILE)/logs/gds.log; exit 1; }

# timing of the final views in each mode, at SS, TT and FF
$(TILE)/reports/6_final_%.summary: $(TILE)/final/ciu_tile.odb flow/ciu_tile/timing.tcl constraints/ciu_tile_%.sdc
	$(call layout,flow/ciu_tile/timing.tcl,$(TILE),timing_$*,MODE=$* STAGE=6_final)

$(eval $(call stamp,$(TILE)/stamps/views,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/ciu_tile/views.tcl constraints/ciu_tile_func.sdc,))
$(TILE)/views/ciu_tile_%.lib: $(TILE)/final/ciu_tile.odb $(TILE)/stamps/views
	$(call layout,flow/ciu_tile/views.tcl,$(TILE),views_$*,VIEW_CORNER=$(shell echo $* | tr A-Z a-z))
$(TILE)/views/ciu_tile.lef: $(TILE)/views/ciu_tile_SS.lib
	test -f $@

# routed picture for the run records: M3 red, M4 green, M5 blue, M6 orange
tile-picture: runs/ciu_tile_route.png
runs/ciu_tile_route.png: $(TILE)/final/ciu_tile.gds flow/layout_picture.py
	python3 flow/layout_picture.py --gds $< --width 1200 --out $@

# routed picture of the top: M4 red, M5 green, M6 blue, M7 orange
top-picture: runs/ciu_top_route.png
runs/ciu_top_route.png: $(TOP)/final/ciu_top.gds flow/layout_picture.py
	python3 flow/layout_picture.py --gds $< --width 2400 --metals 40 50 60 70 --out $@

# placement pictures for the run records
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
pictures: runs/ciu_tile_place.png runs/ciu_top_place.png
runs/ciu_tile_place.png: $(TILE)/2_place.odb flow/picture.py
	python3 flow/picture.py --def $(TILE)/2_place.def --lef $(CELL_LEFS) --out $@ \
	  --group split='^u_split\.' results='^u_(result|root_out)\.' record='^u_rec_buffer\.' \
	    alignment='^u_align\.' builder='^u_poly_build\.' queue='^u_poly_queue\.'
runs/ciu_top_place.png: $(TOP)/2_place.odb flow/picture.py
	python3 flow/picture.py --def $(TOP)/2_place.def --lef $(CELL_LEFS) $(TILE)/views/ciu_tile.lef --out $@ \
	  --group record='^u_rec_in\.' dispatch='^u_dispatch\.' return='^u_return\.' registers='^u_regs\.' \
	    beat='^(u_west_beat|u_mid_beat|g_column)'

# the landing checks that CI runs, one line each and a closing count
test:
	python3 scripts/run_tests.py

# the committed cases are what the generator writes
check-cases:
	rm -rf build/model/cases
	python3 model/gen_cases.py --out build/model/cases
	diff -r build/model/cases tests/cases

# continuous integration: the tile through placement with its stage checks, the placed netlist proved
# against the RTL, and the floorplan held to its targets
ci: tile-place tile-equivalence check-floorplan

# sign-off's early run: constraints, exceptions and taps on the placed layout of each level
tile-early: $(TILE)/2_place.odb
	signoff run signoff/ciu_tile.toml --early $(TILE)/2_place.def
top-early: $(TOP)/2_place.odb
	signoff run signoff/ciu_top.toml --early $(TOP)/2_place.def

# the bit-slice registers at their scripted sites, after any stage
BITSLICE_STAGE ?= final/ciu_tile
tile-check-bitslice: $(TILE)/$(BITSLICE_STAGE).odb
	$(call layout,scripts/check_bitslice.tcl,$(TILE),check_bitslice,STAGE=$(BITSLICE_STAGE))

check-floorplan: $(TILE)/2_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(TILE),check_floorplan,BLOCK=ciu_tile STAGE=2_place)

tile-equivalence: $(TILE)/equivalence/passed
$(TILE)/equivalence/passed: $(TILE)/2_place.odb
	$(call equivalence,ciu_tile,$(TILE)/2_place.v,$(TILE)/equivalence,$(TILE_RTL),$(TILE)/synth/stages,clk,scan_en: 0,scan_out)
	touch $@

clean-tile:
	rm -rf $(TILE)

# top
top: top-final top-check-floorplan
top-synth: $(TOP)/synth/ciu_top.v
top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/2_place.odb
top-clock: $(TOP)/3_clock.odb
top-groute: $(TOP)/4_groute.odb
top-route: $(TOP)/5_route.odb
top-clock-eco: $(TOP)/6_clock_eco.odb
top-final: $(TOP)/final/ciu_top.odb $(TOP)/final/ciu_top.gds $(BUMPS)

$(eval $(call stamp,$(TOP)/stamps/synth,$(TOP_RTL) constraints/ciu_top_func.sdc tools/synth.tcl,$(THREADS)))
$(TOP)/synth/ciu_top.v: $(TOP)/stamps/synth $(TILE)/views/ciu_tile_SS.lib
	$(call synthesize,ciu_top,$(TOP)/synth,constraints/ciu_top_func.sdc,$(TOP_RTL),$(TILE)/views/ciu_tile_SS.lib)

$(eval $(call stamp,$(TOP)/stamps/floorplan,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/floorplan.tcl $(TOP_PINS),$(THREADS)))
$(TOP)/1_floorplan.odb: $(TOP)/synth/ciu_top.v $(TOP)/stamps/floorplan $(TILE)/views/ciu_tile.lef $(TILE)/views/ciu_tile_TT.lib $(TILE)/views/ciu_tile_FF.lib
	$(call layout,flow/ciu_top/floorplan.tcl,$(TOP),floorplan)

$(eval $(call stamp,$(TOP)/stamps/place,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/place.tcl flow/spares.tcl $(TOP_SPARES) constraints/ciu_top_func.sdc,$(THREADS)))
$(TOP)/2_place.odb: $(TOP)/1_floorplan.odb $(TOP)/stamps/place
	$(call layout,flow/ciu_top/place.tcl,$(TOP),place)

$(eval $(call stamp,$(TOP)/stamps/clock,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/balance.tcl flow/ciu_top/clock.tcl constraints/ciu_top_func.sdc,$(THREADS)))
$(TOP)/3_clock.odb: $(TOP)/2_place.odb $(TOP)/stamps/clock
	$(call layout,flow/ciu_top/clock.tcl,$(TOP),clock)

$(eval $(call stamp,$(TOP)/stamps/groute,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/groute.tcl constraints/ciu_top_func.sdc,$(THREADS)))
$(TOP)/4_groute.odb: $(TOP)/3_clock.odb $(TOP)/stamps/groute
	$(call layout,flow/ciu_top/groute.tcl,$(TOP),groute)

$(eval $(call stamp,$(TOP)/stamps/route,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/route.tcl constraints/ciu_top_func.sdc,$(THREADS)))
$(TOP)/5_route.odb: $(TOP)/4_groute.odb $(TOP)/stamps/route
	$(call layout,flow/ciu_top/route.tcl,$(TOP),route)

# the clock ECO balances the taps and the register roots again on the extracted trunk
$(eval $(call stamp,$(TOP)/stamps/clock_eco,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/balance.tcl flow/ciu_top/eco.tcl constraints/ciu_top_func.sdc,$(THREADS)))
$(TOP)/6_clock_eco.odb: $(TOP)/5_route.odb $(TOP)/stamps/clock_eco
	$(call layout,flow/ciu_top/eco.tcl,$(TOP),clock_eco)

# final views from the routed database, and the GDS with the tile's own layout in each tile's place
TOP_ROUTED := 6_clock_eco
$(eval $(call stamp,$(TOP)/stamps/final,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/final.tcl,$(TOP_ROUTED)))
$(TOP)/final/ciu_top.odb: $(TOP)/$(TOP_ROUTED).odb $(TOP)/stamps/final
	$(call layout,flow/ciu_top/final.tcl,$(TOP),final,ROUTED=$(TOP_ROUTED))

$(TOP)/final/ciu_top.gds: $(TOP)/final/ciu_top.odb $(TILE)/final/ciu_tile.gds flow/ciu_top/merge_gds.py
	python3 flow/ciu_top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP)/final/ciu_top.def --top ciu_top \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE)/views/ciu_tile.lef --gds $(CELL_GDS) \
	  --blocks $(TILE)/final/ciu_tile.gds --out $@ > $(TOP)/logs/gds.log 2>&1 || { tail $(TOP)/logs/gds.log; exit 1; }

# feed points of the supplies under the bump array, for sign-off's drop analysis
$(BUMPS): $(TOP)/final/ciu_top.odb flow/ciu_top/bump_sources.py
	python3 flow/ciu_top/bump_sources.py --def $(TOP)/final/ciu_top.def --out $@

top-check-floorplan: $(TOP)/2_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(TOP),check_floorplan,BLOCK=ciu_top STAGE=2_place)

# constraints that stand alone, for each level, mode and corner: the port budgets as numbers at the routed
# layout's clock arrival, each file read back into the layout and its port slack held to the source's.
# Both sessions read the parasitics that the level's sign-off extracted at that corner, and the budgets
# count from the reference registers of sign-off's own constraints in that mode and corner, so the hand-off
# views carry the clock arrival that sign-off judged.
VIEW_CORNERS := SS TT FF
SDC_MODES := func shift
lower = $(subst F,f,$(subst S,s,$(subst T,t,$(1))))
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_tag = $(word 2,$(subst _, ,$(1)))
sdc_corner = $(call lower,$(call sdc_tag,$(1)))
standalone_sdcs = $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/sdc/$(2)_$(mode)_$(corner)))
# $(call signoff_spef,BUILD_DIR,CORNER) and $(call signoff_sdc,BUILD_DIR,MODE,CORNER), corners in capitals
signoff_spef = $(call signoff_run,$(1))/parasitics/$(2).spef
signoff_sdc = $(call signoff_run,$(1))/timing/$(2)/$(3)/effective.sdc
# $(call signoff_inputs,BUILD_DIR,MODE_CORNER): what the standalone sessions read of the level's sign-off
signoff_inputs = SPEF=$(call signoff_spef,$(1),$(call sdc_tag,$(2))) \
  SIGNOFF_SDC=$(call signoff_sdc,$(1),$(call sdc_mode,$(2)),$(call sdc_tag,$(2))) SDC_DIR=$(1)/sdc
tile-sdc: $(addsuffix .checked,$(call standalone_sdcs,$(TILE),ciu_tile))
top-sdc: $(addsuffix .checked,$(call standalone_sdcs,$(TOP),ciu_top))
.SECONDARY: $(addsuffix .sdc,$(call standalone_sdcs,$(TILE),ciu_tile))

$(eval $(call stamp,$(TILE)/stamps/sdc,$(FLOW_LIB) flow/ciu_tile/setup.tcl $(TILE_GRADE) flow/standalone_sdc.tcl flow/check_sdc.tcl constraints/ciu_tile_func.sdc constraints/ciu_tile_shift.sdc,))
$(TILE)/sdc/ciu_tile_%.sdc: $(TILE)/final/ciu_tile.odb $(TILE)/stamps/sdc $(call signoff_run,$(TILE))/report.json
	@$(call signed_off,$(TILE),ciu_tile)
	$(call layout,flow/standalone_sdc.tcl,$(TILE),sdc_$*,BLOCK=ciu_tile MODE=$(call sdc_mode,$*) VIEW_CORNER=$(call sdc_corner,$*) $(call signoff_inputs,$(TILE),$*))
$(TILE)/sdc/ciu_tile_%.checked: $(TILE)/sdc/ciu_tile_%.sdc
	$(call layout,flow/check_sdc.tcl,$(TILE),check_sdc_$*,BLOCK=ciu_tile MODE=$(call sdc_mode,$*) VIEW_CORNER=$(call sdc_corner,$*) $(call signoff_inputs,$(TILE),$*))
	touch $@

# the tile's timing models for the hand-off, from the routed tile with sign-off's parasitics of each
# corner, each timed as the one cell of a chip netlist against sign-off's port slack of the tile, made
# pessimistic where it is not and timed again
# $(call model_margin,VIEWS_DIR,BUILD_DIR,BLOCK,CORNER): the raw model's slack, and the model with margins
define model_margin
	$(call layout,flow/ciu_top/model_timing.tcl,$(2),model_measure_$(4),BLOCK=$(3) VIEW_CORNER=$(call lower,$(4)) SDC_DIR=$(2)/sdc VIEWS_DIR=$(1)/raw MEASURE=1)
	python3 flow/handoff/margin_lib.py --lib $(1)/raw/$(3)_$(4).lib --slack $(1)/raw/model_timing/$(3)_$(4).slack \
	  --sdc $(2)/sdc/$(3)_func_$(4).sdc --out $(1)/$(3)_$(4).lib
endef
$(TILE)/handoff/raw/ciu_tile_%.lib: $(TILE)/final/ciu_tile.odb flow/handoff/tile_model.tcl $(call signoff_run,$(TILE))/report.json
	@$(call signed_off,$(TILE),ciu_tile)
	$(call layout,flow/handoff/tile_model.tcl,$(TILE),handoff_model_$*,VIEW_CORNER=$(call lower,$*) SPEF=$(call signoff_spef,$(TILE),$*) OUT_DIR=$(TILE)/handoff/raw)
$(TILE)/handoff/ciu_tile_%.lib: $(TILE)/handoff/raw/ciu_tile_%.lib $(TILE)/sdc/ciu_tile_func_%.checked flow/ciu_top/model_timing.tcl flow/handoff/margin_lib.py
	$(call model_margin,$(TILE)/handoff,$(TILE),ciu_tile,$*)
$(TILE)/handoff/ciu_tile_%.checked: $(TILE)/handoff/ciu_tile_%.lib
	$(call layout,flow/ciu_top/model_timing.tcl,$(TILE),handoff_model_timing_$*,BLOCK=ciu_tile VIEW_CORNER=$(call lower,$*) SDC_DIR=$(TILE)/sdc VIEWS_DIR=$(TILE)/handoff)
	touch $@
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TILE)/handoff/ciu_tile_$(corner).lib $(TILE)/handoff/raw/ciu_tile_$(corner).lib)
tile-handoff-views: $(foreach corner,$(VIEW_CORNERS),$(TILE)/handoff/ciu_tile_$(corner).checked) tile-sdc

# both hand-off checks on bad inputs: the tile's raw model at FF, which gives some ports more slack than
# sign-off's timing, must fail the model check, and its FF constraints must fail their check when it reads
# the flow's own parasitics instead of sign-off's
.PHONY: check-handoff-tests handoff-test-raw-model handoff-test-flow-spef
check-handoff-tests: $(TILE)/handoff/raw/ciu_tile_FF.lib $(TILE)/sdc/ciu_tile_func_FF.checked
	! $(MAKE) --no-print-directory handoff-test-raw-model
	grep 'more slack than sign-off' $(TILE)/logs/handoff_test_raw_model.log | head -3
	! $(MAKE) --no-print-directory handoff-test-flow-spef
	grep 'port slack differs' $(TILE)/logs/handoff_test_flow_spef.log
handoff-test-raw-model:
	$(call layout,flow/ciu_top/model_timing.tcl,$(TILE),handoff_test_raw_model,BLOCK=ciu_tile VIEW_CORNER=ff SDC_DIR=$(TILE)/sdc VIEWS_DIR=$(TILE)/handoff/raw)
handoff-test-flow-spef:
	$(call layout,flow/check_sdc.tcl,$(TILE),handoff_test_flow_spef,BLOCK=ciu_tile MODE=func VIEW_CORNER=ff SPEF=$(TILE)/final/ciu_tile.spef SDC_DIR=$(TILE)/sdc)

# the top's standalone constraints and views, for release 1.0's top and for the ECO'd top of 1.1
# $(call top_views,BUILD_DIR)
define top_views
$$(eval $$(call stamp,$(1)/stamps/sdc,$$(FLOW_LIB) flow/ciu_top/setup.tcl $$(TOP_GRADE) flow/standalone_sdc.tcl flow/check_sdc.tcl constraints/ciu_top_func.sdc constraints/ciu_top_shift.sdc,))
$(1)/sdc/ciu_top_%.sdc: $(1)/final/ciu_top.odb $(1)/stamps/sdc $$(foreach corner,$$(VIEW_CORNERS),$$(TILE)/views/ciu_tile_$$(corner).lib) \
  $$(call signoff_run,$(1))/report.json
	@$$(call signed_off,$(1),ciu_top)
	$$(call layout,flow/standalone_sdc.tcl,$(1),sdc_$$*,BLOCK=ciu_top MODE=$$(call sdc_mode,$$*) VIEW_CORNER=$$(call sdc_corner,$$*) $$(call signoff_inputs,$(1),$$*))
$(1)/sdc/ciu_top_%.checked: $(1)/sdc/ciu_top_%.sdc
	$$(call layout,flow/check_sdc.tcl,$(1),check_sdc_$$*,BLOCK=ciu_top MODE=$$(call sdc_mode,$$*) VIEW_CORNER=$$(call sdc_corner,$$*) $$(call signoff_inputs,$(1),$$*))
	touch $$@
.SECONDARY: $$(addsuffix .sdc,$$(call standalone_sdcs,$(1),ciu_top))

# the models read both levels' netlists and parasitics as their sign-off runs wrote them
$$(eval $$(call stamp,$(1)/stamps/views,$$(FLOW_LIB) flow/ciu_top/setup.tcl $$(TOP_GRADE) flow/ciu_top/views.tcl flow/ciu_top/abstract.tcl flow/ciu_top/model_timing.tcl scripts/check_abstract.py,))
$(1)/views/raw/ciu_top_%.lib: $(1)/final/ciu_top.odb $$(TILE)/final/ciu_tile.odb $(1)/sdc/ciu_top_func_%.checked $(1)/stamps/views \
  $$(call signoff_run,$$(TILE))/report.json
	@$$(call signed_off,$$(TILE),ciu_tile)
	$$(call layout,flow/ciu_top/views.tcl,$(1),views_$$*,VIEW_CORNER=$$(call lower,$$*) SDC_DIR=$(1)/sdc VIEWS_DIR=$(1)/views/raw \
	  TOP_NETLIST=$$(call signoff_run,$(1))/layout/final.v TOP_SPEF=$$(call signoff_spef,$(1),$$*) \
	  TILE_NETLIST=$$(call signoff_run,$$(TILE))/layout/final.v TILE_SPEF=$$(call signoff_spef,$$(TILE),$$*))
$(1)/views/ciu_top_%.lib: $(1)/views/raw/ciu_top_%.lib flow/handoff/margin_lib.py
	$$(call model_margin,$(1)/views,$(1),ciu_top,$$*)
.SECONDARY: $$(foreach corner,$$(VIEW_CORNERS),$(1)/views/ciu_top_$$(corner).lib $(1)/views/raw/ciu_top_$$(corner).lib)
$(1)/views/ciu_top_%.checked: $(1)/views/ciu_top_%.lib
	$$(call layout,flow/ciu_top/model_timing.tcl,$(1),model_timing_$$*,BLOCK=ciu_top VIEW_CORNER=$$(call lower,$$*) SDC_DIR=$(1)/sdc VIEWS_DIR=$(1)/views)
	touch $$@

# the south pins stay below the west block, whose east edge is 41.08 um from the die's
$(1)/views/ciu_top.lef: $(1)/final/ciu_top.odb $(1)/stamps/views $$(TILE)/views/ciu_tile.lef
	$$(call layout,flow/ciu_top/abstract.tcl,$(1),abstract)
	python3 scripts/check_abstract.py --lef $$@ --def $(1)/final/ciu_top.def --west clk rst_n 'rec_*' 'root_*' \
	  --south hclk 'ahb_*' 'scan_*' --south-end 41.08 --corner-pin clk --blocked M1-M7 --grid M8 --supply M9 \
	  || { rm -f $$@; exit 1; }
endef

# views of the top for the chip: the abstract, checked against the routed pins and the floorplan's edges,
# and a timing model at each corner with the tiles read flat, each with its own parasitics, then timed as
# the one cell of a chip netlist against the routed block's port slack
$(eval $(call top_views,$(TOP)))
top-views: $(TOP)/views/ciu_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/ciu_top_$(corner).checked)

clean-top:
	rm -rf $(TOP)

FORCE:

# release 1.1: the counter ECO on the routed top of release 1.0
# The 1.0 sources stay as they are; the ECO's RTL and bench are patches in eco/ applied to a copy.
ECO := build/eco
ECO_SRC := $(ECO)/src
TOP_ECO := build/ciu_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-sources eco-synth eco-patch eco-route eco-final eco-views eco-sdc check-released-top own-checks-eco

eco-sources: $(ECO_SRC)/patched
$(eval $(call stamp,$(ECO)/stamps/sources,$(ECO_PATCHES) $(shell find rtl tb tests/whitebox -type f | sort),))
$(ECO_SRC)/patched: $(ECO)/stamps/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/ && mkdir -p $(ECO_SRC)/tests && cp -r tests/whitebox $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-synth: $(TOP_ECO)/synth/ciu_top.v
$(eval $(call stamp,$(TOP_ECO)/stamps/synth,eco/rtl.patch $(TOP_RTL) constraints/ciu_top_func.sdc tools/synth.tcl,$(THREADS)))
$(TOP_ECO)/synth/ciu_top.v: $(TOP_ECO)/stamps/synth $(TILE)/views/ciu_tile_SS.lib | $(ECO_SRC)/patched
	$(call synthesize,ciu_top,$(TOP_ECO)/synth,constraints/ciu_top_func.sdc,$(ECO_TOP_RTL),$(TILE)/views/ciu_tile_SS.lib)

# the points whose logic the patch changes, from the two synthesized netlists, and the patch itself
$(TOP_ECO)/changed_points.txt: $(TOP)/synth/ciu_top.v $(TOP_ECO)/synth/ciu_top.v | $(ECO_SRC)/patched
	$(call changed_points,$(ECO_TOP_RTL),$(TOP)/synth/ciu_top.v,$(TOP_ECO)/changed,$(TILE)/views/ciu_tile_SS.lib,$@)
$(TOP_ECO)/counter.patch: $(TOP_ECO)/changed_points.txt $(TOP_ECO)/synth/ciu_top.v flow/ciu_top/counter_patch.py scripts/netlist.py
	python3 flow/ciu_top/counter_patch.py --old $(TOP)/synth/ciu_top.v --new $(TOP_ECO)/synth/ciu_top.v \
	  --changed $< --platform $(PLATFORM_DIR) --macro-lib $(TILE)/views/ciu_tile_SS.lib --out $@ \
	  --summary $(TOP_ECO)/reports/counter_patch.txt

# the patch and the patched netlist, which need no layout
eco-patch: $(TOP_ECO)/patched/ciu_top.v

# the released synthesized netlist with the patch applied, which the ECO'd layout is compared with
$(TOP_ECO)/patched/ciu_top.v: $(TOP_ECO)/counter.patch $(TOP)/synth/ciu_top.v flow/eco_patch.tcl flow/ciu_top/patch_netlist.tcl
	$(call layout,flow/ciu_top/patch_netlist.tcl,$(TOP_ECO),patch_netlist,RELEASED_NETLIST=$(TOP)/synth/ciu_top.v PATCH=$< PATCHED_NETLIST=$@)

# the ECO stage on the routed 1.0 top, then its final views and GDS as for any routed top
eco-route: $(TOP_ECO)/7_counter_eco.odb
$(eval $(call stamp,$(TOP_ECO)/stamps/counter_eco,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/eco_patch.tcl flow/ciu_top/counter_eco.tcl constraints/ciu_top_func.sdc,$(THREADS)))
$(TOP_ECO)/7_counter_eco.odb: $(TOP)/$(TOP_ROUTED).odb $(TOP_ECO)/counter.patch $(TOP_ECO)/stamps/counter_eco
	$(call layout,flow/ciu_top/counter_eco.tcl,$(TOP_ECO),counter_eco,RELEASED_DB=$(TOP)/$(TOP_ROUTED).odb PATCH=$(TOP_ECO)/counter.patch)

eco-final: $(TOP_ECO)/final/ciu_top.odb $(TOP_ECO)/final/ciu_top.gds signoff/ciu_top_eco_frozen.toml
$(eval $(call stamp,$(TOP_ECO)/stamps/final,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/final.tcl,7_counter_eco))
$(TOP_ECO)/final/ciu_top.odb: $(TOP_ECO)/7_counter_eco.odb $(TOP_ECO)/stamps/final
	$(call layout,flow/ciu_top/final.tcl,$(TOP_ECO),final,ROUTED=7_counter_eco)

$(TOP_ECO)/final/ciu_top.gds: $(TOP_ECO)/final/ciu_top.odb $(TILE)/final/ciu_tile.gds flow/ciu_top/merge_gds.py
	python3 flow/ciu_top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP_ECO)/final/ciu_top.def --top ciu_top \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE)/views/ciu_tile.lef --gds $(CELL_GDS) \
	  --blocks $(TILE)/final/ciu_tile.gds --out $@ > $(TOP_ECO)/logs/gds.log 2>&1 || { tail $(TOP_ECO)/logs/gds.log; exit 1; }

# the ECO'd top's views and standalone constraints, as the 1.0 top's; its pins must equal release 1.0's
$(eval $(call top_views,$(TOP_ECO)))
eco-views: $(TOP_ECO)/views/pins_equal $(foreach corner,$(VIEW_CORNERS),$(TOP_ECO)/views/ciu_top_$(corner).checked)
eco-sdc: $(addsuffix .checked,$(call standalone_sdcs,$(TOP_ECO),ciu_top))
$(TOP_ECO)/views/pins_equal: $(TOP_ECO)/views/ciu_top.lef $(TOP)/views/ciu_top.lef scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py $< $(TOP)/views/ciu_top.lef
	touch $@

# the ECO starts from the released top: its final DEF must be the one that release 1.0 signed off
check-released-top: $(TOP)/final/ciu_top.def
	sha256sum -c eco/released_top.sha256

# the ECO's [frozen] table for sign-off, with the stage's removed gates and added registers as exceptions
signoff/ciu_top_eco_frozen.toml: $(TOP_ECO)/7_counter_eco.odb flow/ciu_top/frozen_table.py
	python3 flow/ciu_top/frozen_table.py --change $(TOP_ECO)/reports/7_counter_eco.change --patch $(TOP_ECO)/counter.patch \
	  --start $(TOP)/final/ciu_top.def --out $@

# own checks
# Flat timing across both levels, the SLVT share, scan shift through every chain, the four-state reset
# test and the white-box checks of the RTL, which sign-off does not make. All but the last read the final
# views of both levels, and flat timing reads them as sign-off read them from the DEF, with its netlist and
# its parasitics at each corner. TILE_STAGE and TOP_STAGE name an earlier stage instead (3_clock, say),
# whose parasitics are then estimated from its placement.
include tools/checks.mk

.PHONY: check-scan-enable-tests own-checks check-flat-timing check-vt check-scan check-xprop check-whitebox check-reset-overlap eco-check-floorplan

# CHECK_TOP and CHECK_SOURCES name the top and the sources that the checks read: the 1.0 top by default,
# the ECO'd top and the patched copy for release 1.1
CHECKS ?= build/own_checks
CHECK_TOP ?= $(TOP)
CHECK_SOURCES ?= .
TILE_STAGE ?= final
TOP_STAGE ?= final
# $(call stage_files,BUILD_DIR,STAGE,BLOCK)
stage_files = $(if $(filter final,$(2)),$(1)/final/$(3),$(1)/$(2))
# $(call timing_netlist,BUILD_DIR,STAGE)
timing_netlist = $(if $(filter final,$(2)),$(call signoff_run,$(1))/layout/final.v,$(1)/$(2).v)
# $(call stage_spef,BUILD_DIR,STAGE,BLOCK,CORNER)
stage_spef = $(if $(filter final,$(2)),$(call signoff_run,$(1))/parasitics/$(4).spef,$(CHECKS)/estimate/$(3)_$(2).spef)
stage_parasitics = $(if $(filter final,$(1)),from sign-off,estimated from placement of $(1))
# $(call signed_off,BUILD_DIR,BLOCK)
# The level's sign-off run must have read its final DEF as it is now, or the parasitics are of another layout.
signed_off = python3 -c 'import hashlib, json, sys; \
  sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest())' \
  $(call signoff_run,$(1))/report.json $(1)/final/$(2).def || { echo "$(call signoff_run,$(1)) did not read $(1)/final/$(2).def as it is now"; false; }
TILE_DB := $(call stage_files,$(TILE),$(TILE_STAGE),ciu_tile).odb
TOP_DB := $(call stage_files,$(CHECK_TOP),$(TOP_STAGE),ciu_top).odb
TILE_NETLIST := $(call stage_files,$(TILE),$(TILE_STAGE),ciu_tile).v
TOP_NETLIST := $(call stage_files,$(CHECK_TOP),$(TOP_STAGE),ciu_top).v
TILE_TIMING_NETLIST := $(call timing_netlist,$(TILE),$(TILE_STAGE))
TOP_TIMING_NETLIST := $(call timing_netlist,$(CHECK_TOP),$(TOP_STAGE))
# $(call TILE_SPEF,CORNER), with the corner in capitals
TILE_SPEF = $(call stage_spef,$(TILE),$(TILE_STAGE),ciu_tile,$(1))
TOP_SPEF = $(call stage_spef,$(CHECK_TOP),$(TOP_STAGE),ciu_top,$(1))
PARASITICS := tile $(call stage_parasitics,$(TILE_STAGE)) and top $(call stage_parasitics,$(TOP_STAGE))
TILE_SYNTH := $(TILE)/synth/ciu_tile.v
TOP_SYNTH := $(CHECK_TOP)/synth/ciu_top.v
TILE_ORDER := u_tile0,u_tile1,u_tile2,u_tile3,u_tile4,u_tile5,u_tile11,u_tile10,u_tile9,u_tile8,u_tile7,u_tile6

# every check runs, and the target fails if one does
own-checks:
	@status=0; for check in check-vt check-scan check-xprop check-whitebox check-reset-overlap check-flat-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# the same checks on the ECO'd top of release 1.1, with the patched sources and the patched synthesized
# netlist, its floorplan held to the same targets and its abstract to release 1.0's
own-checks-eco: eco-final eco-sources $(TOP_ECO)/patched/ciu_top.v
	@status=0; $(MAKE) --no-print-directory own-checks CHECK_TOP=$(TOP_ECO) CHECK_SOURCES=$(ECO_SRC) CHECKS=build/own_checks_eco \
	  TOP_SYNTH=$(TOP_ECO)/patched/ciu_top.v || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory $(TOP_ECO)/views/pins_equal || status=1; exit $$status

eco-check-floorplan: $(TOP_ECO)/final/ciu_top.odb
	$(call layout,scripts/check_floorplan.tcl,$(TOP_ECO),check_floorplan,BLOCK=ciu_top STAGE=final/ciu_top)

check-vt: $(TILE_SYNTH) $(TOP_SYNTH) $(TILE_DB) $(TOP_DB)
	python3 scripts/check_vt.py --limit 25 --macro ciu_tile ciu_tile=$(TILE_SYNTH) ciu_tile=$(TILE_NETLIST) \
	  ciu_top=$(TOP_SYNTH) ciu_top=$(TOP_NETLIST)

# the kit models its RVT cells only, so the LVT and SLVT cells take the same models under their names
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
$(CELL_MODELS):
	@mkdir -p $(@D)
	for vt in L R SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
	    $(PLATFORM_DIR)/verilog/stdcell/empty.v; \
	done > $@

check-scan: $(CELL_MODELS) $(TILE_DB) $(TOP_DB)
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py --top ciu_tile --platform $(PLATFORM_DIR) --plusargs $(CHECKS)/scan/ciu_tile.args \
	  $(TILE_NETLIST)
	@$(call run_simulation,scan_tile_tb,$(CELL_MODELS) $(TILE_NETLIST) tests/scan/scan_shift_check.sv tests/scan/scan_tile_tb.sv,$(CHECKS)/scan/ciu_tile.log,$(CHECKS)/scan/ciu_tile.args,scan shift: all [0-9]+ chains pass)
	python3 scripts/scan_chains.py --top ciu_top --platform $(PLATFORM_DIR) --order $(TILE_ORDER) \
	  --plusargs $(CHECKS)/scan/ciu_top.args $(TOP_NETLIST) $(TILE_NETLIST)
	@$(call run_simulation,scan_top_tb,$(CELL_MODELS) $(TILE_NETLIST) $(TOP_NETLIST) tests/scan/scan_shift_check.sv tests/scan/scan_top_tb.sv,$(CHECKS)/scan/ciu_top.log,$(CHECKS)/scan/ciu_top.args,scan shift: all [0-9]+ chains pass)

# the synthesized netlists of both levels, the tile's inside the top
XPROP_TB ?= tests/xprop/xprop_tb.sv
check-xprop: $(CELL_MODELS) $(TILE_SYNTH) $(TOP_SYNTH)
	@$(call run_simulation,xprop_tb,$(CELL_MODELS) $(TILE_SYNTH) $(TOP_SYNTH) $(XPROP_TB),$(CHECKS)/xprop/xprop.log,,reset: pass)

# the top's RTL with monitors of every clock gating rule bound into it, on three runs of the top's bench
# (four in the metal-only revision, with its lock test), and the counters' upper bits deposited and read
# over the bus; WHITEBOX_RTL takes a mutated copy
WHITEBOX_RTL ?= $(CHECK_SOURCES)/rtl
WHITEBOX_OUT ?= $(CHECKS)/whitebox
WHITEBOX_TESTS := $(CHECK_SOURCES)/tests/whitebox
WHITEBOX_FILES := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(patsubst rtl/%,$(WHITEBOX_RTL)/%,$(call design_files,designs/ciu_top.json)) $(CHECK_SOURCES)/tb/ciu_ahb_master.sv
GATING_FILES := $(WHITEBOX_FILES) $(CHECK_SOURCES)/tb/ciu_tb.sv $(WHITEBOX_TESTS)/gate_monitor.sv $(WHITEBOX_TESTS)/gate_bind.sv
GATING_RUNS ?= tile_enable workload reset_compute

check-whitebox: $(GATING_FILES) $(WHITEBOX_TESTS)/counter_wrap_tb.sv $(GATING_RUNS:%=$(WHITEBOX_TESTS)/%.args)
	@failed=0; for run in $(GATING_RUNS); do \
	  $(call run_simulation,ciu_tb,$(GATING_FILES),$(WHITEBOX_OUT)/$$run.log,$(WHITEBOX_TESTS)/$$run.args,gating: pass.*) \
	    && { grep -q '^BENCH PASS$$' $(WHITEBOX_OUT)/$$run.log || { echo "bench run $$run failed"; false; }; } \
	    || failed=1; \
	done; \
	$(call run_simulation,counter_wrap_tb,$(WHITEBOX_FILES) $(WHITEBOX_TESTS)/counter_wrap_tb.sv,$(WHITEBOX_OUT)/counters.log,,counters: pass.*) \
	  || failed=1; \
	exit $$failed

# both resets released close together, with counter reads queued from the first fabric cycle: no read
# may return another counter's value (a probe of the handshake's stale acknowledge)
check-reset-overlap: $(WHITEBOX_FILES) tests/probes/reset_overlap_tb.sv
	@$(call run_simulation,reset_overlap_tb,$(WHITEBOX_FILES) tests/probes/reset_overlap_tb.sv,$(CHECKS)/probes/reset_overlap.log,,probe: pass.*)

# one session a corner and mode, each after a session of the top alone that finds the registers its port
# budgets count from; FLAT_SDC_DIR takes changed constraints for a check's bad input
FLAT_CORNERS ?= ss tt ff
FLAT_MODES ?= func shift
FLAT_SDC_DIR ?= constraints
check-flat-timing: $(TILE_DB) $(TOP_DB) $(TILE_TIMING_NETLIST) $(TOP_TIMING_NETLIST) $(foreach corner,SS TT FF,$(call TILE_SPEF,$(corner)) $(call TOP_SPEF,$(corner))) \
  $(TILE)/views/ciu_tile_SS.lib $(TILE)/views/ciu_tile_TT.lib $(TILE)/views/ciu_tile_FF.lib
	@$(if $(filter final,$(TILE_STAGE)),$(call signed_off,$(TILE),ciu_tile),true)
	@$(if $(filter final,$(TOP_STAGE)),$(call signed_off,$(CHECK_TOP),ciu_top),true)
	@mkdir -p $(CHECKS)/flat; failed=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  flat=$(CHECKS)/flat/$${corner}_$$mode; tag=$$(echo $$corner | tr a-z A-Z); \
	  { $(call run_timing,scripts/top_reference.tcl,$$flat.reference.log,CORNER=$$corner TOP_NETLIST=$(TOP_TIMING_NETLIST) TOP_SPEF=$(call TOP_SPEF,$$tag) TILE_LIB=$(TILE)/views/ciu_tile_$$tag.lib SDC=$(FLAT_SDC_DIR)/ciu_top_$$mode.sdc OUT=$$flat.reference) && \
	  $(call run_timing,scripts/flat_timing.tcl,$$flat.log,CORNER=$$corner MODE=$$mode REFERENCE=$$flat.reference TOP_NETLIST=$(TOP_TIMING_NETLIST) TILE_NETLIST=$(TILE_TIMING_NETLIST) TOP_SPEF=$(call TOP_SPEF,$$tag) TILE_SPEF=$(call TILE_SPEF,$$tag) SDC=$(FLAT_SDC_DIR)/ciu_top_$$mode.sdc PARASITICS='$(PARASITICS)' REPORT=$$flat.rpt); } || failed=1; \
	done; done; exit $$failed

# the flat check's timing of scan_en on a bad input: with scan_en changing 9.9 ns after the edge at SS in
# the shift mode, release 1.0's top must miss, at a path from scan_en
SCAN_ENABLE_BAD := build/scan_enable_bad
check-scan-enable-tests:
	@mkdir -p $(SCAN_ENABLE_BAD)
	sed 's/-max 2000 $$scan_enable/-max 9900 $$scan_enable/' constraints/ciu_top_shift.sdc > $(SCAN_ENABLE_BAD)/ciu_top_shift.sdc
	grep -q -- '-max 9900 $$scan_enable' $(SCAN_ENABLE_BAD)/ciu_top_shift.sdc
	! $(MAKE) --no-print-directory check-flat-timing FLAT_CORNERS=ss FLAT_MODES=shift FLAT_SDC_DIR=$(SCAN_ENABLE_BAD) CHECKS=$(SCAN_ENABLE_BAD)
	grep 'FAILS: setup slack .* from scan_en, from scan_en to' $(SCAN_ENABLE_BAD)/flat/ss_shift.log

$(CHECKS)/estimate/ciu_tile_%.spef: $(TILE)/%.odb $(TILE)/%.v scripts/estimated_spef.tcl
	@$(call run_timing,scripts/estimated_spef.tcl,$(CHECKS)/estimate/ciu_tile_$*.log,BLOCK=ciu_tile DATABASE=$< SPEF=$@ BUILD_DIR=$(CHECKS)/estimate)
$(CHECKS)/estimate/ciu_top_%.spef: $(CHECK_TOP)/%.odb $(CHECK_TOP)/%.v scripts/estimated_spef.tcl
	@$(call run_timing,scripts/estimated_spef.tcl,$(CHECKS)/estimate/ciu_top_$*.log,BLOCK=ciu_top DATABASE=$< SPEF=$@ BUILD_DIR=$(CHECKS)/estimate)

# sign-off of every level from its sources: the tile first, since the top's check of levels reads the
# tile's own run, then the 1.0 top, which must be the released layout, the ECO'd top, the slice check on
# the routed tile, the project's own checks on both tops and the hand-off and scan enable checks on bad
# inputs, then the 900 MHz grade's layouts, which must
# be the base of release 1.3, its tile and top and every own check on the grade, the grade's metal-only
# revision, whose layout must be release 1.4's, with its own checks, revision B of the grade's top, whose
# layout must be the base committed for its next metal-only change, and last revision C, the new tile
# under revision B's top, whose layouts must hash as committed. Every step runs, so that
# one miss does not hide the rest, and the target fails if any step failed. The own checks read each
# level's sign-off parasitics, so each follows its level's run. Twelve jobs leave three of the machine's
# fifteen cores to the rest.
SIGNOFF_JOBS ?= 12
signoff: tile top eco-final eco-patch eco-sources grade-900 metal top-900b top-900c
	@failed=""; step() { echo "== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	step signoff run signoff/ciu_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_tile; \
	step signoff run signoff/ciu_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_top; \
	step $(MAKE) --no-print-directory check-released-top; \
	step signoff run signoff/ciu_top_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_top_eco; \
	step $(MAKE) --no-print-directory tile-check-bitslice BITSLICE_STAGE=final/ciu_tile; \
	step $(MAKE) --no-print-directory own-checks; \
	step $(MAKE) --no-print-directory own-checks-eco; \
	step $(MAKE) --no-print-directory check-handoff-tests; \
	step $(MAKE) --no-print-directory check-scan-enable-tests; \
	step $(MAKE) --no-print-directory check-base-900; \
	step signoff run signoff/ciu_tile_900.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_tile_900; \
	step signoff run signoff/ciu_top_900.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_top_900; \
	step $(MAKE) --no-print-directory own-checks-900; \
	step $(MAKE) --no-print-directory check-metal-900; \
	step signoff run signoff/ciu_top_900_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_top_900_eco; \
	step $(MAKE) --no-print-directory own-checks-metal; \
	step $(MAKE) --no-print-directory check-base-900b; \
	step signoff run signoff/ciu_top_900b.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_top_900b; \
	step $(MAKE) --no-print-directory own-checks-900b; \
	step $(MAKE) --no-print-directory check-base-900c; \
	step signoff run signoff/ciu_tile_900c.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_tile_900c; \
	step signoff run signoff/ciu_top_900c.toml -j $(SIGNOFF_JOBS) --out build/signoff/ciu_top_900c; \
	step $(MAKE) --no-print-directory own-checks-900c; \
	if [ -n "$$failed" ]; then printf "make signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "make signoff: every step passed"

# hand-off views for chip integration
# $(call collect_handoff,HANDOFF_DIR,TOP_DIR,TILE_DIR): both levels' layouts and abstracts, the netlists
# and each corner's parasitics as their sign-off runs wrote and extracted them, the timing models and
# standalone constraints written from those parasitics, after both runs are shown to have read the
# layouts as they are now
define collect_handoff
	@$(call signed_off,$(2),ciu_top)
	@$(call signed_off,$(3),ciu_tile)
	rm -rf $(1) && mkdir -p $(1)
	cp $(2)/final/ciu_top.gds $(2)/views/ciu_top.lef $(3)/final/ciu_tile.gds $(3)/views/ciu_tile.lef $(1)/
	cp $(call signoff_run,$(2))/layout/final.v $(1)/ciu_top.v
	cp $(call signoff_run,$(3))/layout/final.v $(1)/ciu_tile.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(call signoff_spef,$(2),$$corner) $(1)/ciu_top_$$corner.spef && \
	  cp $(call signoff_spef,$(3),$$corner) $(1)/ciu_tile_$$corner.spef && \
	  cp $(2)/views/ciu_top_$$corner.lib $(3)/handoff/ciu_tile_$$corner.lib $(1)/ || exit 1; \
	done
	cp $(addsuffix .sdc,$(call standalone_sdcs,$(3),ciu_tile) $(call standalone_sdcs,$(2),ciu_top)) $(1)/
	ls -l $(1)
endef

# Release 1.1 hands off the ECO'd top; its abstract must have the pins of release 1.0's.
HANDOFF := build/handoff
HANDOFF_TOP := $(TOP_ECO)
handoff: tile eco-final $(TOP)/views/ciu_top.lef eco-views tile-handoff-views eco-sdc
	$(call collect_handoff,$(HANDOFF),$(HANDOFF_TOP),$(TILE))
	$(MAKE) --no-print-directory handoff-900
	$(MAKE) --no-print-directory handoff-metal
	$(MAKE) --no-print-directory handoff-900b
	$(MAKE) --no-print-directory handoff-900c

# release 1.2: the 900 MHz grade
# The grade runs the rules above in build folders of its own, from the sources of release 1.1, with
# GRADE = 900 in the environment of every tool: the constraints take the grade's clock and budgets from
# it, and the flow its settings by stage from flow/<block>/grade_900.tcl.
TILE_900 := build/ciu_tile_900
TOP_900 := build/ciu_top_900
CHECKS_900 := build/own_checks_900
GRADE_900 := GRADE=900 TILE=$(TILE_900) TOP=$(TOP_900) TILE_HOLD=1 BUMPS=signoff/ciu_top_900_bumps.toml TOP_PINS=$(TOP_ECO)/views/ciu_top.lef \
  TILE_RTL='$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))' TOP_RTL='$(ECO_TOP_RTL)'
HANDOFF_900 := build/handoff_900

.PHONY: tile-900 tile-900-ci tile-900-early top-900 top-900-views grade-900 own-checks-900 handoff-900

tile-900: eco-sources
	$(MAKE) --no-print-directory tile $(GRADE_900)
top-900: tile-900 $(TOP_ECO)/views/ciu_top.lef
	$(MAKE) --no-print-directory top $(GRADE_900)
grade-900: top-900

# From release 1.3 the grade's final layouts are the base of a metal-only change, so a rebuild must give
# them byte for byte. make base-900-hashes writes eco/base_900.sha256 from a signed-off build.
BASE_900 := $(TILE_900)/final/ciu_tile.def $(TILE_900)/final/ciu_tile.gds $(TOP_900)/final/ciu_top.def $(TOP_900)/final/ciu_top.gds
.PHONY: check-base-900 base-900-hashes
check-base-900:
	sha256sum -c eco/base_900.sha256
base-900-hashes:
	sha256sum $(BASE_900) > eco/base_900.sha256

# what each repair step's timer lacks against sign-off's hold at FF, on a level's final layout and its
# sign-off parasitics, for example LACK_BLOCK=ciu_top LACK_BUILD=build/ciu_top_900
# LACK_SIGNOFF=build/signoff/ciu_top_900
LACK_OUT = build/hold_lack/$(LACK_BLOCK)
.PHONY: hold-lack
hold-lack:
	@for source in signoff placement groute extract; do \
	  $(call run_timing,scripts/hold_lack.tcl,$(LACK_OUT)/$$source.log,GRADE=900 BLOCK=$(LACK_BLOCK) SOURCE=$$source \
	    DB=$(LACK_BUILD)/final/$(LACK_BLOCK).odb SPEF=$(LACK_SIGNOFF)/parasitics/FF.spef OUT=$(LACK_OUT)/$$source.txt \
	    BUILD_DIR=$(LACK_OUT)) || exit 1; \
	done
	python3 scripts/hold_lack.py $(LACK_OUT)

# spare islands against their plans: contents, ties, open outputs, places and reach
SPARE_CHECK = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
.PHONY: check-spares-900 check-spares-tests
check-spares-900: top-900
	$(SPARE_CHECK) --plan flow/ciu_tile/spares_900.json --def $(TILE_900)/final/ciu_tile.def
	$(SPARE_CHECK) --plan flow/ciu_top/spares_900.json --def $(TOP_900)/final/ciu_top.def --macro-lef $(TILE_900)/views/ciu_tile.lef

# the spare check on a good layout and on bad copies of it, each of which must fail
check-spares-tests:
	python3 tests/spares/run_tests.py

# landing checks: the grade's tile through placement with its spares, proved equal to its RTL and held to
# its floorplan targets and spare plan, and its early sign-off
tile-900-ci: eco-sources
	$(MAKE) --no-print-directory tile-place tile-equivalence check-floorplan $(GRADE_900)
	$(SPARE_CHECK) --plan flow/ciu_tile/spares_900.json --def $(TILE_900)/2_place.def
tile-900-early: tile-900-ci
	signoff run signoff/ciu_tile_900.toml --early $(TILE_900)/2_place.def

# the grade's top keeps the outline, the tile places, the clock entry and every pin of release 1.1
top-900-views: top-900 $(TOP_ECO)/views/ciu_top.lef
	$(MAKE) --no-print-directory top-views tile-sdc top-sdc $(GRADE_900)
	python3 scripts/compare_abstracts.py $(TOP_900)/views/ciu_top.lef $(TOP_ECO)/views/ciu_top.lef
	python3 scripts/compare_floorplans.py $(TOP_900)/final/ciu_top.def $(TOP_ECO)/final/ciu_top.def

# every own check on the grade: flat timing, Vt share, scan shift, four-state reset and white-box checks
# of the 1.1 sources, then the floorplan checks of both routed levels, the slice check of the routed
# tile, the spare check of both and the abstract against release 1.1's
own-checks-900: top-900 eco-sources
	@status=0; $(MAKE) --no-print-directory own-checks $(GRADE_900) CHECK_SOURCES=$(ECO_SRC) CHECKS=$(CHECKS_900) || status=1; \
	$(MAKE) --no-print-directory tile-check-bitslice $(GRADE_900) BITSLICE_STAGE=final/ciu_tile || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(GRADE_900) || status=1; \
	$(MAKE) --no-print-directory top-check-floorplan $(GRADE_900) || status=1; \
	$(MAKE) --no-print-directory check-spares-900 || status=1; \
	$(MAKE) --no-print-directory top-900-views || status=1; exit $$status

# the grade's views for the chip, beside release 1.1's
# the grade's tile's hand-off models and constraints, from its sign-off
.PHONY: tile-900-handoff-views
tile-900-handoff-views: tile-900
	$(MAKE) --no-print-directory tile-handoff-views $(GRADE_900)

handoff-900: top-900-views tile-900-handoff-views
	$(call collect_handoff,$(HANDOFF_900),$(TOP_900),$(TILE_900))

# routed pictures of the grade, and placed ones with the spare islands first in the legend
.PHONY: pictures-900
pictures-900: runs/ciu_tile_900_route.png runs/ciu_top_900_route.png runs/ciu_tile_900_spares.png runs/ciu_top_900_spares.png
runs/ciu_tile_900_spares.png: $(TILE_900)/2_place.odb flow/picture.py
	python3 flow/picture.py --def $(TILE_900)/2_place.def --lef $(CELL_LEFS) --out $@ \
	  --group spares='^spare_' split='^u_split\.' results='^u_(result|root_out)\.' record='^u_rec_buffer\.' \
	    alignment='^u_align\.' builder='^u_poly_build\.' queue='^u_poly_queue\.'
runs/ciu_top_900_spares.png: $(TOP_900)/2_place.odb flow/picture.py
	python3 flow/picture.py --def $(TOP_900)/2_place.def --lef $(CELL_LEFS) $(TILE_900)/views/ciu_tile.lef --out $@ \
	  --group spares='^spare_' record='^u_rec_in\.' dispatch='^u_dispatch\.' return='^u_return\.' registers='^u_regs\.' \
	    beat='^(u_west_beat|u_mid_beat|g_column)'
runs/ciu_tile_900_route.png: $(TILE_900)/final/ciu_tile.gds flow/layout_picture.py
	python3 flow/layout_picture.py --gds $< --width 1200 --out $@
runs/ciu_top_900_route.png: $(TOP_900)/final/ciu_top.gds flow/layout_picture.py
	python3 flow/layout_picture.py --gds $< --width 2400 --metals 40 50 60 70 --out $@

# release 1.4: the metal-only revision of the 900 MHz grade
# The revision's RTL and tests are patches in eco/metal/, applied after release 1.1's to a copy of their
# own. Its layout is a stage on the grade's final top, whose DEF and GDS must hash as committed, and its
# rules run with the grade's variables, as the grade's own do.
METAL := build/eco_metal
METAL_SRC := $(METAL)/src
TOP_METAL := build/ciu_top_900_eco
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_TOP_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(filter-out rtl/tile/%,$(call design_files,designs/ciu_top.json)))
METAL_CHANGE := flow/ciu_top/metal_eco_900.json
CHECKS_METAL := build/own_checks_metal
HANDOFF_METAL := build/handoff_900_eco
# layers that the revision may change: M2 to M4 with their vias, and V4 and M5 only for the HWDATA[31] pin
METAL_LAYERS := M2 M3 M4 M5 V1 V2 V3 V4

.PHONY: check-metal-900 metal metal-sources metal-synth metal-points metal-route metal-final metal-masks metal-views \
  metal-check-floorplan pictures-metal own-checks-metal check-spares-metal handoff-metal check-masks-tests

metal-sources: $(METAL_SRC)/patched
$(eval $(call stamp,$(METAL)/stamps/sources,$(ECO_PATCHES) $(METAL_PATCHES) $(shell find rtl tb tests/whitebox tests/xprop -type f | sort),))
$(METAL_SRC)/patched: $(METAL)/stamps/sources
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb $(METAL_SRC)/ && cp -r tests/whitebox tests/xprop $(METAL_SRC)/tests/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

# The rules below read the grade's tile and top through TILE and TOP, so they exist only with the grade's
# variables, which the targets after them pass.
ifeq ($(GRADE),900)
# the revision's RTL synthesized as the grade's top, and the points of the base's netlist whose logic
# it changes, which must be those of the change record
metal-synth: $(TOP_METAL)/synth/ciu_top.v
$(eval $(call stamp,$(TOP_METAL)/stamps/synth,eco/rtl.patch eco/metal/rtl.patch $(filter-out rtl/tile/%,$(call design_files,designs/ciu_top.json)) constraints/ciu_top_func.sdc tools/synth.tcl,$(THREADS) $(GRADE)))
$(TOP_METAL)/synth/ciu_top.v: $(TOP_METAL)/stamps/synth $(TILE)/views/ciu_tile_SS.lib | $(METAL_SRC)/patched
	$(call synthesize,ciu_top,$(TOP_METAL)/synth,constraints/ciu_top_func.sdc,$(METAL_TOP_RTL),$(TILE)/views/ciu_tile_SS.lib)

metal-points: $(TOP_METAL)/metal/change.txt
$(TOP_METAL)/changed_points.txt: $(TOP)/synth/ciu_top.v $(TOP_METAL)/synth/ciu_top.v | $(METAL_SRC)/patched
	$(call changed_points,$(TOP_METAL)/synth/ciu_top.v,$(TOP)/synth/ciu_top.v,$(TOP_METAL)/changed,$(TILE)/views/ciu_tile_SS.lib,$@)
$(TOP_METAL)/metal/change.txt: $(TOP_METAL)/changed_points.txt $(METAL_CHANGE) flow/metal_eco.py
	@mkdir -p $(@D)
	python3 flow/metal_eco.py lines --change $(METAL_CHANGE) --points $< --out $@

# the change on the base's final top: spares joined, the changed nets routed with every other wire held,
# and their wiring spliced into the base's DEF
metal-route: $(TOP_METAL)/7_metal_eco.odb
$(eval $(call stamp,$(TOP_METAL)/stamps/metal_eco,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/metal_eco.tcl flow/ciu_top/metal_load.tcl flow/metal_eco.py eco/base_900.sha256,$(THREADS)))
$(TOP_METAL)/7_metal_eco.odb: $(TOP_METAL)/metal/change.txt $(TOP_METAL)/stamps/metal_eco
	sha256sum -c eco/base_900.sha256
	$(call layout,flow/ciu_top/metal_eco.tcl,$(TOP_METAL),metal_eco,BASE_DEF=$(TOP)/final/ciu_top.def CHANGE_LINES=$<)
	python3 flow/metal_eco.py splice --base $(TOP)/final/ciu_top.def --routed $(TOP_METAL)/metal/routed.def \
	  --changed $(TOP_METAL)/metal/changed_nets.txt --out $(TOP_METAL)/7_metal_eco.def
	$(call layout,flow/ciu_top/metal_load.tcl,$(TOP_METAL),metal_load)

$(eval $(call stamp,$(TOP_METAL)/stamps/final,$(FLOW_LIB) flow/ciu_top/setup.tcl $(TOP_GRADE) flow/ciu_top/final.tcl,7_metal_eco))
$(TOP_METAL)/final/ciu_top.odb: $(TOP_METAL)/7_metal_eco.odb $(TOP_METAL)/stamps/final
	$(call layout,flow/ciu_top/final.tcl,$(TOP_METAL),final,ROUTED=7_metal_eco)

$(TOP_METAL)/final/ciu_top.gds: $(TOP_METAL)/final/ciu_top.odb $(TILE)/final/ciu_tile.gds flow/ciu_top/merge_gds.py
	python3 flow/ciu_top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP_METAL)/final/ciu_top.def --top ciu_top \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE)/views/ciu_tile.lef --gds $(CELL_GDS) \
	  --blocks $(TILE)/final/ciu_tile.gds --out $@ > $(TOP_METAL)/logs/gds.log 2>&1 || { tail $(TOP_METAL)/logs/gds.log; exit 1; }

# the base's synthesized netlist with the same change, which the layout's netlist is compared with
$(TOP_METAL)/patched/ciu_top.v: $(TOP)/synth/ciu_top.v $(METAL_CHANGE) flow/metal_eco.py
	@mkdir -p $(@D)
	python3 flow/metal_eco.py synth --change $(METAL_CHANGE) --base $(TOP)/synth/ciu_top.v --out $@

metal-final: $(TOP_METAL)/final/ciu_top.gds $(TOP_METAL)/synth/ciu_top.v $(TOP_METAL)/patched/ciu_top.v

metal-check-floorplan: $(TOP_METAL)/final/ciu_top.odb
	$(call layout,scripts/check_floorplan.tcl,$(TOP_METAL),check_floorplan,BLOCK=ciu_top STAGE=final/ciu_top)

# the revision's views and standalone constraints, as the grade's; its abstract must equal release 1.1's
$(eval $(call top_views,$(TOP_METAL)))
metal-views: $(TOP_METAL)/views/pins_equal $(foreach corner,$(VIEW_CORNERS),$(TOP_METAL)/views/ciu_top_$(corner).checked) \
  $(addsuffix .checked,$(call standalone_sdcs,$(TOP_METAL),ciu_top))
# release 1.1's abstract is built before, from the top level, since its rules take the 800 MHz levels
$(TOP_METAL)/views/pins_equal: $(TOP_METAL)/views/ciu_top.lef scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py $< $(TOP_ECO)/views/ciu_top.lef
	touch $@

# the revision's masks against the base's: every cell and instance equal, and the top's own shapes changed
# only on the layers that the revision may change, the list of new masks for the fab
metal-masks: $(TOP_METAL)/masks.txt
$(TOP_METAL)/masks.txt: $(TOP_METAL)/final/ciu_top.gds scripts/compare_masks.py
	sha256sum -c eco/base_900.sha256
	python3 scripts/compare_masks.py --base $(TOP)/final/ciu_top.gds --new $< --top ciu_top \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt --allow $(METAL_LAYERS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@ && cat $@

# the register block with its islands and the changed nets, for the run record
pictures-metal: runs/ciu_top_900_eco_registers.png
runs/ciu_top_900_eco_registers.png: $(TOP_METAL)/final/ciu_top.odb flow/picture.py
	python3 flow/picture.py --def $(TOP_METAL)/final/ciu_top.def --lef $(CELL_LEFS) $(TILE)/views/ciu_tile.lef --out $@ \
	  --window 0 0 60 45 --nets $$(tr '\n' ' ' < $(TOP_METAL)/metal/changed_nets.txt) \
	  --group spares='^spare_' registers='^u_regs\.'
else
metal-synth metal-points metal-route metal-final metal-check-floorplan metal-views metal-masks pictures-metal: grade-900 metal-sources $(TOP_ECO)/views/ciu_top.lef
	$(MAKE) --no-print-directory $@ $(GRADE_900)
endif

# the revision, built with the grade's variables once the grade's base is in place
metal: grade-900 metal-sources
	$(MAKE) --no-print-directory metal-final $(GRADE_900)

# every own check of the grade's top on the revision: flat timing, Vt share, scan shift through all
# chains, four-state reset and white-box checks of the revision's sources, the slice check of the tile,
# the floorplan check, the spare check against the change record, the masks against the base's and the
# abstract against release 1.1's
own-checks-metal: metal $(TOP_ECO)/views/ciu_top.lef
	@status=0; $(MAKE) --no-print-directory own-checks $(GRADE_900) CHECK_TOP=$(TOP_METAL) CHECK_SOURCES=$(METAL_SRC) \
	  CHECKS=$(CHECKS_METAL) TOP_SYNTH=$(TOP_METAL)/patched/ciu_top.v XPROP_TB=$(METAL_SRC)/tests/xprop/xprop_tb.sv \
	  GATING_RUNS='$(GATING_RUNS) lock' || status=1; \
	$(MAKE) --no-print-directory tile-check-bitslice $(GRADE_900) BITSLICE_STAGE=final/ciu_tile || status=1; \
	$(MAKE) --no-print-directory metal-check-floorplan $(GRADE_900) || status=1; \
	$(MAKE) --no-print-directory check-spares-metal || status=1; \
	$(MAKE) --no-print-directory metal-masks $(GRADE_900) || status=1; \
	$(MAKE) --no-print-directory metal-views $(GRADE_900) || status=1; exit $$status

# the revision's final layout is release 1.4's, byte for byte
check-metal-900:
	sha256sum -c eco/metal_900.sha256

# the used spares as the change record joins them, every other spare still tied with its output open
check-spares-metal: metal
	$(SPARE_CHECK) --plan flow/ciu_top/spares_900.json --def $(TOP_METAL)/final/ciu_top.def --macro-lef $(TILE_900)/views/ciu_tile.lef \
	  --change $(METAL_CHANGE)

# the views for the chip: the revision's top beside the grade's tile
handoff-metal: metal $(TOP_ECO)/views/ciu_top.lef tile-900-handoff-views
	$(MAKE) --no-print-directory metal-views metal-masks $(GRADE_900)
	$(call collect_handoff,$(HANDOFF_METAL),$(TOP_METAL),$(TILE_900))
	cp $(TOP_METAL)/masks.txt $(HANDOFF_METAL)/

# the mask comparison on a small layout and on changed copies of it, each bad one failing
check-masks-tests:
	python3 tests/masks/run_tests.py

# release 1.5: revision B of the grade's top
# A full-layer step of the grade's top on the grade's tile: revision 0x02's function in the RTL, the
# clock trunk drawn at its rule and the spare islands planned again. Its sources are patches after
# release 1.4's (revision_b.mk), and its rules run with the variables below, as the grade's own do.
include revision_b.mk
TOP_900B := build/ciu_top_900b
CHECKS_900B := build/own_checks_900b
HANDOFF_900B := build/handoff_900b
REVB_TOP_RTL = $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(filter-out rtl/tile/%,$(call design_files,designs/ciu_top.json)))
GRADE_900B = GRADE=900 TOP_REVISION=b TILE=$(TILE_900) TOP=$(TOP_900B) TILE_HOLD=1 BUMPS=$(TOP_900B)/reports/bumps.toml \
  TOP_PINS=$(TOP_ECO)/views/ciu_top.lef TOP_GRADE='flow/ciu_top/grade_900.tcl flow/ciu_top/revision_b.tcl flow/ciu_top/trunk.tcl' \
  TOP_SPARES=flow/ciu_top/spares_900b.json TILE_RTL='$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))' TOP_RTL='$(REVB_TOP_RTL)'
TRUNK_CHECK = python3 scripts/check_trunk.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE_900)/views/ciu_tile.lef \
  --rule clock_trunk --width 0.160 --spacing 0.072 --layers M6 M7

.PHONY: top-900b top-900b-views own-checks-900b check-trunk-900b check-spares-900b check-base-900b base-900b-hashes \
  handoff-900b pictures-900b check-trunk-tests trunk-timing scan-table

top-900b: tile-900 revision-b-sources $(TOP_ECO)/views/ciu_top.lef
	$(MAKE) --no-print-directory top $(GRADE_900B)
	cmp $(TOP_900B)/reports/bumps.toml signoff/ciu_top_900_bumps.toml

# the new top keeps the outline, the tile places, the clock entry and every pin of release 1.1
top-900b-views: top-900b $(TOP_ECO)/views/ciu_top.lef
	$(MAKE) --no-print-directory top-views top-sdc $(GRADE_900B)
	python3 scripts/compare_abstracts.py $(TOP_900B)/views/ciu_top.lef $(TOP_ECO)/views/ciu_top.lef
	python3 scripts/compare_floorplans.py $(TOP_900B)/final/ciu_top.def $(TOP_ECO)/final/ciu_top.def

# every trunk and H-tree wire at the trunk's rule on the final DEF
check-trunk-900b: top-900b
	$(TRUNK_CHECK) --def $(TOP_900B)/final/ciu_top.def

check-trunk-tests:
	python3 tests/trunk/run_tests.py

check-spares-900b: top-900b
	$(SPARE_CHECK) --plan flow/ciu_top/spares_900b.json --def $(TOP_900B)/final/ciu_top.def --macro-lef $(TILE_900)/views/ciu_tile.lef

# the final layouts are the base of the next metal-only change, so a rebuild must give them byte for byte
BASE_900B := $(TOP_900B)/final/ciu_top.def $(TOP_900B)/final/ciu_top.gds
check-base-900b:
	sha256sum -c eco/base_900b.sha256
base-900b-hashes:
	sha256sum $(BASE_900B) > eco/base_900b.sha256

# every own check of the grade's top on the new level, with the lock run among the white-box checks
own-checks-900b: top-900b revision-b-sources
	@status=0; $(MAKE) --no-print-directory own-checks $(GRADE_900B) CHECK_SOURCES=$(REVB_SRC) CHECKS=$(CHECKS_900B) \
	  XPROP_TB=$(REVB_SRC)/tests/xprop/xprop_tb.sv GATING_RUNS='$(GATING_RUNS) lock' || status=1; \
	$(MAKE) --no-print-directory tile-check-bitslice $(GRADE_900B) BITSLICE_STAGE=final/ciu_tile || status=1; \
	$(MAKE) --no-print-directory top-check-floorplan $(GRADE_900B) || status=1; \
	$(MAKE) --no-print-directory check-trunk-900b || status=1; \
	$(MAKE) --no-print-directory check-spares-900b || status=1; \
	$(MAKE) --no-print-directory top-900b-views || status=1; exit $$status

# the scan enable check's bad input on revision B's top
.PHONY: check-scan-enable-tests-900b
check-scan-enable-tests-900b: top-900b
	$(MAKE) --no-print-directory check-scan-enable-tests $(GRADE_900B)

handoff-900b: top-900b-views tile-900-handoff-views
	$(call collect_handoff,$(HANDOFF_900B),$(TOP_900B),$(TILE_900))

# the routed top's M6 and M7, the trunk's wiring over the placed cells with the islands, and the placed
# top with the new islands
pictures-900b: runs/ciu_top_900b_route.png runs/ciu_top_900b_trunk.png runs/ciu_top_900b_spares.png
runs/ciu_top_900b_trunk.png: $(TOP_900B)/final/ciu_top.odb flow/picture.py
	python3 flow/picture.py --def $(TOP_900B)/final/ciu_top.def --lef $(CELL_LEFS) $(TILE_900)/views/ciu_tile.lef --out $@ \
	  --width 2400 --group spares='^spare_' trunk='^clock_(entry|trunk|htree|tap)' \
	  --nets $$(grep -o '^    - clock_\(entry\|trunk_[0-9]*\|htree_[a-z_]*\)_out ' $(TOP_900B)/final/ciu_top.def | awk '{print $$2}')
runs/ciu_top_900b_route.png: $(TOP_900B)/final/ciu_top.gds flow/layout_picture.py
	python3 flow/layout_picture.py --gds $< --width 2400 --metals 60 70 --out $@
runs/ciu_top_900b_spares.png: $(TOP_900B)/2_place.odb flow/picture.py
	python3 flow/picture.py --def $(TOP_900B)/2_place.def --lef $(CELL_LEFS) $(TILE_900)/views/ciu_tile.lef --out $@ \
	  --group spares='^spare_' record='^u_rec_in\.' dispatch='^u_dispatch\.' return='^u_return\.' registers='^u_regs\.' \
	    beat='^(u_west_beat|u_mid_beat|g_column)'

# clock arrival along the trunk and H-tree at SS and FF, and the trunk nets' resistance and capacitance,
# on a top's sign-off netlist and parasitics, for the run record
TRUNK_LEVEL ?= ciu_top_900b
trunk-timing:
	@for corner in ss ff; do tag=$$(echo $$corner | tr a-z A-Z); \
	  $(call run_timing,scripts/trunk_timing.tcl,build/trunk_timing/$(TRUNK_LEVEL)_$$corner.log,GRADE=900 CORNER=$$corner \
	    TOP_NETLIST=build/signoff/$(TRUNK_LEVEL)/layout/final.v TOP_SPEF=build/signoff/$(TRUNK_LEVEL)/parasitics/$$tag.spef \
	    TILE_LIB=$(TILE_900)/views/ciu_tile_$$tag.lib SDC=constraints/ciu_top_func.sdc) || exit 1; \
	  grep '^trunk:' build/trunk_timing/$(TRUNK_LEVEL)_$$corner.log; done
	python3 scripts/spef_nets.py build/signoff/$(TRUNK_LEVEL)/parasitics/SS.spef --nets 'clock_(entry|trunk|htree).*'

# the clock arrival that the hand-off constraints of revision B carry, from sign-off's parasitics, against
# the arrival from the flow's extraction, which gives the 160 nm trunk its width, at the same reference
# registers: the difference is the margin of the integration notes' port budgets for revisions B and C
.PHONY: trunk-arrival trunk-arrival-sessions
trunk-arrival: top-900b-views
	$(MAKE) --no-print-directory trunk-arrival-sessions $(GRADE_900B)
trunk-arrival-sessions: $(TOP)/trunk_arrival/ciu_top_func_SS.sdc $(TOP)/trunk_arrival/ciu_top_func_FF.sdc
	@for tag in SS FF; do \
	  grep -h '^sdc: ciu_top func' $(TOP)/logs/sdc_func_$$tag.log | sed 's/^/sign-off extraction: /'; \
	  grep -h '^sdc: ciu_top func' $(TOP)/logs/trunk_arrival_$$tag.log | sed 's/^/flow extraction:     /'; \
	done
$(TOP)/trunk_arrival/ciu_top_func_%.sdc: $(TOP)/final/ciu_top.odb $(TOP)/sdc/ciu_top_func_%.sdc flow/standalone_sdc.tcl
	$(call layout,flow/standalone_sdc.tcl,$(TOP),trunk_arrival_$*,BLOCK=ciu_top MODE=func VIEW_CORNER=$(call lower,$*) \
	  SPEF=$(TOP)/final/ciu_top.spef SIGNOFF_SDC=$(call signoff_sdc,$(TOP),func,$*) SDC_DIR=$(TOP)/trunk_arrival)

# the tester's description of every scan chain of a top, checked against the shift simulation's lengths
# and polarities, for the integration notes
SCAN_TOP ?= $(TOP_900B)
SCAN_TILE ?= $(TILE_900)
scan-table:
	python3 scripts/scan_table.py --top ciu_top --platform $(PLATFORM_DIR) --order $(TILE_ORDER) \
	  $(if $(wildcard $(SCAN_CHECKS)/scan/ciu_top.args),--plusargs $(SCAN_CHECKS)/scan/ciu_top.args) \
	  $(SCAN_TOP)/final/ciu_top.v $(SCAN_TILE)/final/ciu_tile.v

# release 1.6: revision C of the grade, a power recovery in the tile
include revision_c.mk

# sign-off's early run of the levels that CI does not place, each on its synthesized netlist: release
# 1.1's top on the patched netlist that its sign-off reads, the grade's top, revision 0x02 and revision B
# on theirs, revision C's top on revision B's, which it shares, and revision C's tile on its placement
.PHONY: eco-early top-900-early metal-early top-900b-early top-900c-early tile-900c-early early-levels
eco-early: eco-patch
	signoff run signoff/ciu_top_eco.toml --early $(TOP_ECO)/patched/ciu_top.v
top-900-early: tile-900
	$(MAKE) --no-print-directory top-synth $(GRADE_900)
	signoff run signoff/ciu_top_900.toml --early $(TOP_900)/synth/ciu_top.v
metal-early: tile-900 metal-sources
	$(MAKE) --no-print-directory $(TOP_METAL)/synth/ciu_top.v $(GRADE_900)
	signoff run signoff/ciu_top_900_eco.toml --early $(TOP_METAL)/synth/ciu_top.v
top-900b-early: tile-900 revision-b-sources
	$(MAKE) --no-print-directory top-synth $(GRADE_900B)
	signoff run signoff/ciu_top_900b.toml --early $(TOP_900B)/synth/ciu_top.v
tile-900c-early: tile-900c-ci
	signoff run signoff/ciu_tile_900c.toml --early $(TILE_900C)/2_place.def
top-900c-early: top-900b-early tile-900c
	signoff run signoff/ciu_top_900c.toml --early $(TOP_900B)/synth/ciu_top.v
early-levels: eco-early top-900-early metal-early top-900b-early tile-900c-early top-900c-early
