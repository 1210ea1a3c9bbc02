# Dongola-FCP: build and check targets. The flow's commands are in tools/.

.PHONY: all
all: place-probe

include tools/flow.mk
include tools/checks.mk

# PARTITION AND TOP
.PHONY: probe top
probe: place-probe abstract-probe
top: place-top

# FLOORPLAN CHECKS
# The placed design of a level against its plan, and a bad floorplan that the
# check must refuse.
STDCELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: check-floorplan-probe check-floorplan-top test-floorplan test-flow-checks
check-floorplan-probe: place-probe
	$(PYTHON) scripts/check_floorplan.py build/fcp_probe/floorplan/floorplan.json build/fcp_probe/placed.def \
	  --lef $(STDCELL_LEF) $(foreach m,$(probe_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	  --settings flow/platform.mk flow/probe/config.mk

check-floorplan-top: place-top
	$(PYTHON) scripts/check_floorplan.py build/fcp_top/floorplan/floorplan.json build/fcp_top/placed.def \
	  --lef $(STDCELL_LEF) $(foreach m,$(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) build/fcp_probe/views/fcp_probe.lef \
	  --settings flow/platform.mk flow/top/config.mk

test-floorplan:
	@mkdir -p build
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/plan.json tests/cases/floorplan/bad.def \
	  --lef tests/cases/floorplan/cells.lef --settings tests/cases/floorplan/config.mk > build/test-floorplan.log; then \
	  cat build/test-floorplan.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for miss in "macro orientation" "keep-outs free" "utilization" "scan flops" "pins adc_" \
	  "every pin in a group" "setting MAX_ROUTING_LAYER" "signal pin layers" "channel width"; do \
	  grep -q "^FAIL $$miss" build/test-floorplan.log || { echo "missed: $$miss"; exit 1; }; done
	@echo "check_floorplan refused the bad floorplan: $$(grep -c '^FAIL' build/test-floorplan.log) misses found"

test-flow-checks:
	@mkdir -p build
	@if $(PYTHON) tools/check_flow.py tools/cases/flow/logs tools/cases/flow/reports > build/test-flow-checks.log; then \
	  cat build/test-flow-checks.log; echo "check_flow passed a bad run"; exit 1; fi
	@for miss in "not found" "does nothing" "unconstrained endpoints" "macro_on_grid" "macro_orientation" \
	  "supply_pins" "no supply_grid" "is dropped"; do \
	  grep -q "^FAIL.*$$miss" build/test-flow-checks.log || { echo "missed: $$miss"; exit 1; }; done
	@echo "check_flow refused the bad run: $$(grep -c '^FAIL' build/test-flow-checks.log) misses found"

# SIGN-OFF CHECKS
# Function checks need only the sources. The early check holds each level's
# constraints to the limits: the partition on its placed DEF, the top on its
# synthesized netlist.
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test-model function-probe function-top early-probe early-top
test-model:
	$(PYTHON) -m pytest -q tests/model

function-probe function-top: function-%:
	signoff run signoff/fcp_$*.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function_$*

early-probe: place-probe
	signoff run signoff/fcp_probe.toml -j $(SIGNOFF_JOBS) --early build/fcp_probe/placed.def --out build/signoff/early_probe

early-top: synth-top
	signoff run signoff/fcp_top.toml -j $(SIGNOFF_JOBS) --early build/fcp_top/synth/fcp_top.v --out build/signoff/early_top

# CI
.PHONY: ci
ci: test-model function-probe function-top bench-inject test-floorplan test-flow-checks test-targets ci-flow \
  check-floorplan-probe equiv-probe test-equiv-fault xcheck-top test-xcheck-fault early-probe early-top

# WHOLE SIGN-OFF
# Both levels from the committed files to GDS, the top's ECO included, then
# the sign-off command on each level, the project's own scripts on the
# routed design (equivalence of the routed netlists, target checks, scan
# shift, four-state reset on the routed netlists) and the hand-off views. Once the build stands, every step runs
# even when an earlier one fails. The summary in build/signoff/steps.txt
# gives each step's verdict and log, and the target fails if any step did.
SIGNOFF_RUN_JOBS ?= 12
ROUTED_NETLISTS = XCHECK_TOP_NETLIST=build/signoff/fcp_top/layout/final.v \
  XCHECK_PROBE_NETLIST=build/signoff/fcp_probe/layout/final.v XCHECK_NETLIST_TARGETS=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory views-probe final-top
	@mkdir -p build/signoff
	@rm -f build/signoff/steps.txt
	@step() { name=$$1; shift; log=build/signoff/step_$$name.log; echo "running $$name: $$*"; \
	  if "$$@" > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$name ($$log)" | tee -a build/signoff/steps.txt; }; \
	step fcp_probe signoff run signoff/fcp_probe.toml -j $(SIGNOFF_RUN_JOBS) --out build/signoff/fcp_probe; \
	step fcp_top signoff run signoff/fcp_top.toml -j $(SIGNOFF_RUN_JOBS) --out build/signoff/fcp_top; \
	step equivalence $(MAKE) --no-print-directory equiv-routed test-equiv-top-fault; \
	step targets $(MAKE) --no-print-directory check-targets; \
	step scan_shift $(MAKE) --no-print-directory scan-shift-top; \
	step reset_x $(MAKE) --no-print-directory xcheck-top $(ROUTED_NETLISTS) XCHECK_DIR=build/xcheck_routed; \
	step handoff $(MAKE) --no-print-directory handoff
	@grep -h "^SIGNOFF" build/signoff/step_fcp_probe.log build/signoff/step_fcp_top.log || true
	@cat build/signoff/steps.txt
	@! grep -q '^FAIL' build/signoff/steps.txt
