# fseq_top: synthesis to GDS around the four channel partitions, and the hand-off views

fseq_top_BUILD := $(BUILD)/fseq_top
fseq_top_SETTINGS := flow/fseq_top/settings.tcl
fseq_top_SDC := constraints/fseq_top.sdc
fseq_top_RTL ?= $(sort $(wildcard rtl/*.sv))
fseq_top_MACROS := $(call setting,$(fseq_top_SETTINGS),macros)

# The partition's abstract and timing views come from its own flow. The top's stages up to its
# global route run on the early views (the abstract from the partition's placement, Liberty from
# its clock tree), so that the top is placed while the partition is routed; detailed routing and
# every later stage run on the final views, once the final abstract is found to have the early
# one's geometry (abstract_match.txt).
fseq_top_PARTITION_LEF ?= $(fseq_channel_BUILD)/fseq_channel.lef
fseq_top_PARTITION_LIB ?= $(fseq_channel_BUILD)/fseq_channel_%s.lib
fseq_top_PARTITION_LIBS := $(foreach corner,slow fast,$(subst %s,$(corner),$(fseq_top_PARTITION_LIB)))
fseq_top_EARLY_LEF ?= $(fseq_channel_BUILD)/fseq_channel_place.lef
fseq_top_EARLY_LIB ?= $(fseq_channel_BUILD)/fseq_channel_cts_%s.lib
fseq_top_EARLY_LIBS := $(foreach corner,slow fast,$(subst %s,$(corner),$(fseq_top_EARLY_LIB)))
fseq_top_KIT_COMMON := $(KIT_CELL_VIEWS) $(call kit_macro_views,$(fseq_top_MACROS)) flow/fseq_top/views.tcl
fseq_top_KIT := $(fseq_top_KIT_COMMON) $(fseq_top_PARTITION_LEF) $(fseq_top_PARTITION_LIBS)
fseq_top_KIT_EARLY := $(fseq_top_KIT_COMMON) $(fseq_top_EARLY_LEF) $(fseq_top_EARLY_LIBS)
fseq_top_ENV := LEVEL_SETTINGS=$(fseq_top_SETTINGS) LEVEL_BUILD=$(fseq_top_BUILD) LEVEL_SDC=$(fseq_top_SDC) \
  PARTITION_LEF=$(fseq_top_PARTITION_LEF) PARTITION_LIB=$(fseq_top_PARTITION_LIB)
fseq_top_ENV_EARLY := LEVEL_SETTINGS=$(fseq_top_SETTINGS) LEVEL_BUILD=$(fseq_top_BUILD) LEVEL_SDC=$(fseq_top_SDC) \
  PARTITION_LEF=$(fseq_top_EARLY_LEF) PARTITION_LIB=$(fseq_top_EARLY_LIB)

# Synthesis, or a netlist given on the command line (fseq_top_NETLIST=FILE), whose stat.json beside it
# is reported too
ifneq ($(fseq_top_NETLIST),)
$(fseq_top_BUILD)/synth.stamp: $(fseq_top_NETLIST) FORCE
	@$(STAMP) $@ $(fseq_top_NETLIST) flow/fseq_top/strip_parameters.py
$(fseq_top_BUILD)/synth.v: $(fseq_top_BUILD)/synth.stamp
	@mkdir -p $(fseq_top_BUILD)
	cp $(fseq_top_NETLIST) $@.partial
	@$(PYTHON) flow/fseq_top/strip_parameters.py $@.partial --module fseq_channel
	@mv $@.partial $@
	@if [ -f $(dir $(fseq_top_NETLIST))synth_stat.json ]; then \
	  cp $(dir $(fseq_top_NETLIST))synth_stat.json $(fseq_top_BUILD)/synth_stat.json; \
	  $(PYTHON) flow/common/cell_report.py $(fseq_top_BUILD)/synth_stat.json --design fseq_top \
	    --macros $(fseq_top_MACROS) fseq_channel | tee $(fseq_top_BUILD)/cells.txt; fi
else
$(fseq_top_BUILD)/synth.stamp: $(fseq_top_RTL) FORCE
	@$(STAMP) $@ $(fseq_top_RTL) flow/common/synth.tcl flow/common/abc_delay.script \
	  $(call setting,$(fseq_top_SETTINGS),abc_script) flow/common/cell_report.py flow/common/kit.tcl flow/fseq_top/strip_parameters.py $(fseq_top_SETTINGS) \
	  $(KIT_CELL_VIEWS) $(call kit_macro_views,$(fseq_top_MACROS)) $(STAMP_VALUES)
$(fseq_top_BUILD)/synth.v: $(fseq_top_BUILD)/synth.stamp
	@$(RUN) $(fseq_top_BUILD)/synth.log env $(fseq_top_ENV) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILES="$(fseq_top_RTL)" $(YOSYS) -c flow/common/synth.tcl
	@$(PYTHON) flow/fseq_top/strip_parameters.py $@ --module fseq_channel
	@$(PYTHON) flow/common/cell_report.py $(fseq_top_BUILD)/synth_stat.json --design fseq_top \
	  --macros $(fseq_top_MACROS) fseq_channel | tee $(fseq_top_BUILD)/cells.txt
endif

# Cells padded in placement, from the kit's LEF
$(fseq_top_BUILD)/padded_masters.stamp: FORCE
	@$(STAMP) $@ $(KIT_CELL_LEF) flow/common/padding.py flow/common/rules.tcl
$(fseq_top_BUILD)/padded_masters.txt: $(fseq_top_BUILD)/padded_masters.stamp
	@$(PYTHON) flow/common/padding.py $(KIT_CELL_LEF) \
	  --min-pins $(call setting,flow/common/rules.tcl,padding_pin_count) --output $@

# Physical stages
$(eval $(call openroad_stage,fseq_top,floorplan,flow/fseq_top/floorplan.tcl,$(fseq_top_BUILD)/synth.v \
  $(fseq_top_BUILD)/padded_masters.txt $(fseq_top_EARLY_LEF) $(fseq_top_EARLY_LIBS) flow/fseq_top/pin_grid.tcl,EARLY))
$(eval $(call openroad_stage,fseq_top,pdn,flow/fseq_top/pdn.tcl,$(fseq_top_BUILD)/floorplan.odb flow/common/stacks.tcl,EARLY))
$(eval $(call openroad_stage,fseq_top,global_place,flow/fseq_top/global_place.tcl,$(fseq_top_BUILD)/pdn.odb \
  $(fseq_top_BUILD)/padded_masters.txt flow/common/scan.tcl,EARLY))
$(eval $(call openroad_stage,fseq_top,place,flow/fseq_top/place.tcl,$(fseq_top_BUILD)/global_place.odb \
  $(fseq_top_BUILD)/padded_masters.txt flow/fseq_top/repair.tcl,EARLY))

$(eval $(call openroad_stage,fseq_top,cts,flow/fseq_top/cts.tcl,$(fseq_top_BUILD)/place.odb \
  $(fseq_top_BUILD)/padded_masters.txt flow/common/clock.tcl flow/fseq_top/clock_entry.tcl flow/fseq_top/partition_clock.tcl \
  flow/fseq_top/repair.tcl,EARLY))
$(eval $(call openroad_gui_stage,fseq_top,global_route,flow/fseq_top/global_route.tcl,$(fseq_top_BUILD)/cts.odb \
  flow/common/routing.tcl flow/fseq_top/antenna.tcl flow/fseq_top/pin_grid.tcl flow/fseq_top/repair.tcl,EARLY))

# The top is routed on the early abstract's pins: route only if the final abstract has the same
# outline and pins, and add the final abstract's obstructions to the partition in the route stage
$(eval $(call content_stamp,$(fseq_top_BUILD)/abstract_match.stamp,$(fseq_top_EARLY_LEF) $(fseq_top_PARTITION_LEF) \
  scripts/check_abstract_match.py))
$(fseq_top_BUILD)/abstract_match.txt: $(fseq_top_BUILD)/abstract_match.stamp
	@$(PYTHON) scripts/check_abstract_match.py $(fseq_top_EARLY_LEF) $(fseq_top_PARTITION_LEF) \
	  --obstructions $(fseq_top_BUILD)/partition_obstructions.txt > $@.partial || (cat $@.partial; exit 1)
	@mv $@.partial $@
	@tail -1 $@
$(eval $(call openroad_stage,fseq_top,route,flow/fseq_top/route.tcl,$(fseq_top_BUILD)/global_route.odb \
  $(fseq_top_BUILD)/abstract_match.txt flow/common/routing.tcl))
fseq_top_CORNERS := $(call setting,$(fseq_top_SETTINGS),view_corners)

# Timing ECO on the routed database with its extracted parasitics, then the final database
$(eval $(call content_stamp,$(fseq_top_BUILD)/route_parasitics.stamp,$(fseq_top_BUILD)/route.odb \
  flow/fseq_top/parasitics.tcl flow/common/extract.tcl $(FLOW_COMMON) $(fseq_top_SETTINGS) $(fseq_top_KIT)))
$(fseq_top_BUILD)/route.spef: $(fseq_top_BUILD)/route_parasitics.stamp
	@$(RUN) $(fseq_top_BUILD)/route_parasitics.log env $(fseq_top_ENV) $(OPENROAD) -no_init -exit \
	  flow/fseq_top/parasitics.tcl
$(fseq_top_CORNERS:%=$(fseq_top_BUILD)/route_%.spef): $(fseq_top_BUILD)/route.spef ;
$(eval $(call openroad_stage,fseq_top,eco,flow/fseq_top/eco.tcl,$(fseq_top_BUILD)/route.odb \
  $(fseq_top_CORNERS:%=$(fseq_top_BUILD)/route_%.spef) flow/common/routing.tcl flow/common/repairs.tcl flow/common/clock.tcl \
  flow/fseq_top/pin_grid.tcl flow/fseq_top/partition_clock.tcl flow/fseq_top/clock_leaves.tcl flow/common/reset_tree.tcl))
$(eval $(call content_stamp,$(fseq_top_BUILD)/eco_parasitics.stamp,$(fseq_top_BUILD)/eco.odb \
  flow/fseq_top/parasitics.tcl flow/common/extract.tcl $(FLOW_COMMON) $(fseq_top_SETTINGS) $(fseq_top_KIT)))
$(fseq_top_BUILD)/eco.spef: $(fseq_top_BUILD)/eco_parasitics.stamp
	@$(RUN) $(fseq_top_BUILD)/eco_parasitics.log env $(fseq_top_ENV) PARASITICS_STAGE=eco $(OPENROAD) -no_init -exit \
	  flow/fseq_top/parasitics.tcl
$(fseq_top_CORNERS:%=$(fseq_top_BUILD)/eco_%.spef): $(fseq_top_BUILD)/eco.spef ;
$(eval $(call openroad_stage,fseq_top,eco2,flow/fseq_top/eco2.tcl,$(fseq_top_BUILD)/eco.odb \
  $(fseq_top_CORNERS:%=$(fseq_top_BUILD)/eco_%.spef) flow/fseq_top/eco.tcl flow/common/routing.tcl flow/common/repairs.tcl flow/common/clock.tcl \
  flow/fseq_top/pin_grid.tcl flow/fseq_top/partition_clock.tcl flow/fseq_top/clock_leaves.tcl flow/common/reset_tree.tcl))

# Closing round on the second round's extraction: hold and drivers near their limits
$(eval $(call content_stamp,$(fseq_top_BUILD)/eco2_parasitics.stamp,$(fseq_top_BUILD)/eco2.odb \
  flow/fseq_top/parasitics.tcl flow/common/extract.tcl $(FLOW_COMMON) $(fseq_top_SETTINGS) $(fseq_top_KIT)))
$(fseq_top_BUILD)/eco2.spef: $(fseq_top_BUILD)/eco2_parasitics.stamp
	@$(RUN) $(fseq_top_BUILD)/eco2_parasitics.log env $(fseq_top_ENV) PARASITICS_STAGE=eco2 $(OPENROAD) -no_init -exit \
	  flow/fseq_top/parasitics.tcl
$(fseq_top_CORNERS:%=$(fseq_top_BUILD)/eco2_%.spef): $(fseq_top_BUILD)/eco2.spef ;
$(eval $(call content_stamp,$(fseq_top_BUILD)/eco3.stamp,$(fseq_top_BUILD)/eco2.odb \
  $(fseq_top_CORNERS:%=$(fseq_top_BUILD)/eco2_%.spef) flow/fseq_top/eco_close.tcl flow/common/routing.tcl \
  flow/common/repairs.tcl flow/common/reports.tcl flow/fseq_top/pin_grid.tcl $(FLOW_COMMON) $(fseq_top_SETTINGS) \
  $(fseq_top_SDC) $(fseq_top_KIT)))
$(fseq_top_BUILD)/eco3.odb: $(fseq_top_BUILD)/eco3.stamp
	@$(RUN) $(fseq_top_BUILD)/eco3.log env $(fseq_top_ENV) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(OPENROAD) -no_init -exit \
	  flow/fseq_top/eco_close.tcl
$(eval $(call content_stamp,$(fseq_top_BUILD)/eco3_def.stamp,$(fseq_top_BUILD)/eco3.odb flow/fseq_top/handoff.tcl \
  $(FLOW_COMMON) $(fseq_top_SETTINGS) $(fseq_top_KIT)))
$(fseq_top_BUILD)/eco3.def: $(fseq_top_BUILD)/eco3_def.stamp
	@$(RUN) $(fseq_top_BUILD)/eco3_def.log env $(fseq_top_ENV) HANDOFF_PART=write $(OPENROAD) -no_init -exit \
	  flow/fseq_top/handoff.tcl
$(eval $(call openroad_stage,fseq_top,handoff,flow/fseq_top/handoff.tcl,$(fseq_top_BUILD)/eco3.def \
  flow/fseq_top/stripe_gaps.tcl))
$(eval $(call openroad_gui_stage,fseq_top,final,flow/fseq_top/final.tcl,$(fseq_top_BUILD)/handoff.odb \
  flow/common/extract.tcl))
fseq_top_MODES := $(call setting,$(fseq_top_SETTINGS),view_modes)
$(fseq_top_BUILD)/final.def $(fseq_top_BUILD)/final.v $(fseq_top_CORNERS:%=$(fseq_top_BUILD)/final_%.spef): \
  $(fseq_top_BUILD)/final.odb ;

# GDS: the routed DEF with the cells', the SRAMs' and the partition's layouts
fseq_top_PARTITION_GDS ?= $(fseq_channel_BUILD)/final.gds
$(eval $(call stream_gds,fseq_top,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_CELL_LEF) \
  $(foreach macro,$(fseq_top_MACROS),$(call kit_macro_lef,$(macro))) $(fseq_top_PARTITION_LEF),$(KIT_CELL_GDS) \
  $(foreach macro,$(fseq_top_MACROS),$(call kit_macro_gds,$(macro))) $(fseq_top_PARTITION_GDS)))

# Timing model, one corner a session, and the constraints of each mode for the chip
define fseq_top_model
$$(eval $$(call content_stamp,$(fseq_top_BUILD)/model_$(1).stamp,$(fseq_top_BUILD)/final.odb \
  $(fseq_top_BUILD)/final_$(1).spef flow/fseq_top/model.tcl flow/fseq_top/views.tcl $(fseq_top_SETTINGS) \
  $(fseq_top_SDC) $(fseq_top_KIT) $(subst %s,$(1),$(fseq_top_PARTITION_LIB))))
$(fseq_top_BUILD)/fseq_top_$(1).lib: $(fseq_top_BUILD)/model_$(1).stamp
	@$$(RUN) $(fseq_top_BUILD)/model_$(1).log env $$(fseq_top_ENV) SIGNOFF_MODE=func VIEW_CORNER=$(1) VIEW_FILE=$$@ \
	  $$(OPENROAD) -no_init -exit flow/fseq_top/model.tcl
endef
$(foreach corner,$(fseq_top_CORNERS),$(eval $(call fseq_top_model,$(corner))))
define fseq_top_mode_sdc
$$(eval $$(call content_stamp,$(fseq_top_BUILD)/sdc_$(1).stamp,$(fseq_top_BUILD)/final.odb \
  flow/fseq_top/write_sdc.tcl $(fseq_top_SDC)))
$(fseq_top_BUILD)/fseq_top_$(1).sdc: $(fseq_top_BUILD)/sdc_$(1).stamp
	@$$(RUN) $(fseq_top_BUILD)/sdc_$(1).log env $$(fseq_top_ENV) SIGNOFF_MODE=$(1) SDC_FILE=$$@ \
	  $$(OPENROAD) -no_init -exit flow/fseq_top/write_sdc.tcl
endef
$(foreach mode,$(fseq_top_MODES),$(eval $(call fseq_top_mode_sdc,$(mode))))
fseq_top_VIEWS := $(fseq_top_BUILD)/final.gds $(fseq_top_CORNERS:%=$(fseq_top_BUILD)/fseq_top_%.lib) \
  $(fseq_top_MODES:%=$(fseq_top_BUILD)/fseq_top_%.sdc)

# Sign-off's early checks of the constraints, on the synthesized netlist, and on the placed database
early-fseq_top: $(fseq_top_BUILD)/synth.v
	signoff run signoff/fseq_top.toml --early $<
early-place-fseq_top: $(fseq_top_BUILD)/place.odb
	signoff run signoff/fseq_top.toml --early $< --out $(BUILD)/signoff_top_early

synth-fseq_top: $(fseq_top_BUILD)/synth.v
floorplan-fseq_top: $(fseq_top_BUILD)/floorplan.odb
pdn-fseq_top: $(fseq_top_BUILD)/pdn.odb
global_place-fseq_top: $(fseq_top_BUILD)/global_place.odb
place-fseq_top: $(fseq_top_BUILD)/place.odb
cts-fseq_top: $(fseq_top_BUILD)/cts.odb
global_route-fseq_top: $(fseq_top_BUILD)/global_route.odb
route-fseq_top: $(fseq_top_BUILD)/route.odb
eco-fseq_top: $(fseq_top_BUILD)/eco2.odb
final-fseq_top: $(fseq_top_BUILD)/final.odb $(fseq_top_BUILD)/final.gds
views-fseq_top: $(fseq_top_VIEWS)
clean-fseq_top:
	rm -rf $(fseq_top_BUILD)/*.stamp $(fseq_top_BUILD)/*.odb $(fseq_top_BUILD)/*.v $(fseq_top_BUILD)/*.def \
	  $(fseq_top_BUILD)/*.spef $(fseq_top_BUILD)/*.gds $(fseq_top_BUILD)/*.lib $(fseq_top_BUILD)/*.sdc

.PHONY: early-fseq_top early-place-fseq_top synth-fseq_top floorplan-fseq_top pdn-fseq_top global_place-fseq_top place-fseq_top \
  cts-fseq_top global_route-fseq_top route-fseq_top eco-fseq_top final-fseq_top views-fseq_top clean-fseq_top

ALL_RESULTS += $(fseq_top_VIEWS)
CI_TARGETS += synth-fseq_top
