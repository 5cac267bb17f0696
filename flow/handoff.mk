# No rule names a file of the build as a prerequisite, so the hand-off never starts a flow stage
# again. The final files are hashed into stamps of the hand-off's own, and a missing one stops it.
HANDOFF_DIR = $(BUILD)/handoff
# The hand-off reads release 1.3's final files: the ECO's top and release 1.1's lane, which the
# ECO's folder links to. Each level's finish stamp lists the flow inputs of its last stage, with
# paths relative to the checkout that ran it.
HANDOFF_BUILD = $(ECO)
handoff_finish_stamp_neq_lane = $(FIRST_BUILD)/stamps/neq_lane-finish.sha
handoff_finish_stamp_neq_top = $(STAMPS)/eco-finish.sha
handoff_inputs_root_neq_lane = $(BASE_BUILD)/base
handoff_inputs_root_neq_top = .
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = SS TT FF
HANDOFF_SHIFT_CORNERS = SS FF
HANDOFF_MODES = func shift

handoff_views_neq_lane = flow/lane_views.tcl
handoff_views_neq_top = flow/top_views.tcl
handoff_blocks_neq_top = neq_lane
handoff_supply_layers_neq_lane = M6
handoff_supply_layers_neq_top = M8 M9

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),_shift_$(corner).lib) \
  .v _physical.v _SS_rcmax.spef _FF_rcmin.spef $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
handoff_view_name = $(if $(filter shift,$(2)),shift_)$(1)
handoff_block_views = $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(call handoff_view_name,$(2),$(3)).lib)

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/manifest.json)

define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(HANDOFF_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call handoff_stamp,netlist,flow/handoff_netlist.tcl))
$(eval $(call handoff_stamp,spef,flow/handoff_spef.tcl))
$(foreach level,$(LEVELS),$(eval $(call handoff_stamp,$(level)-database,$(addprefix $(HANDOFF_BUILD)/$(level)/,final.odb final.gds final.spef) $(KIT))))
$(foreach level,$(LEVELS),$(eval $(call handoff_stamp,$(level)-views,$(handoff_views_$(level)) flow/view_inputs.tcl flow/settings.tcl $(wildcard constraints/$(level)*.sdc))))
$(foreach level,$(LEVELS),$(eval $(call handoff_stamp,$(level)-sdc,flow/handoff_sdc.tcl flow/settings.tcl flow/stage_reports.tcl $(wildcard constraints/$(level)*.sdc) /opt/signoff/sdc.tcl)))

# one corner and mode a session, the abstract with the slow functional view
define handoff_view
$(4) &: $(HANDOFF_STAMPS)/$(1)-database.sha $(HANDOFF_STAMPS)/$(1)-views.sha $(call handoff_block_views,$(1),$(2),$(3))
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	CORNER=$(2) MODE=$(3) LEVEL=$(1) LEVEL_DIR=$(HANDOFF_DIR)/$(1) KIT=$(KIT) \
	  $(if $(filter SS-func,$(2)-$(3)),ABSTRACT=$(HANDOFF_DIR)/$(1)/$(1).lef.part) \
	  INPUT=$(HANDOFF_BUILD)/$(1)/final.odb SPEF=$(HANDOFF_BUILD)/$(1)/final.spef SDC=constraints/$(1).$(3).sdc \
	  OUTPUT=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_view_name,$(2),$(3)).lib.part \
	  openroad -threads $(THREADS) -exit -no_init -log $(HANDOFF_LOGS)/$(1)/views_$(call handoff_view_name,$(2),$(3)).log \
	  $(handoff_views_$(1))
	$(if $(filter SS-func,$(2)-$(3)),mv $(HANDOFF_DIR)/$(1)/$(1).lef.part $(HANDOFF_DIR)/$(1)/$(1).lef)
	mv $(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_view_name,$(2),$(3)).lib.part \
	  $(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_view_name,$(2),$(3)).lib
endef

# SDC of one mode a session, on both sign-off corners
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(HANDOFF_STAMPS)/$(1)-database.sha $(HANDOFF_STAMPS)/$(1)-sdc.sha \
  $(HANDOFF_DIR)/$(1)/$(1)_SS_rcmax.spef $(HANDOFF_DIR)/$(1)/$(1)_FF_rcmin.spef $(call handoff_block_views,$(1),SS,func) $(call handoff_block_views,$(1),FF,func)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	LEVEL=$(1) MODE=$(2) LEVEL_DIR=$(HANDOFF_DIR)/$(1) KIT=$(KIT) INPUT=$(HANDOFF_BUILD)/$(1)/final.odb \
	  SPEF_MAX=$(HANDOFF_DIR)/$(1)/$(1)_SS_rcmax.spef SPEF_MIN=$(HANDOFF_DIR)/$(1)/$(1)_FF_rcmin.spef OUTPUT=$$@.part \
	  openroad -threads $(THREADS) -exit -no_init -log $(HANDOFF_LOGS)/$(1)/sdc_$(2).log flow/handoff_sdc.tcl
	mv $$@.part $$@
endef

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_STAMPS)/$(1)-database.sha
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_BUILD)/$(1)/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1)_SS_rcmax.spef: $(HANDOFF_STAMPS)/$(1)-database.sha
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_BUILD)/$(1)/final.spef $$@

$(HANDOFF_DIR)/$(1)/$(1)_FF_rcmin.spef: $(HANDOFF_STAMPS)/$(1)-database.sha $(HANDOFF_STAMPS)/spef.sha
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	INPUT=$(HANDOFF_BUILD)/$(1)/final.odb OUTPUT=$$@.part \
	  openroad -threads $(THREADS) -exit -no_init -log $(HANDOFF_LOGS)/$(1)/spef.log flow/handoff_spef.tcl
	mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: $(HANDOFF_STAMPS)/$(1)-database.sha $(HANDOFF_STAMPS)/netlist.sha
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	KIT=$(KIT) INPUT=$(HANDOFF_BUILD)/$(1)/final.odb \
	  LOGICAL=$(HANDOFF_DIR)/$(1)/$(1).v.part PHYSICAL=$(HANDOFF_DIR)/$(1)/$(1)_physical.v.part \
	  openroad -exit -no_init -log $(HANDOFF_LOGS)/$(1)/netlist.log flow/handoff_netlist.tcl
	mv $(HANDOFF_DIR)/$(1)/$(1).v.part $(HANDOFF_DIR)/$(1)/$(1).v
	mv $(HANDOFF_DIR)/$(1)/$(1)_physical.v.part $(HANDOFF_DIR)/$(1)/$(1)_physical.v

$(call handoff_view,$(1),SS,func,$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_SS.lib)
$(call handoff_view,$(1),TT,func,$(HANDOFF_DIR)/$(1)/$(1)_TT.lib)
$(call handoff_view,$(1),FF,func,$(HANDOFF_DIR)/$(1)/$(1)_FF.lib)

# The manifest is written on every run, since it records the checkout as well as the files.
$(HANDOFF_DIR)/$(1)/manifest.json: $(call handoff_files,$(1)) FORCE
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --folder $(HANDOFF_DIR)/$(1) --build $(HANDOFF_BUILD)/$(1) \
	  --stamp $(handoff_finish_stamp_$(1)) --inputs-root $(handoff_inputs_root_$(1)) --views-script $(handoff_views_$(1)) --gds-log $(HANDOFF_BUILD)/$(1)/gds.log \
	  --supply-layers $(handoff_supply_layers_$(1)) --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SHIFT_CORNERS),\
  $(eval $(call handoff_view,$(level),$(corner),shift,$(HANDOFF_DIR)/$(level)/$(level)_shift_$(corner).lib))))
