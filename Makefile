# Dongola-FCP: build and check targets. The flow's commands are in tools/.

.PHONY: all
all: place-probe

include tools/flow.mk
include tools/checks.mk
include tools/revision2.mk
include tools/crossings.mk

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
	  --settings flow/platform.mk flow/probe/config.mk --spares

check-floorplan-top: place-top
	$(PYTHON) scripts/check_floorplan.py build/fcp_top/floorplan/floorplan.json build/fcp_top/placed.def \
	  --lef $(STDCELL_LEF) $(foreach m,$(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) build/fcp_probe/views/fcp_probe.lef \
	  --settings flow/platform.mk flow/top/config.mk --spares

# Ties and spare clusters of the final layouts: no tie net over 8 pins, each
# cluster whole and fixed, spare area 1 to 2.5% of the standard cells, and
# every register within the spare reach of a cluster.
.PHONY: check-spares
check-spares:
	$(call need,$(TARGET_DEF_probe) $(TARGET_DEF_top))
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_floorplan.py build/fcp_probe/floorplan/floorplan.json $(TARGET_DEF_probe) \
	  --lef $(STDCELL_LEF) $(foreach m,$(probe_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	  --settings flow/platform.mk flow/probe/config.mk --spares-only | tee $(TARGETS_DIR)/spares_probe.log
	$(PYTHON) scripts/check_floorplan.py build/fcp_top/floorplan/floorplan.json $(TARGET_DEF_top) \
	  --lef $(STDCELL_LEF) $(foreach m,$(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) build/fcp_probe/views/fcp_probe.lef \
	  --settings flow/platform.mk flow/top/config.mk --spares-only | tee $(TARGETS_DIR)/spares_top.log

test-floorplan:
	@mkdir -p build
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/plan.json tests/cases/floorplan/bad.def \
	  --lef tests/cases/floorplan/cells.lef --settings tests/cases/floorplan/config.mk > build/test-floorplan.log; then \
	  cat build/test-floorplan.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for miss in "macro orientation" "keep-outs free" "utilization" "scan flops" "pins adc_" \
	  "every pin in a group" "setting MAX_ROUTING_LAYER" "signal pin layers" "channel width" \
	  "outline ratio" "fit region width: 90.00 um" "clock gate test enables: 2 clock gates, 2 with SCE off"; do \
	  grep -q "^FAIL $$miss" build/test-floorplan.log || { echo "missed: $$miss"; exit 1; }; done
	@echo "check_floorplan refused the bad floorplan: $$(grep -c '^FAIL' build/test-floorplan.log) misses found"
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/first_outline.json tests/cases/floorplan/first_outline.def \
	  --lef tests/cases/floorplan/cells.lef tests/cases/floorplan/outline.lef --settings tests/cases/floorplan/outline.mk \
	  > build/test-floorplan-outline.log; then \
	  cat build/test-floorplan-outline.log; echo "check_floorplan passed a 3.76:1 top"; exit 1; fi
	@grep -q "^FAIL outline ratio: die 4721.76 x 1254.96 um, 3.762:1" build/test-floorplan-outline.log \
	  && [ $$(grep -c '^FAIL' build/test-floorplan-outline.log) -eq 1 ] \
	  || { cat build/test-floorplan-outline.log; echo "missed: outline ratio alone"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/no_fit.json tests/cases/floorplan/first_outline.def \
	  --lef tests/cases/floorplan/cells.lef tests/cases/floorplan/outline.lef --settings tests/cases/floorplan/outline.mk \
	  > build/test-floorplan-no-fit.log; then \
	  cat build/test-floorplan-no-fit.log; echo "check_floorplan passed a plan without its fit region"; exit 1; fi
	@grep -q "^FAIL regions: cannot read regions.fit" build/test-floorplan-no-fit.log \
	  || { cat build/test-floorplan-no-fit.log; echo "missed: regions.fit"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/new_outline.json tests/cases/floorplan/new_outline.def \
	  --lef tests/cases/floorplan/cells.lef tests/cases/floorplan/outline.lef --settings tests/cases/floorplan/outline.mk \
	  > build/test-floorplan-new.log || { cat build/test-floorplan-new.log; echo "check_floorplan refused the 4:1 top"; exit 1; }
	@echo "check_floorplan refused the 3.76:1 top and passed the 4:1 one"
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/spares.json tests/cases/floorplan/spares.def \
	  --lef $(STDCELL_LEF) --settings tests/cases/floorplan/spares.mk --spares-only > build/test-floorplan-spares.log; then \
	  cat build/test-floorplan-spares.log; echo "check_floorplan passed a tie of nine pins"; exit 1; fi
	@for miss in "tie nets: .* 1 over 8, such as u_tie_nine with 9" "spare clusters: .* such as spare_1" \
	  "spare area" "spare reach: .* such as u_far_flop"; do \
	  grep -q "^FAIL $$miss" build/test-floorplan-spares.log || { cat build/test-floorplan-spares.log; echo "missed: $$miss"; exit 1; }; done
	@echo "check_floorplan refused a tie of nine pins, a spare cluster short of a cell and a register out of reach"

test-flow-checks:
	@mkdir -p build
	@if $(PYTHON) tools/check_flow.py tools/cases/flow/logs tools/cases/flow/reports > build/test-flow-checks.log; then \
	  cat build/test-flow-checks.log; echo "check_flow passed a bad run"; exit 1; fi
	@for miss in "not found" "does nothing" "unconstrained endpoints" "macro_on_grid" "macro_orientation" \
	  "supply_pins" "no supply_grid" "is dropped"; do \
	  grep -q "^FAIL.*$$miss" build/test-flow-checks.log || { echo "missed: $$miss"; exit 1; }; done
	@echo "check_flow refused the bad run: $$(grep -c '^FAIL' build/test-flow-checks.log) misses found"
	@for case in overflow incremental cut no_report missing; do \
	  if $(PYTHON) tools/check_flow.py --global-route tools/cases/flow/grt/$$case.log > build/test-flow-checks-$$case.log; then \
	    cat build/test-flow-checks-$$case.log; echo "check_flow passed the global route log $$case"; exit 1; fi; done
	@for miss in "overflow:14: total overflow 13 in the last" "overflow:35: overflow of 11 after" \
	  "incremental:29: overflow of 5 after" "incremental:30: overflow of 5 after" \
	  "cut:16: unreadable congestion report" "no_report:15: .ERROR GRT-0118" "no_report: no Final congestion report" \
	  "missing:log .* is missing"; do \
	  log=build/test-flow-checks-$${miss%%:*}.log; \
	  grep -q "^FAIL.*$${miss#*:}" $$log || { cat $$log; echo "missed: $$miss"; exit 1; }; done
	@for case in clean rerouted incremental_cleared; do \
	  $(PYTHON) tools/check_flow.py --global-route tools/cases/flow/grt/$$case.log > build/test-flow-checks-$$case.log \
	    || { cat build/test-flow-checks-$$case.log; echo "check_flow refused the global route log $$case"; exit 1; }; done
	@echo "check_flow refused every global route log with overflow or without its report, and passed the clean ones"

# CELL COUNTS
# The top's synthesized cells by unit and both levels' routed cells by
# cause, as tables and a CSV. A repair buffer's stage is read from the
# level's floorplan and placed DEF, which must be of the same run.
CELL_COUNTS_DIR ?= build/cell_counts
CELL_COUNTS_CASES := tests/cases/cell_counts
CELL_COUNTS_FINAL_fcp_probe ?= build/fcp_probe/final.def
CELL_COUNTS_FINAL_fcp_top ?= build/fcp_top/final.def
cell_count_inputs = build/$(1)/synth/$(1).v build/$(1)/floorplan.def build/$(1)/placed.def $(CELL_COUNTS_FINAL_$(1))

# The release's own bound on the top's trunk cells, balance stages and root
# and lag buffers
CELL_COUNTS_TRUNK_MAX := fcp_top=300

.PHONY: cell-counts test-cell-counts
cell-counts:
	$(call need,$(call cell_count_inputs,fcp_probe) $(call cell_count_inputs,fcp_top) \
	  build/fcp_top/floorplan/floorplan.json $(PROBE_VIEWS)/fcp_probe.lef)
	$(PYTHON) scripts/cell_counts.py $(CELL_COUNTS_DIR) --level fcp_probe $(call cell_count_inputs,fcp_probe) \
	  --level fcp_top $(call cell_count_inputs,fcp_top) --units fcp_top --plan fcp_top build/fcp_top/floorplan/floorplan.json \
	  --lef $(STDCELL_LEF) $(foreach m,$(probe_MACROS) $(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(PROBE_VIEWS)/fcp_probe.lef \
	  --trunk-max $(CELL_COUNTS_TRUNK_MAX)

# A named cell and an unnamed one without a unit, a routed cell of no
# cause, a placed DEF of another run and a plan of another outline must each
# be refused, while the placement repair buffers are still counted by stage.
# The trunk case holds five trunk and balance cells against a bound of four,
# with the shared stages among the balance stages and two gate tree cells.
CELL_COUNTS_RUNS := bad:placed:plan stale:stale_placed:plan other_die:placed:plan_other_die

test-cell-counts:
	@mkdir -p $(CELL_COUNTS_DIR)/test
	@for run in $(CELL_COUNTS_RUNS); do \
	  IFS=: read -r name placed plan <<< "$$run"; \
	  if $(PYTHON) scripts/cell_counts.py $(CELL_COUNTS_DIR)/test/$$name --level case_top $(CELL_COUNTS_CASES)/netlist.v \
	    $(CELL_COUNTS_CASES)/floorplan.def $(CELL_COUNTS_CASES)/$$placed.def $(CELL_COUNTS_CASES)/routed.def \
	    --units case_top --plan case_top $(CELL_COUNTS_CASES)/$$plan.json --lef $(CELL_COUNTS_CASES)/cells.lef \
	    > $(CELL_COUNTS_DIR)/test/$$name.log; then \
	    cat $(CELL_COUNTS_DIR)/test/$$name.log; echo "cell_counts passed the case $$name"; exit 1; fi; done
	@$(call refused,$(CELL_COUNTS_DIR)/test/bad.log,"2 synthesized cells with no unit: _4_" \
	  "no unit: .*u_spare.flag" "1 routed cells fit no cause: odd_cell_7")
	@grep -qE "^  placement repair repeaters +2 +16 .* 1 +1 +0 +0" $(CELL_COUNTS_DIR)/test/bad.log \
	  || { cat $(CELL_COUNTS_DIR)/test/bad.log; echo "cell_counts miscounted the placement repair buffers"; exit 1; }
	@$(call refused,$(CELL_COUNTS_DIR)/test/stale.log,"5 repair cells older than .* are not in it")
	@$(call refused,$(CELL_COUNTS_DIR)/test/other_die.log,"die 0 0 120 60 is not the routed die 0 0 100 60")
	@if $(PYTHON) scripts/cell_counts.py $(CELL_COUNTS_DIR)/test/trunks --level case_top $(CELL_COUNTS_CASES)/netlist.v \
	  $(CELL_COUNTS_CASES)/floorplan.def $(CELL_COUNTS_CASES)/placed.def $(CELL_COUNTS_CASES)/routed_trunks.def \
	  --units case_top --plan case_top $(CELL_COUNTS_CASES)/plan.json --lef $(CELL_COUNTS_CASES)/cells.lef \
	  --trunk-max case_top=4 > $(CELL_COUNTS_DIR)/test/trunks.log; then \
	  cat $(CELL_COUNTS_DIR)/test/trunks.log; echo "cell_counts passed five trunk cells against four"; exit 1; fi
	@$(call refused,$(CELL_COUNTS_DIR)/test/trunks.log,"case_top trunk and balance cells: 5 .*balance stages 3.*at most 4")
	@grep -qE "^  clock gate trees +2 " $(CELL_COUNTS_DIR)/test/trunks.log \
	  && ! grep -q "fit no cause" $(CELL_COUNTS_DIR)/test/trunks.log \
	  || { cat $(CELL_COUNTS_DIR)/test/trunks.log; echo "cell_counts missed the gate tree or shared stage names"; exit 1; }
	@echo "test-cell-counts: cell_counts refused every bad case"

# HAND-OFF VIEWS CHECK
# The check of a level's hand-off views on a small level that must pass, and
# on copies of it with faults put in, which it must refuse for the reasons
# given. The cases are written by tests/cases/handoff/make_cases.py, which
# also writes their small GDS.
HANDOFF_CHECK_DIR := build/handoff_helper/test
HANDOFF_TEST_MODES := shift_slow shift_typ shift_fast capture_slow capture_typ capture_fast
handoff_check = $(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_DIR)/$(1) --design tiny --clocks clk_a clk_b \
  --modes func shift capture --no-device-cells sg13g2_fill_1 sg13g2_fill_2 > $(HANDOFF_CHECK_DIR)/$(2).log

.PHONY: test-handoff-check
test-handoff-check:
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(dir $(HANDOFF_CHECK_DIR))
	@$(PYTHON) tests/cases/handoff/make_cases.py $(HANDOFF_CHECK_DIR)
	@$(call handoff_check,good,good) && grep -q "^0 misses" $(HANDOFF_CHECK_DIR)/good.log \
	  || { cat $(HANDOFF_CHECK_DIR)/good.log; echo "check_handoff refused the good level"; exit 1; }
	@for case in $$(ls $(HANDOFF_CHECK_DIR)/bad); do \
	  if $(call handoff_check,bad/$$case,$$case); then \
	    cat $(HANDOFF_CHECK_DIR)/$$case.log; echo "check_handoff passed the case $$case"; exit 1; fi; done
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/no_sdc.log,"view tiny_shift.sdc: missing" \
	  "sdc shift: mode shift has no file tiny_shift.sdc",2)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/empty_sdc.log,"view tiny_func.sdc: empty" \
	  "sdc func: cannot read: .*tiny_func.sdc is empty",2)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/test_mode_sdc.log,"view tiny_test.sdc: not expected" \
	  "sdc test: mode test is not one of --modes",2)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/other_corner.log,"view tiny_ss.lib: not expected",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/other_module.log,"netlist: cannot read the design's pins: .* has no module tiny",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lib_unknown_pin.log,"liberty fast: names the pins din.4.. which the design",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lib_false_clock.log,"liberty typ: marks scan_en as clock. not one of",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lib_corners.log,"liberty slow: does not mark the clock pins clk_b" \
	  "liberty slow: nom_voltage 1.08 and nom_temperature 85.0. the slow corner is 1.08 V 125 C" \
	  "liberty fast: nom_voltage 1.2 and nom_temperature -40.0. the fast corner is 1.32 V -40 C" \
	  "liberty typ: library tiny_typical. not tiny_typ" "liberty typ: cells tiny tiny_spare. not the one cell tiny",5)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/sdc_unknown_clock.log,"sdc shift: creates the clocks clk_div. not in",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/sdc_unknown_port.log,"sdc capture: get_ports names dout.2.. which the design",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/sdc_shift_case.log,"sdc capture: case analysis on scan_en is 1. the mode capture wants 0",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/sdc_names.log,"sdc func: get_cells names u_core.count.2..*. which the netlist" \
	  "sdc func: get_pins names u_sync.stage2.*/Q_N. whose instance" "sdc shift: creates no clock clk_b" \
	  "sdc capture: get_clocks names clk_c. not in --clocks",4)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/spef_unit.log,"spef rcmin: C_UNIT 1 PF. the rcmin corner is 0.88 PF",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/spef_header_ports.log,"spef rctyp: .DESIGN tiny_core. not tiny" \
	  "spef rcmax: leaves out the design pins scan_out",2)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lef_supply.log,"lef: no VSS pin with USE GROUND" "lef: has the signal pins VSS",2)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lef_other_macro.log,"lef: no MACRO tiny .found tiny_core.",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/pin_order.log,"pins: line 15: test_mode is on the side top" \
	  "pins: line 15: test_mode is on the layer Metal6" "pins: lists scan_in more than once" \
	  "pins: line 9: dout.0. is input. the netlist has it output",4)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lvs_missing.log,"view tiny_lvs.v: missing" \
	  "lvs: cannot read: .*tiny_lvs.v",2)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lvs_no_antenna.log,"lvs: sg13g2_antennanp: the GDS places 2 in tiny. the netlist holds 0",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lvs_fill.log,"lvs: holds 1 sg13g2_fill_2. a cell without devices",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/lvs_supply_pins.log,"netlist: has the supply ports VDD. which only the LVS" \
	  "lvs: leaves out the design pins din.3." "lvs: has no supply port VSS",3)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/netlist_fill.log,"netlist: holds 1 sg13g2_fill_1. a cell without devices",1)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/gds_other_top.log,"gds: holds no structure tiny" \
	  "lvs: no cell is compared. because the GDS placements could not be counted",2)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/gds_cut.log,"gds: does not end with an ENDLIB record" \
	  "gds: cannot count the placements of tiny" "lvs: no cell is compared",3)
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/gds_text.log,"gds: does not start with a GDSII HEADER record" \
	  "lvs: no cell is compared",2)
	@$(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_DIR)/window --design tiny --clocks clk_a clk_b \
	  --modes func $(HANDOFF_TEST_MODES) --no-device-cells sg13g2_fill_1 sg13g2_fill_2 > $(HANDOFF_CHECK_DIR)/window.log \
	  || { cat $(HANDOFF_CHECK_DIR)/window.log; echo "check_handoff refused the test modes by corner"; exit 1; }
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_DIR)/window_bad --design tiny --clocks clk_a clk_b \
	  --modes func $(HANDOFF_TEST_MODES) --no-device-cells sg13g2_fill_1 sg13g2_fill_2 > $(HANDOFF_CHECK_DIR)/window_bad.log; then \
	  cat $(HANDOFF_CHECK_DIR)/window_bad.log; echo "check_handoff passed the slow window at fast"; exit 1; fi
	@$(call refused_only,$(HANDOFF_CHECK_DIR)/window_bad.log,"sdc shift_fast: hold uncertainty 0.3500 from clk_a to clk_b. the window at fast wants 0.2000" \
	  "sdc shift_fast: hold uncertainty 0.3500 from clk_b to clk_a" "sdc capture_fast: hold uncertainty 0.3500 from clk_a to clk_b" \
	  "sdc capture_fast: hold uncertainty 0.3500 from clk_b to clk_a",4)
	@echo "test-handoff-check: check_handoff passed the good level and refused every bad case"

# DRC WITH THE EXTRA RULES
# A release sign-off leaves the kit's extra rules out above 10,000 cells,
# the partition's too, because they run on one core for over an hour. This
# target runs the sign-off command's drc check once with them, from a copy
# of a level's configuration (DRC_EXTRA_CONFIG, the top's by default) in
# the build folder. Each deck takes one job. The top's run takes the
# partitions as black boxes judged by their own runs, so each partition
# GDS needs a run of its own.
DRC_EXTRA_DIR := build/drc_extra
DRC_EXTRA_CONFIG ?= signoff/fcp_top.toml
DRC_EXTRA_JOBS ?= 4
DRC_EXTRA_NAME = $(basename $(notdir $(DRC_EXTRA_CONFIG)))

.PHONY: drc-extra-top
drc-extra-top:
	$(call need,$(shell sed -n 's/^\(def\|gds\) = "\(.*\)"$$/\2/p' $(DRC_EXTRA_CONFIG)))
	@mkdir -p $(DRC_EXTRA_DIR)/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_CONFIG) > $(DRC_EXTRA_DIR)/signoff/$(DRC_EXTRA_NAME).toml
	@grep -q '^\[decks\]' $(DRC_EXTRA_CONFIG) || printf '\n[decks]\nextra_rules = true\n' >> $(DRC_EXTRA_DIR)/signoff/$(DRC_EXTRA_NAME).toml
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/signoff/$(DRC_EXTRA_NAME).toml \
	  || { echo "drc-extra-top: no extra_rules setting to turn on"; exit 1; }
	cp $$(sed -n 's/^include = "\(.*\)"$$/\1/p' $(DRC_EXTRA_CONFIG)) $(DRC_EXTRA_DIR)/signoff/
	signoff run $(DRC_EXTRA_DIR)/signoff/$(DRC_EXTRA_NAME).toml -j $(DRC_EXTRA_JOBS) --only drc \
	  --out build/signoff/$(DRC_EXTRA_NAME)_drc_extra

# STRICT ANTENNA CHECK
# The kit's antenna deck lets any diffusion on a net protect its gates at
# every layer, even a driver that only a higher metal joins. A copy of the
# deck that counts a diffusion only from the layer that joins it (written
# into the build folder by scripts/strict_antenna_deck.py) runs on a level's
# final GDS; scripts/check_antenna_report.py passes only if every rule ran
# and none fired. test-antenna-strict runs it on three small layouts from
# scripts/antenna_cases.py: a gate under a plate, and the same plate with
# its driver joined on Metal3 only, must fail; with the driver on Metal2 it
# must pass. The deck runs on one core; the top takes about 22 minutes.
# Neither target is in make ci or make signoff: both need the klayout
# program, which CI does not install.
KLAYOUT ?= klayout
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_CELLS_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_DIR := $(CURDIR)/build/antenna_strict
ANTENNA_THREADS ?= 4
# the folder of the levels' final GDS; build/revision2 for release 2.3
ANTENNA_GDS_DIR ?= build
# $(call strict_antenna,GDS,TOPCELL,NAME): the strict deck on one layout, leaving NAME.lyrdb and NAME.log
strict_antenna = $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(ANTENNA_DIR)/$(3).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(3).log 2>&1

.PHONY: antenna-strict-deck antenna-strict-probe antenna-strict-top test-antenna-strict
antenna-strict-deck:
	$(call need,$(KIT_DRC_DECKS)/antenna.drc)
	@mkdir -p $(ANTENNA_DIR)
	$(PYTHON_EXE) scripts/strict_antenna_deck.py $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc

antenna-strict-probe antenna-strict-top: antenna-strict-%: antenna-strict-deck
	$(call need,$(ANTENNA_GDS_DIR)/fcp_$*/final.gds)
	rm -f $(ANTENNA_DIR)/fcp_$*.lyrdb
	$(call strict_antenna,$(ANTENNA_GDS_DIR)/fcp_$*/final.gds,fcp_$*,fcp_$*) || { tail -5 $(ANTENNA_DIR)/fcp_$*.log; exit 1; }
	$(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_DIR)/fcp_$*.lyrdb $(ANTENNA_DIR)/fcp_$*.log

test-antenna-strict: antenna-strict-deck
	$(call need,$(KIT_CELLS_GDS))
	rm -rf $(ANTENNA_DIR)/cases && mkdir -p $(ANTENNA_DIR)/cases
	$(PYTHON_EXE) scripts/antenna_cases.py $(KIT_CELLS_GDS) $(ANTENNA_DIR)/cases
	@for case in plate late good; do \
	  $(call strict_antenna,$(ANTENNA_DIR)/cases/$$case.gds,antenna_$$case,cases/$$case) || exit 1; done
	@for case in plate late; do \
	  if $(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_DIR)/cases/$$case.lyrdb $(ANTENNA_DIR)/cases/$$case.log \
	    > $(ANTENNA_DIR)/cases/$$case.check; then cat $(ANTENNA_DIR)/cases/$$case.check; \
	    echo "test-antenna-strict: the $$case case passed"; exit 1; fi; \
	  $(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_DIR)/cases/$$case.lyrdb $(ANTENNA_DIR)/cases/$$case.log \
	    --expect Ant.b_Metal2 || exit 1; done
	@head -n -3 $(ANTENNA_DIR)/cases/good.log > $(ANTENNA_DIR)/cases/cut.log
	@if $(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_DIR)/cases/good.lyrdb $(ANTENNA_DIR)/cases/cut.log \
	  > $(ANTENNA_DIR)/cases/cut.check 2>&1; then echo "test-antenna-strict: a log without the deck's last rule passed"; exit 1; fi
	@grep -q "does not show the deck's last rule" $(ANTENNA_DIR)/cases/cut.check || { cat $(ANTENNA_DIR)/cases/cut.check; exit 1; }
	$(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_DIR)/cases/good.lyrdb $(ANTENNA_DIR)/cases/good.log
	@echo "test-antenna-strict: the strict deck refused the plate, the late driver and a cut log, and passed the driver on Metal2"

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

# SPARE USE
# The spare cells a metal-only ECO takes on a level: what each one used now
# does, how far it lies from the logic it serves, and what is left in each
# cluster, read from the level's DEF before and after the ECO. The ECO must
# keep every cell where it was. SPARE_BASE_DEF and SPARE_ECO_DEF name the
# two DEFs and both default to the level's final DEF, which uses no spare;
# SPARE_USE_FLAGS may add --expect-used N or --reach UM.
# test-spare-use runs the script on a small level with a good ECO that takes
# two spare gates and a spare flop, on a bad one that moves a spare, adds a
# cell and leaves a used spare's input open, on the good one with too short
# a reach, and on inputs it cannot read.
SPARE_USE_DIR ?= build/spare_use
SPARE_USE_CASES := tests/cases/spare_use
# $* is the level, so the defaults follow the target
SPARE_BASE_DEF ?= build/fcp_$*/final.def
SPARE_ECO_DEF ?= build/fcp_$*/final.def
SPARE_USE_FLAGS ?=
SPARE_USE_LEF_probe = $(STDCELL_LEF) $(foreach m,$(probe_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SPARE_USE_LEF_top = $(STDCELL_LEF) $(foreach m,$(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(PROBE_VIEWS)/fcp_probe.lef
SPARE_USE_CASE = $(PYTHON) scripts/spare_use.py $(SPARE_USE_CASES)/base.def $(1) --level case_top \
  --lef $(SPARE_USE_CASES)/cells.lef

.PHONY: spare-use-probe spare-use-top test-spare-use
spare-use-probe spare-use-top: spare-use-%:
	$(call need,$(SPARE_BASE_DEF) $(SPARE_ECO_DEF))
	@mkdir -p $(SPARE_USE_DIR)
	$(PYTHON) scripts/spare_use.py $(SPARE_BASE_DEF) $(SPARE_ECO_DEF) --level fcp_$* --lef $(SPARE_USE_LEF_$*) \
	  $(SPARE_USE_FLAGS) --out $(SPARE_USE_DIR)/fcp_$*.txt

test-spare-use:
	@mkdir -p $(SPARE_USE_DIR)/test
	@$(call SPARE_USE_CASE,$(SPARE_USE_CASES)/good.def) --expect-used 3 > $(SPARE_USE_DIR)/test/good.log \
	  || { cat $(SPARE_USE_DIR)/test/good.log; echo "spare_use refused the good ECO"; exit 1; }
	@grep -q "^2 clusters, 40 spares, 3 used, 37 left" $(SPARE_USE_DIR)/test/good.log \
	  && grep -q "^clusters touched: 0$$" $(SPARE_USE_DIR)/test/good.log \
	  && grep -qE "^spare_0_nand_0 +sg13g2_nand2_1 .* 81.00 +28.50 +u_core.flag" $(SPARE_USE_DIR)/test/good.log \
	  || { cat $(SPARE_USE_DIR)/test/good.log; echo "spare_use miscounted the good ECO"; exit 1; }
	@$(call SPARE_USE_CASE,$(SPARE_USE_CASES)/bad.def) --expect-used 3 > $(SPARE_USE_DIR)/test/bad.log; \
	  [ $$? -eq 1 ] || { cat $(SPARE_USE_DIR)/test/bad.log; echo "spare_use did not fail the bad ECO"; exit 1; }
	@$(call refused_only,$(SPARE_USE_DIR)/test/bad.log,"component added: eco_buf_0 " \
	  "component changed: spare_1_nor_0 .* at (84.500. 52.000) FS. in the base .* at (84.000. 52.000) FS" \
	  "used spare input floating: spare_0_nand_0 B$$",3)
	@$(call SPARE_USE_CASE,$(SPARE_USE_CASES)/good.def) --reach 50 > $(SPARE_USE_DIR)/test/reach.log; \
	  [ $$? -eq 1 ] || { cat $(SPARE_USE_DIR)/test/reach.log; echo "spare_use passed a reach of 50 um"; exit 1; }
	@$(call refused_only,$(SPARE_USE_DIR)/test/reach.log,"reach: spare_0_flop_0 is 51.50 um" \
	  "reach: spare_0_nand_0 is 81.00 um",2)
	@sed 's/^    - spare_0_nand_1 /    spare_0_nand_1 /' $(SPARE_USE_CASES)/base.def > $(SPARE_USE_DIR)/test/unparsed.def
	@sed 's/spare_/kept_/g' $(SPARE_USE_CASES)/base.def > $(SPARE_USE_DIR)/test/no_spares.def
	@for eco in $(SPARE_USE_DIR)/test/unparsed.def $(SPARE_USE_DIR)/test/no_spares.def $(SPARE_USE_DIR)/test/none.def; do \
	  $(call SPARE_USE_CASE,$$eco) > $(SPARE_USE_DIR)/test/input.log 2>&1; \
	  [ $$? -eq 2 ] || { cat $(SPARE_USE_DIR)/test/input.log; echo "spare_use read $$eco without an error"; exit 1; }; done
	@echo "test-spare-use: spare_use passed the good ECO with 3 spares used and refused the moved spare, the added cell, the open input, the short reach and the unreadable inputs"

# GDS COMPARISON
# Two GDS files of one level, each flattened from the top cell and compared
# layer by layer, for the releases of a metal-only ECO. No layer that is not
# a metal or via may differ, and no top instance of a cell holding such a
# layer may be added, removed or moved. The router's via cells hold metal and
# vias only, so their instances may change. test-gds-compare runs on small
# layouts from tests/cases/gds_compare/make_cases.py: a moved Metal2 rectangle
# with an added cut must pass with Metal2 and Via1 differing, and a changed
# Activ rectangle with a moved cell must fail on both. A missing top cell,
# file or layer map must each end in an error, not a verdict.
GDS_COMPARE_DIR ?= $(BUILD)/gds_compare
GDS_COMPARE_TEST = $(GDS_COMPARE_DIR)/test
GDS_REPORT ?= $(GDS_COMPARE_DIR)/report.txt
GDS_COMPARE_THREADS ?= 4
# $(call gds_compare,OLD,NEW,TOP,REPORT,OPTIONS)
gds_compare = $(PYTHON_EXE) scripts/gds_compare.py $(1) $(2) --top $(3) --out $(4) --threads $(GDS_COMPARE_THREADS) $(5)

.PHONY: gds-compare test-gds-compare
gds-compare:
	@test -n "$(GDS_OLD)" -a -n "$(GDS_NEW)" -a -n "$(GDS_TOP)" \
	  || { echo "gds-compare: set GDS_OLD, GDS_NEW and GDS_TOP"; exit 2; }
	$(call gds_compare,$(GDS_OLD),$(GDS_NEW),$(GDS_TOP),$(GDS_REPORT),--expect-only-metal)

test-gds-compare:
	rm -rf $(GDS_COMPARE_TEST) && mkdir -p $(GDS_COMPARE_TEST)
	$(PYTHON_EXE) tests/cases/gds_compare/make_cases.py $(GDS_COMPARE_TEST)
	$(call gds_compare,$(GDS_COMPARE_TEST)/base.gds,$(GDS_COMPARE_TEST)/metal.gds,tiny,$(GDS_COMPARE_TEST)/metal.txt,--expect-only-metal)
	@differing=$$(sed -n 's/^layers differing: //p' $(GDS_COMPARE_TEST)/metal.txt | sed 's| ([0-9]*/[0-9]*)||g'); \
	  test "$$differing" = "Metal2.drawing, Via1.drawing" \
	  || { echo "test-gds-compare: the metal case differs on '$$differing', not Metal2 and Via1 alone"; exit 1; }
	@status=0; $(call gds_compare,$(GDS_COMPARE_TEST)/base.gds,$(GDS_COMPARE_TEST)/front.gds,tiny,$(GDS_COMPARE_TEST)/front.txt,--expect-only-metal) \
	  || status=$$?; test $$status = 1 || { echo "test-gds-compare: the front-end case ended with status $$status, not 1"; exit 1; }
	@grep -q '^FAIL base layer Activ.drawing ' $(GDS_COMPARE_TEST)/front.txt \
	  || { echo "test-gds-compare: no FAIL line for Activ in the front-end case"; exit 1; }
	@grep -q '^FAIL instance u_gate (tiny_gate) moved ' $(GDS_COMPARE_TEST)/front.txt \
	  || { echo "test-gds-compare: no FAIL line for the moved instance in the front-end case"; exit 1; }
	@for case in top file map; do \
	  old=$(GDS_COMPARE_TEST)/base.gds; new=$(GDS_COMPARE_TEST)/metal.gds; top=tiny; kit="$(PDK_ROOT)"; \
	  case $$case in top) top=missing;; file) new=$(GDS_COMPARE_TEST)/missing.gds;; map) kit=$(GDS_COMPARE_TEST);; esac; \
	  status=0; PDK_ROOT=$$kit $(call gds_compare,$$old,$$new,$$top,$(GDS_COMPARE_TEST)/$$case.txt) \
	    > $(GDS_COMPARE_TEST)/$$case.log 2>&1 || status=$$?; \
	  test $$status = 2 && grep -q 'ERROR' $(GDS_COMPARE_TEST)/$$case.log \
	  || { cat $(GDS_COMPARE_TEST)/$$case.log; echo "test-gds-compare: a missing $$case ended with status $$status, not 2"; exit 1; }; done
	@echo "test-gds-compare: the metal-only change passed on Metal2 and Via1, the Activ change and moved cell failed, and a missing top cell, file and layer map were errors"

# CI
.PHONY: ci
ci: test-model function-probe function-top bench-inject lockstep test-lockstep-fault test-floorplan test-flow-checks test-targets \
  test-cell-counts test-handoff-check test-spare-use test-held-resets ci-flow \
  check-floorplan-probe equiv-probe test-equiv-fault xcheck-top test-xcheck-fault early-probe early-top

# WHOLE SIGN-OFF
# Both levels from the committed files to GDS, their routed ECOs included,
# the sign-off command on each level, then the project's own scripts on the
# routed design (equivalence of the routed netlists with the fault test,
# the target checks with power and the clock-pin window, the lockstep runs
# with release 1.1 and their fault test, scan shift with its open-latch
# and closed-gate tests, cell counts, four-state reset on the routed netlists) and the
# hand-off views; then revision 2: its bench on the patched copy, the
# sign-off command on both levels of the metal-only ECO, the spares it uses,
# the masks it changes and its hand-off views; then the crossing mend on
# revision 2 in the same way, with its new tests shown to fail on revision
# 2's RTL and the held data of its crossings checked for a live reset. Once the build stands, every step runs even when an
# earlier one fails. The summary in build/signoff/steps.txt gives each
# step's verdict and log, and the target fails if any step did.
SIGNOFF_RUN_JOBS ?= 12
# The release bars: nothing may be open. SIGNOFF_BARS= runs the everyday ones.
SIGNOFF_BARS ?= --release
ROUTED_NETLISTS = XCHECK_TOP_NETLIST=build/signoff/fcp_top/layout/final.v \
  XCHECK_PROBE_NETLIST=build/signoff/fcp_probe/layout/final.v XCHECK_NETLIST_TARGETS=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory views-probe final-top revision2 crossings
	@mkdir -p build/signoff
	@rm -f build/signoff/steps.txt
	@step() { name=$$1; shift; log=build/signoff/step_$$name.log; echo "running $$name: $$*"; \
	  if "$$@" > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$name ($$log)" | tee -a build/signoff/steps.txt; }; \
	step fcp_probe signoff run signoff/fcp_probe.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_BARS) --out build/signoff/fcp_probe; \
	step fcp_top signoff run signoff/fcp_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_BARS) --out build/signoff/fcp_top; \
	step equivalence $(MAKE) --no-print-directory equiv-routed test-equiv-top-fault; \
	step targets $(MAKE) --no-print-directory check-targets integration-tables; \
	step lockstep $(MAKE) --no-print-directory lockstep test-lockstep-fault; \
	step scan_shift $(MAKE) --no-print-directory scan-shift-top test-scan-shift-lockup test-scan-shift-gate; \
	step cell_counts $(MAKE) --no-print-directory cell-counts; \
	step reset_x $(MAKE) --no-print-directory xcheck-top $(ROUTED_NETLISTS) XCHECK_DIR=build/xcheck_routed; \
	step handoff $(MAKE) --no-print-directory handoff; \
	step revision2_bench $(MAKE) --no-print-directory revision2-rtl; \
	step fcp_probe_revision2 signoff run signoff/fcp_probe_revision2.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_BARS) \
	  --out build/signoff/fcp_probe_revision2; \
	step fcp_top_revision2 signoff run signoff/fcp_top_revision2.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_BARS) \
	  --out build/signoff/fcp_top_revision2; \
	step revision2_layout $(MAKE) --no-print-directory revision2-spares test-gds-compare revision2-masks handoff-revision2; \
	step revision2_checks $(MAKE) --no-print-directory revision2-targets revision2-scan-shift revision2-reset-x; \
	step crossings_bench $(MAKE) --no-print-directory crossings-rtl crossings-rtl-before; \
	step fcp_probe_crossings signoff run signoff/fcp_probe_crossings.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_BARS) \
	  --out build/signoff/fcp_probe_crossings; \
	step fcp_top_crossings signoff run signoff/fcp_top_crossings.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_BARS) \
	  --out build/signoff/fcp_top_crossings; \
	step crossings_layout $(MAKE) --no-print-directory crossings-ties crossings-spares crossings-masks handoff-crossings \
	  test-held-resets crossings-held-resets; \
	step crossings_checks $(MAKE) --no-print-directory crossings-targets crossings-scan-shift crossings-reset-x
	@grep -h "^SIGNOFF" build/signoff/step_fcp_*.log || true
	@cat build/signoff/steps.txt
	@! grep -q '^FAIL' build/signoff/steps.txt

# SPARE SURVEY
# Ties by fanout and distance, registers on a grid with the spare clusters
# that would cover them, and the partition's room, read from a built
# release (run 039). SURVEY_BUILD names its build folder.
SURVEY_BUILD ?= build
SURVEY_DIR ?= build/survey

.PHONY: spare-survey
spare-survey:
	$(call need,$(SURVEY_BUILD)/fcp_probe/final.def $(SURVEY_BUILD)/fcp_top/final.def)
	@mkdir -p $(SURVEY_DIR)
	$(PYTHON) scripts/spare_survey.py \
	  --level fcp_probe $(SURVEY_BUILD)/fcp_probe/final.def $(SURVEY_BUILD)/fcp_probe/floorplan/floorplan.json \
	  --level fcp_top $(SURVEY_BUILD)/fcp_top/final.def $(SURVEY_BUILD)/fcp_top/floorplan/floorplan.json \
	  --lef $(STDCELL_LEF) $(foreach m,$(probe_MACROS) $(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	    $(SURVEY_BUILD)/fcp_probe/views/fcp_probe.lef \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --partition fcp_probe \
	  | tee $(SURVEY_DIR)/spare_survey.txt

# HELD DATA OF THE CROSSINGS
# test-held-resets runs the check on a small netlist whose held flops' reset
# pins are tied through a buffer, an inverter, a nand2 and a constant, on one
# with a pin on the reset, a nand2 of the reset and a source that has no
# flop, and on a file that is missing.
HELD_RESETS_CASES := tests/cases/held_resets
HELD_RESETS_CASE = $(PYTHON) scripts/check_held_resets.py $(HELD_RESETS_CASES)/config.toml $(1) --module case_top

.PHONY: test-held-resets
test-held-resets:
	@mkdir -p build/held_resets
	@$(call HELD_RESETS_CASE,$(HELD_RESETS_CASES)/good.v) > build/held_resets/good.log \
	  || { cat build/held_resets/good.log; echo "check_held_resets refused the good netlist"; exit 1; }
	@$(call HELD_RESETS_CASE,$(HELD_RESETS_CASES)/bad.v) > build/held_resets/bad.log; \
	  [ $$? -eq 1 ] || { cat build/held_resets/bad.log; echo "check_held_resets did not fail the bad netlist"; exit 1; }
	@grep -q '^FAIL u_side.held: 2 of 3 flops have a live reset, such as u_side.held\[1\]$$_DFFE_PP0P_ RESET_B on rst_n$$' build/held_resets/bad.log \
	  && grep -q "^FAIL u_side.flag: no flop of this name in case_top$$" build/held_resets/bad.log \
	  || { cat build/held_resets/bad.log; echo "check_held_resets missed the live reset or the missing flop"; exit 1; }
	@$(call HELD_RESETS_CASE,$(HELD_RESETS_CASES)/missing.v) > build/held_resets/missing.log; \
	  [ $$? -eq 1 ] && grep -q "^FAIL input: .*missing.v: No such file" build/held_resets/missing.log \
	  || { cat build/held_resets/missing.log; echo "check_held_resets did not fail on a missing netlist"; exit 1; }
	@echo "test-held-resets: check_held_resets passed the tied flops and refused the live reset, the missing flop and the missing file"
