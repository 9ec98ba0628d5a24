# revision C of the 900 MHz grade: the tile with more clock gates, under revision B's top
# Its sources are revision B's with the tile's patches in eco/900c/ applied last, to a copy of their own.
REVC_SRC := build/eco_900c/src
REVC_STAMPS := build/eco_900c/stamps
REVC_PATCHES := $(sort $(wildcard eco/900c/*.patch))
TILE_900C := build/ciu_tile_900c
TOP_900C := build/ciu_top_900c
CHECKS_900C := build/own_checks_900c
HANDOFF_900C := build/handoff_900c
REVC_TILE_RTL = $(patsubst rtl/%,$(REVC_SRC)/rtl/%,$(call design_files,designs/ciu_tile.json))
GRADE_900C = GRADE=900 TILE_REVISION=c TILE=$(TILE_900C) TILE_HOLD=1 TILE_RTL='$(REVC_TILE_RTL)' TILE_PINS=$(TILE_900)/views/ciu_tile.lef \
  TILE_GRADE='flow/ciu_tile/grade_900.tcl flow/ciu_tile/revision_c.tcl'

.PHONY: revision-c-sources tile-900c tile-900c-ci

revision-c-sources: $(REVC_SRC)/patched
$(eval $(call stamp,$(REVC_STAMPS)/sources,$(ECO_PATCHES) $(METAL_PATCHES) $(REVB_PATCHES) $(REVC_PATCHES) $(shell find rtl tb tests/whitebox tests/xprop -type f | sort),))
$(REVC_SRC)/patched: $(REVC_STAMPS)/sources
	rm -rf $(REVC_SRC) && mkdir -p $(REVC_SRC)/tests
	cp -r rtl tb $(REVC_SRC)/ && cp -r tests/whitebox tests/xprop $(REVC_SRC)/tests/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(REVB_PATCHES) $(REVC_PATCHES); do patch -p1 -s -d $(REVC_SRC) < $$patch || exit 1; done
	touch $@

# the new tile through every stage, with the grade's spare plan and outline
tile-900c: tile-900 revision-c-sources
	$(MAKE) --no-print-directory tile $(GRADE_900C)

# the new tile through placement, proved equal to its RTL and held to the floorplan targets and spare plan
tile-900c-ci: tile-900 revision-c-sources
	$(MAKE) --no-print-directory tile-place tile-equivalence check-floorplan $(GRADE_900C)
	$(SPARE_CHECK) --plan flow/ciu_tile/spares_900.json --def $(TILE_900C)/2_place.def

# the top: revision B's final layout, whose DEF and GDS must hash as committed, with the new tile in each
# tile's place
# The variables name no TOP, so that the generic rules of a top never build into revision C's folder, whose
# rules below start from revision B's final layout.
GRADE_900C_TOP = $(GRADE_900C) TOP_REVISION=b TILE_VIEWS=$(TILE_900C)/views \
  TOP_GRADE='flow/ciu_top/grade_900.tcl flow/ciu_top/revision_b.tcl flow/ciu_top/trunk.tcl'

.PHONY: top-900c top-900c-views own-checks-900c check-spares-900c handoff-900c

top-900c: top-900b tile-900c
	$(MAKE) --no-print-directory $(TOP_900C)/final/ciu_top.gds $(GRADE_900C_TOP)

# With the new tile every path of revision B's layout keeps its slack positive, so the final views are
# revision B's, copied after their hashes are checked.
$(TOP_900C)/final/ciu_top.odb: eco/base_900b.sha256
	sha256sum -c eco/base_900b.sha256
	@mkdir -p $(@D)
	cp $(foreach type,def odb v spef,$(TOP_900B)/final/ciu_top.$(type)) $(@D)/

$(TOP_900C)/final/ciu_top.gds: $(TOP_900C)/final/ciu_top.odb $(TILE_900C)/final/ciu_tile.gds flow/ciu_top/merge_gds.py
	@mkdir -p $(TOP_900C)/logs
	python3 flow/ciu_top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP_900C)/final/ciu_top.def --top ciu_top \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TILE_900C)/views/ciu_tile.lef --gds $(CELL_GDS) \
	  --blocks $(TILE_900C)/final/ciu_tile.gds --out $@ > $(TOP_900C)/logs/gds.log 2>&1 || { tail $(TOP_900C)/logs/gds.log; exit 1; }

# the top's views and standalone constraints with the new tile; its abstract must equal release 1.1's
$(eval $(call top_views,$(TOP_900C)))
top-900c-views: top-900c $(TOP_ECO)/views/ciu_top.lef
	$(MAKE) --no-print-directory $(TOP_900C)/views/ciu_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_900C)/views/ciu_top_$(corner).checked) \
	  $(addsuffix .checked,$(call standalone_sdcs,$(TOP_900C),ciu_top)) $(GRADE_900C_TOP)
	python3 scripts/compare_abstracts.py $(TOP_900C)/views/ciu_top.lef $(TOP_ECO)/views/ciu_top.lef

# the new tile's spares against the grade's tile plan, and the top's against revision B's
check-spares-900c: top-900c
	$(SPARE_CHECK) --plan flow/ciu_tile/spares_900.json --def $(TILE_900C)/final/ciu_tile.def
	$(SPARE_CHECK) --plan flow/ciu_top/spares_900b.json --def $(TOP_900C)/final/ciu_top.def --macro-lef $(TILE_900C)/views/ciu_tile.lef

# every own check of the grade's top on the new level, with the new tile's netlists and sign-off's parasitics
own-checks-900c: top-900c revision-c-sources
	@status=0; $(MAKE) --no-print-directory own-checks $(GRADE_900C_TOP) CHECK_TOP=$(TOP_900C) CHECK_SOURCES=$(REVC_SRC) \
	  CHECKS=$(CHECKS_900C) TOP_SYNTH=$(TOP_900B)/synth/ciu_top.v XPROP_TB=$(REVC_SRC)/tests/xprop/xprop_tb.sv \
	  GATING_RUNS='$(GATING_RUNS) lock' || status=1; \
	$(MAKE) --no-print-directory tile-check-bitslice $(GRADE_900C) BITSLICE_STAGE=final/ciu_tile || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(GRADE_900C) || status=1; \
	$(MAKE) --no-print-directory $(TOP_900C)/floorplan.checked $(GRADE_900C_TOP) || status=1; \
	$(TRUNK_CHECK) --def $(TOP_900C)/final/ciu_top.def || status=1; \
	$(MAKE) --no-print-directory check-spares-900c || status=1; \
	$(MAKE) --no-print-directory top-900c-views || status=1; exit $$status

# revision C's views for the chip, beside the released ones
# the new tile's hand-off models and constraints, from its sign-off
.PHONY: tile-900c-handoff-views
tile-900c-handoff-views: tile-900c
	$(MAKE) --no-print-directory tile-handoff-views $(GRADE_900C)

handoff-900c: top-900c-views tile-900c-handoff-views
	$(call collect_handoff,$(HANDOFF_900C),$(TOP_900C),$(TILE_900C))

# the final layouts of revision C, which a rebuild must give byte for byte
BASE_900C := $(TILE_900C)/final/ciu_tile.def $(TILE_900C)/final/ciu_tile.gds $(TOP_900C)/final/ciu_top.def $(TOP_900C)/final/ciu_top.gds
.PHONY: check-base-900c base-900c-hashes
check-base-900c:
	sha256sum -c eco/base_900c.sha256
base-900c-hashes:
	sha256sum $(BASE_900C) > eco/base_900c.sha256

$(TOP_900C)/floorplan.checked: $(TOP_900C)/final/ciu_top.odb
	$(call layout,scripts/check_floorplan.tcl,$(TOP_900C),check_floorplan,BLOCK=ciu_top STAGE=final/ciu_top)
	touch $@

# mutants of the new gates' enables through the ports, and the white-box check on those that survive
REVC_MUTANTS_OUT ?= build/revision_c_mutants

.PHONY: revision-c-mutants
revision-c-mutants: $(REVC_SRC)/patched
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' python3 scripts/gate_mutants.py --sources $(REVC_SRC) --design designs/ciu_top_900c.json \
	  --cells $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v --out $(REVC_MUTANTS_OUT)

# power by group and by register group from a level's sign-off run, with the registers' clock pin part from
# a timing session on its final database, for example POWER_LEVEL=ciu_top_900b POWER_DB=build/ciu_top_900b/final/ciu_top.odb
# POWER_MACROS=build/ciu_tile_900/views/ciu_tile_TT.lib
POWER_LEVEL ?= ciu_tile_900
POWER_DB ?= build/$(POWER_LEVEL)/final/ciu_tile.odb
POWER_MACROS ?=
POWER_OUT = build/power_breakdown/$(POWER_LEVEL)
.PHONY: power-breakdown
power-breakdown:
	@$(call run_timing,scripts/power_groups.tcl,$(POWER_OUT)/power_groups.log,DB=$(POWER_DB) \
	  SPEF=build/signoff/$(POWER_LEVEL)/parasitics/TT.spef PORTS=build/signoff/$(POWER_LEVEL)/power/ports.sdc \
	  ACTIVITY=build/signoff/$(POWER_LEVEL)/activity/activity.tcl $(if $(POWER_MACROS),MACRO_LIBS='$(POWER_MACROS)') \
	  OUT=$(POWER_OUT)/registers.tsv)
	python3 scripts/power_breakdown.py build/signoff/$(POWER_LEVEL) --clock-pins $(POWER_OUT)/registers.tsv > $(POWER_OUT)/breakdown.rst
	@head -40 $(POWER_OUT)/breakdown.rst

# the routed tile with its new clock gates and the registers behind them, for the run record
.PHONY: pictures-900c
pictures-900c: runs/ciu_tile_900c_gates.png
runs/ciu_tile_900c_gates.png: $(TILE_900C)/final/ciu_tile.odb flow/picture.py
	python3 flow/picture.py --def $(TILE_900C)/final/ciu_tile.def --lef $(CELL_LEFS) --out $@ --width 1200 \
	  --group gates='^u_(root_out\.u_(write|announce|pull|count)_gate|result\.g_context.*\.u_(pointer|count)_gate)\.' \
	    order='^u_root_out\.(order|write_select|announce_select|pull_select|used|waiting|announced)' \
	    result='^u_result\.g_context.*\.(write_pointer|read_pointer|free_count|test_records|count_write_pointer|count_read_pointer|count_used|count)\b' \
	    split='^u_split\.' builder='^u_poly_build\.' alignment='^u_align\.' record='^u_rec_buffer\.'
