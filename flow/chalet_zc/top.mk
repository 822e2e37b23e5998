# CHALET_ZC TOP LEVEL
TOP_OUT        := build/chalet_zc
TOP_FLOW_DIR   := $(CURDIR)/flow/chalet_zc
TOP_RTL        ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_ENGINE_DIR ?= build/czc_engine/views
TOP_ENGINE_LEF ?= $(TOP_ENGINE_DIR)/czc_engine.lef
TOP_ENGINE_LIB_SS ?= $(TOP_ENGINE_DIR)/czc_engine_SS.lib
TOP_ENGINE_LIB_FF ?= $(TOP_ENGINE_DIR)/czc_engine_FF.lib
TOP_ENGINE_ODB ?= build/czc_engine/2_floorplan.odb
TOP_ENGINE_VIEWS := $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF)
TOP_SDC        := $(CURDIR)/constraints/chalet_zc_func.sdc
TOP_SDC_SHIFT  := $(CURDIR)/constraints/chalet_zc_shift.sdc
TOP_CLOCK_PS   := 889
TOP_MAX_LAYER  := M7
TOP_PLACE_DENSITY ?= 0.6
TOP_BAND_UTILIZATION ?= 0.53
TOP_BAND_MIN_UM ?= 40
TOP_CHANNEL_UM ?= 12
TOP_PORT_BLOCK_UM ?= 20

TOP_ENV = DESIGN=chalet_zc OUT_DIR=$(TOP_OUT) REPORT_DIR=$(TOP_OUT)/reports \
  TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_RTL="$(TOP_RTL)" CLOCK_PERIOD_PS=$(TOP_CLOCK_PS) \
  TOP_ENGINE_LEF=$(TOP_ENGINE_LEF) TOP_ENGINE_LIB_SS=$(TOP_ENGINE_LIB_SS) \
  TOP_ENGINE_LIB_FF=$(TOP_ENGINE_LIB_FF) TOP_ENGINE_ODB=$(TOP_ENGINE_ODB) \
  TOP_SDC=$(TOP_SDC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) TOP_NETLIST=$(TOP_OUT)/1_synth.v \
  TOP_MAX_LAYER=$(TOP_MAX_LAYER) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_BAND_UTILIZATION=$(TOP_BAND_UTILIZATION) \
  TOP_BAND_MIN_UM=$(TOP_BAND_MIN_UM) TOP_CHANNEL_UM=$(TOP_CHANNEL_UM) TOP_PORT_BLOCK_UM=$(TOP_PORT_BLOCK_UM) TOP_PICTURE=$(TOP_OUT)/3_place.png FLOW_HOME=$(FLOW_HOME)

# Every stage reads the previous database and writes its own, with a log of the same name.
top_openroad = mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports && $(TOP_ENV) TOP_INPUT_DB=$(1) $(4) \
  openroad -exit -no_init -threads $(NUM_THREADS) $(2) > $(TOP_OUT)/logs/$(3).log 2>&1 \
  || { tail -20 $(TOP_OUT)/logs/$(3).log; exit 1; }
top_python = mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports && $(TOP_ENV) TOP_INPUT_DB=$(1) \
  openroad -python -exit -threads $(NUM_THREADS) $(2) > $(TOP_OUT)/logs/$(3).log 2>&1 \
  || { tail -20 $(TOP_OUT)/logs/$(3).log; exit 1; }

.PHONY: top-synth top-floorplan top-place top-early top-clean
top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-place: $(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.png $(TOP_OUT)/reports/3_place_congestion.txt

# CONTENT STAMPS
# A stage reruns when the hash of its scripts, inputs and settings changes, not their dates.
define top_stamp
$(TOP_OUT)/stamps/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) ; echo '$(3)' ; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_FLOW_DIR)/synth.tcl flow/common/synth_libraries.tcl flow/common/synth_map.tcl flow/common/settings.mk,$(ASAP7_USE_VT) $(TOP_CLOCK_PS)))
$(eval $(call top_stamp,floorplan,$(TOP_ENGINE_VIEWS) $(TOP_FLOW_DIR)/floorplan.py $(TOP_FLOW_DIR)/load.tcl,$(TOP_BAND_UTILIZATION) $(TOP_BAND_MIN_UM) $(TOP_CHANNEL_UM) $(TOP_PORT_BLOCK_UM)))
$(eval $(call top_stamp,scan,flow/common/scan_swap.py,$(TIE_LO)))
$(eval $(call top_stamp,pins,$(TOP_FLOW_DIR)/pins.py,))
$(eval $(call top_stamp,htree,$(TOP_FLOW_DIR)/htree.py,))
$(eval $(call top_stamp,pdn,$(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/checks.tcl,))
$(eval $(call top_stamp,bumps,$(TOP_FLOW_DIR)/bumps.py $(wildcard $(TOP_ENGINE_ODB)),))
$(eval $(call top_stamp,sdc,$(CURDIR)/constraints/chalet_zc_func.sdc $(CURDIR)/constraints/chalet_zc_shift.sdc $(TOP_FLOW_DIR)/sdc_check.tcl $(TOP_FLOW_DIR)/checks.tcl $(TOP_ENGINE_VIEWS),))
$(eval $(call top_stamp,repair,$(TOP_FLOW_DIR)/repair.tcl,))
$(eval $(call top_stamp,detail_place,$(TOP_FLOW_DIR)/detail_place.tcl,))
$(eval $(call top_stamp,picture,$(TOP_FLOW_DIR)/picture.py,))
$(eval $(call top_stamp,congestion,$(TOP_FLOW_DIR)/congestion.tcl,))
$(eval $(call top_stamp,global_place,$(TOP_FLOW_DIR)/global_place.tcl $(TOP_FLOW_DIR)/checks.tcl $(TOP_SDC),$(TOP_PLACE_DENSITY)))

# SYNTHESIS
$(TOP_OUT)/1_synth.v: $(TOP_OUT)/stamps/synth.hash
	mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(TOP_ENV) yosys -c $(TOP_FLOW_DIR)/synth.tcl > $(TOP_OUT)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/1_synth.log; exit 1; }
	grep -A3 "Chip area" $(TOP_OUT)/reports/synth_stat.txt

# FLOORPLAN
$(TOP_OUT)/2_1_floorplan.odb: $(TOP_OUT)/1_synth.v $(TOP_OUT)/stamps/floorplan.hash
	$(call top_python,,$(TOP_FLOW_DIR)/floorplan.py,2_1_floorplan)

# SCAN FLOPS
# Every spine flop becomes its scan twin before timing work, as in the engine. The band is set by
# its routing floor, not by this area.
$(TOP_OUT)/2_1_scan.odb: $(TOP_OUT)/2_1_floorplan.odb $(TOP_OUT)/stamps/scan.hash
	mkdir -p $(TOP_OUT)/logs
	SCAN_IN_DB=$< SCAN_OUT_DB=$@ openroad -python -exit -threads $(NUM_THREADS) flow/common/scan_swap.py \
	  > $(TOP_OUT)/logs/2_1_scan.log 2>&1 || { tail -20 $(TOP_OUT)/logs/2_1_scan.log; exit 1; }

$(TOP_OUT)/2_2_pins.odb: $(TOP_OUT)/2_1_scan.odb $(TOP_OUT)/stamps/pins.hash
	$(call top_python,$<,$(TOP_FLOW_DIR)/pins.py,2_2_pins)

$(TOP_OUT)/2_3_htree.odb: $(TOP_OUT)/2_2_pins.odb $(TOP_OUT)/stamps/htree.hash
	$(call top_python,$<,$(TOP_FLOW_DIR)/htree.py,2_3_htree)

$(TOP_OUT)/2_4_pdn.odb: $(TOP_OUT)/2_3_htree.odb $(TOP_OUT)/stamps/pdn.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/pdn.tcl,2_4_pdn)

$(TOP_OUT)/2_5_bumps.odb: $(TOP_OUT)/2_4_pdn.odb $(TOP_OUT)/stamps/bumps.hash
	$(call top_python,$<,$(TOP_FLOW_DIR)/bumps.py,2_5_bumps)

$(TOP_OUT)/power_sources.toml $(TOP_OUT)/bumps.csv: $(TOP_OUT)/2_5_bumps.odb

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_5_bumps.odb
	cp $< $@

# CONSTRAINTS
$(TOP_OUT)/reports/sdc_%.ok: $(TOP_OUT)/1_synth.v $(TOP_OUT)/stamps/sdc.hash
	$(call top_openroad,,$(TOP_FLOW_DIR)/sdc_check.tcl,sdc_$*,TOP_SDC_CHECK=$(CURDIR)/constraints/chalet_zc_$*.sdc TOP_SDC_STAMP=$@)

# PLACEMENT
$(TOP_OUT)/3_1_global_place.odb: $(TOP_OUT)/2_floorplan.odb $(TOP_OUT)/stamps/global_place.hash \
  $(TOP_OUT)/reports/sdc_func.ok $(TOP_OUT)/reports/sdc_shift.ok
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/global_place.tcl,3_1_global_place)

$(TOP_OUT)/3_2_repair.odb: $(TOP_OUT)/3_1_global_place.odb $(TOP_OUT)/stamps/repair.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/repair.tcl,3_2_repair)

$(TOP_OUT)/3_3_detail_place.odb: $(TOP_OUT)/3_2_repair.odb $(TOP_OUT)/stamps/detail_place.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/detail_place.tcl,3_3_detail_place)

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/3_3_detail_place.odb
	cp $< $@

$(TOP_OUT)/3_place.png: $(TOP_OUT)/3_place.odb $(TOP_OUT)/stamps/picture.hash
	$(call top_python,$<,$(TOP_FLOW_DIR)/picture.py,3_picture)

$(TOP_OUT)/reports/3_place_congestion.txt: $(TOP_OUT)/3_place.odb $(TOP_OUT)/stamps/congestion.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/congestion.tcl,3_4_congestion)

# EARLY SIGN-OFF
top-early: $(TOP_OUT)/1_synth.v
	signoff run signoff/chalet_zc.toml --early $<

top-clean:
	rm -rf $(TOP_OUT)
