SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/common/settings.mk
include flow/czc_engine/config.mk
-include flow/chalet_zc/top.mk

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PY := openroad -no_init -no_splash -python -exit
YOSYS := yosys -q

# ENGINE SOURCES
ifndef ENGINE_RTL
ENGINE_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ENGINE_JSON)"))["files"]))')
endif
ENGINE_SDC_FUNC  ?= constraints/czc_engine_func.sdc
ENGINE_SDC_SHIFT ?= constraints/czc_engine_shift.sdc

ENGINE_OUT ?= build/czc_engine
ENGINE_LOG := $(ENGINE_OUT)/logs
ENGINE_RPT := $(ENGINE_OUT)/reports
ENGINE_STAMP := $(ENGINE_OUT)/stamps

# ENGINE SETTINGS
$(ENGINE_OUT)/%: export DESIGN := czc_engine
$(ENGINE_OUT)/%: export OUT_DIR := $(ENGINE_OUT)
$(ENGINE_OUT)/%: export REPORT_DIR := $(ENGINE_RPT)
$(ENGINE_OUT)/%: export CLOCK_PERIOD_PS := $(ENGINE_PERIOD_PS)
$(ENGINE_OUT)/%: export RTL_FILES := $(ENGINE_RTL)
$(ENGINE_OUT)/%: export KEEP_MODULES := $(ENGINE_KEEP)
$(ENGINE_OUT)/%: export SDC_FUNC := $(CURDIR)/$(ENGINE_SDC_FUNC)
$(ENGINE_OUT)/%: export SDC_SHIFT := $(CURDIR)/$(ENGINE_SDC_SHIFT)
$(ENGINE_OUT)/%: export UTILIZATION := $(ENGINE_UTILIZATION)
$(ENGINE_OUT)/%: export ASPECT := $(ENGINE_ASPECT)
$(ENGINE_OUT)/%: export PIN_KEEPOUT := $(ENGINE_PIN_KEEPOUT)
$(ENGINE_OUT)/%: export HALO := $(ENGINE_HALO)
$(ENGINE_OUT)/%: export PIN_LAYER := $(ENGINE_PIN_LAYER)
$(ENGINE_OUT)/%: export PLACE_DENSITY := $(ENGINE_DENSITY)
$(ENGINE_OUT)/%: export SETUP_MARGIN := $(ENGINE_SETUP_MARGIN)

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, so touching a file alone rebuilds nothing.
# content_stamp NAME,FILES,SETTINGS rewrites stamps/NAME.hash only when that hash differs.
define content_stamp
$(ENGINE_STAMP)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) ; echo '$(3)' ; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,synth,$(ENGINE_RTL) flow/czc_engine/synth.tcl flow/common/settings.mk,$(ASAP7_USE_VT) $(ENGINE_KEEP) $(ENGINE_PERIOD_PS)))
$(eval $(call content_stamp,floorplan,flow/common/libs.tcl flow/common/tracks.tcl flow/czc_engine/load.tcl flow/czc_engine/scan.py flow/czc_engine/floorplan.py flow/czc_engine/floorplan.tcl,$(ENGINE_UTILIZATION) $(ENGINE_ASPECT) $(ENGINE_PIN_KEEPOUT) $(ENGINE_HALO)))
$(eval $(call content_stamp,pdn,flow/czc_engine/pdn.tcl flow/czc_engine/pins.py flow/czc_engine/supply_check.tcl,$(ENGINE_PIN_LAYER)))
$(eval $(call content_stamp,gpl,flow/common/rc.tcl flow/czc_engine/sdc_check.tcl flow/czc_engine/global_place.tcl $(ENGINE_SDC_FUNC) $(ENGINE_SDC_SHIFT),$(ENGINE_DENSITY)))
$(eval $(call content_stamp,repair,flow/czc_engine/repair.tcl,$(ENGINE_SETUP_MARGIN)))
$(eval $(call content_stamp,detail,flow/czc_engine/detail_place.tcl flow/czc_engine/picture.tcl,))

# ENGINE STAGES
run_stage = mkdir -p $(ENGINE_LOG) $(ENGINE_RPT) && start=$$(date +%s) && \
	$(1) 2>&1 | tee $(ENGINE_LOG)/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ENGINE_LOG)/runtimes.txt

$(ENGINE_OUT)/1_synth.v: $(ENGINE_STAMP)/synth.hash
	$(call run_stage,$(YOSYS) -l $(ENGINE_LOG)/1_synth.yosys.log -c flow/czc_engine/synth.tcl,1_synth)

$(ENGINE_OUT)/2_floorplan.odb: $(ENGINE_OUT)/1_synth.v $(ENGINE_STAMP)/floorplan.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/load.tcl,2_1_load)
	$(call run_stage,$(OPENROAD_PY) flow/czc_engine/scan.py,2_2_scan)
	$(call run_stage,$(OPENROAD_PY) flow/czc_engine/floorplan.py,2_3_floorplan)
	$(call run_stage,$(OPENROAD) flow/czc_engine/floorplan.tcl,2_4_taps)

$(ENGINE_OUT)/3_pdn.odb: $(ENGINE_OUT)/2_floorplan.odb $(ENGINE_STAMP)/pdn.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/pdn.tcl,3_1_pdn)
	$(call run_stage,$(OPENROAD_PY) flow/czc_engine/pins.py,3_2_pins)
	$(call run_stage,$(OPENROAD) flow/czc_engine/supply_check.tcl,3_3_supply_check)

$(ENGINE_OUT)/4_1_gpl.odb: $(ENGINE_OUT)/3_pdn.odb $(ENGINE_STAMP)/gpl.hash
	$(call run_stage,MODE=func MODE_SDC=$(SDC_FUNC) $(OPENROAD) flow/czc_engine/sdc_check.tcl,4_0_check_func)
	$(call run_stage,MODE=shift MODE_SDC=$(SDC_SHIFT) $(OPENROAD) flow/czc_engine/sdc_check.tcl,4_0_check_shift)
	$(call run_stage,$(OPENROAD) flow/czc_engine/global_place.tcl,4_1_gpl)

$(ENGINE_OUT)/4_2_repair.odb: $(ENGINE_OUT)/4_1_gpl.odb $(ENGINE_STAMP)/repair.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/repair.tcl,4_2_repair)

$(ENGINE_OUT)/4_place.odb: $(ENGINE_OUT)/4_2_repair.odb $(ENGINE_STAMP)/detail.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/detail_place.tcl,4_3_detail_place)
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/czc_engine/picture.tcl,4_4_picture)

# LANDING CHECKS
.PHONY: check
check:
	bash scripts/check.sh

# ENGINE TARGETS
.PHONY: engine-synth engine-floorplan engine-pdn engine-gpl engine-place engine-clean
engine-synth: $(ENGINE_OUT)/1_synth.v
engine-floorplan: $(ENGINE_OUT)/2_floorplan.odb
engine-pdn: $(ENGINE_OUT)/3_pdn.odb
engine-gpl: $(ENGINE_OUT)/4_1_gpl.odb
engine-place: $(ENGINE_OUT)/4_place.odb
engine-clean:
	rm -rf $(ENGINE_OUT)
