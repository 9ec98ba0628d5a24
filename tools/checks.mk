# simulation by poppy and timing by laypnr for the project's own checks, each one shell command that is
# false on a failed run, a crash or a run past the time limit

CHECK_THREADS := 3
CHECK_TIME_LIMIT := 1800

# $(call run_simulation,TOP,FILES,LOG,PLUSARG_FILE,PASS_LINE)
# The gate-level cells run without their timing blocks, from X. A run passes only when the testbench
# exits cleanly and prints its pass line.
run_simulation = { mkdir -p $(dir $(3)); \
  timeout $(CHECK_TIME_LIMIT) poppy sim $(2) --top $(1) -nospecify --threads $(CHECK_THREADS) --seed 1 \
    $(if $(4),-f $(4)) > $(3) 2>&1; status=$$?; \
  grep -E '^[a-z ]+: |^ERROR|^error' $(3) | head -40; \
  if [ $$status -ne 0 ]; then echo "simulation failed with status $$status, log $(3)"; false; \
  elif ! grep -qE '^$(5)$$' $(3); then echo "no pass line in $(3)"; false; fi; }

# $(call run_timing,SCRIPT,LOG,ENVIRONMENT)
run_timing = { mkdir -p $(dir $(2)); \
  $(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) timeout $(CHECK_TIME_LIMIT) \
    laypnr -exit -no_init -threads $(CHECK_THREADS) -log $(2) $(1) > /dev/null 2>&1; status=$$?; \
  grep -E '^(flat|reference):|^Error|^\[ERROR' $(2); \
  if [ $$status -ne 0 ]; then echo "timing session failed with status $$status, log $(2)"; false; fi; }

# mutants of the metal-only revision's register change

# the bench's simulator for scripts that run it many times, each adding the files and plusargs
BENCH_SIMULATOR = timeout $(CHECK_TIME_LIMIT) poppy sim --top ciu_tb -nospecify --threads $(CHECK_THREADS) --seed 1

# $(call register_mutants,SOURCES,OUT[,ID])
register_mutants = BENCH_SIMULATOR='$(BENCH_SIMULATOR)' python3 scripts/metal_mutants.py --sources $(1) \
  --design designs/ciu_top_900.json --cells $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  --out $(2) $(if $(3),--id $(3))

METAL_SRC ?= build/eco_metal/src
METAL_MUTANTS_OUT ?= build/metal_mutants

.PHONY: metal-mutants
metal-mutants:
	$(call register_mutants,$(METAL_SRC),$(METAL_MUTANTS_OUT))
