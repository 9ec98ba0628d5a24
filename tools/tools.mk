# synthesis by gatesyn, place and route by laypnr, equivalence by eqcheck

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)

# $(call synthesize,TOP,BUILD_DIR,SDC,RTL_FILES[,MACRO_LIBS,BLACKBOX])
define synthesize
	@mkdir -p $(2)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOX='$(6)' \
	  gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-04[02]' $(2)/synth.log
endef

# $(call layout,SCRIPT,BUILD_DIR,LOG_NAME[,ENVIRONMENT])
define layout
	@mkdir -p $(2)/logs
	$(4) BUILD_DIR=$(2) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  laypnr -exit -no_init -threads $(THREADS) -log $(2)/logs/$(3).log $(1) > /dev/null 2>&1 \
	  || { grep -E '^(Error|\[ERROR|check failed)' $(2)/logs/$(3).log | tail -20; exit 1; }
	@grep -E '^[0-9]_[a-z]+ wns|^stage checks' $(2)/logs/$(3).log || true
endef
