# ------------------------------------------------------------------------------
# Makefile    Flow, checks and sign-off runs of dorab_ddc
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
THREADS   ?= 8
ROUTE_THREADS ?= $(THREADS)
FLOW_CI   ?= 0
CONFIG    := signoff/dorab_ddc.toml

RTL := rtl/ddc_pkg.sv \
       $(filter-out rtl/ddc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
       $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME
export RTL_FILES    = $(RTL)
export FLOW_BUILD   = $(BUILD)
export FLOW_THREADS = $(THREADS)
export ROUTE_THREADS
export FLOW_CI

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR = /tmp

ifdef LANES
export LANES
endif

OPENROAD := openroad -no_init -exit
TIMED    := /usr/bin/time -f "time: %e s elapsed, %M kB peak memory" 
YOSYS    := yosys -c
SETUP    := flow/settings.tcl flow/setup.tcl flow/checks.tcl constraints/flow.sdc

# Runs a stage into its log, and shows the end of the log if it fails. A stage
# passes only if its program exits 0. The log's last line gives the stage's
# time and peak memory, which scripts/stage_times lists.
define stage
	@echo "$(1): $(BUILD)/$(1).log"
	@$(TIMED) env $(2) > $(BUILD)/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$(1).log; exit 1; }
endef

.PHONY: all synth floorplan scan global place cts route_global route eco trim final gds views signoff \
        stage-times repeat-check \
        hold-report views-check views-commit \
        picture picture-final lanes check-floorplan check-lanes early lockdesign ci model bench clean-flow FORCE

all: place

$(BUILD):
	@mkdir -p $@

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates: each
# target depends on a stamp that scripts/stamp rewrites only on a new hash.

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb

$(BUILD)/synth.stamp: $(RTL) flow/synth.tcl flow/abc_map.script flow/settings.tcl FORCE | $(BUILD)
	@scripts/stamp $@ $(filter-out FORCE,$^) LANES=$(LANES)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call stage,synth,$(YOSYS) flow/synth.tcl)
	@scripts/cell_count $(BUILD)/synth_stat.json || { rm -f $@; exit 1; }

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v flow/floorplan.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb flow/scan.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/global.stamp: $(BUILD)/scan.odb flow/global_place.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) FLOW_CI=$(FLOW_CI)

$(BUILD)/global.odb: $(BUILD)/global.stamp
	$(call stage,global,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/placed.stamp: $(BUILD)/global.odb flow/detail_place.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	$(call stage,placed,$(OPENROAD) flow/detail_place.tcl)
	@cat $(BUILD)/placed_summary.rpt

cts: $(BUILD)/cts.odb
route_global: $(BUILD)/route_global.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
trim: $(BUILD)/trim.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/cts.stamp: $(BUILD)/placed.odb flow/cts.tcl flow/restitch.tcl flow/cts_mirror.tcl flow/digest.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

# Mirroring runs in a session of its own (flow/cts_mirror.tcl gives why).
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	$(call stage,cts_mirror,$(OPENROAD) flow/cts_mirror.tcl)

# Global route with its repair, and detailed route, run in two processes under
# glibc's allocator, as every stage does. With jemalloc preloaded, OpenROAD
# crashed in the routing stage's pin access and at its exit after write_db;
# under glibc, the detailed route in a process of its own peaked at 23.3 GB at
# 12 threads (physical design document, section 8.2.2).
$(BUILD)/route_global.stamp: $(BUILD)/cts.odb flow/route.tcl flow/swap.tcl flow/digest.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/route_global.odb: $(BUILD)/route_global.stamp
	$(call stage,route_global,$(OPENROAD) flow/route.tcl)
	@cat $(BUILD)/route_global_summary.rpt

$(BUILD)/routed.stamp: $(BUILD)/route_global.odb flow/detail_route.tcl flow/digest.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/routed.odb: $(BUILD)/routed.stamp
	$(call stage,routed,$(OPENROAD) flow/detail_route.tcl)
	@cat $(BUILD)/routed_summary.rpt

$(BUILD)/extract.stamp: $(BUILD)/routed.odb flow/extract.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/routed.spef: $(BUILD)/extract.stamp
	$(call stage,extract,EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl)

# The ECO keeps the routed database when it has no violation.
$(BUILD)/eco.stamp: $(BUILD)/routed.spef flow/eco.tcl flow/swap.tcl flow/digest.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

# The ECO routes every signal net again on its guides (flow/eco.tcl gives
# why). With jemalloc preloaded it crashed twice on the routed database of
# run 10, at different points after its repair.
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call stage,eco,$(OPENROAD) flow/eco.tcl)

# Threshold swaps on the ECO's database, timed on an extraction of its own
$(BUILD)/eco_extract.stamp: $(BUILD)/eco.odb flow/extract.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/eco.spef: $(BUILD)/eco_extract.stamp
	$(call stage,eco_extract,EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl)

$(BUILD)/trim.stamp: $(BUILD)/eco.spef flow/trim.tcl flow/swap.tcl flow/digest.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/trim.odb: $(BUILD)/trim.stamp
	$(call stage,trim,$(OPENROAD) flow/trim.tcl)
	@sed -n 2p $(BUILD)/trim_summary.rpt

# ECO=0 finishes the router's database without the ECO and the swaps.
ECO ?= 1
ROUTED_STAGE := $(if $(filter 1,$(ECO)),trim,routed)
export ROUTED_STAGE

$(BUILD)/final.stamp: $(BUILD)/$(ROUTED_STAGE).odb flow/finish.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call stage,final,$(OPENROAD) flow/finish.tcl)
	@cat $(BUILD)/final_summary.rpt

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# GDS by KLayout from the final DEF and the kit's cell layouts, read in place.
# The kit has no layout of fakeram_256x64, which stays an empty cell.
GDS_FILES := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/gds.stamp: $(BUILD)/final.def scripts/gds_stream.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call stage,gds,klayout -zz -r scripts/gds_stream.py \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd tech_lef=$(LEF_DIR)/asap7_tech_1x_201209.lef -rd lefs="$(wordlist 2,99,$(LEFS))" \
	  -rd def_file=$(BUILD)/final.def -rd top=dorab_ddc -rd gds_files="$(GDS_FILES)" \
	  -rd empty="fakeram_.*" -rd out=$@)
	@grep "^gds:" $(BUILD)/gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# One openroad session for each corner's parasitics, and for each mode and
# corner's constraints and timing model
VIEW_DIR     := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift capture
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/dorab_ddc_$(corner).spef)
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                  $(VIEW_DIR)/dorab_ddc_$(mode)_$(corner).lib))
VIEW_SDCS    := $(VIEW_LIBS:.lib=.sdc)
VIEW_COPIES  := $(VIEW_DIR)/liberty/copies.done

views: $(VIEW_DIR)/dorab_ddc.lef $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_DIR)/dorab_ddc.v

$(VIEW_DIR)/views.stamp: $(BUILD)/final.odb flow/views.tcl flow/view_sdc.tcl flow/view_liberty.tcl \
                         flow/settings.tcl $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(VIEW_COPIES): $(VIEW_DIR)/views.stamp
	$(call stage,view_liberty,tclsh flow/view_liberty.tcl $(VIEW_DIR)/liberty)
	@touch $@

$(VIEW_DIR)/dorab_ddc_%.spef: $(VIEW_DIR)/views.stamp $(VIEW_COPIES)
	$(call stage,views_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/dorab_ddc.lef: $(VIEW_DIR)/dorab_ddc_SS.spef

define view_mode
$(VIEW_DIR)/dorab_ddc_$(1)_$(2).sdc: $(VIEW_DIR)/dorab_ddc_$(2).spef
	$$(call stage,view_sdc_$(1)_$(2),VIEW_CORNER=$(2) VIEW_MODE=$(1) $(OPENROAD) flow/view_sdc.tcl)

$(VIEW_DIR)/dorab_ddc_$(1)_$(2).lib: $(VIEW_DIR)/dorab_ddc_$(1)_$(2).sdc
	$$(call stage,views_$(1)_$(2),VIEW_CORNER=$(2) VIEW_MODE=$(1) $(OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_mode,$(mode),$(corner)))))

$(VIEW_DIR)/dorab_ddc.v: $(VIEW_DIR)/views.stamp
	cp $(BUILD)/final.v $@

# Hold buffers and delay cells by class, with the mode and corner that needs
# each class, timed on the hand-off constraints
hold-report: views
	CHECK_DB=$(BUILD)/final.odb CHECK_OUT=$(VIEW_DIR) CHECK_VIEWS=$(VIEW_DIR) \
	  $(OPENROAD) scripts/hold_report.tcl

# The views against sign-off's worst slack and against flat timing, each
# mode at SS
VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(mode)-slack $(mode)-model)

views-check: views
	@mkdir -p build/scripts; \
	failed=""; \
	for check in $(VIEW_CHECKS); do \
	  VIEW_MODE=$${check%-*} VIEW_CHECK=$${check#*-} VIEW_DIR=$(VIEW_DIR) CHECK_OUT=build/scripts \
	    SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json sta -no_init -exit -threads $(THREADS) \
	    scripts/view_timing.tcl > build/scripts/view_timing_$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL)' build/scripts/view_timing_$$check.log; \
	done; \
	test -z "$$failed" || { echo "views-check failed:$$failed"; exit 1; }

# Copies the built text views into views/, which sign-off holds equal to
# the ones that it builds
VIEW_TEXT := dorab_ddc.lef $(notdir $(VIEW_LIBS) $(VIEW_SDCS)) hold_report.rpt

views-commit:
	@for file in $(VIEW_TEXT); do \
	  test -s $(VIEW_DIR)/$$file || { echo "views-commit: no $(VIEW_DIR)/$$file"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_TEXT)) views/

# Pictures of the placed and the final design
picture: $(BUILD)/placed.png
picture-final: $(BUILD)/final.png

LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LEFS    := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
           $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(LEF_DIR)/fakeram_256x64.lef

$(BUILD)/placed.png: $(BUILD)/placed.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/placed.def -rd png=$@ -rd lefs="$(LEFS)" \
	  2>&1 | grep -v "^Warning" || true
	@test -s $@

$(BUILD)/final.png: $(BUILD)/final.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/final.def -rd png=$@ -rd lefs="$(LEFS)" \
	  -rd wires="M5 M6 M7" -rd size=500x2000 \
	  2>&1 | grep -v "^Warning" || true
	@test -s $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole flow again from an empty build folder, every check of the command,
# then the project's own scripts on the same database. Every step runs, and
# the target fails if any of them failed.
SIGNOFF_OUT   := build/signoff/dorab_ddc
CHECK_ENV     := CHECK_DB=$(BUILD)/final.odb CHECK_OUT=build/scripts \
                 CHECK_SPEF=$(VIEW_DIR)/dorab_ddc_%c.spef
SIGNOFF_STEPS := signoff-clock signoff-hold signoff-vt signoff-scan signoff-fourstate \
                 signoff-floorplan signoff-v1
VIEW_JOBS     := 4

.PHONY: signoff-build signoff-checks signoff-command $(SIGNOFF_STEPS)

# The command runs beside the project's own scripts, which take a few threads
# of their own, and its output follows theirs.
signoff:
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@start=$$(date +%s); \
	failed=""; \
	( $(MAKE) --no-print-directory signoff-command > $(BUILD)/signoff_command.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_command.rc ) & \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	echo "=== signoff-command"; \
	cat $(BUILD)/signoff_command.log; \
	[[ $$(cat $(BUILD)/signoff_command.rc) == 0 ]] || failed="signoff-command$$failed"; \
	echo "signoff took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [[ -n $$failed ]]; then echo "failed: $$failed"; exit 1; fi; \
	echo "every step passed"

# The views' sessions run side by side on two threads each.
signoff-build:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views THREADS=2

signoff-command:
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) -D flow=$(BUILD) \
	  $(if $(filter 1,$(RECORD)),--record)

signoff-clock:
	$(CHECK_ENV) $(OPENROAD) scripts/clock_report.tcl

signoff-hold:
	@$(MAKE) --no-print-directory hold-report

signoff-vt:
	$(CHECK_ENV) $(OPENROAD) scripts/vt_share.tcl

signoff-scan:
	$(CHECK_ENV) $(OPENROAD) scripts/scan_flush/scan_flush.tcl

signoff-fourstate:
	scripts/fourstate/run.sh

signoff-floorplan:
	$(CHECK_FLOORPLAN)

signoff-v1:
	V1_PAIRS_DB=$(BUILD)/final.odb $(OPENROAD) scripts/v1_pairs.tcl

# Time and peak memory of each stage of this build
stage-times:
	scripts/stage_times $(BUILD)

# This build against another of the same commit and command line, given as
# OTHER=path/to/build/flow (with OTHER_REPORT=its sign-off report.json, or
# FIGURES=0 where the other build stopped at its views)
FIGURES ?= 1
repeat-check:
	@test -n "$(OTHER)" || { echo "repeat-check: give OTHER=path/to/build/flow"; exit 1; }
	scripts/repeat_check $(BUILD) $(OTHER) \
	  $(if $(filter 1,$(FIGURES)),--report-a $(SIGNOFF_OUT)/report.json --report-b $(OTHER_REPORT),--no-figures)

# ------------------------------------------------------------------------------
# Lockstep lanes
# ------------------------------------------------------------------------------

# Synthesis at LANES = 2 for its cell count. LANES = 3 must stop at
# elaboration with the top level's refusal, and any other end fails.
lanes:
	$(MAKE) synth BUILD=build/flow/lanes2 LANES=2
	@rm -rf build/flow/lanes3
	@if $(MAKE) synth BUILD=build/flow/lanes3 LANES=3 > /dev/null 2>&1; then \
	  echo "lanes: LANES = 3 was synthesized, but the top level must refuse it"; exit 1; \
	fi
	@grep -q 'LANES = 3 is not supported' build/flow/lanes3/synth.log || \
	  { echo "lanes: LANES = 3 failed without the refusal, see build/flow/lanes3/synth.log"; exit 1; }
	@echo "lanes: LANES = 3 refused at elaboration"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl
EARLY           := signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/placed.odb \
                   --out build/signoff/early-$(notdir $(BUILD))

check-floorplan: $(BUILD)/placed.odb
	$(CHECK_FLOORPLAN)

early: $(BUILD)/placed.odb
	$(EARLY)

lockdesign:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design --out build/signoff/lockdesign

# LANES other than 2 must stop elaboration with its own message
check-lanes:
	tests/unit/lanes/run.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow runs in its own folder, placed by wirelength and without setup
# repair, which its checks do not need.
CI_STEPS := ci-bench ci-gates ci-lanes ci-flow ci-early ci-floorplan
CI_FLOW  := BUILD=build/ci FLOW_CI=1

.PHONY: $(CI_STEPS)

ci:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "ci took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# The project's own bench runs with the clock-gate checks, which sign-off's
# bench may not bind into the design.
ci-gates:
	TB_OUT=build/ci/tb tb/run.sh

ci-lanes:
	$(MAKE) --no-print-directory check-lanes

ci-flow:
	$(MAKE) --no-print-directory place $(CI_FLOW)

# The checks judge the database that ci-flow left, and never rebuild it.
ci-early:
	$(MAKE) --no-print-directory early $(CI_FLOW) -o build/ci/placed.odb

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan $(CI_FLOW) -o build/ci/placed.odb

# ------------------------------------------------------------------------------
# Other areas
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

bench:
	tb/run.sh

clean-flow:
	rm -rf $(BUILD)

FORCE:
