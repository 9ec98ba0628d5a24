# revision B of the 900 MHz grade's top
# Its RTL and tests are those of revision 0x02 with the ID patched in eco/900b/, applied last to a copy of
# their own.
REVB := build/ciu_top_900b
REVB_SRC := build/eco_900b/src
REVB_STAMPS := build/eco_900b/stamps
REVB_PATCHES := $(sort $(wildcard eco/900b/*.patch))
REVB_MUTANTS_OUT ?= build/revision_b_mutants

.PHONY: revision-b-sources revision-b-mutants

revision-b-sources: $(REVB_SRC)/patched
$(eval $(call stamp,$(REVB_STAMPS)/sources,$(ECO_PATCHES) $(METAL_PATCHES) $(REVB_PATCHES) $(shell find rtl tb tests/whitebox tests/xprop -type f | sort),))
$(REVB_SRC)/patched: $(REVB_STAMPS)/sources
	rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)/tests
	cp -r rtl tb $(REVB_SRC)/ && cp -r tests/whitebox tests/xprop $(REVB_SRC)/tests/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(REVB_PATCHES); do patch -p1 -s -d $(REVB_SRC) < $$patch || exit 1; done
	touch $@

# mutants of the register change through the ports
revision-b-mutants: $(REVB_SRC)/patched
	$(call register_mutants,$(REVB_SRC),$(REVB_MUTANTS_OUT),4349_5503)
