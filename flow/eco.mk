# The top's functional ECO on release 1.2 (flow/base.mk). The changed RTL is synthesised with the
# base's own script and settings, the registers whose next state changed take their new cones in
# the base's routed top, and only the nets that the patch changed are routed, every other wire
# held. The lane is the base's, unchanged: the ECO's folder links to it.
ECO_NAME = eco2
ECO = $(BUILD)/$(ECO_NAME)
ECO_TOP = $(ECO)/neq_top
ECO_LANE = $(ECO)/neq_lane
ECO_PATCH = $(ECO_TOP)/$(ECO_NAME)_patch
eco_env = LEVEL=neq_top LEVEL_DIR=$(ECO_TOP) KIT=$(KIT) THREADS=$(THREADS) SDC=constraints/neq_top.func.sdc \
  ECO_NAME=$(ECO_NAME)
eco_run = openroad -threads $(THREADS) -exit -no_init -log $(ECO_TOP)/$(1).log flow/$(2).tcl

.PHONY: $(ECO_NAME) $(ECO_NAME)-synth $(ECO_NAME)-gds-diff

$(ECO_NAME): $(ECO_TOP)/final.gds $(ECO_TOP)/final_$(ECO_NAME).png

$(ECO_NAME)-synth: $(ECO_TOP)/synth.v

$(ECO_LANE): $(STAMPS)/base-verified.sha
	mkdir -p $(ECO_TOP)
	ln -sfn ../base/build/$(BASE_ECO)/neq_lane $(ECO_LANE)

$(eval $(call stamp,eco-synth,$(call design_files,neq_top) rtl/neq_coeffs.vh))
$(ECO_TOP)/synth.v: $(STAMPS)/eco-synth.sha $(STAMPS)/base-verified.sha
	mkdir -p $(ECO_TOP)
	cd $(BASE) && LEVEL=neq_top LEVEL_DIR=$(abspath $(ECO_TOP)) KIT=build/kit/kit.tcl \
	  RTL_FILES="$(abspath $(call design_files,neq_top))" yosys -q -l $(abspath $(ECO_TOP))/synth.log -c flow/synth.tcl

# An endpoint whose change is one more term in its function takes one of these at its pin.
ECO_GATE_CELLS = AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L
$(eval $(call stamp,eco-cones,scripts/eco_cones.py flow/eco.mk))
$(ECO_PATCH).txt: $(STAMPS)/eco-cones.sha $(ECO_TOP)/synth.v $(KIT) | $(ECO_LANE)
	$(PYTHON) scripts/eco_cones.py --old $(BASE_TOP)/synth.v --new $(ECO_TOP)/synth.v --top neq_top \
	  --liberty $(call kit_list,kit_libs(SS)) --lef $(ECO_LANE)/neq_lane.lef --layout $(BASE_TOP)/final.v \
	  --gate-cells $(ECO_GATE_CELLS) --out $@ > $(ECO_PATCH)_cones.log || { cat $(ECO_PATCH)_cones.log; rm -f $@; exit 1; }
	cat $(ECO_PATCH)_cones.log

eco_stage_inputs = flow/$(1).tcl flow/eco_place.tcl flow/settings.tcl flow/stage_reports.tcl flow/neq_top/rc.tcl \
  $(wildcard constraints/neq_top*.sdc)
$(eval $(call stamp,eco-patch,$(call eco_stage_inputs,eco_patch)))
$(eval $(call stamp,eco-route,$(call eco_stage_inputs,eco_route) flow/held_route.tcl flow/route_repair.tcl))
$(eval $(call stamp,eco-repair,$(call eco_stage_inputs,eco_repair)))
$(eval $(call stamp,eco-finish,$(call eco_stage_inputs,eco_finish) flow/route_repair.tcl))

$(ECO_PATCH).odb: $(STAMPS)/eco-patch.sha $(ECO_PATCH).txt
	$(eco_env) INPUT=$(BASE_TOP)/final.odb BASE_SPEF=$(BASE_TOP)/final.spef PATCH=$(ECO_PATCH).txt OUTPUT=$@ \
	  $(call eco_run,$(ECO_NAME)_patch,eco_patch)

$(ECO_TOP)/$(ECO_NAME)_route.odb: $(STAMPS)/eco-route.sha $(ECO_PATCH).odb
	$(eco_env) INPUT=$(ECO_PATCH).odb ECO_ROUND=$(ECO_NAME)_route ECO_PREVIOUS=base OUTPUT=$@ \
	  $(call eco_run,$(ECO_NAME)_route,eco_route)

$(ECO_TOP)/$(ECO_NAME)_repair.odb: $(STAMPS)/eco-repair.sha $(ECO_TOP)/$(ECO_NAME)_route.odb
	$(eco_env) INPUT=$(ECO_TOP)/$(ECO_NAME)_route.odb SPEF=$(ECO_TOP)/$(ECO_NAME)_route.spef OUTPUT=$@ \
	  $(call eco_run,$(ECO_NAME)_repair,eco_repair)

$(ECO_TOP)/$(ECO_NAME)_fix.odb: $(STAMPS)/eco-route.sha $(ECO_TOP)/$(ECO_NAME)_repair.odb
	$(eco_env) INPUT=$(ECO_TOP)/$(ECO_NAME)_repair.odb ECO_ROUND=$(ECO_NAME)_fix ECO_PREVIOUS=$(ECO_NAME)_route \
	  OUTPUT=$@ $(call eco_run,$(ECO_NAME)_fix,eco_route)

$(ECO_TOP)/final.odb: $(STAMPS)/eco-finish.sha $(ECO_TOP)/$(ECO_NAME)_fix.odb
	$(eco_env) INPUT=$(ECO_TOP)/$(ECO_NAME)_fix.odb ECO_PREVIOUS=$(ECO_NAME)_fix BASE_DB=$(BASE_TOP)/final.odb \
	  OUTPUT=$@ $(call eco_run,finish,eco_finish)

$(ECO_TOP)/final.gds: $(STAMPS)/gds.sha $(ECO_TOP)/final.odb
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(ECO_TOP)/final.def --top neq_top --tech $(KLAYOUT_TECH) \
	  --lef $(call kit_list,kit_lefs) $(ECO_LANE)/neq_lane.lef --gds $(call kit_list,kit_cell_gds) $(ECO_LANE)/final.gds \
	  --allow-empty '$(GDS_EMPTY)' --out $@ > $(ECO_TOP)/gds.log

$(ECO_TOP)/final_$(ECO_NAME).png: flow/eco_picture.tcl $(ECO_TOP)/final.odb
	QT_QPA_PLATFORM=offscreen INPUT=$(ECO_TOP)/final.odb REPORT=$(ECO_TOP)/final_$(ECO_NAME).rpt OUTPUT=$@ \
	  openroad -gui -no_init -log $(ECO_TOP)/picture.log flow/eco_picture.tcl > /dev/null

# Layers of the final GDS that differ from the base's, and by how many shapes. Only the top's
# signal layers may differ: the new cells and the fill are placements of kit cells.
ECO_LAYERS = M2,M3,M4,M5,M6,M7
$(ECO_NAME)-gds-diff:
	$(KLAYOUT_PYTHON) scripts/gds_diff.py $(BASE_TOP)/final.gds $(ECO_TOP)/final.gds --top neq_top \
	  --expect-layers $(ECO_LAYERS) --json $(ECO_TOP)/gds_diff.json
