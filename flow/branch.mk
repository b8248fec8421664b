# ===========================================================================
# branch.mk: layout rules of the dvc_branch partition
# ===========================================================================

BRANCH_LEVEL   := flow/dvc_branch
BRANCH_LAYOUT  := build/dvc_branch/layout
BRANCH_VIEWS   := build/dvc_branch/views
BRANCH_NETLIST ?= build/dvc_branch/synth/synth.v
BRANCH_SDC     ?= constraints/dvc_branch/flow.sdc
TOOL_HOOKS     ?= tools/hooks

BRANCH_SETTINGS = $(BRANCH_LEVEL)/setup.tcl flow/lib/common.tcl flow/lib/outline.tcl flow/lib/spare_plan.tcl \
                  constraints/grade.tcl $(wildcard constraints/dvc_branch/*.sdc $(TOOL_HOOKS)/*.tcl)

branch_env = LEVEL_SETUP=$(BRANCH_LEVEL)/setup.tcl FLOW_LIB=flow/lib \
             NETLIST=$(BRANCH_NETLIST) SDC_FILE=$(BRANCH_SDC) \
             THREADS=$(THREADS) TOOL_HOOKS=$(TOOL_HOOKS)

# $(call branch_run,SCRIPT,LOG)
branch_run = $(branch_env) $(PNR) -no_init -log $(BRANCH_LAYOUT)/$(2).log $(1) > /dev/null

.PHONY: branch branch-floorplan branch-place branch-spares branch-cts branch-route branch-eco \
        branch-final branch-views branch-picture

branch:           branch-views branch-picture
branch-floorplan: $(BRANCH_LAYOUT)/1_floorplan.odb
branch-place:     $(BRANCH_LAYOUT)/2_place.odb
branch-spares:    $(BRANCH_LAYOUT)/2_spares.odb
branch-cts:       $(BRANCH_LAYOUT)/3_cts.odb
branch-route:     $(BRANCH_LAYOUT)/4_route.odb
branch-eco:       $(BRANCH_LAYOUT)/5_final.odb
branch-final:     $(BRANCH_LAYOUT)/final.def
branch-picture:   $(BRANCH_LAYOUT)/dvc_branch.png
branch-views:     $(addprefix $(BRANCH_VIEWS)/dvc_branch,.lef .gds _slow.lib _typ.lib _fast.lib)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage writes its .odb with a .def beside it, and is redone when the
# content of its inputs changes.
$(BRANCH_LAYOUT)/1_floorplan.sha: $(BRANCH_NETLIST) FORCE
	$(call stamp,$< $(BRANCH_LEVEL)/floorplan.tcl $(BRANCH_LEVEL)/pdn.tcl \
	  $(BRANCH_SETTINGS) $(wildcard scan/insert.tcl scan/scan_lib.tcl),$(BRANCH_SDC))

$(BRANCH_LAYOUT)/2_place.sha: $(BRANCH_LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,$< flow/lib/place.tcl $(BRANCH_SETTINGS) $(wildcard scan/stitch.tcl),place)

$(BRANCH_LAYOUT)/2_spares.sha: $(BRANCH_LAYOUT)/2_place.odb FORCE
	$(call stamp,$< flow/lib/spares.tcl flow/lib/spare_plan.tcl $(BRANCH_SETTINGS),spares)

$(BRANCH_LAYOUT)/3_cts.sha: $(BRANCH_LAYOUT)/2_spares.odb FORCE
	$(call stamp,$< flow/lib/cts.tcl $(BRANCH_LEVEL)/clock.tcl $(BRANCH_SETTINGS),cts)

$(BRANCH_LAYOUT)/4_route.sha: $(BRANCH_LAYOUT)/3_cts.odb FORCE
	$(call stamp,$< flow/lib/route.tcl $(BRANCH_SETTINGS),route)

$(BRANCH_LAYOUT)/5_final.sha: $(BRANCH_LAYOUT)/4_route.odb FORCE
	$(call stamp,$< $(BRANCH_LEVEL)/eco.tcl $(BRANCH_SETTINGS),eco)

$(BRANCH_LAYOUT)/1_floorplan.odb: $(BRANCH_LAYOUT)/1_floorplan.sha
	$(call branch_run,$(BRANCH_LEVEL)/floorplan.tcl,1_floorplan)

$(BRANCH_LAYOUT)/2_place.odb: $(BRANCH_LAYOUT)/2_place.sha
	$(call branch_run,flow/lib/place.tcl,2_place)

$(BRANCH_LAYOUT)/2_spares.odb: $(BRANCH_LAYOUT)/2_spares.sha
	$(call branch_run,flow/lib/spares.tcl,2_spares)

$(BRANCH_LAYOUT)/3_cts.odb: $(BRANCH_LAYOUT)/3_cts.sha
	$(call branch_run,flow/lib/cts.tcl,3_cts)

$(BRANCH_LAYOUT)/4_route.odb: $(BRANCH_LAYOUT)/4_route.sha
	$(call branch_run,flow/lib/route.tcl,4_route)

$(BRANCH_LAYOUT)/5_final.odb: $(BRANCH_LAYOUT)/5_final.sha
	$(call branch_run,$(BRANCH_LEVEL)/eco.tcl,5_eco)

$(BRANCH_LAYOUT)/1_floorplan.def: $(BRANCH_LAYOUT)/1_floorplan.odb ;
$(BRANCH_LAYOUT)/2_place.def $(BRANCH_LAYOUT)/2_place.v: $(BRANCH_LAYOUT)/2_place.odb ;

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

$(BRANCH_LAYOUT)/final.sha: $(BRANCH_LAYOUT)/5_final.odb FORCE
	$(call stamp,$< flow/lib/finish.tcl $(BRANCH_SETTINGS),finish)

$(BRANCH_LAYOUT)/final.def: $(BRANCH_LAYOUT)/final.sha
	$(call branch_run,flow/lib/finish.tcl,6_finish)

$(BRANCH_LAYOUT)/final.v $(BRANCH_LAYOUT)/final.sdc $(BRANCH_LAYOUT)/final.gds_inputs: \
    $(BRANCH_LAYOUT)/final.def ;

$(BRANCH_VIEWS)/dvc_branch.lef: $(BRANCH_LAYOUT)/final.def flow/lib/abstract.tcl
	@mkdir -p $(@D)
	$(call branch_run,flow/lib/abstract.tcl,7_abstract)

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output.
$(BRANCH_VIEWS)/dvc_branch_%.lib: $(BRANCH_LAYOUT)/final.def flow/lib/timing_view.tcl \
    flow/lib/common.tcl flow/lib/scale_spef.py
	@mkdir -p $(@D)
	CORNER=$* $(call branch_run,flow/lib/timing_view.tcl,7_timing_$*)

$(BRANCH_LAYOUT)/final.gds: $(BRANCH_LAYOUT)/final.def $(BRANCH_LAYOUT)/final.gds_inputs \
    flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd design_def=$< -rd inputs=$(BRANCH_LAYOUT)/final.gds_inputs \
	  -rd out=$@ > $(BRANCH_LAYOUT)/7_gds.log 2>&1

$(BRANCH_VIEWS)/dvc_branch.gds: $(BRANCH_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BRANCH_LAYOUT)/dvc_branch.png: $(BRANCH_LAYOUT)/final.def flow/lib/picture.tcl
	$(branch_env) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init flow/lib/picture.tcl > $(BRANCH_LAYOUT)/7_picture.log 2>&1
