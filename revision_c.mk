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
