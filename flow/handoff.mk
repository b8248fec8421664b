# ===========================================================================
# handoff.mk: delivered views of both levels
# ===========================================================================

HANDOFF         := build/handoff
HANDOFF_CHECKS  := build/checks/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift capture mbist
TOP_VIEWS_SDC   := constraints/dvc_top/views.sdc

# The views are those of the grade that constraints/grade.tcl gives, and the
# layout is signed off at GRADE_ALSO_NS as well (signoff/*_115.toml).
GRADE_ALSO_NS   := 8.695
grade_period     = $(shell echo 'source constraints/grade.tcl; puts $$grade_period' | tclsh)

# The kit has one set of extraction rules. The slow and fast SPEF are the
# nominal extraction with the capacitance scaled as the sign-off scales it.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1
SPEF_SCALE_fast := 0.88

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _scan_chains.txt _pin_order.txt \
                  _spares.txt _grade.txt)

.PHONY: handoff handoff-branch handoff-top handoff-trim-selftest

# $(call handoff_checks,LEVEL)
handoff_checks = build/$(1)/views/handoff_check.log \
                 $(addprefix $(HANDOFF_CHECKS)/$(1)_,lef_gds.log spef.log port_timing.log \
                   mode_timing.log equiv.log)

handoff:        handoff-branch handoff-top
handoff-branch: $(HANDOFF)/dvc_branch/SHA256SUMS $(call handoff_checks,dvc_branch)
handoff-top:    $(HANDOFF)/dvc_top/SHA256SUMS $(call handoff_checks,dvc_top)

# ---------------------------------------------------------------------------
# Top views
# ---------------------------------------------------------------------------

$(TOP_VIEWS)/dvc_top.lef: $(TOP_LAYOUT)/final.def flow/lib/abstract.tcl
	@mkdir -p $(@D)
	$(call top_run,flow/lib/abstract.tcl,7_abstract)

# One session a corner, as for the branch
$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/dvc_top_$(corner).lib): \
    $(TOP_VIEWS)/dvc_top_%.lib: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final_%.spef \
    constraints/grade.tcl $(wildcard constraints/dvc_top/*.sdc) $(TOP_VIEWS_SDC) flow/lib/top_timing_view.tcl \
    flow/lib/trim_model.py
	@mkdir -p $(@D)
	CORNER=$* VIEWS_SDC=$(TOP_VIEWS_SDC) $(call top_run,flow/lib/top_timing_view.tcl,7_timing_$*)

# The trim of the views on a small model: one group removed as expected, and
# a check that the model lacks refused
TRIM_CASES := tests/cases/trim_model

handoff-trim-selftest:
	@mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON) flow/lib/trim_model.py $(TRIM_CASES)/model.lib $(TRIM_CASES)/checks.txt \
	  $(HANDOFF_CHECKS)/trim_model.lib
	diff $(TRIM_CASES)/expected.lib $(HANDOFF_CHECKS)/trim_model.lib
	! $(PYTHON) flow/lib/trim_model.py $(TRIM_CASES)/model.lib $(TRIM_CASES)/checks_missing.txt \
	  $(HANDOFF_CHECKS)/trim_model_missing.lib
	@echo "handoff-trim-selftest: passed"

# ---------------------------------------------------------------------------
# Branch parasitics
# ---------------------------------------------------------------------------

# The branch writes the SPEF of a corner with its timing view.
$(foreach corner,$(HANDOFF_CORNERS),$(BRANCH_LAYOUT)/final_$(corner).spef): \
    $(BRANCH_LAYOUT)/final_%.spef: $(BRANCH_VIEWS)/dvc_branch_%.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

$(BRANCH_LAYOUT)/scan_chains.txt: $(BRANCH_LAYOUT)/2_place.odb ;
$(TOP_LAYOUT)/scan_chains.txt: $(TOP_LAYOUT)/5_final.odb ;

# ---------------------------------------------------------------------------
# Views of each level
# ---------------------------------------------------------------------------

# $(call handoff_level,LEVEL,RULES,SCAN_BLOCKS,BLOCK_VIEWS,CLOCKS,BLACKBOX,BOX_SCAN_INPUTS),
# RULES being branch or top
define handoff_level

# SDC of each mode, with the port budgets resolved on the final layout
$(foreach mode,$(HANDOFF_MODES),build/$(1)/views/$(1)_$(mode).sdc): \
    build/$(1)/views/$(1)_%.sdc: build/$(1)/layout/final.def build/$(1)/layout/final_slow.spef \
    constraints/grade.tcl $(wildcard constraints/$(1)/*.sdc) flow/lib/mode_view.tcl
	@mkdir -p $$(@D)
	MODE=$$* MODE_SDC=constraints/$(1)/$$*.sdc $$(call $(2)_run,flow/lib/mode_view.tcl,7_sdc_$$*)

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/layout/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)): $(HANDOFF)/$(1)/%: build/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): \
    $(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/layout/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_scan_chains.txt: build/$(1)/layout/scan_chains.txt build/$(1)/layout/final.v \
    $(foreach block,$(3),$(lastword $(subst =, ,$(block)))) $(SCAN_POLARITY_$(1)) flow/lib/scan_view.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/lib/scan_view.py $$< build/$(1)/layout/final.v $$@ --design $(1) \
	  $(addprefix --block ,$(3)) $(addprefix --polarity ,$(SCAN_POLARITY_$(1)))

$(HANDOFF)/$(1)/$(1)_grade.txt: constraints/grade.tcl
	@mkdir -p $$(@D)
	period=$$(call grade_period); \
	awk -v design=$(1) -v period=$$$$period -v also=$(GRADE_ALSO_NS) 'BEGIN { \
	  printf "%s: speed grade %.0f MHz, clk period %s ns", design, 1000 / period, period; \
	  if (design == "dvc_top") printf ", aclk and axi_clk_out %.3f ns", 2 * period; \
	  printf "\n"; \
	  printf "views and SDC written at that period; also signed off at %.0f MHz (clk %s ns)\n", \
	    1000 / also, also }' > $$@

$(HANDOFF)/$(1)/$(1)_pin_order.txt: build/$(1)/layout/final.def build/$(1)/layout/final.v \
    flow/lib/pin_order.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/lib/pin_order.py $$< $$@ --design $(1) --netlist build/$(1)/layout/final.v

$(HANDOFF)/$(1)/$(1)_spares.txt: build/$(1)/layout/final.def flow/lib/spare_list.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/lib/spare_list.py $$< $$@ --design $(1)

$(HANDOFF)/$(1)/SHA256SUMS: $(call handoff_files,$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)

# Every view read back in the open tools, as the chip team will read it
build/$(1)/views/handoff_check.log: $(call handoff_files,$(1)) flow/lib/check_views.tcl
	$$($(2)_env) HANDOFF_DIR=$(HANDOFF)/$(1) $$(OPENROAD) -no_init flow/lib/check_views.tcl \
	  > $$@.new 2>&1 || { grep -v '^\[INFO' $$@.new; exit 1; }
	grep -v '^\[INFO' $$@.new
	mv $$@.new $$@

# Abstract against the layout
$(HANDOFF_CHECKS)/$(1)_lef_gds.log: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds \
    checks/handoff/lef_gds.py
	@mkdir -p $$(@D)
	$$(PYTHON) checks/handoff/lef_gds.py $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	  --gds $(HANDOFF)/$(1)/$(1).gds | tee $$@.new
	mv $$@.new $$@

# Corner statements and scaling of the parasitics
$(HANDOFF_CHECKS)/$(1)_spef.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    checks/handoff/spef_corners.py
	@mkdir -p $$(@D)
	$$(PYTHON) checks/handoff/spef_corners.py $(1) --handoff $(HANDOFF)/$(1) \
	  --nominal build/$(1)/layout/final.spef \
	  --corner $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(SPEF_SCALE_$(corner))) | tee $$@.new
	mv $$@.new $$@

# Liberty port arcs against flat timing of the delivered netlists and SPEF
$(HANDOFF_CHECKS)/$(1)_port_timing.log: $(call handoff_files,$(1)) $(4) constraints/$(1)/views.sdc \
    constraints/grade.tcl $(wildcard constraints/$(1)/*.sdc) checks/handoff/port_timing.py checks/handoff/port_timing.tcl \
    checks/handoff/liberty.py checks/check_lib.tcl
	@mkdir -p $$(@D)
	$$(CHECK_TOOLS) $$(PYTHON) checks/handoff/port_timing.py $(1) --handoff $(HANDOFF) | tee $$@.new
	mv $$@.new $$@

# Each delivered SDC on the delivered netlist and SPEF, against sign-off
$(HANDOFF_CHECKS)/$(1)_mode_timing.log: $(call handoff_files,$(1)) $(4) build/signoff/$(1)/report.json \
    checks/handoff/mode_timing.py checks/handoff/mode_timing.tcl checks/check_lib.tcl
	@mkdir -p $$(@D)
	$$(CHECK_TOOLS) $$(PYTHON) checks/handoff/mode_timing.py $(1) --handoff $(HANDOFF) | tee $$@.new
	mv $$@.new $$@

# The delivered netlist in operation against the RTL
$(HANDOFF_CHECKS)/$(1)_equiv.log: $(HANDOFF)/$(1)/$(1).v build/$(1)/synth/synth.v
	@mkdir -p $$(@D)
	$$(call prove,$(1),build/$(1)/synth,$$<,$(HANDOFF_CHECKS)/$(1)_equiv,$(5),scan_en: 0$$(comma) test_mode: 0,scan_out,$(6),$(7)) \
	  2>&1 | tee $$@.new
	mv $$@.new $$@

endef

$(eval $(call handoff_level,dvc_branch,branch,,,clk))
$(eval $(call handoff_level,dvc_top,top,dvc_branch=$(BRANCH_LAYOUT)/final.v,$(call \
  handoff_files,dvc_branch),clk$$(comma) tck,dvc_branch,scan_in))
