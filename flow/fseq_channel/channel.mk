# fseq_channel: synthesis to GDS and the hand-off views

fseq_channel_BUILD := $(BUILD)/fseq_channel
fseq_channel_SETTINGS := flow/fseq_channel/settings.tcl
fseq_channel_SDC := constraints/fseq_channel.sdc
fseq_channel_RTL ?= rtl/fseq_pkg.sv $(sort $(wildcard rtl/fseq_channel*.sv)) rtl/fseq_die_queue.sv \
  rtl/fseq_phy_if.sv rtl/fseq_sector_buf.sv rtl/fseq_scrambler.sv rtl/fseq_bch.sv \
  rtl/fseq_sram_512x32.sv rtl/fseq_clock_gate.sv rtl/fseq_sync_bit.sv rtl/fseq_reset_sync.sv
fseq_channel_MACROS := $(call setting,$(fseq_channel_SETTINGS),macros)
fseq_channel_KIT := $(KIT_CELL_VIEWS) $(call kit_macro_views,$(fseq_channel_MACROS))
fseq_channel_ENV := LEVEL_SETTINGS=$(fseq_channel_SETTINGS) LEVEL_BUILD=$(fseq_channel_BUILD) \
  LEVEL_SDC=$(fseq_channel_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Synthesis
$(fseq_channel_BUILD)/synth.stamp: $(fseq_channel_RTL) FORCE
	@$(STAMP) $@ $(fseq_channel_RTL) flow/common/synth.tcl flow/common/abc_delay.script \
	  flow/common/cell_report.py flow/common/kit.tcl $(fseq_channel_SETTINGS) $(fseq_channel_KIT) $(STAMP_VALUES)
$(fseq_channel_BUILD)/synth.v: $(fseq_channel_BUILD)/synth.stamp
	@$(RUN) $(fseq_channel_BUILD)/synth.log env $(fseq_channel_ENV) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILES="$(fseq_channel_RTL)" $(YOSYS) -c flow/common/synth.tcl
	@$(PYTHON) flow/common/cell_report.py $(fseq_channel_BUILD)/synth_stat.json --design fseq_channel \
	  --macros $(fseq_channel_MACROS) | tee $(fseq_channel_BUILD)/cells.txt

# Cells padded in placement, from the kit's LEF
$(fseq_channel_BUILD)/padded_masters.stamp: FORCE
	@$(STAMP) $@ $(KIT_CELL_LEF) flow/common/padding.py flow/common/rules.tcl
$(fseq_channel_BUILD)/padded_masters.txt: $(fseq_channel_BUILD)/padded_masters.stamp
	@$(PYTHON) flow/common/padding.py $(KIT_CELL_LEF) \
	  --min-pins $(call setting,flow/common/rules.tcl,padding_pin_count) --output $@

# Physical stages
$(eval $(call openroad_stage,fseq_channel,floorplan,flow/fseq_channel/floorplan.tcl,$(fseq_channel_BUILD)/synth.v))
$(eval $(call openroad_stage,fseq_channel,pdn,flow/fseq_channel/pdn.tcl,$(fseq_channel_BUILD)/floorplan.odb flow/common/stacks.tcl))
$(eval $(call openroad_stage,fseq_channel,global_place,flow/fseq_channel/global_place.tcl,$(fseq_channel_BUILD)/pdn.odb \
  $(fseq_channel_BUILD)/padded_masters.txt flow/common/scan.tcl))
$(eval $(call openroad_stage,fseq_channel,place,flow/fseq_channel/place.tcl,$(fseq_channel_BUILD)/global_place.odb \
  $(fseq_channel_BUILD)/padded_masters.txt))
$(eval $(call openroad_stage,fseq_channel,cts,flow/fseq_channel/cts.tcl,$(fseq_channel_BUILD)/place.odb \
  $(fseq_channel_BUILD)/padded_masters.txt flow/common/clock.tcl))
$(eval $(call openroad_gui_stage,fseq_channel,global_route,flow/fseq_channel/global_route.tcl,$(fseq_channel_BUILD)/cts.odb \
  flow/common/routing.tcl))
$(eval $(call openroad_stage,fseq_channel,route,flow/fseq_channel/route.tcl,$(fseq_channel_BUILD)/global_route.odb \
  flow/common/routing.tcl))
fseq_channel_CORNERS := $(call setting,$(fseq_channel_SETTINGS),view_corners)

# Timing ECO on the routed database with its extracted parasitics, then the final database
$(eval $(call content_stamp,$(fseq_channel_BUILD)/route_parasitics.stamp,$(fseq_channel_BUILD)/route.odb \
  flow/fseq_channel/parasitics.tcl flow/common/extract.tcl $(FLOW_COMMON) $(fseq_channel_SETTINGS) $(fseq_channel_KIT)))
$(fseq_channel_BUILD)/route.spef: $(fseq_channel_BUILD)/route_parasitics.stamp
	@$(RUN) $(fseq_channel_BUILD)/route_parasitics.log env $(fseq_channel_ENV) $(OPENROAD) -no_init -exit \
	  flow/fseq_channel/parasitics.tcl
$(fseq_channel_CORNERS:%=$(fseq_channel_BUILD)/route_%.spef): $(fseq_channel_BUILD)/route.spef ;
$(eval $(call openroad_stage,fseq_channel,eco,flow/fseq_channel/eco.tcl,$(fseq_channel_BUILD)/route.odb \
  $(fseq_channel_CORNERS:%=$(fseq_channel_BUILD)/route_%.spef) flow/common/routing.tcl flow/common/repairs.tcl flow/common/clock.tcl flow/common/reset_tree.tcl flow/fseq_channel/test_reset.tcl))
$(eval $(call content_stamp,$(fseq_channel_BUILD)/eco_parasitics.stamp,$(fseq_channel_BUILD)/eco.odb \
  flow/fseq_channel/parasitics.tcl flow/common/extract.tcl $(FLOW_COMMON) $(fseq_channel_SETTINGS) $(fseq_channel_KIT)))
$(fseq_channel_BUILD)/eco.spef: $(fseq_channel_BUILD)/eco_parasitics.stamp
	@$(RUN) $(fseq_channel_BUILD)/eco_parasitics.log env $(fseq_channel_ENV) PARASITICS_STAGE=eco $(OPENROAD) -no_init -exit \
	  flow/fseq_channel/parasitics.tcl
$(fseq_channel_CORNERS:%=$(fseq_channel_BUILD)/eco_%.spef): $(fseq_channel_BUILD)/eco.spef ;
$(eval $(call openroad_stage,fseq_channel,eco2,flow/fseq_channel/eco2.tcl,$(fseq_channel_BUILD)/eco.odb \
  $(fseq_channel_CORNERS:%=$(fseq_channel_BUILD)/eco_%.spef) flow/fseq_channel/eco.tcl flow/common/routing.tcl flow/common/repairs.tcl flow/common/clock.tcl flow/common/reset_tree.tcl flow/fseq_channel/test_reset.tcl))
$(eval $(call openroad_stage,fseq_channel,final,flow/fseq_channel/final.tcl,$(fseq_channel_BUILD)/eco2.odb \
  flow/common/extract.tcl))
$(fseq_channel_BUILD)/final.def $(fseq_channel_BUILD)/final.v $(fseq_channel_CORNERS:%=$(fseq_channel_BUILD)/final_%.spef): \
  $(fseq_channel_BUILD)/final.odb ;

# GDS: the routed DEF with the cells' and the SRAMs' layouts
$(eval $(call stream_gds,fseq_channel,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_CELL_LEF) \
  $(filter %.lef,$(call kit_macro_views,$(fseq_channel_MACROS))),$(KIT_CELL_GDS) \
  $(foreach macro,$(fseq_channel_MACROS),$(call kit_macro_gds,$(macro)))))

# Picture of the routed layout for the run record
$(eval $(call content_stamp,$(fseq_channel_BUILD)/picture.stamp,$(fseq_channel_BUILD)/final.gds \
  flow/fseq_channel/picture.py))
$(fseq_channel_BUILD)/layout.png: $(fseq_channel_BUILD)/picture.stamp
	@$(RUN) $(fseq_channel_BUILD)/picture.log $(KLAYOUT_PYTHON) flow/fseq_channel/picture.py \
	  $(fseq_channel_BUILD)/final.gds $(PLATFORM_DIR)/sg13g2.lyp $@

# Floorplan and scan targets, held on the globally placed database
$(eval $(call content_stamp,$(fseq_channel_BUILD)/floorplan_report.stamp,$(fseq_channel_BUILD)/global_place.odb \
  flow/common/floorplan_report.tcl $(FLOW_COMMON) $(fseq_channel_SETTINGS)))
$(fseq_channel_BUILD)/floorplan_report.json: $(fseq_channel_BUILD)/floorplan_report.stamp
	@$(RUN) $(fseq_channel_BUILD)/floorplan_report.log env $(fseq_channel_ENV) \
	  REPORT_DB=$(fseq_channel_BUILD)/global_place.odb REPORT_JSON=$@ $(OPENROAD) -no_init -exit flow/common/floorplan_report.tcl
$(eval $(call content_stamp,$(fseq_channel_BUILD)/floorplan_check.stamp,$(fseq_channel_BUILD)/floorplan_report.json \
  scripts/check_floorplan.py $(fseq_channel_SETTINGS) flow/common/rules.tcl))
$(fseq_channel_BUILD)/floorplan_check.txt: $(fseq_channel_BUILD)/floorplan_check.stamp
	@$(PYTHON) scripts/check_floorplan.py --report $(fseq_channel_BUILD)/floorplan_report.json \
	  --settings $(fseq_channel_SETTINGS) --rules flow/common/rules.tcl --level fseq_channel > $@.partial \
	  || (cat $@.partial; exit 1)
	@mv $@.partial $@
	@tail -1 $@

# Abstracts: an early one from placement for the top's floorplan, and the hand-off one from
# the final database
$(eval $(call content_stamp,$(fseq_channel_BUILD)/abstract_place.stamp,$(fseq_channel_BUILD)/place.odb \
  flow/fseq_channel/abstract.tcl flow/common/abstract_tracks.py $(FLOW_COMMON) $(fseq_channel_SETTINGS)))
$(fseq_channel_BUILD)/fseq_channel_place.lef: $(fseq_channel_BUILD)/abstract_place.stamp
	@$(RUN) $(fseq_channel_BUILD)/abstract_place.log env $(fseq_channel_ENV) ABSTRACT_STAGE=place ABSTRACT_LEF=$@ \
	  $(OPENROAD) -no_init -exit flow/fseq_channel/abstract.tcl
$(eval $(call content_stamp,$(fseq_channel_BUILD)/abstract.stamp,$(fseq_channel_BUILD)/final.odb \
  flow/fseq_channel/abstract.tcl flow/common/abstract_tracks.py $(FLOW_COMMON) $(fseq_channel_SETTINGS)))
$(fseq_channel_BUILD)/fseq_channel.lef: $(fseq_channel_BUILD)/abstract.stamp
	@$(RUN) $(fseq_channel_BUILD)/abstract.log env $(fseq_channel_ENV) ABSTRACT_STAGE=final ABSTRACT_LEF=$@ \
	  $(OPENROAD) -no_init -exit flow/fseq_channel/abstract.tcl

# Timing views, one corner a session, from an SDC read without drivers and loads
define fseq_channel_view
$$(eval $$(call content_stamp,$(fseq_channel_BUILD)/view_$(1).stamp,$(fseq_channel_BUILD)/final.odb \
  $(fseq_channel_BUILD)/final_$(1).spef flow/fseq_channel/views.tcl flow/common/kit.tcl $(fseq_channel_SETTINGS) \
  $(fseq_channel_SDC) $(fseq_channel_KIT)))
$(fseq_channel_BUILD)/fseq_channel_$(1).lib: $(fseq_channel_BUILD)/view_$(1).stamp
	@$$(RUN) $(fseq_channel_BUILD)/view_$(1).log env $$(fseq_channel_ENV) VIEW_CORNER=$(1) VIEW_FILE=$$@ \
	  $$(OPENROAD) -no_init -exit flow/fseq_channel/views.tcl
endef
$(foreach corner,$(fseq_channel_CORNERS),$(eval $(call fseq_channel_view,$(corner))))

# Early views for the top's floorplan and placement, from the clock tree's database
define fseq_channel_early_view
$$(eval $$(call content_stamp,$(fseq_channel_BUILD)/view_cts_$(1).stamp,$(fseq_channel_BUILD)/cts.odb \
  flow/fseq_channel/views.tcl $(FLOW_COMMON) $(fseq_channel_SETTINGS) $(fseq_channel_SDC) $(fseq_channel_KIT)))
$(fseq_channel_BUILD)/fseq_channel_cts_$(1).lib: $(fseq_channel_BUILD)/view_cts_$(1).stamp
	@$$(RUN) $(fseq_channel_BUILD)/view_cts_$(1).log env $$(fseq_channel_ENV) VIEW_STAGE=cts VIEW_CORNER=$(1) VIEW_FILE=$$@ \
	  $$(OPENROAD) -no_init -exit flow/fseq_channel/views.tcl
endef
$(foreach corner,$(fseq_channel_CORNERS),$(eval $(call fseq_channel_early_view,$(corner))))
fseq_channel_EARLY_VIEWS := $(fseq_channel_BUILD)/fseq_channel_place.lef \
  $(fseq_channel_CORNERS:%=$(fseq_channel_BUILD)/fseq_channel_cts_%.lib)
fseq_channel_VIEWS := $(fseq_channel_BUILD)/fseq_channel.lef $(fseq_channel_CORNERS:%=$(fseq_channel_BUILD)/fseq_channel_%.lib)

# The checker must reject a report that breaks the targets
test-check-floorplan:
	@if $(PYTHON) scripts/check_floorplan.py --report tests/cases/floorplan_bad/report.json \
	  --settings $(fseq_channel_SETTINGS) --rules flow/common/rules.tcl --level fseq_channel \
	  > $(fseq_channel_BUILD)/floorplan_bad.txt; then \
	  cat $(fseq_channel_BUILD)/floorplan_bad.txt; echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@$(PYTHON) flow/common/expect_failures.py $(fseq_channel_BUILD)/floorplan_bad.txt tests/cases/floorplan_bad/expected.txt

# The stage checks must stop on broken constraints, macros and supplies
test-ci-checks: $(fseq_channel_BUILD)/global_place.odb tests/cases/ci_checks/broken.tcl
	@$(RUN) $(fseq_channel_BUILD)/ci_checks.log env $(fseq_channel_ENV) $(OPENROAD) -no_init -exit tests/cases/ci_checks/broken.tcl
	@grep -E '^(caught|MISSED)|passed' $(fseq_channel_BUILD)/ci_checks.log

# Sign-off's early checks of constraints on the globally placed database
early-fseq_channel: $(fseq_channel_BUILD)/global_place.odb
	signoff run signoff/fseq_channel.toml --early $<

synth-fseq_channel: $(fseq_channel_BUILD)/synth.v
floorplan-fseq_channel: $(fseq_channel_BUILD)/floorplan.odb
pdn-fseq_channel: $(fseq_channel_BUILD)/pdn.odb
global_place-fseq_channel: $(fseq_channel_BUILD)/global_place.odb
place-fseq_channel: $(fseq_channel_BUILD)/place.odb
abstract-fseq_channel: $(fseq_channel_BUILD)/fseq_channel_place.lef
cts-fseq_channel: $(fseq_channel_BUILD)/cts.odb
global_route-fseq_channel: $(fseq_channel_BUILD)/global_route.odb
route-fseq_channel: $(fseq_channel_BUILD)/route.odb
route_parasitics-fseq_channel: $(fseq_channel_BUILD)/route.spef
eco-fseq_channel: $(fseq_channel_BUILD)/eco2.odb
final-fseq_channel: $(fseq_channel_BUILD)/final.odb $(fseq_channel_BUILD)/final.gds
views-fseq_channel: $(fseq_channel_VIEWS)
early-views-fseq_channel: $(fseq_channel_EARLY_VIEWS)
picture-fseq_channel: $(fseq_channel_BUILD)/layout.png
check-floorplan-fseq_channel: $(fseq_channel_BUILD)/floorplan_check.txt
ci-place-fseq_channel: $(fseq_channel_BUILD)/global_place.odb $(fseq_channel_BUILD)/floorplan_check.txt
clean-fseq_channel:
	rm -rf $(fseq_channel_BUILD)/*.stamp $(fseq_channel_BUILD)/*.odb $(fseq_channel_BUILD)/*.v $(fseq_channel_BUILD)/*.def \
	  $(fseq_channel_BUILD)/*.spef $(fseq_channel_BUILD)/*.gds $(fseq_channel_BUILD)/*.lib $(fseq_channel_BUILD)/*.lef

$(shell mkdir -p $(fseq_channel_BUILD))

.PHONY: synth-fseq_channel floorplan-fseq_channel pdn-fseq_channel global_place-fseq_channel place-fseq_channel \
  abstract-fseq_channel cts-fseq_channel global_route-fseq_channel route-fseq_channel route_parasitics-fseq_channel eco-fseq_channel final-fseq_channel views-fseq_channel early-views-fseq_channel picture-fseq_channel check-floorplan-fseq_channel ci-place-fseq_channel clean-fseq_channel test-check-floorplan \
  test-ci-checks early-fseq_channel

ALL_RESULTS += $(fseq_channel_BUILD)/final.gds $(fseq_channel_VIEWS) $(fseq_channel_BUILD)/floorplan_check.txt
CI_TARGETS += ci-place-fseq_channel test-check-floorplan test-ci-checks
