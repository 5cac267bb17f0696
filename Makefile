THREADS = 8
BUILD = build
PYTHON = python3
LEVELS = neq_lane neq_top
STAGES = floorplan place cts grt route eco fix finish

KIT = $(BUILD)/kit/kit.tcl
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all setup synth $(STAGES) $(foreach level,$(LEVELS),$(level)-synth $(level)-check-floorplan $(level)-gds $(addprefix $(level)-,$(STAGES)))

all: finish

# A step is redone when the content of its inputs changes, not their dates: each step's input files
# are hashed into a stamp that is rewritten only when the hash differs, so a checkout laid anew over
# an old build folder rebuilds nothing that is unchanged.
STAMPS = $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# technology set-up
setup: $(KIT)

$(eval $(call stamp,kit,flow/kit_setup.tcl))

$(KIT): $(STAMPS)/kit.sha
	tclsh flow/kit_setup.tcl $(BUILD)/kit

# synthesis
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

define synthesis
$(1)-synth: $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.v: $(STAMPS)/$(1)-synth.sha $(KIT)
	mkdir -p $(BUILD)/$(1)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) KIT=$(KIT) RTL_FILES="$(call design_files,$(1))" \
	  yosys -q -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level)-synth,flow/synth.tcl flow/settings.tcl designs/$(level).json $(call design_files,$(level)) rtl/neq_coeffs.vh)))

# physical stages, one openroad script and one database each
define stage
$(1)-$(2): $(BUILD)/$(1)/$(4)

$(BUILD)/$(1)/$(4): $(STAMPS)/$(1)-$(2).sha $(KIT) $(BUILD)/$(1)/$(3)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) KIT=$(KIT) THREADS=$(THREADS) INPUT=$(BUILD)/$(1)/$(3) OUTPUT=$$@ \
	  SDC=constraints/$(1).func.sdc openroad -threads $(THREADS) -exit -no_init -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl
endef

$(foreach level,$(LEVELS),$(eval $(call stage,$(level),floorplan,synth.v,floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),place,floorplan.odb,place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),cts,place.odb,cts.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),grt,cts.odb,grt.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),route,grt.odb,route.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),eco,route.odb,eco.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),fix,eco.odb,fix.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),finish,fix.odb,final.odb)))

# inputs of each stage: its script, the settings, the constraints, and the level scripts and scan steps
stage_inputs = flow/$(2).tcl flow/settings.tcl $(wildcard constraints/$(1)*.sdc)
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level)-floorplan,$(call stage_inputs,$(level),floorplan) flow/scan_swap.tcl $(wildcard $(addprefix flow/$(level)/,floorplan.tcl pins.tcl pdn.tcl corner_rows.tcl mouth_rows.tcl)))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level)-place,$(call stage_inputs,$(level),place) flow/$(level)/rc.tcl flow/scan_stitch.tcl flow/slvt_share.tcl flow/mirror_cells.tcl flow/port_buffers.tcl $(wildcard flow/$(level)/place*.tcl flow/$(level)/mouth_rows.tcl))))
$(foreach level,$(LEVELS),$(foreach stage,cts grt route eco fix finish,$(eval $(call stamp,$(level)-$(stage),$(call stage_inputs,$(level),$(stage)) $(if $(filter fix,$(stage)),flow/eco.tcl $(wildcard flow/$(level)/eco.tcl)) $(if $(filter route eco fix,$(stage)),flow/route_repair.tcl) $(if $(filter eco fix,$(stage)),flow/held_route.tcl) flow/stage_reports.tcl flow/port_buffers.tcl $(wildcard flow/$(level)/$(stage).tcl) $(if $(filter cts grt route eco,$(stage)),flow/$(level)/rc.tcl) $(if $(filter cts,$(stage)),$(wildcard flow/$(level)/corner_rows.tcl) flow/mirror_cells.tcl)))))

# floorplan and scan targets held on the placed level
define floorplan_check
$(1)-check-floorplan: $(BUILD)/$(1)/place.odb
	LEVEL=$(1) KIT=$(KIT) DATABASE=$(BUILD)/$(1)/place.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check,$(level))))

# The top places the lane by its abstract and timing views. LANE_VIEW_STAGE names the lane database
# they are written from: place until the lane's finish stage has run, final after it.
LANE_VIEW_STAGE = $(if $(wildcard $(BUILD)/neq_lane/final.odb),final,place)
LANE_DIR = $(BUILD)/neq_lane
LANE_VIEWS = $(LANE_DIR)/neq_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/neq_lane_$(corner).lib)

# one corner a session, the abstract with the slow view
define lane_view
$(1): $(STAMPS)/lane-views.sha $(KIT) $(LANE_DIR)/$(LANE_VIEW_STAGE).odb
	CORNER=$(2) LEVEL=neq_lane LEVEL_DIR=$(LANE_DIR) KIT=$(KIT) $(3) \
	  $(if $(filter final,$(LANE_VIEW_STAGE)),SPEF=$(LANE_DIR)/final.spef) \
	  INPUT=$(LANE_DIR)/$(LANE_VIEW_STAGE).odb OUTPUT=$(LANE_DIR)/neq_lane_$(2).lib SDC=constraints/neq_lane.func.sdc \
	  openroad -threads $(THREADS) -exit -no_init -log $(LANE_DIR)/views_$(2).log flow/lane_views.tcl
endef
$(eval $(call stamp,lane-views,flow/lane_views.tcl flow/view_inputs.tcl flow/settings.tcl flow/neq_lane/rc.tcl $(wildcard constraints/neq_lane*.sdc)))
$(eval $(call lane_view,$(LANE_DIR)/neq_lane.lef $(LANE_DIR)/neq_lane_SS.lib &,SS,ABSTRACT=$(LANE_DIR)/neq_lane.lef))
$(eval $(call lane_view,$(LANE_DIR)/neq_lane_TT.lib,TT,))
$(eval $(call lane_view,$(LANE_DIR)/neq_lane_FF.lib,FF,))

.PHONY: neq_lane-views
neq_lane-views: $(LANE_VIEWS)

$(foreach stage,floorplan place cts route final,$(BUILD)/neq_top/$(stage).odb): $(LANE_VIEWS)

# The top's hand-off views for chip integration, from its final database and extracted parasitics
# with the lanes' views of the same corner, one corner a session.
TOP_DIR = $(BUILD)/neq_top
TOP_VIEWS = $(TOP_DIR)/neq_top.lef $(foreach corner,SS TT FF,$(TOP_DIR)/neq_top_$(corner).lib)

define top_view
$(1): $(STAMPS)/top-views.sha $(KIT) $(TOP_DIR)/final.odb $(LANE_VIEWS)
	CORNER=$(2) LEVEL_DIR=$(TOP_DIR) KIT=$(KIT) $(3) INPUT=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final.spef \
	  OUTPUT=$(TOP_DIR)/neq_top_$(2).lib SDC=constraints/neq_top.func.sdc \
	  openroad -threads $(THREADS) -exit -no_init -log $(TOP_DIR)/views_$(2).log flow/top_views.tcl
endef
$(eval $(call stamp,top-views,flow/top_views.tcl flow/view_inputs.tcl flow/settings.tcl $(wildcard constraints/neq_top*.sdc)))
$(eval $(call top_view,$(TOP_DIR)/neq_top.lef $(TOP_DIR)/neq_top_SS.lib &,SS,ABSTRACT=$(TOP_DIR)/neq_top.lef))
$(eval $(call top_view,$(TOP_DIR)/neq_top_TT.lib,TT,))
$(eval $(call top_view,$(TOP_DIR)/neq_top_FF.lib,FF,))

.PHONY: neq_top-views
neq_top-views: $(TOP_VIEWS)

# GDS from the final DEF and the kit's cell layouts. The kit ships no layout for the fakeram
# macros, so they stay empty cells and are judged by their LEF pins.
KLAYOUT_PYTHON = $(PYTHON_EXE)
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_EMPTY = fakeram_.*
kit_list = $(shell echo 'source $(KIT); puts $$$(1)' | tclsh)
level_lefs_neq_top = $(LANE_DIR)/neq_lane.lef
level_gds_neq_top = $(LANE_DIR)/final.gds

define stream
$(1)-gds: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/final.gds: $(STAMPS)/gds.sha $(BUILD)/$(1)/final.odb $(level_gds_$(1))
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(KLAYOUT_TECH) \
	  --lef $$(call kit_list,kit_lefs) $(level_lefs_$(1)) --gds $$(call kit_list,kit_cell_gds) $(level_gds_$(1)) \
	  --allow-empty '$(GDS_EMPTY)' --out $$@ > $(BUILD)/$(1)/gds.log
endef
$(eval $(call stamp,gds,flow/stream_gds.py))
$(foreach level,$(LEVELS),$(eval $(call stream,$(level))))

# scan shift simulation through every chain of a level's final netlist, as it stands
.PHONY: neq_lane-scan neq_top-scan
neq_lane-scan:
	scripts/scan_shift.sh -o $(BUILD)/scan/neq_lane neq_lane $(BUILD)/neq_lane/final.v

neq_top-scan:
	scripts/scan_shift.sh -o $(BUILD)/scan/neq_top neq_top $(BUILD)/neq_top/final.v $(BUILD)/neq_lane/final.v

# Own checks judge the final databases as they stand and build nothing, so that a check never
# starts a rebuild of what it judges. A missing file fails the check.
.PHONY: $(foreach level,$(LEVELS),$(level)-stage-margins) slvt-share
$(foreach level,$(LEVELS),$(level)-stage-margins): %-stage-margins:
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* KIT=$(KIT) openroad -exit -no_init scripts/place_summary.tcl
	$(PYTHON) scripts/stage_margins.py --out $(BUILD)/checks/$*_stage_margins.rst $(BUILD)/$*

# flat timing over both levels' final netlists and parasitics, one corner and mode a session
FLAT_RUNS = SS-func FF-func SS-shift FF-shift
.PHONY: flat-timing flat-clock $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl

flat-clock:
	CORNER=SS sta -no_init -no_splash -threads 3 -exit scripts/flat_clock.tcl

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)

# the LMS loop, measured inside every lane's RTL by a bench of its own, since sign-off's bench
# may only drive and watch the ports
.PHONY: lms-loop
lms-loop:
	scripts/lms_loop.sh -o $(BUILD)/lms_loop

# The top's bumps for sign-off's drop analysis, one of each rail every 50 um on its group of M9 straps. The
# file is committed, since sign-off reads it, and is rewritten from the floorplan by this target.
.PHONY: neq_top-bumps
neq_top-bumps: $(BUILD)/neq_top/floorplan.odb
	DATABASE=$< OUTPUT=signoff/neq_top.bumps.toml openroad -exit -no_init scripts/bump_sources.tcl

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts.odb)
grt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/grt.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route.odb)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco.odb)
fix: $(foreach level,$(LEVELS),$(BUILD)/$(level)/fix.odb)
finish: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)

# continuous integration: the set-up and the generated coefficients first, then four groups side
# by side, each stopping at its first failure
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_CORES = 5
CI = $(BUILD)/ci

define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(CI)/$(subst $(space),-,$(1)).log 2>&1; then \
	  echo "$(1): passed in $$(($$(date +%s) - start)) s" | tee -a $(CI)/steps.txt; \
	else \
	  echo "$(1): FAILED after $$(($$(date +%s) - start)) s, log in $(CI)/$(subst $(space),-,$(1)).log" | tee -a $(CI)/steps.txt; \
	  tail -20 $(CI)/$(subst $(space),-,$(1)).log; \
	  exit 1; \
	fi
endef

space := $(subst ,, )

.PHONY: ci ci-four-state ci-lane-function ci-top-function ci-lane-flow
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/steps.txt
	@date +%s > $(CI)/start.txt
	$(call ci_step,setup,$(MAKE) setup)
	$(call ci_step,coefficients,$(PYTHON) model/gen_rtl_coeffs.py --check)
	@$(MAKE) -k -j 4 ci-four-state ci-lane-function ci-top-function ci-lane-flow || true
	@echo "ci: took $$(($$(date +%s) - $$(cat $(CI)/start.txt))) s"
	@echo "ci: $$(grep -c ': passed' $(CI)/steps.txt) passed, $$(grep -c ': FAILED' $(CI)/steps.txt) failed"
	@! grep -q ': FAILED' $(CI)/steps.txt

ci-four-state:
	$(call ci_step,four-state,scripts/four_state.sh -o $(BUILD)/xcheck)

ci-lane-function:
	$(call ci_step,lane function,signoff run signoff/neq_lane.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI)/lane-function)

ci-top-function:
	$(call ci_step,top function,signoff run signoff/neq_top.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI)/top-function)

ci-lane-flow:
	$(call ci_step,lane synthesis,$(MAKE) neq_lane-synth)
	$(call ci_step,lane floorplan,$(MAKE) neq_lane-floorplan)
	$(call ci_step,lane placement,$(MAKE) neq_lane-place)
	$(call ci_step,lane early,signoff run signoff/neq_lane.toml --early $(BUILD)/neq_lane/place.odb -j 2 --out $(CI)/lane-early)
	$(call ci_step,lane floorplan check,$(MAKE) neq_lane-check-floorplan)
	$(call ci_step,lane views,$(MAKE) LANE_VIEW_STAGE=place neq_lane-views)
	$(call ci_step,top synthesis,$(MAKE) neq_top-synth)
	$(call ci_step,top early,signoff run signoff/neq_top.toml --early $(BUILD)/neq_top/synth.v -j 2 --out $(CI)/top-early)

# stage results of the ECO build by content, the base's lane with them, and two builds compared
# stage by stage (OTHER: a build folder or a file of recorded hashes)
.PHONY: stage-hashes compare-builds
stage-hashes:
	$(PYTHON) scripts/stage_hashes.py $(ECO) --eco $(ECO_NAME) --out $(BUILD)/stage_hashes.txt

compare-builds:
	$(if $(OTHER),,$(error OTHER must name the build folder or hash file to compare with))
	$(PYTHON) scripts/stage_hashes.py $(ECO) $(if $(wildcard $(OTHER)/.),$(OTHER)/$(ECO_NAME),$(OTHER)) --eco $(ECO_NAME)

# hand-off views of every level, and the clean rebuild with sign-off and every own check
include flow/base.mk
include flow/eco.mk
include flow/handoff.mk
include flow/signoff.mk
