# ============================================================================
# Makefile
# Synthesis, layout, hand-off views and checks for ldg_chip
# ============================================================================

SHELL        := /bin/bash
PROJECT      := $(CURDIR)
BUILD        := $(PROJECT)/build/flow
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := $(PROJECT)/flow/config.mk
VARIANT      ?= base
# Threads of every flow stage; results repeat only at the same count
FLOW_THREADS ?= 8

# ----------------------------------------------------------------------------
# Flow engine
# ----------------------------------------------------------------------------
LDG_RTL_FILES ?= $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join("$(PROJECT)/" + f for f in d["files"]))' 2>/dev/null)
RESULTS      := $(BUILD)/results/ihp-sg13g2/ldg_chip/$(VARIANT)
REPORTS      := $(BUILD)/reports/ihp-sg13g2/ldg_chip/$(VARIANT)
LOGS         := $(BUILD)/logs/ihp-sg13g2/ldg_chip/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD) FLOW_VARIANT=$(VARIANT) \
       PROJECT_DIR=$(PROJECT) LDG_RTL_FILES="$(LDG_RTL_FILES)" NUM_CORES=$(FLOW_THREADS)

OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Library lists of the flow, for the project's scripts run outside its stages
orfs_var = $(shell $(ORFS) -s print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
ORFS_ENV = FLOW_DIR=$(PROJECT)/flow PROJECT_DIR=$(PROJECT) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SLOW_LIB_FILES="$(call orfs_var,SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(call orfs_var,FAST_LIB_FILES)" \
  TYP_LIB_FILES="$(call orfs_var,TYP_LIB_FILES)" \
  RCX_RULES="$(call orfs_var,RCX_RULES)" \
  FILL_CELLS="$(call orfs_var,FILL_CELLS)"

.PHONY: synth floorplan place cts route final views report power-sources snapshot check-floorplan \
        check-floorplan-fails check-place ci-flow ci signoff clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	@test -n "$(LDG_RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# Global placement with scan stitching, then repair and legalization
place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Detailed routing, then with ECO=1 one repair round on the routed database
# before the fillers. The round is off by default, because it does not yet
# converge (runs/signoff_run.rst).
ECO ?= 0
route: cts
	$(ORFS) 5_2_route
ifeq ($(ECO),1)
	$(MAKE) --no-print-directory $(LOGS)/5_2_eco.log
endif
	$(ORFS) route

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory finish-gds

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# The repaired database replaces 5_2_route.odb, and the router's own result
# stays beside it. The log is written last, so that a new detailed route
# brings the round back. The round repairs hold and design rules in func,
# shift and capture at both corners, and routes only the nets that it changed.
ECO_SETUP_MARGIN ?= 0.03
ECO_THREADS      ?= $(FLOW_THREADS)
$(LOGS)/5_2_eco.log: $(RESULTS)/5_2_route.odb
	cp -p $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb
	set -o pipefail; cd $(PROJECT) && $(ORFS_ENV) DONT_USE_CELLS="$(call orfs_var,DONT_USE_CELLS)" \
	  HOLD_SLACK_MARGIN="$(call orfs_var,HOLD_SLACK_MARGIN)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_START=$(RESULTS)/5_2_route_pre_eco.odb ECO_FINISH=$(RESULTS)/5_2_route.odb ECO_REPORTS=$(REPORTS) \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------
# The flow's merged GDS is read and never changed, so that the step can
# repeat, and the finished GDS replaces 6_final.gds, which sign-off and the
# views read. The kit's seal ring spans the die 25 um inside its edge, in the
# margin that the pad ring leaves. Metal fill is the kit's own filler, run
# from the kit by finish_gds.py, with gap fill among the core's routes.
KIT_SCRIPTS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
SEAL_GDS     = $(BUILD)/objects/ihp-sg13g2/ldg_chip/$(VARIANT)/sealring.gds
FILL_WORK    = $(BUILD)/objects/ihp-sg13g2/ldg_chip/$(VARIANT)/fill

.PHONY: finish-gds
finish-gds:
	@test -r $(RESULTS)/6_1_merged.gds || { echo "FAIL  finish GDS: cannot read $(RESULTS)/6_1_merged.gds"; exit 1; }
	mkdir -p $(dir $(SEAL_GDS)) && rm -f $(SEAL_GDS)
	read width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(RESULTS)/6_final.def); \
	  test -n "$$height" || { echo "FAIL  finish GDS: no DIEAREA in $(RESULTS)/6_final.def"; exit 1; }; \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$$width -rd height=$$height -rd output=$(SEAL_GDS)
	cd $(PROJECT) && $$PYTHON_EXE flow/finish_gds.py --input $(RESULTS)/6_1_merged.gds --seal $(SEAL_GDS) \
	  --work $(FILL_WORK) --output $(RESULTS)/6_final.gds

views: final
	set -e; for corner in typ slow fast; do \
	  cd $(PROJECT) && $(ORFS_ENV) VIEW_CORNER=$$corner RESULTS=$(RESULTS) VIEWS=$(BUILD)/views \
	    $(OPENROAD) flow/views.tcl; \
	done

# Timing summary of a stage: make report STAGE=4_cts CORNER=fast MODE=shift
STAGE  ?= 3_place
CORNER ?= slow
MODE   ?= func
report:
	mkdir -p $(REPORTS)
	cd $(PROJECT) && $(ORFS_ENV) REPORT_ODB=$(RESULTS)/$(STAGE).odb REPORT_CORNER=$(CORNER) \
	  REPORT_MODE=$(MODE) REPORT_FILE=$(REPORTS)/ldg_$(STAGE)_$(CORNER)_$(MODE).rpt \
	  $(OPENROAD) flow/report.tcl

# Core supply feed points for sign-off, from the grid of the floorplan
power-sources: floorplan
	cd $(PROJECT) && SOURCES_ODB=$(RESULTS)/2_floorplan.odb \
	  SOURCES_TOML=signoff/ldg_chip.sources.toml $(OPENROAD) flow/power_sources.tcl

# Layout picture of a stage: make snapshot STAGE=4_cts PICTURE=runs/NAME.png
PICTURE ?= $(REPORTS)/$(STAGE).png
SNAPSHOT_LEFS = $(call orfs_var,TECH_LEF) $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS)
snapshot:
	cd $(PROJECT) && SNAPSHOT_ODB=$(RESULTS)/$(STAGE).odb SNAPSHOT_DEF=$(REPORTS)/$(STAGE).def \
	  $(OPENROAD) flow/snapshot.tcl
	cd $(PROJECT) && klayout -zz -r flow/snapshot.py -rd def=$(REPORTS)/$(STAGE).def \
	  -rd png=$(PICTURE) -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd lefs="$(SNAPSHOT_LEFS)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Open supplies and unplaced cells; the early sign-off run in ci-flow holds the
# constraints to their names and endpoints.
check-place: place
	mkdir -p $(REPORTS)
	cd $(PROJECT) && $(ORFS_ENV) LDG_ODB=$(RESULTS)/3_place.odb LDG_REPORTS=$(REPORTS) \
	  $(OPENROAD) flow/check_place.tcl

CHECK_INPUTS = CHECK_PLACED=$(RESULTS)/3_place.odb CHECK_SYNTH=$(RESULTS)/1_synth.odb

check-floorplan: place
	cd $(PROJECT) && $(CHECK_INPUTS) CHECK_SETTINGS=$(CONFIG) CHECK_PENDING=signoff/pending \
	  $(OPENROAD) signoff/check_floorplan.tcl

# A settings file with a wrong halo and a wrong layer must fail the check.
check-floorplan-fails: place
	cd $(PROJECT) && ! $(CHECK_INPUTS) CHECK_SETTINGS=tests/cases/bad_floorplan.mk \
	  $(OPENROAD) signoff/check_floorplan.tcl

ci-flow: check-place
	cd $(PROJECT) && $(SIGNOFF) run signoff/ldg_chip.toml --early $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails

# Both halves run, so that one failure does not hide the other.
ci:
	@passed=0; failed=0; cd $(PROJECT); \
	if $(SIGNOFF) run signoff/ldg_chip.toml --only lock,design,bench,coverage,mutants; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory ci-flow; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory check-scripts-fail; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own scripts run whatever the verdict, straight after it,
# because they read the sign-off run's folder.
# The whole run records its figures in runs/signoff.csv, which is committed.
signoff: views power-sources
	cd $(PROJECT) && $(SIGNOFF) run signoff/ldg_chip.toml --record; status=$$?; \
	  $(MAKE) --no-print-directory signoff-scripts || status=1; exit $$status

include signoff/scripts.mk

clean:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/objects $(BUILD)/views
