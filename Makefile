# Twinspot-SCHED build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD        := build
FLOW_WORK    := $(CURDIR)/$(BUILD)/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8

PLATFORM_RESULTS := $(FLOW_WORK)/results/asap7/twinspot_sched/$(FLOW_VARIANT)
PLATFORM_REPORTS := $(FLOW_WORK)/reports/asap7/twinspot_sched/$(FLOW_VARIANT)
PLATFORM_LOGS    := $(FLOW_WORK)/logs/asap7/twinspot_sched/$(FLOW_VARIANT)
PLACED_ODB       := $(PLATFORM_RESULTS)/3_place.odb
CTS_ODB          := $(PLATFORM_RESULTS)/4_cts.odb
FINAL_ODB        := $(PLATFORM_RESULTS)/6_final.odb
FINAL_SPEF       := $(PLATFORM_RESULTS)/6_final.spef
SIGNOFF_OUT      := $(BUILD)/signoff/twinspot_sched.$(FLOW_VARIANT)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# this list with '=', so it only takes effect from the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  $(if $(WINDOW_DEPTH),WINDOW_DEPTH=$(WINDOW_DEPTH)) \
  DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -exit

.PHONY: help synth floorplan place cts route finish units check-floorplan clock-report \
        scan-sim early ci-flow ci model results clean-flow final-clock-report \
        final-scan-sim checks signoff signoff-eco eco eco-gds-check def-compare-faults four-state divided-clocks slvt-share \
        utilization crossing-report pictures excerpts congestion-map handoff handoff-views handoff-crossing \
        handoff-check handoff-update handoff-faults reload-race fr-fcfs-mutants clock-pin-faults

help:
	@echo "make synth | floorplan | place | cts | route | finish   flow stages (ORFS, NUM_CORES=$(NUM_CORES))"
	@echo "make units                              cells by unit from the first synthesis"
	@echo "make check-floorplan                    placed design against the floorplan and scan targets"
	@echo "make clock-report                       insertion delay and skew of the trial tree"
	@echo "make scan-sim                           shift every chain of the placed netlist, outside CI"
	@echo "make early                              signoff --early on the placed database"
	@echo "make ci-flow                            flow through placement, then both checks"
	@echo "make ci                                 sign-off of the bench, then ci-flow"
	@echo "make four-state                         RTL in Icarus from X, no control output unknown after reset"
	@echo "make reload-race                        configuration snapshots against a domain reset during the reload"
	@echo "make fr-fcfs-mutants                    mutants of the FR-FCFS fallback, each must fail a bench run"
	@echo "make divided-clocks                     clk_fe and clk_q in simulation against the generated clocks"
	@echo "make slvt-share | utilization | crossing-report   reports of the routed database"
	@echo "make eco                                timing ECO on the routed database, variant FLOW_VARIANT_eco"
	@echo "make eco-gds-check                      the ECO variant's GDS merge log against the two known warnings"
	@echo "make def-compare-faults                 the ECO's DEF wiring comparison on its own DEF and a faulted copy"
	@echo "make checks                             own checks of the routed design"
	@echo "make signoff                            clean flow to GDS, sign-off command and own checks"
	@echo "make model                              Murphi models, outside CI"
	@echo "make pictures                           unit map and routed layout pictures for the documents"
	@echo "make excerpts                           worst paths and congestion for runs/excerpts (EXCERPTS, SIGNOFF_DIR)"
	@echo "make handoff                            hand-off views of the routed database in $(BUILD)/handoff"
	@echo "make handoff-check                      checks of the hand-off views against the routed design"
	@echo "make handoff-update                     copy the built text views into handoff/ for a commit"
	@echo "make results                            every result above from a clean flow folder"

# Flow stages. The GDS and the SPEF get fixed dates, so that a rebuild
# writes the same bytes.
synth floorplan place cts route:
	$(ORFS) $@

finish:
	$(ORFS) $@
	python3 scripts/fixed_dates.py $(FINAL_ODB:.odb=.gds) $(FINAL_SPEF)

# Any other flow target, such as orfs-do-cts to rerun a stage without its
# dependencies
orfs-%:
	$(ORFS) $*

# Checks of a routed database build it only when it is missing, so that they
# also serve the ECO variant, whose database the ECO writes
$(FINAL_ODB):
	$(ORFS) finish
	python3 scripts/fixed_dates.py $(FINAL_ODB:.odb=.gds) $(FINAL_SPEF)

$(PLATFORM_RESULTS)/1_2_yosys.v:
	$(ORFS) synth

units: synth
	python3 scripts/unit_cells.py $(PLATFORM_REPORTS)/synth_units.txt

# Project checks
check-floorplan: place
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(PLATFORM_RESULTS)/2_floorplan.odb \
	  SCAN_CHAINS=$(PLATFORM_RESULTS)/scan_chains.txt \
	  FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

clock-report: cts
	CTS_ODB=$(CTS_ODB) REPORT_DIR=$(PLATFORM_REPORTS) FUNC_SDC=constraints/func.sdc \
	  $(OPENROAD) scripts/clock_report.tcl

# The tree step's clock pin guard (flow/clock_pins.tcl) on the tree database
# of FLOW_VARIANT, as built and with a split gate's and a flop's clock pin
# taken off
clock-pin-faults:
	test -f $(CTS_ODB)
	CTS_ODB=$(CTS_ODB) FUNC_SDC=constraints/func.sdc $(OPENROAD) scripts/clock_pin_faults.tcl

scan-sim: place
	scripts/scan_sim.sh $(PLACED_ODB) $(PLATFORM_RESULTS)/scan_chains.txt $(BUILD)/scan_sim/$(FLOW_VARIANT)

final-clock-report: $(FINAL_ODB)
	CTS_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) REPORT_DIR=$(PLATFORM_REPORTS) FUNC_SDC=constraints/func.sdc \
	  $(OPENROAD) scripts/clock_report.tcl

final-scan-sim: $(FINAL_ODB)
	scripts/scan_sim.sh $(FINAL_ODB) $(PLATFORM_RESULTS)/scan_chains.txt $(BUILD)/scan_sim/$(FLOW_VARIANT)_final

# Timing ECO on the routed database, as a variant of its own. Its results
# folder starts from the routed variant's, and the ECO writes 6_1_fill.odb,
# from which the final report and the GDS are made again. Like the checks,
# it builds the routed database only when it is missing, so that it can
# start from a copy of another run's results.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/twinspot_sched/$(ECO_VARIANT)

eco: $(FINAL_ODB)
	rm -rf $(FLOW_WORK)/*/asap7/twinspot_sched/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/twinspot_sched/$(ECO_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/twinspot_sched/$(ECO_VARIANT)
	cp $(PLATFORM_RESULTS)/{1_2_yosys.v,2_floorplan.odb,scan_chains.txt,6_final.odb,6_final.sdc,6_final.spef} $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	python3 scripts/fixed_dates.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory eco-gds-check

# The ECO's GDS merge may give only the two warnings that every merge of this
# block gives. Any other, such as a path joined at a short end segment or a
# via that the LEFs do not define, means a shape of the database is missing.
ECO_MERGE_LOG = $(FLOW_WORK)/logs/asap7/twinspot_sched/$(ECO_VARIANT)/6_1_merge.log

eco-gds-check:
	test -s $(ECO_MERGE_LOG)
	@if grep -i "warning" $(ECO_MERGE_LOG) \
	    | grep -v -e "DEF UNITS does not match reader DBU" -e "Matches GDS_ALLOW_EMPTY"; then \
	  echo "ECO GDS CHECK FAIL: the merge of $(ECO_VARIANT) warned"; exit 1; fi
	@echo "ECO GDS CHECK PASS: the merge of $(ECO_VARIANT) gave no other warning"

# The ECO's net-by-net wiring comparison on a DEF against itself, which must
# pass, and against a copy with one wire moved, one patch dropped and one via
# changed, which must fail on exactly those three nets
COMPARE_DEF ?= $(PLATFORM_RESULTS)/6_final.def
COMPARE_FAULT := $(BUILD)/def_compare/$(FLOW_VARIANT)

def-compare-faults:
	mkdir -p $(COMPARE_FAULT)
	python3 scripts/def_net_compare.py $(COMPARE_DEF) $(COMPARE_DEF)
	python3 tests/cases/def_wire_fault.py $(COMPARE_DEF) $(COMPARE_FAULT)/fault.def
	status=0; \
	python3 scripts/def_net_compare.py $(COMPARE_DEF) $(COMPARE_FAULT)/fault.def > $(COMPARE_FAULT)/fault.log || status=$$?; \
	cat $(COMPARE_FAULT)/fault.log; \
	if [ $$status -ne 1 ] || ! grep -q " 3 changed," $(COMPARE_FAULT)/fault.log; then \
	  echo "DEF COMPARE FAULTS FAIL: the comparison did not fail on exactly the three changed nets"; exit 1; fi; \
	echo "DEF COMPARE FAULTS PASS: the comparison passed the same DEF and failed the changed one"

four-state:
	scripts/four_state_sim.sh $(BUILD)/four_state

# The configuration snapshots against a domain reset during the reload
# after hresetn, with the crossing's delay window (tb/reload_race_tb.sv)
reload-race:
	scripts/reload_race.sh $(BUILD)/reload_race

# Mutants of the FR-FCFS fallback, each on a patched copy of HEAD; every
# one must fail a bench run
fr-fcfs-mutants:
	MUTANT_OUT=$(CURDIR)/$(BUILD)/fr_fcfs_mutants MUTANT_JOBS=3 MUTANT_THREADS=4 tests/fr_fcfs_mutants/run.sh

# The RTL clock generation against the synthesized netlist's generated
# clocks, then the routed clock generation with its SDF against routed STA
divided-clocks: $(PLATFORM_RESULTS)/1_2_yosys.v $(FINAL_ODB)
	scripts/divided_clocks.sh --routed $(FINAL_ODB) $(FINAL_SPEF) \
	  $(PLATFORM_RESULTS)/1_2_yosys.v $(BUILD)/divided_clocks/$(FLOW_VARIANT)

slvt-share: $(FINAL_ODB)
	DESIGN_ODB=$(FINAL_ODB) $(OPENROAD) scripts/slvt_share.tcl

utilization: $(FINAL_ODB)
	DESIGN_ODB=$(FINAL_ODB) FLOORPLAN_ODB=$(PLATFORM_RESULTS)/2_floorplan.odb \
	  FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/utilization.tcl

# The crossing report reads the routed parasitics. FUNC_SDC and CROSSING_REPORT
# let a test case take the place of the functional constraints.
FUNC_SDC        ?= constraints/func.sdc
CROSSING_REPORT ?= $(PLATFORM_REPORTS)/crossing_report.txt

crossing-report: $(FINAL_ODB)
	mkdir -p $(dir $(CROSSING_REPORT))
	ROUTED_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=constraints/shift.sdc \
	  REPORT_FILE=$(CROSSING_REPORT) $(OPENROAD) -threads 4 scripts/crossing_report.tcl

# Own checks of the routed design. Each runs even when an earlier one fails.
CHECKS := four-state reload-race divided-clocks final-scan-sim final-clock-report slvt-share utilization \
          crossing-report

checks: $(FINAL_ODB)
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

# Full sign-off from a clean flow folder: the flow to GDS, the timing ECO,
# then the sign-off command and the own checks on the ECO's database.
# RELEASE=1 judges the release bars (--release) and first copies the views
# just built into handoff/, so that the release commit holds the views that
# its sign-off run compared. RECORD=1 records the run's figures in
# runs/signoff.csv (--record). A release run compares its figures with the
# record and may not write it, so RECORD=1 RELEASE=1 runs the command twice:
# first to record, then for the release bars. Each stage's time goes to
# $(STAGE_TIMES) (scripts/stage_time.sh).
SIGNOFF_RUN = signoff run signoff/twinspot_sched.toml -D variant=$(ECO_VARIANT) \
  --out $(BUILD)/signoff/twinspot_sched.$(ECO_VARIANT) -j $(NUM_CORES)
STAGE_TIMES := $(BUILD)/stage_times.txt
STAGE = scripts/stage_time.sh $(STAGE_TIMES)

signoff: clean-flow
	rm -f $(STAGE_TIMES)
	for stage in synth floorplan place cts route finish; do \
	  $(STAGE) $$stage $(MAKE) --no-print-directory $$stage || exit 1; \
	done
	$(MAKE) --no-print-directory signoff-eco

# The steps of make signoff after the flow: from the routed database of
# FLOW_VARIANT, the ECO, the views, the sign-off command and the own checks,
# with the FR-FCFS mutants
signoff-eco:
	$(STAGE) eco $(MAKE) --no-print-directory eco
	$(STAGE) views $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) handoff
	$(if $(RELEASE),$(STAGE) views-update $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) handoff-update)
	status=0; \
	$(if $(RECORD),$(STAGE) signoff-record $(SIGNOFF_RUN) --record || status=1;) \
	$(if $(or $(RELEASE),$(if $(RECORD),,plain)),$(STAGE) signoff$(if $(RELEASE),-release) \
	  $(SIGNOFF_RUN) $(if $(RELEASE),--release) || status=1;) \
	$(STAGE) checks $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) \
	  CHECKS="$(CHECKS) fr-fcfs-mutants" checks || status=1; \
	cat $(STAGE_TIMES); \
	exit $$status

early: place
	signoff run signoff/twinspot_sched.toml --early $(PLACED_ODB) --out $(BUILD)/signoff/twinspot_sched.early

ci-flow: place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

# CI pins eight threads, so its placement repeats exactly. The sign-off of
# the bench and the flow through placement share no file, so they run side
# by side: the sign-off part in the background, its output printed when both
# have ended, and either failing fails CI. The reload race bench runs first.
CI_SIGNOFF_LOG := $(BUILD)/ci_signoff.log

ci:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory reload-race
	status=0; \
	rm -rf $(BUILD)/signoff/ci; \
	signoff run signoff/twinspot_sched.toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out $(BUILD)/signoff/ci \
	  > $(CI_SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory NUM_CORES=8 ci-flow || status=1; \
	wait $$signoff_pid || status=1; \
	echo "== signoff run --only lock,design,bench,coverage,mutants"; \
	cat $(CI_SIGNOFF_LOG); \
	exit $$status

model:
	$(MAKE) -C model

# Every result from a clean flow folder: the sign-off run of FLOW_VARIANT,
# the reports of its flow stages, the pictures of the ECO's database, and
# the hand-off checks of its views
results:
	status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	for target in units check-floorplan clock-report early; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) pictures || status=1; \
	$(MAKE) --no-print-directory -k FLOW_VARIANT=$(ECO_VARIANT) handoff-check || status=1; \
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) handoff-faults || status=1; \
	exit $$status

# Pictures of the routed design for the documents: cells by unit, and the
# flow's own picture of the routed layout from its final report. Another
# run's folder can be given as FLOW_WORK, which is only read.
pictures: $(FINAL_ODB)
	mkdir -p $(BUILD)/pictures
	LAYOUT_ODB=$(FINAL_ODB) CELL_LIST=$(BUILD)/pictures/cells.txt \
	  $(OPENROAD) -threads 2 scripts/unit_map.tcl
	python3 scripts/unit_attribution.py $(BUILD)/pictures/cells.txt $(BUILD)/pictures/unit_map.txt \
	  --summary $(BUILD)/pictures/unit_summary.txt
	klayout -zz -r scripts/layout_picture.py -rd map=$(BUILD)/pictures/unit_map.txt \
	  -rd out=doc/images/placement.png -rd run=$(FLOW_VARIANT)
	rm -f doc/images/placement.png.oas
	cp $(PLATFORM_REPORTS)/final_all.webp.png doc/images/layout.png

# Report excerpts for the run records: the worst paths of a sign-off run,
# the global route's congestion of a flow run, or both (EXCERPTS)
EXCERPTS    ?= paths congestion
SIGNOFF_DIR ?= $(SIGNOFF_OUT)

excerpts:
	python3 scripts/path_excerpts.py runs/excerpts/$(FLOW_VARIANT).txt --run $(FLOW_VARIANT) \
	  $(if $(filter paths,$(EXCERPTS)),--signoff $(SIGNOFF_DIR)) \
	  $(if $(filter congestion,$(EXCERPTS)),--grt-log $(PLATFORM_LOGS)/5_1_grt.log --reports $(PLATFORM_REPORTS) \
	    $(if $(wildcard $(CONGESTION_DIR)/map.txt),--map $(CONGESTION_DIR)/map.txt))

# Congestion map of the global route: the repaired design's guides routed
# again with the flow's settings, the router's usage per tile dumped as CSV,
# and a text map and hot-spot count of it for runs/excerpts
CONGESTION_DIR := $(BUILD)/congestion/$(FLOW_VARIANT)
CONGESTION_THREADS ?= 4

congestion-map:
	mkdir -p $(CONGESTION_DIR)
	$(ORFS) NUM_CORES=$(CONGESTION_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/congestion_map.tcl \
	  RUN_LOG_NAME_STEM=congestion_map HEATMAP_CSV=$(CURDIR)/$(CONGESTION_DIR)/routing.csv run
	python3 scripts/congestion_map.py $(CONGESTION_DIR)/routing.csv --run $(FLOW_VARIANT) \
	  --out $(CONGESTION_DIR)/map.txt

clean-flow:
	rm -rf $(FLOW_WORK)/*/asap7/twinspot_sched/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/*/asap7/twinspot_sched/$(FLOW_VARIANT)_eco

# Hand-off views of the database that sign-off judged. The Liberty lists
# are the platform's, asked of the flow only when a hand-off target runs.
HANDOFF_BUILD := $(BUILD)/handoff/$(FLOW_VARIANT)
HANDOFF_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,twinspot_sched_$(mode)_$(corner)))
HANDOFF_THREADS ?= 4
REGISTER_FILE_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
platform_libs = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
LIBS_slow := $(call platform_libs,WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)
LIBS_fast := $(call platform_libs,BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)
endif

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

handoff: handoff-views handoff-crossing
	cp $(FINAL_ODB:.odb=.gds) $(HANDOFF_BUILD)/twinspot_sched.gds
	cp $(FINAL_SPEF) $(HANDOFF_BUILD)/twinspot_sched.spef
	python3 scripts/fixed_dates.py $(HANDOFF_BUILD)/twinspot_sched.gds $(HANDOFF_BUILD)/twinspot_sched.spef
	python3 scripts/handoff_chain_table.py $(PLATFORM_RESULTS)/scan_chains.txt \
	  $(HANDOFF_BUILD)/twinspot_sched_scan_chains.rst $(FLOW_VARIANT)
	python3 scripts/handoff_manifest.py $(HANDOFF_BUILD) $(HANDOFF_BUILD)/twinspot_sched.gds \
	  $(HANDOFF_BUILD)/twinspot_sched.spef $(FLOW_VARIANT)

handoff-views: $(HANDOFF_BUILD)/twinspot_sched.lef $(HANDOFF_BUILD)/twinspot_sched.v.gz \
               $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BUILD)/$(view).sdc $(HANDOFF_BUILD)/$(view).lib \
                 $(HANDOFF_BUILD)/$(view)_early.lib)

$(HANDOFF_BUILD)/twinspot_sched.lef $(HANDOFF_BUILD)/twinspot_sched.v.gz &: $(FINAL_ODB) scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_BUILD)
	DESIGN_ODB=$(FINAL_ODB) LEF_OUT=$(HANDOFF_BUILD)/twinspot_sched.lef \
	  NETLIST_OUT=$(HANDOFF_BUILD)/twinspot_sched.v VARIANT=$(FLOW_VARIANT) \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl
	gzip -n -f $(HANDOFF_BUILD)/twinspot_sched.v

$(HANDOFF_BUILD)/twinspot_sched_%.sdc: $(FINAL_ODB) scripts/handoff_timing.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(HANDOFF_BUILD)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	DESIGN_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=$$mode MODE_SDC=constraints/$$mode.sdc \
	  CORNER=$$corner LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" VIEW_STEP=sdc VIEW_OUT=$@ \
	  VARIANT=$(FLOW_VARIANT) $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl

# The models: write_timing_model's arcs, with the clock-to-output tables
# timed on the flat block at each load of the table, one session a load,
# the margins of the input checks timed on the flat block with its derates
# and without them, and the early arrivals in a view of their own for hold.
# The sessions of a view run HANDOFF_THREADS at a time, each on one thread.
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_LOADS := 1.44 2.88 5.76 11.52 23.04 46.08 92.16
HANDOFF_MEASURE = NETLIST=$(HANDOFF_BUILD)/twinspot_sched.v.gz SPEF=$(FINAL_SPEF) \
  sta -no_init -no_splash -threads 1 -exit scripts/handoff_measure.tcl

$(HANDOFF_BUILD)/twinspot_sched_%_early.lib: $(HANDOFF_BUILD)/twinspot_sched_%.lib
	test -f $@

$(HANDOFF_BUILD)/twinspot_sched_%.lib: $(HANDOFF_BUILD)/twinspot_sched_%.sdc $(HANDOFF_BUILD)/twinspot_sched.v.gz \
                                       scripts/handoff_timing.tcl scripts/handoff_measure.tcl scripts/handoff_model.py
	mkdir -p $(HANDOFF_WORK)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); libs="$(LIBS_$(word 2,$(subst _, ,$*)))"; \
	pids=""; \
	for session in margins model inputs $(HANDOFF_LOADS); do \
	  while [ $$(jobs -pr | wc -l) -ge $(HANDOFF_THREADS) ]; do wait -n || true; done; \
	  echo "Timing $* session $$session"; \
	  case $$session in \
	    margins) VIEW_SDC=$< LIBS="$$libs" MARGINS=1 OUT=$(HANDOFF_WORK)/$*.margins $(HANDOFF_MEASURE) \
	               > $(HANDOFF_WORK)/$*.margins.log 2>&1 & ;; \
	    model) DESIGN_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=$$mode MODE_SDC=constraints/$$mode.sdc \
	             CORNER=$$corner LIBS="$$libs" VIEW_STEP=model VIEW_SDC=$< VIEW_OUT=$(HANDOFF_WORK)/twinspot_sched_$*.raw.lib \
	             VARIANT=$(FLOW_VARIANT) openroad -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl \
	             > $(HANDOFF_WORK)/$*.model.log 2>&1 & ;; \
	    inputs) VIEW_SDC=$< LIBS="$$libs" OUT=$(HANDOFF_WORK)/$*.inputs $(HANDOFF_MEASURE) \
	              > $(HANDOFF_WORK)/$*.inputs.log 2>&1 & ;; \
	    *) VIEW_SDC=$< LIBS="$$libs" LOAD=$$session OUT=$(HANDOFF_WORK)/$*.load_$$session $(HANDOFF_MEASURE) \
	         > $(HANDOFF_WORK)/$*.load_$$session.log 2>&1 & ;; \
	  esac; \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 $(HANDOFF_WORK)/$*.*.log; exit $$status
	VIEW_SDC=$< LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" MODEL_LIB=$(HANDOFF_WORK)/twinspot_sched_$*.raw.lib \
	  OUT=$(HANDOFF_WORK)/$*.pins $(HANDOFF_MEASURE)
	python3 scripts/handoff_model.py $(HANDOFF_WORK)/twinspot_sched_$*.raw.lib $< $@ $(@:.lib=_early.lib) \
	  $(HANDOFF_WORK)/$*.inputs $(HANDOFF_WORK)/$*.margins $(HANDOFF_WORK)/$*.pins \
	  $(foreach load,$(HANDOFF_LOADS),$(HANDOFF_WORK)/$*.load_$(load)) \
	  --note "Twinspot-SCHED $(word 1,$(subst _, ,$*)) mode, $(word 2,$(subst _, ,$*)) corner, generated by scripts/handoff_timing.tcl and scripts/handoff_model.py (make handoff) on run $(FLOW_VARIANT)"

# The crossing report as make crossing-report writes it, with the checkout's
# path taken out so that it repeats in any checkout
handoff-crossing: crossing-report
	mkdir -p $(HANDOFF_BUILD)
	{ echo "Crossing report of run $(FLOW_VARIANT), written by scripts/crossing_report.tcl (make crossing-report)"; \
	  sed 's|$(CURDIR)/||g' $(PLATFORM_REPORTS)/crossing_report.txt; } > $(HANDOFF_BUILD)/crossing_report.txt

# Checks of the hand-off views. Each prints PASS or FAIL and runs even when
# another fails (make -k).
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check/$(FLOW_VARIANT)
LIBERTY_TOLERANCE_PS ?= 5
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF
HANDOFF_CHECKS := handoff-check-lef $(foreach view,$(HANDOFF_VIEWS),handoff-check-liberty-$(view) handoff-check-sdc-$(view))

handoff-check:
	$(MAKE) --no-print-directory -k $(HANDOFF_CHECKS)

handoff-check-lef:
	python3 scripts/handoff_check_lef.py $(HANDOFF_BUILD)/twinspot_sched.lef $(HANDOFF_BUILD)/twinspot_sched.v.gz \
	  --platform $(FLOW_HOME)/platforms/asap7/config.mk

handoff-check-liberty-twinspot_sched_%:
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	NETLIST=$(HANDOFF_BUILD)/twinspot_sched.v.gz SPEF=$(FINAL_SPEF) \
	  VIEW_SDC=$(HANDOFF_BUILD)/twinspot_sched_$*.sdc MODEL_LIB=$(HANDOFF_BUILD)/twinspot_sched_$*.lib \
	  EARLY_LIB=$(HANDOFF_BUILD)/twinspot_sched_$*_early.lib \
	  LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) \
	  WORK_DIR=$(HANDOFF_CHECK_DIR)/liberty_$* $(HANDOFF_STA) scripts/handoff_check_liberty.tcl

handoff-check-sdc-twinspot_sched_%:
	NETLIST=$(HANDOFF_BUILD)/twinspot_sched.v.gz SPEF=$(FINAL_SPEF) \
	  VIEW_SDC=$(HANDOFF_BUILD)/twinspot_sched_$*.sdc LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" \
	  MODE=$(word 1,$(subst _, ,$*)) SIGNOFF_CORNER=$(SIGNOFF_CORNER_$(word 2,$(subst _, ,$*))) \
	  SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(HANDOFF_STA) scripts/handoff_check_sdc.tcl

# Committed copies of the text views, for a commit after make handoff
handoff-update:
	mkdir -p handoff
	cp $(HANDOFF_BUILD)/twinspot_sched.lef $(HANDOFF_BUILD)/twinspot_sched.v.gz \
	  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BUILD)/$(view).sdc $(HANDOFF_BUILD)/$(view).lib \
	    $(HANDOFF_BUILD)/$(view)_early.lib) \
	  $(HANDOFF_BUILD)/crossing_report.txt $(HANDOFF_BUILD)/twinspot_sched_scan_chains.rst \
	  $(HANDOFF_BUILD)/MANIFEST.rst handoff/

# Each hand-off check on its bad input from tests/cases, and the Liberty
# check on models built without each of their corrections. The target
# passes only when every check fails there with the item that the fault
# breaks. The checks run HANDOFF_THREADS at a time, each on one thread.
HANDOFF_FAULTS := $(HANDOFF_CHECK_DIR)/faults
MODEL_FIXES := drivers uncertainty resets early tables derates
HANDOFF_FAULT_CHECKS := $(addprefix without_,$(MODEL_FIXES)) lef liberty no_uncertainty shift_case

handoff-faults:
	mkdir -p $(HANDOFF_FAULTS) $(HANDOFF_FAULTS)/no_uncertainty $(HANDOFF_FAULTS)/shift_case
	cp $(HANDOFF_BUILD)/twinspot_sched.v.gz $(HANDOFF_BUILD)/twinspot_sched_func_slow.sdc $(HANDOFF_FAULTS)/
	python3 tests/cases/abstract_fault.py $(HANDOFF_BUILD)/twinspot_sched.lef $(HANDOFF_FAULTS)/twinspot_sched.lef
	python3 tests/cases/model_clock_driver.py $(HANDOFF_BUILD)/twinspot_sched_func_slow.lib \
	  $(HANDOFF_FAULTS)/twinspot_sched_func_slow.lib 25
	cp $(HANDOFF_BUILD)/twinspot_sched_func_slow_early.lib $(HANDOFF_FAULTS)/
	cp $(HANDOFF_BUILD)/twinspot_sched.v.gz $(HANDOFF_FAULTS)/no_uncertainty/
	cat $(HANDOFF_BUILD)/twinspot_sched_func_slow.sdc tests/cases/handoff_no_uncertainty.sdc \
	  > $(HANDOFF_FAULTS)/no_uncertainty/twinspot_sched_func_slow.sdc
	cp $(HANDOFF_BUILD)/twinspot_sched.v.gz $(HANDOFF_FAULTS)/shift_case/
	cat $(HANDOFF_BUILD)/twinspot_sched_shift_slow.sdc tests/cases/handoff_shift_case_on_ports.sdc \
	  > $(HANDOFF_FAULTS)/shift_case/twinspot_sched_shift_slow.sdc
	for fix in $(MODEL_FIXES); do \
	  mkdir -p $(HANDOFF_FAULTS)/without_$$fix; \
	  cp $(HANDOFF_BUILD)/twinspot_sched.v.gz $(HANDOFF_BUILD)/twinspot_sched_func_slow.sdc $(HANDOFF_FAULTS)/without_$$fix/; \
	  python3 scripts/handoff_model.py $(HANDOFF_WORK)/twinspot_sched_func_slow.raw.lib \
	    $(HANDOFF_BUILD)/twinspot_sched_func_slow.sdc $(HANDOFF_FAULTS)/without_$$fix/twinspot_sched_func_slow.lib \
	    $(HANDOFF_FAULTS)/without_$$fix/twinspot_sched_func_slow_early.lib $(HANDOFF_WORK)/func_slow.inputs \
	    $(HANDOFF_WORK)/func_slow.margins $(HANDOFF_WORK)/func_slow.pins \
	    $(foreach load,$(HANDOFF_LOADS),$(HANDOFF_WORK)/func_slow.load_$(load)) --without $$fix; \
	done

	# Run every check on its bad input
	pids=""; \
	for fault in $(HANDOFF_FAULT_CHECKS); do \
	  while [ $$(jobs -pr | wc -l) -ge $(HANDOFF_THREADS) ]; do wait -n || true; done; \
	  case $$fault in \
	    without_*) folder=$(HANDOFF_FAULTS)/$$fault; check=handoff-check-liberty-twinspot_sched_func_slow ;; \
	    lef) folder=$(HANDOFF_FAULTS); check=handoff-check-lef ;; \
	    liberty) folder=$(HANDOFF_FAULTS); check=handoff-check-liberty-twinspot_sched_func_slow ;; \
	    no_uncertainty) folder=$(HANDOFF_FAULTS)/$$fault; check=handoff-check-sdc-twinspot_sched_func_slow ;; \
	    shift_case) folder=$(HANDOFF_FAULTS)/$$fault; check=handoff-check-sdc-twinspot_sched_shift_slow ;; \
	  esac; \
	  echo "Checking bad input $$fault"; \
	  { if $(MAKE) --no-print-directory HANDOFF_THREADS=1 HANDOFF_BUILD=$$folder HANDOFF_CHECK_DIR=$$folder $$check \
	         > $(HANDOFF_FAULTS)/$$fault.log 2>&1; then echo passed; else echo failed; fi \
	      > $(HANDOFF_FAULTS)/$$fault.result; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done

	# Judge each check by its exit and the item it names
	status=0; \
	for fault in $(HANDOFF_FAULT_CHECKS); do \
	  grep -qx failed $(HANDOFF_FAULTS)/$$fault.result || { echo "$$fault: the check passed its bad input"; status=1; }; \
	  case $$fault in \
	    without_uncertainty) item='^OPTIMISTIC  scan_in\[[01]\] setup ' ;; \
	    without_resets) item='^OPTIMISTIC  (rst_[a-z_]+|hresetn) setup ' ;; \
	    without_derates) item='^OPTIMISTIC  ring_in_[a-z]+(\[[0-9]+\])? setup ' ;; \
	    without_*) item='^OPTIMISTIC  [a-z_0-9]+(\[[0-9]+\])? (setup|hold) ' ;; \
	    lef) item='^FAIL  (edges|obstruction)' ;; \
	    liberty) item='^OPTIMISTIC  dfi_init_complete setup ' ;; \
	    no_uncertainty) item='^FAIL  (worst_)?setup/func/SS ' ;; \
	    shift_case) item='^FAIL  clocked/shift/SS' ;; \
	  esac; \
	  echo "$$fault:"; \
	  grep -m 3 -E "$$item" $(HANDOFF_FAULTS)/$$fault.log || { echo "$$fault: no failure on $$item"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "HANDOFF FAULTS FAIL: a check passed a bad input"; exit 1; fi; \
	echo "HANDOFF FAULTS PASS: every check failed on its bad input"

