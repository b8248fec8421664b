# ===========================================================================
# Makefile: Jacana-DVC build, tests and sign-off
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

PYTHON ?= python3
BUILD  := build
comma  := ,

# The layout is built for one grade (constraints/grade.tcl). PERIOD from the
# caller's environment would change it without changing any stamp, so only
# the recipes that time a layout at another grade set it.
unexport PERIOD

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and the words of its options,
# and is rewritten only when they change. A stage that depends on its stamp
# is therefore redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# RTL files of a level, from the globs of its design file
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; \
    print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(1))

BRANCH_RTL := $(call design_files,designs/dvc_branch.json)
TOP_RTL    := $(call design_files,designs/dvc_top.json)

# ---------------------------------------------------------------------------
# Test cases and testbench
# ---------------------------------------------------------------------------

BENCH_RUNS := workload acquire_odd acquire_even missing_bins frames_apart backpressure \
              disable core_reset jtag mbist lock_loss registers \
              mbist_fault,sram_fault=0:prev:37:5 mbist_fault,sram_fault=1:soft:200:63 \
              mbist_fault,sram_fault=2:prev:511:0 mbist_fault,sram_fault=3:soft:0:33 \
              jtag_update_stopped jtag_update_slow jtag_update_reset,tck_mhz=19 \
              jtag_update_reset,tck_mhz=9 jtag_update_reset,tck_mhz=3.7 \
              jtag_status_skew,status_skew,sram_fault=1:soft:200:63 \
              frames_apart,start_delay2=420 core_reset,test_reset=2 \
              join_same_cycle join_next_frame join_lead join_lag0 join_lag1 join_lag2 \
              join_frame_end join_at_null join_timeout join_after_reset join_stalled join_empty_read \
              timeout_reset timeout_zero gain_order gain_wait \
              timeout_disable short_frame stall_frame \
              clear_power_up,sram_fill=7 clear_power_up_prev,sram_fill=11 clear_overtaken,sram_fill=13 \
              clear_reset_soft clear_reset_prev forward_queued \
              jtag_core_reset jtag_core_reset_sweep jtag_core_reset_sweep,tck_run,tck_mhz=1 \
              jtag_core_reset_orders \
              forward_tag clear_reset_ahead clear_power_up_ahead,sram_fill=17 \
              empty_frame hold_frame join_stopped_two hold_wrap empty_wrap \
              gain_skip skid_start idle_inside,car_idle_percent=25 hold_wrap_even \
              forward_alone restart_ahead restart_power_up restart_null \
              hold_rejoin

# Listed misses: runs of limits that the design does not meet (design review,
# section 2). test-misses fails when one of them passes.
BENCH_MISSES := timeout_sole lag_fastest

.PHONY: cases test test-model test-bench test-misses

cases: $(BUILD)/cases/done

$(BUILD)/cases/inputs.sha: FORCE
	$(call stamp,$(wildcard model/*.py),cases)

$(BUILD)/cases/done: $(BUILD)/cases/inputs.sha
	$(PYTHON) model/gen_cases.py
	touch $@

test: test-model test-bench

test-model:
	$(PYTHON) model/test_model.py

# Every run is made, and the target fails afterwards if any run failed. A
# comma in a run separates further plusargs.
test-bench: cases
	@mkdir -p $(BUILD)/bench
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	    log=$(BUILD)/bench/$${run//[$(comma):=]/_}.log; \
	    if $(call simulate,tb/dvc_tb.f,dvc_tb,+test=$${run//$(comma)/ +}) > $$log 2>&1 \
	       && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$run"; \
	    else \
	        echo "FAIL  $$run (see $$log)"; failed="$$failed $$run"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }

test-misses: cases
	@mkdir -p $(BUILD)/bench
	@passed=""; \
	for run in $(BENCH_MISSES); do \
	    log=$(BUILD)/bench/$$run.log; \
	    if $(call simulate,tb/dvc_tb.f,dvc_tb,+test=$$run) > $$log 2>&1 \
	       && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$run, listed as a miss"; passed="$$passed $$run"; \
	    else \
	        echo "MISS  $$run (see $$log)"; \
	    fi; \
	done; \
	test -z "$$passed" || { echo "listed misses that pass:$$passed"; exit 1; }

# Mutants of the RTL, each with the run that must fail on it: NAME:RUN for
# tests/cases/mutants/NAME.patch. test-mutant-runs fails when a patch does
# not apply, when a run passes on its mutant, and when a run ends without
# the testbench's verdict (a mutant that does not compile is no kill).
MUTANT_RUNS := irq_status_byte1:registers irq_status_byte1_any:registers irq_status_byte0:acquire_odd \
               bist_ctrl_any:registers

.PHONY: test-mutant-runs

test-mutant-runs: cases
	@bad=""; \
	for pair in $(MUTANT_RUNS); do \
	    name=$${pair%%:*}; run=$${pair#*:}; dir=$(BUILD)/mutant_runs/$$name; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	    patch -s -p1 -d $$dir < tests/cases/mutants/$$name.patch \
	        || { echo "ERROR $$name: the patch does not apply"; bad="$$bad $$name"; continue; }; \
	    if diff -rq rtl $$dir/rtl > /dev/null; then \
	        echo "ERROR $$name: the patch changes nothing"; bad="$$bad $$name"; continue; \
	    fi; \
	    sed 's#^rtl/#'$$dir'/rtl/#' tb/dvc_tb.f > $$dir/dvc_tb.f; \
	    log=$$dir/$$run.log; \
	    $(call simulate,$$dir/dvc_tb.f,dvc_tb,+test=$$run) > $$log 2>&1 || true; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$run on mutant $$name, which survives (see $$log)"; bad="$$bad $$name"; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	        echo "FAIL  $$run on mutant $$name: $$(grep -m1 '^[0-9.]* ns: ERROR' $$log)"; \
	    else \
	        echo "ERROR $$name: $$run gave no verdict (see $$log)"; bad="$$bad $$name"; \
	    fi; \
	done; \
	test -z "$$bad" || { echo "mutants not killed:$$bad"; exit 1; }

# Runs of the faults mended in a release. test-faults-1.4, test-faults-1.5
# and test-faults-1.6 run them on the RTL of the release before, with its ID
# set to the current revision so that only the function differs, and fail if
# any of them passes there.
FAULT_RUNS := gain_order gain_wait timeout_disable short_frame stall_frame join_next_frame join_at_null \
              clear_power_up,sram_fill=7 clear_power_up_prev,sram_fill=11 clear_overtaken,sram_fill=13 \
              clear_reset_soft clear_reset_prev forward_queued \
              jtag_update_stopped jtag_update_slow jtag_update_reset,tck_mhz=19 \
              jtag_update_reset,tck_mhz=9 jtag_update_reset,tck_mhz=3.7 \
              jtag_status_skew,status_skew,sram_fault=1:soft:200:63
FAULT_RUNS_1_5 := jtag_core_reset jtag_core_reset_sweep jtag_core_reset_sweep,tck_run,tck_mhz=1 \
                  jtag_core_reset_orders \
                  forward_tag clear_reset_ahead clear_power_up_ahead,sram_fill=17 \
                  empty_frame hold_frame join_stopped_two hold_wrap empty_wrap
FAULT_RUNS_1_6 := restart_ahead restart_power_up restart_null hold_rejoin

FAULTS_1_4_RUNS := $(FAULT_RUNS)
FAULTS_1_4_ID   := 4302
FAULTS_1_5_RUNS := $(FAULT_RUNS_1_5)
FAULTS_1_5_ID   := 4303
FAULTS_1_6_RUNS := $(FAULT_RUNS_1_6)
FAULTS_1_6_ID   := 4304
ID_REVISION     := 4305

.PHONY: test-faults-1.4 test-faults-1.5 test-faults-1.6

test-faults-1.4: $(BUILD)/rtl_1_4/done
test-faults-1.5: $(BUILD)/rtl_1_5/done
test-faults-1.6: $(BUILD)/rtl_1_6/done

$(BUILD)/rtl_%/done: cases FORCE
	rm -rf $(@D)
	mkdir -p $(@D)/bench
	test -n "$(FAULTS_$*_RUNS)"
	git archive $(RELEASE_$*_COMMIT) rtl | tar -x -C $(@D)
	sed -i "s/32'h4456_$(FAULTS_$*_ID)/32'h4456_$(ID_REVISION)/" $(@D)/rtl/top/dvc_register_file.sv
	grep -q "32'h4456_$(ID_REVISION)" $(@D)/rtl/top/dvc_register_file.sv
	sed 's#^rtl/#$(@D)/rtl/#' tb/dvc_tb.f > $(@D)/dvc_tb.f
	@passed=""; \
	for run in $(FAULTS_$*_RUNS); do \
	    log=$(@D)/bench/$${run//[$(comma):=]/_}.log; \
	    if $(call simulate,$(@D)/dvc_tb.f,dvc_tb,+test=$${run//$(comma)/ +}) > $$log 2>&1 \
	       && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$run on release $(subst _,.,$*) (see $$log)"; passed="$$passed $$run"; \
	    else \
	        echo "FAIL  $$run on release $(subst _,.,$*): $$(grep -m1 -E '^BENCH FAIL|ERROR' $$log)"; \
	    fi; \
	done; \
	test -z "$$passed" || { echo "runs that pass on release $(subst _,.,$*):$$passed"; exit 1; }
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

.PHONY: synth-branch synth-top

BRANCH_SYNTH := $(BUILD)/dvc_branch/synth
TOP_SYNTH    := $(BUILD)/dvc_top/synth

synth-branch: $(BRANCH_SYNTH)/synth.v
synth-top:    $(TOP_SYNTH)/synth.v

$(BRANCH_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(BRANCH_RTL) $(wildcard constraints/dvc_branch/*.sdc) constraints/grade.tcl tools/synth.tcl,dvc_branch)

$(BRANCH_SYNTH)/synth.v: $(BRANCH_SYNTH)/inputs.sha
	printf '%s\n' $(BRANCH_RTL) > $(@D)/files.f
	$(call synthesize,dvc_branch,$(@D)/files.f,constraints/dvc_branch/flow.sdc,$(@D)) 2>&1 | tee $(@D)/synth.log

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) $(wildcard constraints/dvc_top/*.sdc) constraints/grade.tcl tools/synth.tcl,dvc_top dvc_branch)

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(call synthesize,dvc_top,$(@D)/files.f,constraints/dvc_top/flow.sdc,$(@D),dvc_branch) 2>&1 | tee $(@D)/synth.log

# ---------------------------------------------------------------------------
# Layout and views
# ---------------------------------------------------------------------------

include $(wildcard flow/branch.mk flow/top.mk)
include flow/handoff.mk

.PHONY: place-branch layout-branch views-branch layout-top handoff

BRANCH_LAYOUT := $(BUILD)/dvc_branch/layout
BRANCH_VIEWS  := $(BUILD)/dvc_branch/views
TOP_LAYOUT    := $(BUILD)/dvc_top/layout

place-branch:  $(BRANCH_LAYOUT)/2_place.def $(BRANCH_LAYOUT)/2_place.v
layout-branch: $(BRANCH_LAYOUT)/final.def $(BRANCH_LAYOUT)/final.gds
views-branch:  $(addprefix $(BRANCH_VIEWS)/dvc_branch,.lef .gds _slow.lib _typ.lib _fast.lib)
layout-top:    $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds

# The supply taps of the top floorplan are the sign-off's power sources. The
# committed copy is checked against this one in every sign-off run.
$(TOP_LAYOUT)/power_sources.toml: $(TOP_LAYOUT)/1_floorplan.odb signoff/power_sources.awk
	awk -f signoff/power_sources.awk $(TOP_LAYOUT)/reports/supply_taps.txt > $@

power-sources: $(TOP_LAYOUT)/power_sources.toml
	cp $< signoff/dvc_top.sources.toml

.PHONY: power-sources

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

.PHONY: equiv-branch equiv-top equiv-place

# The netlist of synthesis against the RTL
equiv-branch: $(BRANCH_SYNTH)/synth.v
	$(call prove,dvc_branch,$(BRANCH_SYNTH),$<,$(BUILD)/dvc_branch/equiv/synth,clk)

equiv-top: $(TOP_SYNTH)/synth.v
	$(call prove,dvc_top,$(TOP_SYNTH),$<,$(BUILD)/dvc_top/equiv/synth,clk$(comma) tck,test_mode: 0)

# The placed branch with its scan chains, in operation
equiv-place: $(BRANCH_LAYOUT)/2_place.v $(BRANCH_SYNTH)/synth.v
	$(call prove,dvc_branch,$(BRANCH_SYNTH),$<,$(BUILD)/dvc_branch/equiv/place,clk,scan_en: 0$(comma) test_mode: 0,scan_out)

# ---------------------------------------------------------------------------
# Checks of the project's own
# ---------------------------------------------------------------------------

include checks/checks.mk

.PHONY: check-floorplan-branch check-floorplan-branch-final check-floorplan-top

# At placement the branch's utilization is only shown; it is judged on the
# final layout. Each target names its database, since the newest one
# depends on the order in which a parallel make ran the stages.
check-floorplan-branch: place-branch
	CHECK_DB=$(BRANCH_LAYOUT)/2_place.odb LEVEL=dvc_branch $(PNR) checks/floorplan/floorplan.tcl

check-floorplan-branch-final: layout-branch
	CHECK_DB=$(BRANCH_LAYOUT)/5_final.odb LEVEL=dvc_branch $(PNR) checks/floorplan/floorplan.tcl

check-floorplan-top: layout-top
	CHECK_DB=$(TOP_LAYOUT)/5_final.odb LEVEL=dvc_top $(PNR) checks/floorplan/floorplan.tcl

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: signoff signoff-branch signoff-top signoff-branch-115 signoff-top-115 ci

# Sign-off may use more cores than the layout, whose thread count is pinned
# so that its results repeat.
SIGNOFF_JOBS ?= $(THREADS)

# --release applies the release bars, --record writes the figures
SIGNOFF_FLAGS ?=

# Both grades: 135 MHz, which the layout is built for, and 115 MHz on the
# same databases
signoff: signoff-branch signoff-top signoff-branch-115 signoff-top-115 checks \
         check-floorplan-branch check-floorplan-branch-final check-floorplan-top

signoff-branch: synth-branch layout-branch views-branch
	signoff run signoff/dvc_branch.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-branch synth-top layout-top $(TOP_LAYOUT)/power_sources.toml
	signoff run signoff/dvc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-branch-115: synth-branch layout-branch views-branch
	signoff run signoff/dvc_branch_115.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-115: signoff-branch signoff-branch-115 synth-top layout-top $(TOP_LAYOUT)/power_sources.toml
	signoff run signoff/dvc_top_115.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The set that runs at every landing
ci:
	signoff run signoff/dvc_branch.toml --only lock,design,bench --out $(BUILD)/ci/dvc_branch
	signoff run signoff/dvc_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/dvc_top
	$(MAKE) test-model
	$(MAKE) test-mutant-runs
	$(MAKE) place-branch
	$(MAKE) equiv-place
	$(MAKE) synth-top
	signoff run signoff/dvc_branch.toml --early $(BRANCH_LAYOUT)/2_place.def --out $(BUILD)/ci/dvc_branch.early
	signoff run signoff/dvc_top.toml --early $(TOP_SYNTH)/synth.v --out $(BUILD)/ci/dvc_top.early
	$(MAKE) check-floorplan-branch
	$(MAKE) checks-ci

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------

.PHONY: clean

clean:
	rm -rf $(BUILD)/dvc_branch $(BUILD)/dvc_top $(BUILD)/cases $(BUILD)/bench $(BUILD)/ci $(BUILD)/signoff

# ---------------------------------------------------------------------------
# README picture
# ---------------------------------------------------------------------------

.PHONY: doc-picture doc-eco-picture doc-congestion-pictures doc-patch-picture

# doc/images/dvc_top_congestion_1_1.png and _1_2.png are committed; this rule
# generates them from the global route after repair, that of release 1.1
# being the routed top of release 1.0 inside its rebuild.
RELEASE_1_0_TOP := build/release_1_1/src/build/release_1_0/src/build/dvc_top/layout
branch_size = $(shell awk '$$1 == "SIZE" {print $$2 "x" $$4; exit}' $(1))
doc-congestion-pictures: build/release_1_1/checked $(TOP_LAYOUT)/4_route.odb flow/lib/congestion_picture.py
	klayout -zz -r flow/lib/congestion_picture.py -rd def=$(RELEASE_1_0_TOP)/4_route.def \
	    -rd report=$(RELEASE_1_0_TOP)/reports/4_route.congestion_repair.rpt \
	    -rd macros=dvc_branch=$(call branch_size,$(RELEASE_1_1_BUILD)/release_1_0/src/build/dvc_branch/views/dvc_branch.lef) \
	    -rd png=doc/images/dvc_top_congestion_1_1.png
	klayout -zz -r flow/lib/congestion_picture.py -rd def=$(TOP_LAYOUT)/4_route.def \
	    -rd report=$(TOP_LAYOUT)/reports/4_route.congestion_repair.rpt \
	    -rd macros=dvc_branch=$(call branch_size,$(TOP_BRANCH_VIEWS)/dvc_branch.lef) \
	    -rd png=doc/images/dvc_top_congestion_1_2.png

# doc/images/dvc_top_eco.png is committed; this rule generates it from the
# rebuilt release 1.1 and the release 1.0 layout inside it.
RELEASE_1_1_BUILD := build/release_1_1/src/build
doc-eco-picture: build/release_1_1/checked flow/lib/eco_picture.py
	klayout -zz -r flow/lib/eco_picture.py \
	    -rd start=$(RELEASE_1_1_BUILD)/release_1_0/src/build/dvc_top/layout/final.def \
	    -rd final=$(RELEASE_1_1_BUILD)/dvc_top/layout/final.def -rd png=doc/images/dvc_top_eco.png \
	    -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(RELEASE_1_1_BUILD)/dvc_branch/views/dvc_branch.lef"

# doc/images/dvc_top_patch_1_3.png is committed; this rule generates it from
# the rebuilt release 1.3, the metal patch of the release 1.2 top inside it.
RELEASE_1_3_BUILD := build/release_1_3/src/build
doc-patch-picture: build/release_1_3/checked flow/lib/patch_picture.py
	klayout -zz -r flow/lib/patch_picture.py \
	    -rd start=$(RELEASE_1_3_BUILD)/release_1_2/src/build/dvc_top/layout/final.def \
	    -rd final=$(RELEASE_1_3_BUILD)/dvc_top/layout/final.def \
	    -rd new=$(RELEASE_1_3_BUILD)/dvc_top/layout/5_held.def -rd nets=$(RELEASE_1_3_BUILD)/dvc_top/layout/5_patch.nets \
	    -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(RELEASE_1_3_BUILD)/dvc_branch/views/dvc_branch.lef" \
	    -rd png=doc/images/dvc_top_patch_1_3.png

# doc/generated/dvc_top_ports.rst is committed; this rule generates it
doc-ports: $(HANDOFF)/dvc_top/dvc_top_pin_order.txt flow/lib/port_table.py
	$(PYTHON) flow/lib/port_table.py $< doc/generated/dvc_top_ports.rst --source $<

.PHONY: doc-ports

# doc/images/dvc_top.png is committed; this rule generates it
doc-picture: $(TOP_LAYOUT)/final.gds flow/lib/picture_gds.py
	klayout -zz -r flow/lib/picture_gds.py -rd gds=$(TOP_LAYOUT)/final.gds \
	    -rd png=doc/images/dvc_top.png -rd width=1200
