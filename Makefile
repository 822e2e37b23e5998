SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/common/settings.mk
include flow/czc_engine/config.mk
-include flow/chalet_zc/top.mk
include flow/signoff.mk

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
$(ENGINE_OUT)/%: export OUTLINE_WIDTH := $(ENGINE_OUTLINE_WIDTH)
$(ENGINE_OUT)/%: export OUTLINE_HEIGHT := $(ENGINE_OUTLINE_HEIGHT)
$(ENGINE_OUT)/%: export PIN_KEEPOUT := $(ENGINE_PIN_KEEPOUT)
$(ENGINE_OUT)/%: export HALO := $(ENGINE_HALO)
$(ENGINE_OUT)/%: export PIN_LAYER := $(ENGINE_PIN_LAYER)
$(ENGINE_OUT)/%: export PLACE_DENSITY := $(ENGINE_DENSITY)
$(ENGINE_OUT)/%: export SETUP_MARGIN := $(ENGINE_SETUP_MARGIN)

# LAYOUT SETTINGS
# The SRAM clock lead gives their 50 ps input hold without a buffer on every pin. The hold margin
# covers flat timing at the top, which reads hold inside the engine 4 to 6 ps worse.
ENGINE_SCAN_CHAINS      ?= 8
# Spare cells: a share of the placed logic area, in groups of 17 cells and 3 ties.
ENGINE_SPARE_SHARE      ?= 0.015
ENGINE_SPARE_FLOPS      ?= 1
ENGINE_CTS_BUFFER       ?= BUFx12_ASAP7_75t_$(PRIMARY_VT)
ENGINE_CLOCK_MIN_LAYER  ?= M4
ENGINE_PORT_BUFFER      ?= BUFx4_ASAP7_75t_$(PRIMARY_VT)
ENGINE_DELAY_BUFFER     ?= BUFx2_ASAP7_75t_$(PRIMARY_VT)
ENGINE_GATE_TAP_REACH   ?= 80
ENGINE_SRAM_CLOCK_LEAD  ?= 60
ENGINE_SRAM_CLOCK_REACH ?= 200
ENGINE_SRAM_BUFFER_DELAY ?= 25
ENGINE_SKEW_TOLERANCE   ?= 6
ENGINE_HOLD_MARGIN      ?= 10
ENGINE_SCAN_HOLD_MARGIN ?= 15
ENGINE_SCAN_HOLD_CELL   ?= HB1xp67_ASAP7_75t_$(PRIMARY_VT)
ENGINE_SLEW_MARGIN      ?= 20
ENGINE_ECO_SLEW_MARGIN  ?= 35
ENGINE_CAP_MARGIN       ?= 20
ENGINE_ROUTE_ADJUST     ?= 0.25
# Each flavour's rows take fill of their own flavour.
ENGINE_FILL_CELLS       ?= $(foreach vt,$(VT_TAGS),$(foreach size,x10 x6 x4 x2 x1,DECAP$(size)_ASAP7_75t_$(vt)) \
                             FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# Routing results repeat only at the same thread count.
ROUTE_THREADS           ?= 12
# The ECO stage routes only the nets that it changes. Where the router stops on DRT-1231, or ends its
# passes with violations, the next try also routes the nets that it named. The stage fails with the
# list once a try names no new net, or after ENGINE_ECO_TRIES tries.
# ENGINE_ECO=0 takes the final database straight from detailed routing.
ENGINE_ECO              ?= 0
# Passes of the ECO stage's detailed route before the nets of any violation left are routed again.
ENGINE_ECO_ROUTE_PASSES ?= 6
ENGINE_ECO_TRIES        ?= 8
ENGINE_ROUTED           := $(if $(filter 1,$(ENGINE_ECO)),6_3_eco,6_2_route)
# The threshold swap stage takes the last setup and hold misses without a new route.
ENGINE_SWAP             ?= 1
ENGINE_FINAL_INPUT      := $(if $(filter 1,$(ENGINE_SWAP)),6_3_swap,$(ENGINE_ROUTED))
$(ENGINE_OUT)/%: export FINAL_INPUT := $(ENGINE_FINAL_INPUT)
$(ENGINE_OUT)/%: export SCAN_CHAINS := $(ENGINE_SCAN_CHAINS)
$(ENGINE_OUT)/%: export CTS_BUFFER := $(ENGINE_CTS_BUFFER)
$(ENGINE_OUT)/%: export CLOCK_MIN_LAYER := $(ENGINE_CLOCK_MIN_LAYER)
$(ENGINE_OUT)/%: export PORT_BUFFER := $(ENGINE_PORT_BUFFER)
$(ENGINE_OUT)/%: export DELAY_BUFFER := $(ENGINE_DELAY_BUFFER)
$(ENGINE_OUT)/%: export GATE_TAP_REACH := $(ENGINE_GATE_TAP_REACH)
$(ENGINE_OUT)/%: export SRAM_CLOCK_LEAD := $(ENGINE_SRAM_CLOCK_LEAD)
$(ENGINE_OUT)/%: export SRAM_CLOCK_REACH := $(ENGINE_SRAM_CLOCK_REACH)
$(ENGINE_OUT)/%: export SRAM_BUFFER_DELAY := $(ENGINE_SRAM_BUFFER_DELAY)
$(ENGINE_OUT)/%: export SKEW_TOLERANCE := $(ENGINE_SKEW_TOLERANCE)
$(ENGINE_OUT)/%: export HOLD_MARGIN := $(ENGINE_HOLD_MARGIN)
$(ENGINE_OUT)/%: export SCAN_HOLD_MARGIN := $(ENGINE_SCAN_HOLD_MARGIN)
$(ENGINE_OUT)/%: export SCAN_HOLD_CELL := $(ENGINE_SCAN_HOLD_CELL)
$(ENGINE_OUT)/%: export SLEW_MARGIN := $(ENGINE_SLEW_MARGIN)
$(ENGINE_OUT)/%: export ECO_SLEW_MARGIN := $(ENGINE_ECO_SLEW_MARGIN)
$(ENGINE_OUT)/%: export CAP_MARGIN := $(ENGINE_CAP_MARGIN)
$(ENGINE_OUT)/%: export ROUTE_ADJUST := $(ENGINE_ROUTE_ADJUST)
$(ENGINE_OUT)/%: export FILL_CELLS := $(ENGINE_FILL_CELLS)
$(ENGINE_OUT)/%: export VIEW_DIR := $(ENGINE_OUT)/views
$(ENGINE_OUT)/%: export TT_LIBS := $(call corner_libs,TT)
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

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

$(eval $(call content_stamp,synth,$(ENGINE_RTL) flow/czc_engine/synth.tcl flow/common/synth_libraries.tcl flow/common/synth_map.tcl flow/common/sync_reset_map.v flow/common/settings.mk,$(ASAP7_USE_VT) $(ENGINE_KEEP) $(ENGINE_PERIOD_PS)))
$(eval $(call content_stamp,floorplan,flow/common/libs.tcl flow/common/tracks.tcl flow/czc_engine/load.tcl flow/common/scan_swap.py flow/czc_engine/floorplan.py flow/czc_engine/floorplan.tcl,$(ENGINE_UTILIZATION) $(ENGINE_ASPECT) $(ENGINE_OUTLINE_WIDTH) $(ENGINE_OUTLINE_HEIGHT) $(ENGINE_PIN_KEEPOUT) $(ENGINE_HALO)))
$(eval $(call content_stamp,pdn,flow/czc_engine/pdn.tcl flow/czc_engine/pins.py flow/czc_engine/supply_check.tcl,$(ENGINE_PIN_LAYER)))
$(eval $(call content_stamp,gpl,flow/common/rc.tcl flow/czc_engine/sdc_check.tcl flow/czc_engine/global_place.tcl $(ENGINE_SDC_FUNC) $(ENGINE_SDC_SHIFT),$(ENGINE_DENSITY)))
$(eval $(call content_stamp,repair,flow/czc_engine/repair.tcl,$(ENGINE_SETUP_MARGIN) $(ENGINE_PORT_BUFFER) $(ENGINE_SLEW_MARGIN) $(ENGINE_CAP_MARGIN)))
$(eval $(call content_stamp,spares,flow/common/spares.py,$(ENGINE_SPARE_SHARE) $(ENGINE_SPARE_FLOPS)))
$(eval $(call content_stamp,detail,flow/czc_engine/detail_place.tcl flow/common/mirror.tcl flow/czc_engine/picture.tcl,))
$(eval $(call content_stamp,tree,flow/czc_engine/cts.tcl flow/czc_engine/clock_arrivals.tcl,$(ENGINE_CLOCK_MIN_LAYER) $(ENGINE_CTS_BUFFER) $(ENGINE_DELAY_BUFFER) $(ENGINE_GATE_TAP_REACH) $(ENGINE_SKEW_TOLERANCE) $(ENGINE_SRAM_CLOCK_LEAD) $(ENGINE_SRAM_CLOCK_REACH) $(ENGINE_SRAM_BUFFER_DELAY)))
$(eval $(call content_stamp,scan,flow/czc_engine/scan_stitch.py,$(ENGINE_SCAN_CHAINS) $(ENGINE_PORT_BUFFER)))
$(eval $(call content_stamp,cts,flow/czc_engine/cts_repair.tcl flow/common/mirror.tcl flow/czc_engine/scan_hold.tcl flow/czc_engine/clock_arrivals.tcl,$(ENGINE_CLOCK_MIN_LAYER) $(ENGINE_SCAN_HOLD_CELL) $(ENGINE_HOLD_MARGIN) $(ENGINE_SCAN_HOLD_MARGIN) $(ENGINE_SLEW_MARGIN) $(ENGINE_CAP_MARGIN)))
$(eval $(call content_stamp,grt_repair,flow/czc_engine/global_route.tcl flow/common/mirror.tcl flow/czc_engine/scan_hold.tcl,$(ENGINE_CLOCK_MIN_LAYER) $(ENGINE_SCAN_HOLD_CELL) $(ENGINE_ROUTE_ADJUST) $(ENGINE_HOLD_MARGIN) $(ENGINE_SCAN_HOLD_MARGIN) $(ENGINE_SLEW_MARGIN) $(ENGINE_CAP_MARGIN)))
$(eval $(call content_stamp,grt,flow/czc_engine/global_reroute.tcl,$(ENGINE_CLOCK_MIN_LAYER) $(ENGINE_ROUTE_ADJUST)))
$(eval $(call content_stamp,route,flow/czc_engine/detail_route.tcl,$(ENGINE_CLOCK_MIN_LAYER) $(ENGINE_FILL_CELLS)))
$(eval $(call content_stamp,eco,flow/czc_engine/eco.tcl flow/common/eco_route.tcl flow/common/cell_names.tcl flow/czc_engine/scan_hold.tcl,$(ENGINE_CLOCK_MIN_LAYER) $(ENGINE_ROUTE_ADJUST) $(ENGINE_SCAN_HOLD_CELL) $(ENGINE_HOLD_MARGIN) $(ENGINE_SCAN_HOLD_MARGIN) $(ENGINE_ECO_SLEW_MARGIN) $(ENGINE_CAP_MARGIN) $(ENGINE_FILL_CELLS) $(ENGINE_ECO_ROUTE_PASSES)))
$(eval $(call content_stamp,swap,flow/czc_engine/swap.tcl flow/common/vt_swap.tcl,$(ENGINE_ROUTED)))
$(eval $(call content_stamp,final,flow/czc_engine/final.tcl flow/common/cell_names.tcl flow/czc_engine/clock_arrivals.tcl flow/czc_engine/gds.py,$(ENGINE_FINAL_INPUT)))
$(eval $(call content_stamp,views,flow/czc_engine/views.tcl flow/common/spare_list.tcl,))

# ENGINE STAGES
run_stage = mkdir -p $(ENGINE_LOG) $(ENGINE_RPT) && start=$$(date +%s) && \
	$(1) 2>&1 | tee $(ENGINE_LOG)/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ENGINE_LOG)/runtimes.txt

$(ENGINE_OUT)/1_synth.v: $(ENGINE_STAMP)/synth.hash
	$(call run_stage,$(YOSYS) -l $(ENGINE_LOG)/1_synth.yosys.log -c flow/czc_engine/synth.tcl,1_synth)

$(ENGINE_OUT)/2_floorplan.odb: $(ENGINE_OUT)/1_synth.v $(ENGINE_STAMP)/floorplan.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/load.tcl,2_1_load)
	$(call run_stage,SCAN_IN_DB=$(ENGINE_OUT)/2_1_load.odb SCAN_OUT_DB=$(ENGINE_OUT)/2_2_scan.odb $(OPENROAD_PY) flow/common/scan_swap.py,2_2_scan)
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

# Spare cell groups go in after global placement and repair, ahead of legalisation and the tree.
$(ENGINE_OUT)/4_2_spares.odb: $(ENGINE_OUT)/4_2_repair.odb $(ENGINE_STAMP)/spares.hash
	$(call run_stage,SPARE_LEVEL=engine SPARE_SHARE=$(ENGINE_SPARE_SHARE) SPARE_FLOPS=$(ENGINE_SPARE_FLOPS) SPARE_IN_DB=$< SPARE_OUT_DB=$@ SPARE_REPORT=$(ENGINE_RPT)/4_2_spares.txt $(OPENROAD_PY) flow/common/spares.py,4_2_spares)

$(ENGINE_OUT)/4_place.odb: $(ENGINE_OUT)/4_2_spares.odb $(ENGINE_STAMP)/detail.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/detail_place.tcl,4_3_detail_place)
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/czc_engine/picture.tcl,4_4_picture)

$(ENGINE_OUT)/5_1_tree.odb: $(ENGINE_OUT)/4_place.odb $(ENGINE_STAMP)/tree.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/cts.tcl,5_1_tree)

$(ENGINE_OUT)/5_2_scan.odb: $(ENGINE_OUT)/5_1_tree.odb $(ENGINE_STAMP)/scan.hash
	$(call run_stage,$(OPENROAD_PY) flow/czc_engine/scan_stitch.py,5_2_scan)

$(ENGINE_OUT)/5_cts.odb: $(ENGINE_OUT)/5_2_scan.odb $(ENGINE_STAMP)/cts.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/cts_repair.tcl,5_3_cts_repair)

$(ENGINE_OUT)/6_0_grt_repair.odb: $(ENGINE_OUT)/5_cts.odb $(ENGINE_STAMP)/grt_repair.hash
	$(call run_stage,$(OPENROAD_ROUTE) flow/czc_engine/global_route.tcl,6_0_grt_repair)

$(ENGINE_OUT)/6_1_grt.odb: $(ENGINE_OUT)/6_0_grt_repair.odb $(ENGINE_STAMP)/grt.hash
	$(call run_stage,$(OPENROAD_ROUTE) flow/czc_engine/global_reroute.tcl,6_1_grt)

$(ENGINE_OUT)/6_2_route.odb: $(ENGINE_OUT)/6_1_grt.odb $(ENGINE_STAMP)/route.hash
	$(call run_stage,$(OPENROAD_ROUTE) flow/czc_engine/detail_route.tcl,6_2_route)

# The last setup and hold misses are repaired on the routed database, with extracted parasitics.
# ENGINE_ECO=0 takes the final database straight from detailed routing.
$(ENGINE_OUT)/6_3_eco.odb: $(ENGINE_OUT)/6_2_route.odb $(ENGINE_STAMP)/eco.hash
	$(call run_stage,ECO_PHASE=extract $(OPENROAD) flow/czc_engine/eco.tcl,6_3_eco_extract)
	rm -f $(ENGINE_RPT)/6_3_eco_stranded_nets.txt
	listed=0; for try in $$(seq 1 $(ENGINE_ECO_TRIES)); do \
	  $(call run_stage,ECO_PHASE=repair ECO_ROUTE_PASSES=$(ENGINE_ECO_ROUTE_PASSES) $(OPENROAD_ROUTE) flow/czc_engine/eco.tcl,6_3_eco_$$try) && exit 0; \
	  grep -q 'FLW-0014' $(ENGINE_LOG)/6_3_eco_$$try.log || exit 1; \
	  named=$$(sort -u $(ENGINE_RPT)/6_3_eco_stranded_nets.txt | wc -l); \
	  [ $$named -gt $$listed ] || break; \
	  listed=$$named; \
	done; \
	echo "eco: no clean route after try $$try; nets still named:"; sort -u $(ENGINE_RPT)/6_3_eco_stranded_nets.txt; exit 1

$(ENGINE_OUT)/6_3_swap.odb: $(ENGINE_OUT)/$(ENGINE_ROUTED).odb $(ENGINE_STAMP)/swap.hash
	$(call run_stage,SWAP_PHASE=extract SWAP_INPUT=$(ENGINE_ROUTED) $(OPENROAD) flow/czc_engine/swap.tcl,6_3_swap_extract)
	$(call run_stage,SWAP_PHASE=swap SWAP_INPUT=$(ENGINE_ROUTED) $(OPENROAD) flow/czc_engine/swap.tcl,6_3_swap)

$(ENGINE_OUT)/6_final.gds: $(ENGINE_OUT)/$(ENGINE_FINAL_INPUT).odb $(ENGINE_STAMP)/final.hash
	$(call run_stage,$(OPENROAD) flow/czc_engine/final.tcl,6_4_final)
	$(call run_stage,$(PYTHON_EXE) flow/czc_engine/gds.py,6_5_gds)

# HAND-OFF VIEWS
# Every view is written again, and the target fails if any of them is missing or empty.
ENGINE_VIEWS := $(addprefix $(ENGINE_OUT)/views/czc_engine,.lef .v .gds _func.sdc _shift.sdc _spares.txt \
                  $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))

$(ENGINE_OUT)/views/czc_engine.lef: $(ENGINE_OUT)/6_final.gds $(ENGINE_STAMP)/views.hash
	rm -f $(ENGINE_VIEWS) $(ENGINE_OUT)/views/czc_engine.sdc
	$(call run_stage,CZC_VIEW_SDC=1 CORNER=ss $(OPENROAD) flow/czc_engine/views.tcl,7_1_views_ss)
	$(call run_stage,CZC_VIEW_SDC=1 CORNER=tt $(OPENROAD) flow/czc_engine/views.tcl,7_2_views_tt)
	$(call run_stage,CZC_VIEW_SDC=1 CORNER=ff $(OPENROAD) flow/czc_engine/views.tcl,7_3_views_ff)
	$(call run_stage,VIEW_MODE=func CORNER=ss $(OPENROAD) flow/czc_engine/views.tcl,7_4_views_func)
	$(call run_stage,VIEW_MODE=shift CORNER=ss $(OPENROAD) flow/czc_engine/views.tcl,7_5_views_shift)
	cp $(ENGINE_OUT)/6_final.gds $(ENGINE_OUT)/views/czc_engine.gds
	@for view in $(ENGINE_VIEWS); do test -s $$view || { echo "views: $$view missing or empty"; exit 1; }; done
	@ls -l $(ENGINE_VIEWS)

# ROUTED PICTURE
.PHONY: engine-picture
engine-picture: $(ENGINE_OUT)/6_final.png
$(ENGINE_OUT)/6_final.png: $(ENGINE_OUT)/6_final.odb flow/czc_engine/final_picture.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/czc_engine/final_picture.tcl,6_6_picture)

# LANDING CHECKS
.PHONY: check
check:
	bash scripts/check.sh

# OWN CHECKS
# flat-timing runs one sta session for each mode and corner, and fails if any of them fails.
.PHONY: reset-check flat-timing
reset-check:
	$(PYTHON_EXE) scripts/reset_fourstate.py

flat-timing:
	@mkdir -p build/checks/flat_timing
	@failed=0; for mode in func shift; do for corner in ss ff; do \
	  log=build/checks/flat_timing/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|NOTE) |^flat_timing:|^Error' $$log || failed=1; \
	  grep -q '^flat_timing: [0-9]* passed, 0 failed$$' $$log || failed=1; \
	done; done; exit $$failed

# port-budget times the engine pins at the top by the engines' views, in one sta session for each
# mode and corner, then holds the figures to the budgets that the engine was signed off with.
PORT_BUDGET_WORK ?= build/checks/port_budget
port_budget_run = MODE=$(1) CORNER=$(2) BUDGET_ENGINE_LIB=$(3) BUDGET_NETLIST=$(TOP_OUT)/6_final.v \
  BUDGET_SPEF=$(TOP_OUT)/6_final.spef BUDGET_FIGURES=$(PORT_BUDGET_WORK)/$(1)_$(2).txt \
  sta -no_init -exit scripts/port_budget.tcl > $(PORT_BUDGET_WORK)/$(1)_$(2).log 2>&1 || failed=1; \
  grep -E '^port_budget:|^Error' $(PORT_BUDGET_WORK)/$(1)_$(2).log || failed=1;

.PHONY: port-budget
port-budget:
	@mkdir -p $(PORT_BUDGET_WORK)
	@rm -f $(PORT_BUDGET_WORK)/*.txt
	@failed=0; \
	$(call port_budget_run,func,ss,$(TOP_ENGINE_LIB_SS)) \
	$(call port_budget_run,func,ff,$(TOP_ENGINE_LIB_FF)) \
	$(call port_budget_run,shift,ss,$(TOP_ENGINE_LIB_SS)) \
	$(call port_budget_run,shift,ff,$(TOP_ENGINE_LIB_FF)) \
	$(PYTHON_EXE) scripts/port_budget.py --budgets signoff/czc_engine.toml --clock-report $(TOP_ENGINE_CLOCK_REPORT) \
	  --figures $(PORT_BUDGET_WORK) || failed=1; exit $$failed

# ENGINE TARGETS
.PHONY: engine-synth engine-floorplan engine-pdn engine-gpl engine-place engine-cts engine-grt engine-route engine-eco engine-final
.PHONY: engine-views engine-all engine-scan-shift engine-clean
engine-synth: $(ENGINE_OUT)/1_synth.v
engine-floorplan: $(ENGINE_OUT)/2_floorplan.odb
engine-pdn: $(ENGINE_OUT)/3_pdn.odb
engine-gpl: $(ENGINE_OUT)/4_1_gpl.odb
engine-place: $(ENGINE_OUT)/4_place.odb
engine-cts: $(ENGINE_OUT)/5_cts.odb
engine-grt: $(ENGINE_OUT)/6_1_grt.odb
engine-route: $(ENGINE_OUT)/6_2_route.odb
engine-eco: $(ENGINE_OUT)/6_3_eco.odb
engine-final: $(ENGINE_OUT)/6_final.gds
engine-views: $(ENGINE_OUT)/views/czc_engine.lef
engine-all: engine-views
engine-scan-shift: $(ENGINE_OUT)/6_final.gds
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(ENGINE_OUT)/6_final.v --chains $(ENGINE_RPT)/5_scan_chains.rpt \
	  --work $(ENGINE_OUT)/scan_shift
engine-clean:
	rm -rf $(ENGINE_OUT)
