# ===========================================================================
# top.mk: layout rules of the dvc_top level
# ===========================================================================

TOP_LEVEL        := flow/dvc_top
TOP_LAYOUT       := build/dvc_top/layout
TOP_VIEWS        := build/dvc_top/views
TOP_NETLIST      ?= build/dvc_top/synth/synth.v
TOP_SDC          ?= constraints/dvc_top/flow.sdc
TOP_BRANCH_VIEWS ?= build/dvc_branch/views
TOOL_HOOKS       ?= tools/hooks
TOP_CORNERS      := slow typ fast

TOP_BRANCH_FILES = $(addprefix $(TOP_BRANCH_VIEWS)/dvc_branch,.lef _slow.lib _typ.lib _fast.lib)
TOP_SETTINGS     = $(TOP_LEVEL)/setup.tcl flow/lib/common.tcl flow/lib/outline.tcl flow/lib/spare_plan.tcl $(TOP_BRANCH_FILES) \
                   constraints/grade.tcl $(wildcard constraints/dvc_top/*.sdc $(TOOL_HOOKS)/*.tcl)

top_env = LEVEL_SETUP=$(TOP_LEVEL)/setup.tcl FLOW_LIB=flow/lib \
          NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) BRANCH_VIEWS=$(TOP_BRANCH_VIEWS) \
          THREADS=$(THREADS) TOOL_HOOKS=$(TOOL_HOOKS)

# $(call top_run,SCRIPT,LOG)
top_run = $(top_env) $(PNR) -no_init -log $(TOP_LAYOUT)/$(2).log $(1) > /dev/null

.PHONY: top top-floorplan top-place top-spares top-cts top-route top-eco top-final top-picture

top:           top-final top-picture
top-floorplan: $(TOP_LAYOUT)/1_floorplan.odb
top-place:     $(TOP_LAYOUT)/2_place.odb
top-spares:    $(TOP_LAYOUT)/2_spares.odb
top-cts:       $(TOP_LAYOUT)/3_cts.odb
top-route:     $(TOP_LAYOUT)/4_route.odb
top-eco:       $(TOP_LAYOUT)/5_final.odb
top-final:     $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds
top-picture:   $(TOP_LAYOUT)/dvc_top.png

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The branch views are hashed into every stamp, so they are built first.
$(TOP_LAYOUT)/1_floorplan.sha: $(TOP_NETLIST) $(TOP_BRANCH_FILES) FORCE
	$(call stamp,$< $(TOP_LEVEL)/floorplan.tcl $(TOP_LEVEL)/pdn.tcl \
	  $(TOP_SETTINGS) $(wildcard scan/insert.tcl scan/scan_lib.tcl),$(TOP_SDC))

$(TOP_LAYOUT)/2_place.sha: $(TOP_LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,$< flow/lib/place.tcl $(TOP_LEVEL)/fanout.tcl $(TOP_SETTINGS) \
	  $(wildcard scan/stitch.tcl),place)

$(TOP_LAYOUT)/2_spares.sha: $(TOP_LAYOUT)/2_place.odb FORCE
	$(call stamp,$< flow/lib/spares.tcl flow/lib/spare_plan.tcl $(TOP_SETTINGS),spares)

$(TOP_LAYOUT)/3_cts.sha: $(TOP_LAYOUT)/2_spares.odb FORCE
	$(call stamp,$< flow/lib/cts.tcl $(TOP_LEVEL)/clock.tcl $(TOP_SETTINGS),cts)

$(TOP_LAYOUT)/4_route.sha: $(TOP_LAYOUT)/3_cts.odb FORCE
	$(call stamp,$< flow/lib/route.tcl $(TOP_LEVEL)/antenna.tcl $(TOP_LEVEL)/scan_balance.tcl \
	  $(TOP_SETTINGS),route)

$(TOP_LAYOUT)/5_final.sha: $(TOP_LAYOUT)/4_route.odb FORCE
	$(call stamp,$< $(TOP_LEVEL)/eco.tcl $(TOP_SETTINGS),eco)

# ---------------------------------------------------------------------------
# Earlier releases
# ---------------------------------------------------------------------------

# An earlier release is rebuilt from its commit in a folder of its own, with
# the thread count of its clean build, and its files must hash as recorded
# from that build. Release 1.1 rebuilds release 1.0 inside its own folder,
# since its top is a logic patch of that layout, so each release is a clone
# with the whole history.
RELEASE_THREADS    := 6
RELEASE_1_0_COMMIT := 9b69efdfb8727bda25d74a78815000f18bccbf03
RELEASE_1_0_GOALS  := layout-top
RELEASE_1_1_COMMIT := 4aed9ab12a239b9af6f89fb62609ac3801f9ac8b
RELEASE_1_1_GOALS  := layout-top build/handoff/dvc_top/SHA256SUMS
RELEASE_1_1_FILES  := .
RELEASE_1_0_FILES  := .

# The hand-off views of releases 1.2 and 1.3 need their release sign-off,
# so only the layouts and netlists of both levels are rebuilt and compared.
# Release 1.3 is a metal patch of release 1.2, which it rebuilds inside its
# own folder. Its patch stage hashes the branch views before any rule of its
# own builds them, so they are made first, and its top layout does not need
# the top's synthesis, which is compared too.
RELEASE_1_2_COMMIT := 4d2ba640f135a6c076fcb2b13b76f776fd96d5b6
RELEASE_1_2_GOALS  := layout-top
RELEASE_1_2_FILES  := ' build/dvc_(top|branch)/'
RELEASE_1_3_COMMIT := 1c43c9bb85eb1a087272fb0ae1d2aa89d1a7a509
RELEASE_1_3_GOALS  := views-branch layout-top synth-top
RELEASE_1_3_FILES  := ' build/dvc_(top|branch)/'
RELEASE_1_4_COMMIT := e586cd74c75c7c47eb6a5a986017fb3d6739d071
RELEASE_1_4_GOALS  := views-branch layout-top synth-top
RELEASE_1_4_FILES  := ' build/dvc_(top|branch)/'
RELEASE_1_5_COMMIT := f37354897b2e7c6339e3b5a5dd707a9bd2b3eeab
RELEASE_1_5_GOALS  := views-branch layout-top synth-top
RELEASE_1_5_FILES  := ' build/dvc_(top|branch)/'
RELEASE_1_6_COMMIT := 8ab6258c9bfc7d02cb07f9c4d1adabab46928257
RELEASE_1_6_GOALS  := views-branch layout-top synth-top
RELEASE_1_6_FILES  := ' build/dvc_(top|branch)/'

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6

release-1.0: build/release_1_0/checked
release-1.1: build/release_1_1/checked
release-1.2: build/release_1_2/checked
release-1.3: build/release_1_3/checked
release-1.4: build/release_1_4/checked
release-1.5: build/release_1_5/checked
release-1.6: build/release_1_6/checked

build/release_%/checked: runs/release_%.sha256
	@git cat-file -e $(RELEASE_$*_COMMIT)^{commit} 2>/dev/null || { \
	  echo "Release $(subst _,.,$*) ($(RELEASE_$*_COMMIT)) is not in this checkout's history, so"; \
	  echo "its layout cannot be rebuilt. Clone the repository with its full history."; exit 1; }
	rm -rf $(@D)/src $@
	git clone --quiet --shared --no-checkout $(CURDIR) $(@D)/src
	git -C $(@D)/src checkout --quiet --detach $(RELEASE_$*_COMMIT)
	$(MAKE) -C $(@D)/src $(RELEASE_$*_GOALS) THREADS=$(RELEASE_THREADS) > $(@D)/make.log 2>&1
	grep -E $(RELEASE_$*_FILES) $< > $(@D)/compared.sha256
	cd $(@D)/src && sha256sum --check --strict $(CURDIR)/$(@D)/compared.sha256
	touch $@

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/1_floorplan.sha
	$(call top_run,$(TOP_LEVEL)/floorplan.tcl,1_floorplan)

$(TOP_LAYOUT)/2_place.odb: $(TOP_LAYOUT)/2_place.sha
	$(call top_run,flow/lib/place.tcl,2_place)

$(TOP_LAYOUT)/2_spares.odb: $(TOP_LAYOUT)/2_spares.sha
	$(call top_run,flow/lib/spares.tcl,2_spares)

$(TOP_LAYOUT)/3_cts.odb: $(TOP_LAYOUT)/3_cts.sha
	$(call top_run,flow/lib/cts.tcl,3_cts)

$(TOP_LAYOUT)/4_route.odb: $(TOP_LAYOUT)/4_route.sha
	$(call top_run,flow/lib/route.tcl,4_route)

$(TOP_LAYOUT)/5_final.odb: $(TOP_LAYOUT)/5_final.sha
	$(call top_run,$(TOP_LEVEL)/eco.tcl,5_eco)

$(TOP_LAYOUT)/1_floorplan.def: $(TOP_LAYOUT)/1_floorplan.odb ;
$(TOP_LAYOUT)/2_place.def $(TOP_LAYOUT)/2_place.v: $(TOP_LAYOUT)/2_place.odb ;

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

$(TOP_LAYOUT)/final.sha: $(TOP_LAYOUT)/5_final.odb FORCE
	$(call stamp,$< flow/lib/finish.tcl flow/lib/corner_spef.tcl flow/lib/scale_spef.py \
	  $(TOP_SETTINGS),finish)

# One SPEF a corner beside the final DEF, extracted in a session of its own
# as the branch writes them with its timing views.
$(TOP_LAYOUT)/final.def: $(TOP_LAYOUT)/final.sha
	$(call top_run,flow/lib/finish.tcl,6_finish)
	for corner in $(TOP_CORNERS); do \
	  CORNER=$$corner $(call top_run,flow/lib/corner_spef.tcl,6_spef_$$corner); \
	done

$(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.sdc $(TOP_LAYOUT)/final.gds_inputs \
    $(addprefix $(TOP_LAYOUT)/final_,$(addsuffix .spef,$(TOP_CORNERS))): $(TOP_LAYOUT)/final.def ;

# The branch GDS brings its SRAMs along.
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds_inputs \
    $(TOP_BRANCH_VIEWS)/dvc_branch.gds flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd design_def=$< -rd inputs=$(TOP_LAYOUT)/final.gds_inputs \
	  -rd out=$@ > $(TOP_LAYOUT)/7_gds.log 2>&1

$(TOP_LAYOUT)/dvc_top.png: $(TOP_LAYOUT)/final.def flow/lib/picture.tcl
	$(top_env) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init flow/lib/picture.tcl > $(TOP_LAYOUT)/7_picture.log 2>&1
