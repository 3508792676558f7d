# Shared make machinery of the implementation flow

BUILD := build
PYTHON ?= python3
export PYTHON
YOSYS ?= yosys
OPENROAD ?= openroad
RUN := flow/common/run.sh
STAMP := $(PYTHON) flow/common/stamp.py

# Kit views, read where the flow's platform and the kit keep them
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_CELL_VIEWS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_CELL_LEF) \
  $(wildcard $(PLATFORM_DIR)/lib/sg13g2_stdcell_*_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_*_1p32V_m40C.lib)
kit_macro_views = $(wildcard $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef $(PLATFORM_DIR)/lib/$(macro)_*.lib \
  $(SRAM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lib/$(macro)_*.lib))

# The platform's own dont-use list
DONT_USE_CELLS := $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f $(PLATFORM_DIR)/config.mk -f flow/common/print.mk \
  PLATFORM_DIR=$(PLATFORM_DIR) print-DONT_USE_CELLS)
ifeq ($(strip $(DONT_USE_CELLS)),)
  $(error no DONT_USE_CELLS in $(PLATFORM_DIR)/config.mk)
endif

# Kit cells that may stand empty in a merged GDS (the SRAMs' placeholders), from the platform
GDS_ALLOW_EMPTY := $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f $(PLATFORM_DIR)/config.mk -f flow/common/print.mk \
  PLATFORM_DIR=$(PLATFORM_DIR) print-GDS_ALLOW_EMPTY)
KLAYOUT ?= klayout
# A Python with the klayout module, for pictures
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
KIT_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
kit_macro_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef))
kit_macro_gds = $(firstword $(wildcard $(PLATFORM_DIR)/gds/$(1).gds $(SRAM_DIR)/gds/$(1).gds))

# Tool versions and the dont-use list enter every stamp
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>&1 | head -1) $(shell $(OPENROAD) -version 2>&1 | tail -1)
FLOW_COMMON := flow/common/kit.tcl flow/common/rules.tcl flow/common/open.tcl flow/common/tracks.tcl \
  flow/common/checks.tcl flow/common/reports.tcl flow/common/run.sh flow/common/stamp.py
STAMP_VALUES := --value "$(TOOL_VERSIONS)" --value "$(DONT_USE_CELLS)"

# Words of a 'set NAME {...}' line of a settings file
setting = $(shell sed -n 's/^set $(2) {\{0,1\}\([^}]*\)}\{0,1\}$$/\1/p' $(1))

# One OpenROAD stage of a level, redone when the content of its inputs changes:
# $(call openroad_stage,LEVEL,STAGE,SCRIPT,INPUTS[,SUFFIX]). With SUFFIX, the stage takes its
# environment and kit views from LEVEL_ENV_SUFFIX and LEVEL_KIT_SUFFIX in place of LEVEL_ENV and
# LEVEL_KIT (the top's stages up to global route run on the partition's early views).
# A stage's stamp reads the level's views (its KIT list), so they are built before it: without
# them as prerequisites, a parallel make stamped the top's route while the partition's fast view
# was still being written, and stopped on the missing file.
define openroad_stage
$(BUILD)/$(1)/$(2).stamp: $(4) $$($(1)_KIT$(if $(5),_$(5))) FORCE
	@$$(STAMP) $$@ $(4) $(3) $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_KIT$(if $(5),_$(5))) $$(STAMP_VALUES)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@$$(RUN) $(BUILD)/$(1)/$(2).log env $$($(1)_ENV$(if $(5),_$(5))) $$(OPENROAD) -no_init -exit $(3)
endef

# The same for a stage that draws pictures, with the GUI offscreen
define openroad_gui_stage
$(BUILD)/$(1)/$(2).stamp: $(4) $$($(1)_KIT$(if $(5),_$(5))) FORCE
	@$$(STAMP) $$@ $(4) $(3) $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_KIT$(if $(5),_$(5))) $$(STAMP_VALUES)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@$$(RUN) $(BUILD)/$(1)/$(2).log env $$($(1)_ENV$(if $(5),_$(5))) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -gui -exit $(3)
endef

# GDS of a routed level: its DEF streamed by the flow's own script with the kit's layer map,
# merged with the cells' and macros' GDS. The DEF is streamed from a folder of its own, since
# klayout also reads every LEF beside the DEF (a level's abstract there is a duplicate macro).
# The LEF paths in the technology file count from that folder. $(call stream_gds,LEVEL,LEFS,GDS_FILES)
define stream_gds
$(BUILD)/$(1)/gds/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(2)
	@mkdir -p $(BUILD)/$(1)/gds
	@$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $$@ \
	  --lef-files $(abspath $(2)) --reference-dir $(BUILD)/$(1)/gds --map-files $(PLATFORM_DIR)/sg13g2.map
$(BUILD)/$(1)/gds/final.def: $(BUILD)/$(1)/final.def
	@mkdir -p $(BUILD)/$(1)/gds
	@cp $$< $$@
$(eval $(call content_stamp,$(BUILD)/$(1)/gds.stamp,$(BUILD)/$(1)/gds/final.def $(BUILD)/$(1)/gds/klayout.lyt $(3)))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	@$$(RUN) $(BUILD)/$(1)/gds.log env GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' $$(KLAYOUT) -zz \
	  -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/gds/final.def -rd in_files="$(3)" -rd seal_file= \
	  -rd out_file=$(BUILD)/$(1)/final.partial.gds -rd tech_file=$(BUILD)/$(1)/gds/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py
	@mv $(BUILD)/$(1)/final.partial.gds $$@
endef

# A stamp rewritten only when the content of its inputs changes: $(call content_stamp,STAMP,INPUTS)
define content_stamp
$(1): $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(STAMP_VALUES)
endef

FORCE:
.PHONY: FORCE
