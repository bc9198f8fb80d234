# ============================================================================
# scripts.mk
# Make targets of the project's own sign-off scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Targets that signoff does not measure
# ----------------------------------------------------------------------------
CHECKS       := $(PROJECT)/build/checks
SIGNOFF_OUT  := $(PROJECT)/build/signoff/ldg_chip
FINAL_ODB    := $(RESULTS)/6_final.odb
FINAL_V      := $(RESULTS)/6_final.v
FINAL_GDS    := $(RESULTS)/6_final.gds
CHECK_TCL    := openroad -no_init -no_splash -exit -threads 2
SCAN_LENGTHS  = $(shell sed -n 's/^LDG: scan chains \([0-9 ]*\),.*/\1/p' $(LOGS)/3_3_place_gp.log | tail -1)

.PHONY: signoff-scripts check-clock-tree check-trunk check-em check-em-solve check-tm2 check-idle-power \
        check-four-state check-scan check-mbist check-top-layer check-scripts-fail \
        check-netlist-fails check-antenna-gds reports

# Every script runs, and the target fails if any of them failed.
signoff-scripts:
	status=0; \
	for target in check-floorplan check-clock-tree check-trunk check-em check-em-solve check-tm2 \
	              check-idle-power check-four-state check-scan check-mbist check-top-layer \
	              check-netlist-fails check-antenna-gds; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

check-clock-tree:
	status=0; \
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  cd $(PROJECT) && ODB=$(FINAL_ODB) CORNER=$${corner%%:*} \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    $(CHECK_TCL) signoff/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

check-trunk:
	cd $(PROJECT) && ODB=$(FINAL_ODB) $(CHECK_TCL) signoff/check_trunk_width.tcl

check-em:
	cd $(PROJECT) && $(PYTHON) signoff/check_em.py --ir $(SIGNOFF_OUT)/ir --odb $(FINAL_ODB) --nets VDD VSS

EM_TABLE     = $(CHECKS)/em_solve.tsv
EM_INPUTS    = $(SIGNOFF_OUT)/ir $(SIGNOFF_OUT)/power/instances.tsv $(FINAL_ODB) signoff/solve_em.py
EM_SOLVE     = $(PYTHON) signoff/solve_em.py --ir $(SIGNOFF_OUT)/ir --odb $(FINAL_ODB) \
               --power $(SIGNOFF_OUT)/power/instances.tsv --nets VDD VSS --table $(EM_TABLE)

check-em-solve:
	mkdir -p $(CHECKS)
	cd $(PROJECT) && $(EM_SOLVE)

check-tm2:
	cd $(PROJECT) && $$PYTHON_EXE signoff/check_tm2_spacing.py $(FINAL_GDS)

check-idle-power:
	cd $(PROJECT) && signoff/bench_activity.sh $(FINAL_V) $(CHECKS)/power idle workload
	set -e; cd $(PROJECT); for run in idle workload; do \
	  ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef ACTIVITY=$(CHECKS)/power/$$run.saif \
	    SCOPE=bench_activity/bench/dut REPORT=$(CHECKS)/power/$$run.rpt $(CHECK_TCL) signoff/idle_power.tcl; \
	done
	cd $(PROJECT) && $(PYTHON) signoff/check_idle_power.py $(CHECKS)/power/idle.rpt $(CHECKS)/power/workload.rpt

check-four-state:
	cd $(PROJECT) && signoff/four_state_reset.sh $(RESULTS)/1_2_yosys.v $(CHECKS)/four_state

check-scan:
	cd $(PROJECT) && signoff/scan_shift.sh $(FINAL_V) $(SCAN_LENGTHS) $(CHECKS)/scan_shift

# Antenna ratios on the final GDS with the memories' and pads' own metal and
# gates, a diode counting only from the layer that joins it (over half an
# hour on the whole chip).
ANTENNA_THREADS ?= 8
check-antenna-gds:
	cd $(PROJECT) && $$PYTHON_EXE signoff/check_antenna_gds.py $(FINAL_GDS) ldg_chip $(CHECKS)/antenna $(ANTENNA_THREADS)

check-top-layer:
	cd $(PROJECT) && ODB=$(FINAL_ODB) $(CHECK_TCL) signoff/check_top_layer.tcl

check-mbist:
	cd $(PROJECT) && signoff/mbist_netlist.sh $(FINAL_V) $(CHECKS)/mbist

# Each script must fail on its own bad input, and for the figure it judges.
check-scripts-fail:
	mkdir -p $(CHECKS)/cases
	cd $(PROJECT) && CASE_DEF=tests/cases/clock_trunk_narrow.def CASE_ODB=$(CHECKS)/cases/clock_trunk_narrow.odb \
	  $(CHECK_TCL) tests/cases/def_to_odb.tcl > $(CHECKS)/cases/clock_trunk_narrow.log
	cd $(PROJECT) && ODB=$(CHECKS)/cases/clock_trunk_narrow.odb CORNER=slow SDC=tests/cases/clock_tree_skewed.sdc \
	  $(CHECK_TCL) signoff/check_clock_tree.tcl | tee $(CHECKS)/cases/clock_tree.log \
	  | grep -q '^FAIL  clock tree: slow insertion'
	cd $(PROJECT) && ODB=$(CHECKS)/cases/clock_trunk_narrow.odb $(CHECK_TCL) signoff/check_trunk_width.tcl \
	  | tee $(CHECKS)/cases/trunk_width.log | grep -q '^FAIL  clock trunk width: [1-9][0-9]* of'
	cd $(PROJECT) && CASE_DEF=tests/cases/em_hot_rail.def CASE_ODB=$(CHECKS)/cases/em_hot_rail.odb \
	  $(CHECK_TCL) tests/cases/def_to_odb.tcl > $(CHECKS)/cases/em_hot_rail.log
	cd $(PROJECT) && $(PYTHON) signoff/check_em.py --ir tests/cases/em_hot_rail --odb $(CHECKS)/cases/em_hot_rail.odb \
	  | tee $(CHECKS)/cases/em.log | grep -q '^FAIL  supply EM: worst current density'
	cd $(PROJECT) && $(PYTHON) signoff/check_em.py --ir tests/cases/em_hot_rail --odb $(CHECKS)/cases/em_hot_rail.odb \
	  --nets VDD VSS | tee $(CHECKS)/cases/em_missing_net.log | grep -q '^FAIL  supply EM: cannot run: .* holds no VSS.current.csv'
	cd $(PROJECT) && CASE_DEF=tests/cases/em_solve_narrow_rail.def CASE_ODB=$(CHECKS)/cases/em_solve_narrow_rail.odb \
	  $(CHECK_TCL) tests/cases/def_to_odb.tcl > $(CHECKS)/cases/em_solve_narrow_rail.log
	cd $(PROJECT) && $(PYTHON) signoff/solve_em.py --ir tests/cases/em_solve_narrow_rail \
	  --odb $(CHECKS)/cases/em_solve_narrow_rail.odb --power tests/cases/em_solve_narrow_rail/instances.tsv --nets VDD \
	  | tee $(CHECKS)/cases/em_solve.log | grep -q '^FAIL  supply EM (own solve): worst current density at 1.25 x power is 115.7%'
# em_report_truncated.tsv is solve_em.py's table of the narrow rail, cut inside its row.
	cd $(PROJECT) && $(PYTHON) signoff/report_em.py --run case --commit none --solve tests/cases/em_report_truncated.tsv \
	  --ir tests/cases/em_solve_narrow_rail --odb $(CHECKS)/cases/em_solve_narrow_rail.odb \
	  --out $(CHECKS)/cases/em_report.rst | tee $(CHECKS)/cases/em_report.log \
	  | grep -q '^FAIL  reports: supply EM: cannot run: the last line of .*em_report_truncated.tsv is cut short'
	cd $(PROJECT) && $$PYTHON_EXE tests/cases/tm2_close_straps.py $(CHECKS)/cases/tm2_close_straps.gds
	cd $(PROJECT) && $$PYTHON_EXE signoff/check_tm2_spacing.py $(CHECKS)/cases/tm2_close_straps.gds \
	  | tee $(CHECKS)/cases/tm2_spacing.log | grep -q '^FAIL  TopMetal2 spacing: [1-9]'
	cd $(PROJECT) && $(PYTHON) signoff/check_idle_power.py tests/cases/idle_power_high/idle.rpt \
	  tests/cases/idle_power_high/workload.rpt | tee $(CHECKS)/cases/idle_power.log \
	  | grep -q '^FAIL  idle power: standard cells'
	cd $(PROJECT) && signoff/four_state_reset.sh tests/cases/mini_chip_faults.v $(CHECKS)/cases/four_state \
	  | tee $(CHECKS)/cases/four_state.log | grep -q '^FAIL  four-state reset: unknown after reset: stat_run'
	cd $(PROJECT) && signoff/scan_shift.sh tests/cases/mini_chip_faults.v 3 3 3 3 $(CHECKS)/cases/scan_shift \
	  | tee $(CHECKS)/cases/scan_shift.log | grep -q '^FAIL  scan shift: 1 of 4 chains'
	cd $(PROJECT) && CASE_DEF=tests/cases/top_layer_high.def CASE_ODB=$(CHECKS)/cases/top_layer_high.odb \
	  $(CHECK_TCL) tests/cases/def_to_odb.tcl > $(CHECKS)/cases/top_layer_high.log
	cd $(PROJECT) && ODB=$(CHECKS)/cases/top_layer_high.odb $(CHECK_TCL) signoff/check_top_layer.tcl \
	  | tee $(CHECKS)/cases/top_layer.log | grep -q '^FAIL  top layer: 3 of'
	cd $(PROJECT) && $$PYTHON_EXE tests/cases/antenna_long_wire.py $(CHECKS)/cases/antenna_long_wire.gds 200
	cd $(PROJECT) && $$PYTHON_EXE signoff/check_antenna_gds.py $(CHECKS)/cases/antenna_long_wire.gds ldg_case \
	  $(CHECKS)/cases/antenna 2 | tee $(CHECKS)/cases/antenna.log \
	  | grep -q '^FAIL  antenna (GDS, strict): 2 gate shapes at or over their rule.s ratio, worst 496.7'
	@echo "every script failed on its bad input"

# The netlist scripts' bad inputs are made from the final netlist, so they
# run with the sign-off scripts and not in CI. The BIST reuses the build of
# check-mbist.
check-netlist-fails:
	mkdir -p $(CHECKS)/cases
	cd $(PROJECT) && $(PYTHON) signoff/scan_break.py $(FINAL_V) $(CHECKS)/cases/scan_broken.v u_core/u_run_ctrl/
	cd $(PROJECT) && signoff/scan_shift.sh $(CHECKS)/cases/scan_broken.v $(SCAN_LENGTHS) $(CHECKS)/cases/scan_broken \
	  | tee $(CHECKS)/cases/scan_broken.log | grep -q '^FAIL  scan shift: 1 of 4 chains'
	cd $(PROJECT) && signoff/mbist_netlist.sh $(FINAL_V) $(CHECKS)/mbist +stuck=6,33,5,1 \
	  | tee $(CHECKS)/cases/mbist_stuck.log | grep -q '^FAIL  memory BIST: the mbist run failed'
	@echo "every netlist script failed on its bad input"

# ----------------------------------------------------------------------------
# Delivery reports
# ----------------------------------------------------------------------------
# make reports RUN=NAME COMMIT=SHA writes NAME_ir_drop.rst (with its PNG),
# NAME_supply_em.rst and NAME_idle_power.rst into REPORTS_OUT from the sign-off
# run in SIGNOFF_OUT. The idle power report needs the activity and reports
# that check-idle-power left in $(CHECKS)/power. Every report is written, and
# the target fails if any of them could not be.
#
# The supply EM report reads the own solve's table that check-em-solve left
# in EM_TABLE while it is newer than its inputs, and solves again otherwise.
# A density over the bar is the report's result, so the solve's verdict is
# not collected. A solve that cannot finish leaves no table, and the report
# then fails.
REPORTS_OUT ?= $(PROJECT)/runs
POWER_OUT    = $(CHECKS)/power

reports:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "FAIL  reports: give RUN=NAME and COMMIT=SHA"; exit 1; }
	status=0; cd $(PROJECT); \
	$(PYTHON) signoff/report_ir.py --run $(RUN) --commit $(COMMIT) --signoff $(SIGNOFF_OUT) \
	  --out $(REPORTS_OUT)/$(RUN)_ir_drop.rst || status=1; \
	if test -s $(EM_TABLE) && test -z "$$(find $(EM_INPUTS) -newer $(EM_TABLE) 2>&1)"; then \
	  echo "      supply EM: reusing the own solve's table $(EM_TABLE)"; \
	else \
	  mkdir -p $(CHECKS); $(EM_SOLVE); \
	fi; \
	$(PYTHON) signoff/report_em.py --run $(RUN) --commit $(COMMIT) --solve $(EM_TABLE) --ir $(SIGNOFF_OUT)/ir \
	  --odb $(FINAL_ODB) --out $(REPORTS_OUT)/$(RUN)_supply_em.rst || status=1; \
	for state in idle workload; do \
	  test -s $(POWER_OUT)/$$state.saif || { echo "FAIL  reports: no $(POWER_OUT)/$$state.saif, run check-idle-power first"; status=1; continue; }; \
	  ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef ACTIVITY=$(POWER_OUT)/$$state.saif \
	    SCOPE=bench_activity/bench/dut REPORT=$(POWER_OUT)/$$state.split.rpt SPLIT=$(POWER_OUT)/$$state.split.tsv \
	    $(CHECK_TCL) signoff/idle_power_split.tcl > $(POWER_OUT)/$$state.split.log 2>&1 \
	    || { grep '^FAIL' $(POWER_OUT)/$$state.split.log || tail -5 $(POWER_OUT)/$$state.split.log; status=1; }; \
	done; \
	$(PYTHON) signoff/report_idle_power.py --run $(RUN) --commit $(COMMIT) --power $(POWER_OUT) \
	  --signoff $(SIGNOFF_OUT) --out $(REPORTS_OUT)/$(RUN)_idle_power.rst || status=1; \
	exit $$status
