# ----------------------------------------------------------------------------
# Makefile
# Build, layout and checks of the lka block
# ----------------------------------------------------------------------------

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS ?= 8
BUILD   := build
DESIGN  ?= design.json

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

RESULTS := $(BUILD)/orfs/results/asap7/lka/base
PLACED  := $(BUILD)/place
STAMPS  := $(BUILD)/stamps

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs \
       NUM_CORES=$(THREADS) LKA_SYNTH_DIR=$(CURDIR)/$(BUILD)/synth $(FLOW_TOOLS)

SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Stages run again only when the content of their inputs changes
# ----------------------------------------------------------------------------

# $(call when_changed,STAGE,INPUT FILES): runs do-STAGE unless the hash of
# the inputs equals the one stored by its last good run
define when_changed
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	stamp=$(STAMPS)/$(1); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $$stamp && $(MAKE) --no-print-directory do-$(1) && \
	    mkdir -p $(STAMPS) && echo "$$sum" > $$stamp; \
	fi
endef

.PHONY: all ci unit fault-runs fault-runs-fails synth floorplan place cts route finish views signoff drc-draws drc-scan drc-pick \
        equivalence early check-floorplan \
        check-floorplan-fails report-place picture picture-final power-sources clean \
        do-synth do-floorplan do-place do-cts do-route do-finish do-equivalence

all: place

ci: synth floorplan place equivalence early check-floorplan check-floorplan-fails

# ----------------------------------------------------------------------------
# Unit benches and the model's own tests
# ----------------------------------------------------------------------------

UNIT_BENCHES = compute backend fitter_arith crossing control bist lane

# Benches at the ports of lka_top, on the RTL of the design description
PORT_BENCHES = registers

# The lane bench runs once more for each seed, with the lanes' registers
# starting from random values as at power-up. A four-state run starts them
# unknown, which matches no case item and so hides a check that fires on
# them before the first job.
LANE_SEEDS = 1 2 3 4 5 6 7 8

unit:
	@mkdir -p $(BUILD)/unit
	@for bench in $(UNIT_BENCHES); do \
	    if $(SIMULATE) -f tests/unit/$$bench.f --top $${bench}_tb > $(BUILD)/unit/$$bench.log 2>&1 \
	            && grep -q '^UNIT PASS' $(BUILD)/unit/$$bench.log; then \
	        echo "$$bench: pass"; \
	    else \
	        echo "$$bench: FAIL, see $(BUILD)/unit/$$bench.log"; exit 1; \
	    fi; \
	done
	@for bench in $(PORT_BENCHES); do \
	    if $(SIMULATE) $(RTL_FILES) -f tests/ports/$$bench.f --top $${bench}_tb > $(BUILD)/unit/$$bench.log 2>&1 \
	            && grep -q '^UNIT PASS' $(BUILD)/unit/$$bench.log; then \
	        echo "$$bench: pass"; \
	    else \
	        echo "$$bench: FAIL, see $(BUILD)/unit/$$bench.log"; exit 1; \
	    fi; \
	done
	@$(SIMULATE) model/lka_model_pkg.sv tests/model/lka_model_test.sv --top lka_model_test \
	    > $(BUILD)/unit/model.log 2>&1 || { tail -5 $(BUILD)/unit/model.log; exit 1; }
	@grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/unit/model.log
	@status=0; \
	for seed in $(LANE_SEEDS); do \
	    log=$(BUILD)/unit/lane_seed$$seed.log; \
	    if $(SIMULATE) $(call RANDOM_START,$$seed,lka_lane) -f tests/unit/lane.f --top lane_tb > $$log 2>&1 \
	            && grep -q '^UNIT PASS' $$log; then \
	        echo "lane from random state $$seed: pass"; \
	    else \
	        places=$$($(FAILED_ASSERTS) $$log | paste -sd ' '); \
	        echo "lane from random state $$seed: FAIL$${places:+ at $$places}, see $$log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	$(call when_changed,synth,$(DESIGN) $(RTL_FILES) $(SYNTHESIS_INPUTS) $(SDC_FILES))

do-synth:
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth constraints/lka_flow.sdc $(THREADS) $(RTL_FILES) \
	    > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/cells_by_unit.txt

# ----------------------------------------------------------------------------
# Floorplan: netlist into the flow, die, keep-out, macros, pins, scan flops
# and the power grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/floorplan_plan.tcl flow/floorplan_size.tcl \
                   flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/bumps.tcl flow/layer_rc.tcl \
                   flow/spare_plan.tcl flow/spare_cells.tcl

floorplan: synth
	$(call when_changed,floorplan,$(FLOORPLAN_INPUTS))

do-floorplan:
	rm -rf $(BUILD)/orfs && mkdir -p $(RESULTS)
	cp $(BUILD)/synth/lka_top.v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/lka_flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

# ----------------------------------------------------------------------------
# Placement: global placement, scan stitching, pins, timing-driven global
# placement, repair and detailed placement
# ----------------------------------------------------------------------------

PLACE_INPUTS = $(STAMPS)/floorplan flow/scan_stitch.tcl flow/revision_place.tcl flow/write_placed.tcl

place: floorplan
	$(call when_changed,place,$(PLACE_INPUTS))

do-place:
	$(FLOW) do-place
	mkdir -p $(PLACED)
	LKA_ODB=$(RESULTS)/3_place.odb LKA_OUT=$(PLACED) $(LAYOUT_SHELL) flow/write_placed.tcl > $(PLACED)/write_placed.log 2>&1

report-place: place
	LKA_ODB=$(RESULTS)/3_place.odb LKA_SDC=constraints/lka_func.sdc \
	    $(LAYOUT_SHELL) flow/report_timing.tcl > $(PLACED)/timing_func.log 2>&1
	@sed -n '/^Slack at SS/,/^Startpoint/p' $(PLACED)/timing_func.log
	@grep -E 'Design area|GRT-9011|GRT-9010|GRT-0018' $(PLACED)/timing_func.log

# ----------------------------------------------------------------------------
# Clock tree, routing and the final views
# ----------------------------------------------------------------------------

cts: place
	$(call when_changed,cts,$(STAMPS)/place flow/cts_repair.tcl)

do-cts:
	$(FLOW) do-cts

route: cts
	$(call when_changed,route,$(STAMPS)/cts)

do-route:
	$(FLOW) do-route

finish: route
	$(call when_changed,finish,$(STAMPS)/route)

do-finish:
	$(FLOW) do-finish do-gds

# Hand-off views: GDS, netlist and SPEF of the final layout, its abstract
# LEF, an SDC for each mode, and a Liberty view for each mode at SS and at
# FF. mbist gets no Liberty view, because its port arcs equal those of func.
# Each view is written in a session of its own, and the abstract and the
# SDCs are checked as they are written.
VIEWS       := $(BUILD)/views
SDC_MODES   := func mbist shift
LIB_MODES   := func shift
VIEW_LAYOUT  = LKA_ODB=$(RESULTS)/6_final.odb LKA_SPEF=$(RESULTS)/6_final.spef LKA_OUT=$(VIEWS)

.PHONY: views-commit

views: finish
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(VIEWS)/
	@$(VIEW_LAYOUT) $(LAYOUT_SHELL) flow/write_abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/abstract.log; exit 1; }
	@python3 scripts/check_abstract.py $(VIEWS)/lka_top.lef $(RESULTS)/6_final.def > $(VIEWS)/logs/check_abstract.log; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(VIEWS)/logs/check_abstract.log; exit $$status
	@for mode in $(SDC_MODES); do \
	    for view in sdc readback; do \
	        $(VIEW_LAYOUT) LKA_VIEW=$$view LKA_MODE=$$mode $(LAYOUT_SHELL) flow/write_views.tcl \
	            > $(VIEWS)/logs/$${view}_$$mode.log 2>&1 || { tail -5 $(VIEWS)/logs/$${view}_$$mode.log; exit 1; }; \
	    done; \
	    grep '^PASS' $(VIEWS)/logs/readback_$$mode.log; \
	done
	@for mode in $(LIB_MODES); do \
	    for corner in SS FF; do \
	        $(VIEW_LAYOUT) LKA_VIEW=liberty LKA_MODE=$$mode LKA_CORNER=$$corner $(LAYOUT_SHELL) flow/write_views.tcl \
	            > $(VIEWS)/logs/liberty_$${mode}_$$corner.log 2>&1 \
	            || { tail -5 $(VIEWS)/logs/liberty_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	@ls $(VIEWS)

# The abstract and the Liberty views go to views/ for the chip only on
# request. Sign-off compares them with the ones just built.
views-commit: views
	mkdir -p views && rm -f views/*.lef views/*.lib
	cp $(VIEWS)/lka_top.lef $(VIEWS)/lka_top_*.lib views/

# ----------------------------------------------------------------------------
# Sign-off: every result from the sources to GDS, the whole sign-off run with
# its figures recorded in runs/signoff.csv, and the own target checks with
# their bad cases. The verdict of each is kept, and any failure fails the
# target after all have run.
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= $(THREADS)

signoff: finish views
	@status=0; mkdir -p $(BUILD)/run_times; \
	signoff run signoff/lka.toml -j $(SIGNOFF_JOBS) --record & pid=$$!; \
	python3 scripts/run_times.py watch $(BUILD)/signoff/lka $(BUILD)/run_times/lka.csv $$pid & \
	wait $$pid || status=1; wait; \
	$(MAKE) --no-print-directory -k targets targets-fails || status=1; \
	exit $$status

# The release bars on the same build, with the wall times of its tool runs
signoff-release:
	@status=0; mkdir -p $(BUILD)/run_times; \
	signoff run signoff/lka.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lka_release & pid=$$!; \
	python3 scripts/run_times.py watch $(BUILD)/signoff/lka_release $(BUILD)/run_times/lka_release.csv $$pid & \
	wait $$pid || status=1; wait; \
	python3 scripts/run_times.py report $(BUILD)/signoff/lka_release $(BUILD)/run_times/lka_release.csv \
	    signoff/lka.toml 3 || status=1; \
	exit $$status

# The deck's check on further random draws of windows, side by side at two
# threads a draw, and the windows that the draws covered. The seeds are
# those of runs 10, 11 and 12: 1 to 4, then those that make drc-pick chose.
DRC_SEEDS    := 1 2 3 4 18 12 27 21 15 25 11 40 8 42 10 14 95 54 57 58 70 19 29 \
                200 306 134 38 106 158 164 173 196 302 226 234 24 37 253 6
DRC_PARALLEL := 6
# Seeds of DRC_SEEDS whose full draw ran in an earlier build of the same
# layout: drc-draws leaves them out, and drc-pick takes their windows from
# the scan (make drc-scan DRC_SCAN_SEEDS="$(DRC_JUDGED_BEFORE)"). Empty by
# default, so that a build from the sources judges every draw.
DRC_JUDGED_BEFORE ?=
DRC_RUN = $(filter-out $(DRC_JUDGED_BEFORE),$(DRC_SEEDS))
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

drc-draws: finish
	@echo $(DRC_RUN) | tr ' ' '\n' | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	    'signoff run signoff/lka.toml --only drc --seed SEED -j 2 --out $(BUILD)/signoff_drc_SEED \
	        > $(BUILD)/signoff_drc_SEED.log 2>&1; grep -E "^(PASS|FAIL) +drc" $(BUILD)/signoff_drc_SEED.log \
	        | sed "s/^/seed SEED: /"; grep -q "^PASS  drc" $(BUILD)/signoff_drc_SEED.log'
	$(PYTHON_KLAYOUT) scripts/drc_windows.py $(RESULTS)/6_final.gds $(addprefix $(BUILD)/signoff_drc_,$(DRC_RUN))

# Which windows each seed of a range draws, read from the clips that the
# check writes before its deck starts (the runs are stopped there and judge
# nothing), and the seeds that together cover the windows not yet judged by
# the sign-off run's draw and the draws of DRC_SEEDS
DRC_SCAN_SEEDS := 1 $(shell seq 5 306)
DRC_SCAN_JOBS  := 12
DRC_MAIN       := $(BUILD)/signoff/lka
# At most 40 draws in all: the sign-off run's and those of DRC_SEEDS
DRC_DRAWS_MAX  := 40
DRC_PICK_LIMIT  = $(shell echo $$(($(DRC_DRAWS_MAX) - 1 - $(words $(DRC_SEEDS)))))

drc-scan: finish
	PYTHON_KLAYOUT=$(PYTHON_KLAYOUT) scripts/drc_seed_scan.sh $(BUILD)/drc_scan $(DRC_SCAN_JOBS) $(RESULTS)/6_final.gds \
	    $(DRC_SCAN_SEEDS)

drc-pick:
	mkdir -p $(BUILD)/drc_scan
	$(PYTHON_KLAYOUT) scripts/drc_windows.py --csv $(BUILD)/drc_scan/judged.csv $(RESULTS)/6_final.gds $(DRC_MAIN) \
	    $(foreach seed,$(DRC_SEEDS),$(if $(filter $(seed),$(DRC_JUDGED_BEFORE)),$(BUILD)/drc_scan/seed_$(seed).csv,$(BUILD)/signoff_drc_$(seed))) \
	    > $(BUILD)/drc_scan/judged.map
	$(PYTHON_KLAYOUT) scripts/drc_seed_pick.py $(BUILD)/drc_scan/judged.csv $(BUILD)/drc_scan $(DRC_PICK_LIMIT) $(RESULTS)/6_final.def \
	    $(FLOW_HOME)/platforms/asap7/lef | tee $(BUILD)/drc_scan/pick.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed netlist against the RTL, with test_scan_en and test_mode at 0
equivalence: place
	$(call when_changed,equivalence,$(STAMPS)/place $(DESIGN) $(RTL_FILES) $(EQUIVALENCE_INPUTS))

do-equivalence:
	$(EQUIVALENCE) $(BUILD)/equivalence $(PLACED)/lka_top.v $(BUILD)/synth/stages $(THREADS) $(RTL_FILES) \
	    > $(BUILD)/equivalence.log 2>&1; status=$$?; tail -1 $(BUILD)/equivalence.log; exit $$status

# Surviving mutants that change no output, each patched into a copy of the
# RTL and proved against the RTL. The caught mutant must end with a
# difference found (exit 1), and not with no answer.
EQUIVALENT_MUTANTS := 19_scan_out_enable
CAUGHT_MUTANT      := 29_abort_start
MUTANT_WORK        ?= $(BUILD)/mutant_equivalence

.PHONY: mutant-equivalence

mutant-equivalence:
	@for mutant in $(EQUIVALENT_MUTANTS); do \
	    $(EQUIVALENCE_MUTANT) $(MUTANT_WORK)/$$mutant tests/mutants/$$mutant.patch constraints/lka_flow.sdc \
	        $(THREADS) $(RTL_FILES) || { echo "$$mutant: not proved"; exit 1; }; \
	done
	@$(EQUIVALENCE_MUTANT) $(MUTANT_WORK)/$(CAUGHT_MUTANT) tests/mutants/$(CAUGHT_MUTANT).patch \
	    constraints/lka_flow.sdc $(THREADS) $(RTL_FILES); status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "$(CAUGHT_MUTANT): a difference found, as it must"; \
	else \
	    echo "$(CAUGHT_MUTANT): ended with exit $$status, not with a difference"; exit 1; \
	fi

# Constraints and taps in every mode, on the placed layout
early: place
	signoff run signoff/lka.toml -j $(THREADS) --early $(PLACED)/lka_top.def

# The placed design and the flow's settings against the floorplan and scan
# targets
check-floorplan: place
	LKA_DEF=$(PLACED)/lka_top.def $(LAYOUT_SHELL) scripts/check_floorplan.tcl

# The same check must fail on a layout that misses its targets, by its own
# verdict and not because it could not run
check-floorplan-fails:
	@if LKA_DEF=tests/cases/floorplan_bad.def $(LAYOUT_SHELL) scripts/check_floorplan.tcl \
	        > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif grep '^check_floorplan: [0-9]* misses' $(BUILD)/check_floorplan_bad.log; then \
	    echo "check_floorplan failed on the bad floorplan, as it must"; \
	else \
	    tail -5 $(BUILD)/check_floorplan_bad.log; echo "check_floorplan did not run"; exit 1; \
	fi

# Picture of the placed layout
picture: place
	LKA_DEF=$(PLACED)/lka_top.def LKA_PICTURE=$(CURDIR)/$(PLACED)/lka_top.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(PLACED)/picture.log 2>&1

# Routed layout from the final GDS, signal layers only
picture-final: finish
	python3 flow/picture_gds.py $(RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    $(RESULTS)/6_final.png

# Feed points for sign-off, from the bumps of the placed die
power-sources: place
	@tclsh flow/power_sources.tcl $(PLACED)/lka_top.def

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure, on the final layout and in
# simulation
# ----------------------------------------------------------------------------

.PHONY: targets targets-fails slvt slvt-fails clock-gating clock-gating-fails clock-tree \
        clock-tree-fails reset-sim reset-sim-fails idle-sram idle-sram-fails scan-shift \
        scan-shift-fails power-ratio power-ratio-fails macro-rates macro-rates-fails check-abstract \
        check-abstract-fails run-times run-times-fails signoff-release power-split enable-asserts \
        enable-asserts-fails spare-cells spare-cells-fails picture-units

CHECKS        := $(BUILD)/targets
CHECK_THREADS := 4
STITCH_LOG    := $(BUILD)/orfs/logs/asap7/lka/base/3_1_place_gp_skip_io.log

# These read the results of the flow and never run its stages
TARGET_CHECKS = slvt clock-gating clock-tree reset-sim idle-sram scan-shift power-ratio macro-rates \
                check-abstract run-times enable-asserts spare-cells random-start

$(TARGET_CHECKS) $(addsuffix -fails,$(TARGET_CHECKS)): override THREADS = $(CHECK_THREADS)

targets: $(TARGET_CHECKS)

targets-fails: $(addsuffix -fails,$(TARGET_CHECKS))

# $(call run_check,NAME,COMMAND): keeps the log, shows the figures and the
# verdict, and passes only on a PASS line
define run_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(MISS|FIGURE|PASS|FAIL)' $(CHECKS)/$(1).log; \
	if [ $$status -eq 0 ] && grep -q '^PASS' $(CHECKS)/$(1).log; then exit 0; fi; \
	grep -q -E '^(PASS|FAIL)' $(CHECKS)/$(1).log || { tail -5 $(CHECKS)/$(1).log; echo "$(1): did not run"; }; \
	exit 1
endef

# $(call expect_fail,NAME,COMMAND): the check must fail on its bad input by
# its own verdict, and not because it could not run
define expect_fail
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^PASS' $(CHECKS)/$(1).log; then \
	    echo "$(1): the bad input passed"; exit 1; \
	elif grep '^FAIL' $(CHECKS)/$(1).log; then \
	    echo "$(1): failed on the bad input, as it must"; \
	else \
	    tail -5 $(CHECKS)/$(1).log; echo "$(1): did not run"; exit 1; \
	fi
endef

# SLVT share of the final netlist
slvt:
	$(call run_check,slvt,python3 scripts/slvt_share.py $(RESULTS)/6_final.v)

slvt-fails:
	$(call expect_fail,slvt_bad,python3 scripts/slvt_share.py tests/cases/slvt_bad.v)

# Flops behind clock gates and the root gate of each unit
clock-gating:
	$(call run_check,clock_gating,env LKA_DB=$(RESULTS)/6_final.odb $(LAYOUT_SHELL) scripts/clock_gating.tcl)

clock-gating-fails:
	$(call expect_fail,clock_gating_bad,env LKA_DB=tests/cases/clock_gating_bad.def $(LAYOUT_SHELL) scripts/clock_gating.tcl)

# Insertion delay and skew of each clock at SS and FF, and utilization
clock-tree:
	$(call run_check,clock_tree_ss,env LKA_CORNER=SS LKA_DB=$(RESULTS)/6_final.odb LKA_SPEF=$(RESULTS)/6_final.spef \
	    $(LAYOUT_SHELL) scripts/clock_tree.tcl)
	$(call run_check,clock_tree_ff,env LKA_CORNER=FF LKA_DB=$(RESULTS)/6_final.odb LKA_SPEF=$(RESULTS)/6_final.spef \
	    $(LAYOUT_SHELL) scripts/clock_tree.tcl)

clock-tree-fails:
	$(call expect_fail,clock_tree_bad,env LKA_CORNER=SS LKA_DB=tests/cases/clock_tree_bad.def \
	    LKA_SPEF=tests/cases/clock_tree_bad.spef $(LAYOUT_SHELL) scripts/clock_tree.tcl)

# Control outputs after reset, in four states on the RTL
reset-sim:
	$(call run_check,reset_sim,$(SIMULATE) $(RTL_FILES) -f tests/reset/reset.f --top lka_reset_tb)

reset-sim-fails:
	$(call expect_fail,reset_sim_bad,$(SIMULATE) tests/cases/reset_bad_top.sv -f tests/reset/reset.f --top lka_reset_tb)

# Power-up from random register and memory values at three, four and five
# lanes: both resets held for 12 fabric cycles, then a frame of one block.
# Each run must give its records with no assertion or case check failed.
# The bad case adds a case check on a register that no reset sets.
RANDOM_START_LANES := 3 4 5
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8
RANDOM_START_RUNS  := $(foreach lanes,$(RANDOM_START_LANES),$(foreach seed,$(RANDOM_START_SEEDS),lanes$(lanes)_seed$(seed)))

# The bench sets no parameter of the design, so each run compiles a copy of
# lka_top with its lane count as the default.
random_start_lanes = $(patsubst lanes%,%,$(firstword $(subst _, ,$(1))))
random_start_seed  = $(patsubst seed%,%,$(lastword $(subst _, ,$(1))))

# $(call random_start_top,RUN,DIR): writes that copy into DIR
random_start_top = sed 's/^\( *parameter int LANES = \)4$$/\1$(call random_start_lanes,$(1))/' rtl/lka_top.sv \
    > $(2)/lka_top_$(1).sv && grep -q '^ *parameter int LANES = $(call random_start_lanes,$(1))$$' $(2)/lka_top_$(1).sv

# $(call random_start_run,RUN,DIR,MORE FILES): the bench command of run
# lanesL_seedS
random_start_run = $(SIMULATE) --timescale 1ns/1ps $(call RANDOM_START,$(call random_start_seed,$(1)),lka_top) \
    $(filter-out rtl/lka_top.sv,$(RTL_FILES)) $(2)/lka_top_$(1).sv \
    sim/TIEHIx1_ASAP7_75t_R.sv sim/TIELOx1_ASAP7_75t_R.sv $(3) -f tb/bench.f --top lka_tb \
    +test=single +power_up

.PHONY: random-start random-start-fails random-start-runs

# Every call runs the bench again
random-start-runs:

$(CHECKS)/random_start/%.log: random-start-runs
	@mkdir -p $(@D)
	@$(call random_start_top,$*,$(@D))
	@$(call random_start_run,$*,$(@D)) > $@ 2>&1; echo "exit $$?" >> $@

$(CHECKS)/random_start_bad/%.log: random-start-runs
	@mkdir -p $(@D)
	@$(call random_start_top,$*,$(@D))
	@$(call random_start_run,$*,$(@D),tests/cases/random_start_bad.sv) > $@ 2>&1; echo "exit $$?" >> $@

random-start: $(RANDOM_START_RUNS:%=$(CHECKS)/random_start/%.log)
	$(call run_check,random_start,scripts/random_start.sh $(FAILED_ASSERTS) $^)

random-start-fails: $(RANDOM_START_RUNS:%=$(CHECKS)/random_start_bad/%.log)
	$(call expect_fail,random_start_bad,scripts/random_start.sh $(FAILED_ASSERTS) $^)
	@grep -q '^MISS tests/cases/random_start_bad.sv' $(CHECKS)/random_start_bad.log \
	    || { echo "random_start_bad: the bad case's check never failed"; exit 1; }

# SRAM enables while the engine idles, on the RTL
idle-sram:
	$(call run_check,idle_sram,$(SIMULATE) $(RTL_FILES) -f tests/idle/idle.f --top lka_idle_tb)

idle-sram-fails:
	$(call expect_fail,idle_sram_bad,$(SIMULATE) tests/cases/idle_bad_top.sv -f tests/idle/idle.f --top lka_idle_tb)

# Scan shift through every chain of the final netlist, in four states
scan-shift:
	$(call run_check,scan_shift,python3 scripts/scan_shift.py $(RESULTS)/6_final.v $(STITCH_LOG) $(CHECKS)/scan \
	    $(SIMULATE))

scan-shift-fails:
	$(call expect_fail,scan_shift_bad,python3 scripts/scan_shift.py tests/cases/scan_bad.v tests/cases/scan_bad_stitch.txt \
	    $(CHECKS)/scan_bad $(SIMULATE))

# Idle and quarter-load cell power against full load, at SS on the final
# layout, with the activity of the bench's runs on the final netlist
power-ratio:
	@mkdir -p $(CHECKS)
	@python3 scripts/power_activity.py $(RESULTS)/6_final.v $(CHECKS)/power $(VERILATE) \
	    > $(CHECKS)/power_activity.log 2>&1 \
	    || { tail -3 $(CHECKS)/power_activity.log; echo "FAIL: no activity from the bench on the netlist"; exit 1; }
	@cat $(CHECKS)/power_activity.log
	$(call run_check,power_ratio,env LKA_DB=$(RESULTS)/6_final.odb LKA_SPEF=$(RESULTS)/6_final.spef \
	    LKA_ACTIVITY=$(CHECKS)/power LKA_SCOPE=lka_tb/dut $(LAYOUT_SHELL) scripts/power_ratio.tcl)

# The bad case reuses the small layout of the clock tree case
power-ratio-fails:
	$(call expect_fail,power_ratio_bad,env LKA_DB=tests/cases/clock_tree_bad.def LKA_SPEF=tests/cases/clock_tree_bad.spef \
	    LKA_ACTIVITY=tests/cases/power_bad LKA_SCOPE=lka_tb/dut $(LAYOUT_SHELL) scripts/power_ratio.tcl)

# The same runs' cell power by clock domain and kind, and the root gates'
# share of edges (a report for the power work; make power-ratio first)
power-split:
	$(call run_check,power_split,env LKA_DB=$(RESULTS)/6_final.odb LKA_SPEF=$(RESULTS)/6_final.spef \
	    LKA_ACTIVITY=$(CHECKS)/power LKA_SCOPE=lka_tb/dut $(LAYOUT_SHELL) scripts/power_split.tcl)
	@sed -n '/^Registers and leaf/,/^FIGURE/p' $(CHECKS)/power_split.log | grep -v '^\[INFO\|^Annotated'

# SRAM enable rates in the workload against the macro power of the IR
# analysis, on the RTL
macro-rates:
	$(call run_check,macro_rates,python3 scripts/macro_rates.py signoff/lka.toml $(CHECKS)/rates $(SIMULATE))

macro-rates-fails:
	$(call expect_fail,macro_rates_bad,python3 scripts/macro_rates.py tests/cases/macro_rates_bad.toml \
	    $(CHECKS)/rates_bad $(SIMULATE))

# Keep-out, supply pins and signal pins of the abstract LEF
check-abstract:
	$(call run_check,check_abstract,python3 scripts/check_abstract.py $(VIEWS)/lka_top.lef $(RESULTS)/6_final.def)

check-abstract-fails:
	$(call expect_fail,check_abstract_bad,python3 scripts/check_abstract.py tests/cases/abstract_bad.lef 0)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/place $(BUILD)/equivalence $(STAMPS) $(CHECKS)

# Wall time of every tool run of the last make signoff against its time-out
# at the configuration's patience (the samples come from make signoff)
run-times:
	$(call run_check,run_times,python3 scripts/run_times.py report $(BUILD)/signoff/lka \
	    $(BUILD)/run_times/lka.csv signoff/lka.toml 3)

run-times-fails:
	$(call expect_fail,run_times_bad,python3 scripts/run_times.py report $(BUILD)/signoff/lka \
	    tests/cases/run_times_bad.csv signoff/lka.toml 3)

# Each clock enable's assertion stops the bench with a term taken out of the
# enable. The bad case takes out a term that another one covers, so no
# assertion fails and the check must.
enable-asserts:
	$(call run_check,enable_asserts,scripts/enable_asserts.sh $(CHECKS)/enables tests/enables \
	    $(FAILED_ASSERTS) $(SIMULATE))

enable-asserts-fails:
	$(call expect_fail,enable_asserts_bad,scripts/enable_asserts.sh $(CHECKS)/enables_bad tests/cases/enables_bad \
	    $(FAILED_ASSERTS) $(SIMULATE))

# One-line faults of the RTL, each of which must fail the bench runs that its
# patch names while those runs pass on the RTL as it is. The bad case names a
# run that the fault does not reach, so the check must fail.
fault-runs:
	$(call run_check,fault_runs,scripts/fault_runs.sh $(CHECKS)/faults tests/faults $(SIMULATE))

fault-runs-fails:
	$(call expect_fail,fault_runs_bad,scripts/fault_runs.sh $(CHECKS)/faults_bad tests/cases/faults_bad $(SIMULATE))

# Spare clusters and revision cells of the final layout: kinds and share,
# ties and open outputs, reach from every logic cell, and the revision byte
spare-cells:
	$(call run_check,spare_cells,env LKA_DB=$(RESULTS)/6_final.odb $(LAYOUT_SHELL) scripts/spare_cells.tcl)

spare-cells-fails:
	$(call expect_fail,spare_cells_bad,env LKA_DB=tests/cases/spare_cells_bad.def $(LAYOUT_SHELL) \
	    scripts/spare_cells.tcl)

# Placement of the final layout coloured by unit, with the spare clusters
# and revision cells marked
picture-units: finish
	$(PYTHON_KLAYOUT) scripts/picture_units.py $(RESULTS)/6_final.def $(RESULTS)/6_final_units.png
