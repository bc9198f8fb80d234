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

.PHONY: units synth floorplan place cts route grt-pick final views report power-sources snapshot check-floorplan \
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

# Detailed routing, then the repair rounds on the routed database before the
# fillers (flow/eco.tcl: setup by sizing and hold on the extraction). A round
# routes again only the nets that it changed, and that reroute can give another
# path a detour (trial 6 on run sign7g, runs/routed_eco.rst: resp_data_q[10]
# repaired from -0.247 to +0.011 ns, resp_data_q[3] taken from +0.06 to
# -0.243 ns), so rounds go on, each from the last one's result, until the
# round's own extraction meets setup and hold in every mode and corner, or
# ECO_ROUNDS have run. ECO=0 leaves the rounds out. The trunk's pin stubs are
# widened last (flow/trunk_width.tcl), with or without the rounds.
ECO ?= 1
route: cts
	$(ORFS) grt
	$(MAKE) --no-print-directory grt-pick
	$(ORFS) 5_2_route
ifeq ($(ECO),1)
	$(MAKE) --no-print-directory $(LOGS)/5_2_eco.log
else
	$(MAKE) --no-print-directory $(LOGS)/5_2_trunk.log
endif
	$(ORFS) route

# The global-route stage keeps its round 6 only where it reads better than
# the state before it (flow/grt_repair.tcl); otherwise it leaves a marker,
# and the database before the round becomes the stage's result here.
grt-pick:
	@if [ -f $(RESULTS)/5_1_grt_pick ]; then \
	  read name before after < $(RESULTS)/5_1_grt_pick && test -f $(RESULTS)/$$name || \
	    { echo "LDG: unreadable marker $(RESULTS)/5_1_grt_pick"; exit 1; }; \
	  mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_round6.odb; \
	  cp $(RESULTS)/$$name $(RESULTS)/5_1_grt.odb; \
	  rm $(RESULTS)/5_1_grt_pick; \
	  echo "LDG: 5_1_grt.odb is the database before round 6 ($$before ns; round 6 read $$after ns)"; \
	fi

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory finish-gds

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# The repaired database replaces 5_2_route.odb; the router's own result
# stays beside it as 5_2_route_drt.odb, and the last round's start as
# 5_2_route_pre_eco.odb. The log is written last, so that a new detailed route
# brings the round back. The round repairs hold and design rules in func,
# shift and capture at both corners, and routes only the nets that it changed.
# The routed database is extracted in a session of its own, because extraction
# rewrites the wires in a form that the detailed router misreads.
# ECO_HOLD_ARGS adds options to the hold repair, such as a buffer limit
# (-max_buffer_percent, which allows 100 buffers at least) for a short trial
# round. ECO_LEAF=1 puts a clock buffer after each leaf gate with a far register,
# and ECO_LONG_SLEW (ns) buffers the slow stages of missing paths that sizing
# cannot mend (flow/eco.tcl). ECO_FIRST resumes the rounds on a routed
# database that earlier rounds already repaired: ECO_FIRST=4 runs round 4
# onwards, and keeps the router's own result of the first round. A round
# that leaves the worst slack (setup or hold, on its own extraction) below the
# last round's is undone, and the rounds end there; the first round that runs
# is held to its own start on the same extraction (eco_status_before), since
# in run sign16 round 1 went from the router's -0.322 ns to -0.609 ns and was
# kept for want of a comparison. An undone round's database stays as
# 5_2_route_roundN_undone.odb for its paths to be read. In run sign12, rounds 4
# and 5 on run sign11's database went from -0.084 to -0.631 and -5.731 ns
# (runs/signoff_run.rst, "Run sign12"). In run sign13 the leaf-gate buffers
# took round 1 from -0.262 to -6.647 ns (-1.417 ns with the slow-stage buffers
# as well), against -0.046 ns without either, so both are off by default.
# Run sign13 ran two rounds (its round 3 was stopped for time, and run as
# trial t26 on its database). The setup repair stops once its estimate meets
# ECO_SETUP_MARGIN, and each round's reroute then lost 0.06 to 0.10 ns in run
# sign13 at 0.03 ns; a third round at 0.15 ns on its database (trial t29) met
# setup at +0.007 ns on its extraction, and sign-off read the same (run
# sign14), so 0.15 ns and three rounds are the defaults since then. No whole
# run has used 0.15 ns from round 1 yet.
ECO_SETUP        ?= 1
# ECO_KEEP_REGISTERS=1 keeps every register at its size in the rounds (flow/eco.tcl).
ECO_KEEP_REGISTERS ?= 1
ECO_CLOCK        ?= 0
ECO_DRV          ?= 0
ECO_SETUP_MARGIN ?= 0.15
ECO_HOLD_MARGIN  ?= 0.03
ECO_HOLD_ARGS    ?=
ECO_LEAF         ?= 0
ECO_LONG_SLEW    ?= 0
ECO_ROUNDS       ?= 3
ECO_FIRST        ?= 1
ECO_THREADS      ?= $(FLOW_THREADS)
# Cells that legalization moves further than ECO_MAX_MOVE um, with less than
# ECO_FAR_SLACK ns of setup slack through them (new cells) or at all
# (resized cells and their neighbours), are taken back, and the repair
# runs again round them, up to ECO_PASSES times a round (flow/eco.tcl, "Far
# moves"). ECO_MAX_MOVE=0 leaves this out.
ECO_MAX_MOVE     ?= 30
ECO_FAR_SLACK    ?= 1.0
ECO_PASSES       ?= 3
# A leaf gate with more than ECO_SPLIT_SLEW ns of clock-pin slew at the slow
# corner hands its farther registers to a copy of itself (flow/eco_clock.tcl,
# ldg_split_leaf_gates); 0.24 ns at the slow corner stood for about 147 ps
# at the typical one on run sign16's router result. 0 leaves this out.
ECO_SPLIT_SLEW   ?= 0.24
ECO_RUN = cd $(PROJECT) && $(ORFS_ENV) DONT_USE_CELLS="$(call orfs_var,DONT_USE_CELLS)" \
  HOLD_SLACK_MARGIN="$(call orfs_var,HOLD_SLACK_MARGIN)" ECO_SETUP=$(ECO_SETUP) ECO_KEEP_REGISTERS=$(ECO_KEEP_REGISTERS) ECO_LEAF=$(ECO_LEAF) ECO_LONG_SLEW=$(ECO_LONG_SLEW) ECO_CLOCK=$(ECO_CLOCK) ECO_DRV=$(ECO_DRV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_MAX_MOVE=$(ECO_MAX_MOVE) ECO_FAR_SLACK=$(ECO_FAR_SLACK) ECO_PASSES=$(ECO_PASSES) \
  ECO_SPLIT_SLEW=$(ECO_SPLIT_SLEW) \
  SLEW_MARGIN="$(call orfs_var,SLEW_MARGIN)" CAP_MARGIN="$(call orfs_var,CAP_MARGIN)" \
  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
  ECO_START=$(RESULTS)/5_2_route_pre_eco.odb ECO_FINISH=$(RESULTS)/5_2_route.odb ECO_REPORTS=$(REPORTS)
# The router's own result stays as 5_2_route_drt.odb. Each round writes
# eco_status (met or missed) beside its reports, and a round that cannot write
# it stops the flow.
$(LOGS)/5_2_eco.log: $(RESULTS)/5_2_route.odb
	if [ $(ECO_FIRST) -eq 1 ]; then cp -p $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb; fi
	rm -f $@.tmp
	set -o pipefail; best=""; for round in $$(seq $(ECO_FIRST) $(ECO_ROUNDS)); do \
	  echo "LDG: ECO round $$round of $(ECO_ROUNDS)" | tee -a $@.tmp; \
	  cp -p $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb; \
	  rm -f $(REPORTS)/eco_status $(REPORTS)/eco_status_before; \
	  $(ECO_RUN) ECO_STEP=parasitics \
	    openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco.tcl 2>&1 | tee -a $@.tmp || exit 1; \
	  $(ECO_RUN) ECO_STEP=repair \
	    openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco.tcl 2>&1 | tee -a $@.tmp || exit 1; \
	  status=$$(cat $(REPORTS)/eco_status) || exit 1; \
	  if [ -z "$$best" ]; then \
	    best=$$(awk '$$2 == "setup" && $$5 == "hold" {print ($$3 < $$6 ? $$3 : $$6)}' $(REPORTS)/eco_status_before); \
	    test -n "$$best" || { echo "LDG: cannot read $(REPORTS)/eco_status_before"; exit 1; }; \
	    echo "LDG: ECO round $$round started from $$best ns" | tee -a $@.tmp; \
	  fi; \
	  for f in setup hold; do cp -p $(REPORTS)/eco_final_$$f.rpt $(REPORTS)/eco_round$${round}_$$f.rpt; done; \
	  echo "LDG: ECO round $$round: $$status" | tee -a $@.tmp; \
	  case "$$status" in met*) break ;; missed*) ;; *) echo "LDG: unknown ECO status $$status"; exit 1 ;; esac; \
	  worst=$$(echo "$$status" | awk '$$2 == "setup" && $$5 == "hold" {print ($$3 < $$6 ? $$3 : $$6)}'); \
	  test -n "$$worst" || { echo "LDG: cannot read the ECO status $$status"; exit 1; }; \
	  if [ -n "$$best" ] && awk -v w=$$worst -v b=$$best 'BEGIN {exit !(w < b)}'; then \
	    echo "LDG: ECO round $$round left $$worst ns against $$best ns before it; its start is kept and the rounds end" | tee -a $@.tmp; \
	    mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_round$${round}_undone.odb; \
	    cp -p $(RESULTS)/5_2_route_pre_eco.odb $(RESULTS)/5_2_route.odb; break; \
	  fi; \
	  best=$$worst; \
	done
	set -o pipefail; $(TRUNK_RUN) 2>&1 | tee -a $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Clock trunk width
# ----------------------------------------------------------------------------
# The detailed router reaches every pin of the trunk at minimum width, and
# flow/trunk_width.tcl widens those stubs to the clock_trunk rule where the
# spacing allows. It rewrites 5_2_route.odb in place, after the last ECO
# round when the rounds run, and ahead of the fillers. Its reports are
# trunk_width.rpt and the router's check round each stub.
TRUNK_RUN = cd $(PROJECT) && $(ORFS_ENV) TRUNK_DB=$(RESULTS)/5_2_route.odb TRUNK_REPORTS=$(REPORTS) \
  $(OPENROAD) flow/trunk_width.tcl

$(LOGS)/5_2_trunk.log: $(RESULTS)/5_2_route.odb
	set -o pipefail; $(TRUNK_RUN) 2>&1 | tee $@.tmp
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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS        ?= $(BUILD)/views
VIEW_CORNERS := typ slow fast
VIEW_MODES   := func shift capture bist
VIEW_FILES   := ldg_chip.gds ldg_chip.lef ldg_chip.v ldg_chip_pg.v \
                $(foreach corner,$(VIEW_CORNERS),ldg_chip_$(corner).lib ldg_chip_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),ldg_chip_$(mode).sdc)

.PHONY: views-write views-read views-fails views-compare

views: final
	$(MAKE) --no-print-directory views-write
	$(MAKE) --no-print-directory views-read

# The typical session also writes the netlists, abstract, GDS and SDC files.
views-write:
	mkdir -p $(VIEWS)
	set -e; for corner in $(VIEW_CORNERS); do \
	  cd $(PROJECT) && $(ORFS_ENV) VIEW_CORNER=$$corner RESULTS=$(RESULTS) VIEWS=$(VIEWS) \
	    $(OPENROAD) flow/views.tcl > $(VIEWS)/write_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/write_$$corner.log; echo "FAIL  views: the $$corner session failed"; exit 1; }; \
	done

# Each view is read by its consumer: KLayout the GDS, OpenROAD the abstract,
# and OpenSTA the netlist, parasitics, constraints and timing models, once for
# every mode and corner. readback.txt keeps the slacks for views-compare.
views-read:
	@missing=0; for file in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$file || { echo "FAIL  views: $(VIEWS)/$$file is missing or empty"; missing=1; }; \
	done; test $$missing -eq 0
	read width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(RESULTS)/6_final.def); \
	  test -n "$$height" || { echo "FAIL  views: no DIEAREA in $(RESULTS)/6_final.def"; exit 1; }; \
	  cd $(PROJECT) && $$PYTHON_EXE flow/views_gds.py $(VIEWS)/ldg_chip.gds $$width $$height || exit 1; \
	  VIEWS=$(VIEWS) VIEW_DIE="$$width $$height" VIEW_TECH_LEF=$(call orfs_var,TECH_LEF) \
	    $(OPENROAD) flow/views_lef.tcl > $(VIEWS)/read_lef.log 2>&1; \
	  grep '^PASS\|^FAIL' $(VIEWS)/read_lef.log || tail -5 $(VIEWS)/read_lef.log; \
	  grep -q '^PASS' $(VIEWS)/read_lef.log
	rm -f $(VIEWS)/readback.txt
	cd $(PROJECT) && export $(ORFS_ENV) && for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  log=$(VIEWS)/read_$${mode}_$$corner.log; \
	  VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner sta -no_splash -exit -threads 1 flow/views_sta.tcl > $$log 2>&1; \
	  grep '^PASS  views: ' $$log >> $(VIEWS)/readback.txt || { grep '^FAIL' $$log || tail -5 $$log; exit 1; }; \
	done; done
	cat $(VIEWS)/readback.txt

# Worst slacks of the views against the sign-off run's own reports. The views
# hold the same layout, extraction and constraints as the run, so the
# tolerance covers rounding alone.
VIEW_TOLERANCE_NS ?= 0.002
views-compare:
	cd $(PROJECT) && $(PYTHON) flow/views_compare.py $(VIEWS)/readback.txt \
	  $(SIGNOFF_OUT)/timing $(VIEW_TOLERANCE_NS)

# A missing view, a SPEF of the wrong corner and an abstract without one of
# its pins must each stop the read-back, and a first slack with a digit put
# before its decimal point must fail the comparison. Run it after
# views-compare has passed.
VIEW_CASES  ?= $(PROJECT)/build/checks/cases/views
views-fails:
	rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)/missing $(VIEW_CASES)/corner $(VIEW_CASES)/pin
	for case in missing corner pin; do \
	  for file in $(VIEW_FILES); do ln -s $(VIEWS)/$$file $(VIEW_CASES)/$$case/$$file; done; \
	done
	rm $(VIEW_CASES)/missing/ldg_chip_fast.spef
	ln -sf $(VIEWS)/ldg_chip_typ.spef $(VIEW_CASES)/corner/ldg_chip_slow.spef
	rm $(VIEW_CASES)/pin/ldg_chip.lef
	sed '/^  PIN trig$$/,/^  END trig$$/d' $(VIEWS)/ldg_chip.lef > $(VIEW_CASES)/pin/ldg_chip.lef
	! $(MAKE) --no-print-directory views-read VIEWS=$(VIEW_CASES)/missing > $(VIEW_CASES)/missing.log 2>&1
	grep -q '^FAIL  views: .*/ldg_chip_fast.spef is missing' $(VIEW_CASES)/missing.log
	! $(MAKE) --no-print-directory views-read VIEWS=$(VIEW_CASES)/corner VIEW_CORNERS=slow VIEW_MODES=func \
	  > $(VIEW_CASES)/corner.log 2>&1
	grep -q "^FAIL  views: func slow: .* scales capacitance by '1.0', not 1.12" $(VIEW_CASES)/corner.log
	! $(MAKE) --no-print-directory views-read VIEWS=$(VIEW_CASES)/pin > $(VIEW_CASES)/pin.log 2>&1
	grep -q '^FAIL  views: abstract: no pin trig' $(VIEW_CASES)/pin.log
	sed '1s/setup \(-*[0-9]*\)\./setup \11./' $(VIEWS)/readback.txt > $(VIEW_CASES)/readback.txt
	! $(MAKE) --no-print-directory views-compare VIEWS=$(VIEW_CASES) > $(VIEW_CASES)/compare.log 2>&1
	grep -q '^FAIL  views compare: [0-9]* modes and corners, largest difference' $(VIEW_CASES)/compare.log
	@echo "the view read-back and comparison failed on every bad input"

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
# unit benches of every block
units:
	cd $(PROJECT) && status=0; \
	  tests/units/run_units.sh || status=1; \
	  tests/units/run_adapt_units.sh || status=1; \
	  tests/units/run_ctrl_units.sh || status=1; exit $$status

ci:
	@passed=0; failed=0; cd $(PROJECT); \
	if $(SIGNOFF) run signoff/ldg_chip.toml --only lock,design,bench,coverage,mutants; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory ci-flow; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory check-scripts-fail; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory units; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own scripts, the view comparison and the delivery reports run
# whatever the verdict, straight after it, because they read the sign-off
# run's folder. The whole run records its figures in runs/signoff.csv, which
# is committed. RUN names the run in the reports.
# SIGNOFF_JOBS gives sign-off that many cores (its -j); empty leaves its own
# choice.
RUN    ?= signoff
COMMIT ?= $(shell git -C $(PROJECT) rev-parse --short HEAD)
SIGNOFF_JOBS ?=
signoff: views power-sources
	cd $(PROJECT) && $(SIGNOFF) run signoff/ldg_chip.toml --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)); status=$$?; \
	  $(MAKE) --no-print-directory signoff-scripts || status=1; \
	  $(MAKE) --no-print-directory views-compare || status=1; \
	  $(MAKE) --no-print-directory reports RUN=$(RUN) COMMIT=$(COMMIT) || status=1; exit $$status

include signoff/scripts.mk

clean:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/objects $(BUILD)/views
