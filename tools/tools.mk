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
	  || { grep -E '^(Error|\[ERROR)|check failed' $(2)/logs/$(3).log | tail -20; exit 1; }
	@grep -E '^[0-9]_[a-z_]+ wns|checks passed|^(scan|utilization|floorplan|bitslice|stream|clock|merge|sdc|abstract|model|[0-9]_[a-z_]+):' $(2)/logs/$(3).log || true
endef

# $(call equivalence,TOP,NETLIST,WORK_DIR,RTL_FILES,HINTS,CLOCKS,CONSTANTS,REMOVED_OUTPUTS)
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
comma := ,
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 || { tail $(3)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(2) $(3)/in/net.v $(8)
	cp -r $(5) $(3)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  sed -e 's/@CLOCKS@/$(6)/' -e 's/@CONSTANTS@/$(7)/' tools/equivalence.yaml; } > $(3)/job.yaml
	cd $$(readlink -f $(3)) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { grep -E 'Verdict|why' run.log report.json | head -5; exit 1; }
	@grep -h 'Verdict' $(3)/run.log
endef

# the four tools of the flow are on the path
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# $(call changed_points,RTL_FILES,NETLIST,WORK_DIR,MACRO_LIBS,OUT)
# The netlist's registers are paired by name with those of the RTL, whose X may take either value; the
# points of the netlist whose logic the RTL changes are written to OUT.
define changed_points
	rm -rf $(3) && mkdir -p $(3)/in
	gatesyn ref --top ciu_top $(foreach lib,$(SLOW_LIBS) $(4),--lib $(lib)) -o $(3)/in/ref.v $(1) > $(3)/ref.log 2>&1 \
	  || { tail $(3)/ref.log; exit 1; }
	cp $(2) $(3)/in/net.v && cp $(4) $(3)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ciu_top'"; \
	  echo "verilog_design2_top: 'ciu_top'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)') $(foreach lib,$(4),'in/$(notdir $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
	cd $$(readlink -f $(3)) && { eqcheck --config job.yaml > run.log 2>&1; true; }
	python3 tools/changed_points.py $(3)/report.json $(5)
endef
