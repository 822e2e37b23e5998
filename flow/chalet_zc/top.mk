# CHALET_ZC TOP LEVEL
TOP_OUT        := build/chalet_zc
TOP_FLOW_DIR   := $(CURDIR)/flow/chalet_zc
TOP_RTL        ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ENGINE BUILD
# Another engine build is named by TOP_ENGINE_BUILD alone, or by its views and floorplan database.
TOP_ENGINE_BUILD ?= build/czc_engine
TOP_ENGINE_DIR ?= $(TOP_ENGINE_BUILD)/views
TOP_ENGINE_LEF ?= $(TOP_ENGINE_DIR)/czc_engine.lef
TOP_ENGINE_LIB_SS ?= $(TOP_ENGINE_DIR)/czc_engine_SS.lib
TOP_ENGINE_LIB_FF ?= $(TOP_ENGINE_DIR)/czc_engine_FF.lib
TOP_ENGINE_ODB ?= $(TOP_ENGINE_BUILD)/2_floorplan.odb
TOP_ENGINE_GDS ?= $(dir $(TOP_ENGINE_ODB))6_final.gds
TOP_ENGINE_CLOCK_REPORT ?= $(dir $(TOP_ENGINE_ODB))reports/6_final_clock.rpt
TOP_ENGINE_REPORT ?= build/signoff/czc_engine/report.json
TOP_ENGINE_VIEWS := $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF)
TOP_SDC        := $(CURDIR)/constraints/chalet_zc_func.sdc
TOP_SDC_SHIFT  := $(CURDIR)/constraints/chalet_zc_shift.sdc
TOP_CLOCK_PS   := 889
TOP_MAX_LAYER  := M7
TOP_PLACE_DENSITY ?= 0.6
TOP_BAND_UTILIZATION ?= 0.53
TOP_BAND_MIN_UM ?= 60
TOP_CHANNEL_UM ?= 12
TOP_PORT_BLOCK_UM ?= 20

# CLOCK TREE AND ROUTING
# The engine's register insertion behind its clk pin (least, mean, most in ps) is read from the
# routed engine's clock report. The spine's tree is balanced to the mean at SS.
top_insertion = $(shell awk '$$1 == "$(1)" && $$2 == "registers:" {found = $$6 " " $$4 " " $$8} END {print found}' \
  $(TOP_ENGINE_CLOCK_REPORT) 2>/dev/null)
TOP_ENGINE_INSERTION_SS ?= $(call top_insertion,ss)
TOP_ENGINE_INSERTION_FF ?= $(call top_insertion,ff)
TOP_HTREE_BUFFER ?= BUFx24_ASAP7_75t_L
TOP_CTS_BUFFER ?= BUFx12_ASAP7_75t_L
TOP_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
TOP_HOLD_MARGIN ?= 10
# Spare cells: a share of the spine's placed logic area, in groups of 18 cells and 3 ties.
TOP_SPARE_SHARE ?= 0.015
TOP_SPARE_FLOPS ?= 2
TOP_INNER_HOLD_MARGIN ?= 10
TOP_ROUTE_ADJUST ?= 0.25
TOP_ROUTE_THREADS ?= 12
# Detailed routing can leave a weak driver over the slew limit or an engine pin just outside its
# budget (run t26), which the repairs at global route cannot see. The ECO stage repairs them on
# the extracted database and routes only the nets that it changed. TOP_ECO=0 takes the final
# database straight from detailed routing.
TOP_ECO ?= 1
# Passes of the ECO stage's detailed route before the nets of any violation left are routed again.
TOP_ECO_ROUTE_PASSES ?= 6
TOP_ECO_TRIES ?= 8
TOP_ROUTED := $(if $(filter 1,$(TOP_ECO)),5_3_eco,5_route)
# The threshold swap stage takes the last setup, hold and slew misses without a new route.
TOP_SWAP ?= 1
TOP_FINAL_INPUT := $(if $(filter 1,$(TOP_SWAP)),5_4_swap,$(TOP_ROUTED))
TOP_MACRO_HALO_UM ?= 1.08
TOP_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_L
TOP_FILL_CELLS ?= $(foreach vt,$(VT_TAGS),$(foreach size,x10 x6 x4 x2 x1,DECAP$(size)_ASAP7_75t_$(vt)) \
                    FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

TOP_ENV = DESIGN=chalet_zc OUT_DIR=$(TOP_OUT) REPORT_DIR=$(TOP_OUT)/reports \
  TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_RTL="$(TOP_RTL)" CLOCK_PERIOD_PS=$(TOP_CLOCK_PS) \
  TOP_ENGINE_LEF=$(TOP_ENGINE_LEF) TOP_ENGINE_LIB_SS=$(TOP_ENGINE_LIB_SS) \
  TOP_ENGINE_LIB_FF=$(TOP_ENGINE_LIB_FF) TOP_ENGINE_ODB=$(TOP_ENGINE_ODB) \
  TOP_SDC=$(TOP_SDC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) TOP_NETLIST=$(TOP_OUT)/1_synth.v \
  TOP_MAX_LAYER=$(TOP_MAX_LAYER) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_BAND_UTILIZATION=$(TOP_BAND_UTILIZATION) \
  TOP_BAND_MIN_UM=$(TOP_BAND_MIN_UM) TOP_CHANNEL_UM=$(TOP_CHANNEL_UM) TOP_PORT_BLOCK_UM=$(TOP_PORT_BLOCK_UM) TOP_PICTURE=$(TOP_OUT)/3_place.png FLOW_HOME=$(FLOW_HOME) \
  TOP_ENGINE_GDS=$(TOP_ENGINE_GDS) TOP_ENGINE_INSERTION_SS="$(TOP_ENGINE_INSERTION_SS)" TOP_ENGINE_INSERTION_FF="$(TOP_ENGINE_INSERTION_FF)" \
  TOP_HTREE_BUFFER=$(TOP_HTREE_BUFFER) TOP_CTS_BUFFER=$(TOP_CTS_BUFFER) TOP_DELAY_BUFFER=$(TOP_DELAY_BUFFER) \
  TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_INNER_HOLD_MARGIN=$(TOP_INNER_HOLD_MARGIN) TOP_ROUTE_ADJUST=$(TOP_ROUTE_ADJUST) TOP_FILL_CELLS="$(TOP_FILL_CELLS)" \
  TOP_MACRO_HALO_UM=$(TOP_MACRO_HALO_UM) TOP_LEAF_BUFFER=$(TOP_LEAF_BUFFER)

# Every stage reads the previous database and writes its own, with a log of the same name and a
# line in logs/runtimes.txt.
top_run = mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports && start=$$(date +%s) && \
  { $(1) > $(TOP_OUT)/logs/$(2).log 2>&1 || { tail -20 $(TOP_OUT)/logs/$(2).log; exit 1; }; } && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_OUT)/logs/runtimes.txt
top_openroad = $(call top_run,$(TOP_ENV) TOP_INPUT_DB=$(1) $(4) openroad -exit -no_init -threads $(NUM_THREADS) $(2),$(3))
top_python = $(call top_run,$(TOP_ENV) TOP_INPUT_DB=$(1) $(4) openroad -python -exit -threads $(NUM_THREADS) $(2),$(3))

.PHONY: top-synth top-floorplan top-place top-scan top-cts top-route top-eco top-final top-signoff top-scan-shift top-htree-layers top-early top-clean
top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-place: $(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.png $(TOP_OUT)/reports/3_place_congestion.txt
top-scan: $(TOP_OUT)/4_1_scan.odb
top-cts: $(TOP_OUT)/4_cts.odb
top-route: $(TOP_OUT)/5_route.odb
top-eco: $(TOP_OUT)/5_3_eco.odb
top-final: $(TOP_OUT)/6_final.gds $(TOP_OUT)/6_final.png

# CONTENT STAMPS
# A stage reruns when the hash of its scripts, inputs and settings changes, not their dates.
define top_stamp
$(TOP_OUT)/stamps/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) ; echo '$(3)' ; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_FLOW_DIR)/synth.tcl flow/common/synth_libraries.tcl flow/common/synth_map.tcl flow/common/sync_reset_map.v flow/common/settings.mk,$(ASAP7_USE_VT) $(TOP_CLOCK_PS)))
$(eval $(call top_stamp,floorplan,$(TOP_ENGINE_VIEWS) $(TOP_FLOW_DIR)/floorplan.py $(TOP_FLOW_DIR)/load.tcl,$(TOP_BAND_UTILIZATION) $(TOP_BAND_MIN_UM) $(TOP_CHANNEL_UM) $(TOP_PORT_BLOCK_UM) $(TOP_MACRO_HALO_UM)))
$(eval $(call top_stamp,scan,flow/common/scan_swap.py,$(TIE_LO)))
$(eval $(call top_stamp,pins,$(TOP_FLOW_DIR)/pins.py,))
$(eval $(call top_stamp,htree,$(TOP_FLOW_DIR)/htree.py,))
$(eval $(call top_stamp,pdn,$(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/checks.tcl,))
$(eval $(call top_stamp,bumps,$(TOP_FLOW_DIR)/bumps.py $(wildcard $(TOP_ENGINE_ODB)),))
$(eval $(call top_stamp,sdc,$(CURDIR)/constraints/chalet_zc_func.sdc $(CURDIR)/constraints/chalet_zc_shift.sdc $(TOP_FLOW_DIR)/sdc_check.tcl $(TOP_FLOW_DIR)/checks.tcl $(TOP_ENGINE_VIEWS),))
$(eval $(call top_stamp,repair,$(TOP_FLOW_DIR)/repair.tcl $(TOP_FLOW_DIR)/channel_repeaters.tcl $(TOP_FLOW_DIR)/channel_nets.tcl,))
$(eval $(call top_stamp,spares,flow/common/spares.py,$(TOP_SPARE_SHARE) $(TOP_SPARE_FLOPS)))
$(eval $(call top_stamp,detail_place,$(TOP_FLOW_DIR)/detail_place.tcl flow/common/mirror.tcl,))
$(eval $(call top_stamp,picture,$(TOP_FLOW_DIR)/picture.py,))
$(eval $(call top_stamp,congestion,$(TOP_FLOW_DIR)/congestion.tcl,))
$(eval $(call top_stamp,scan_stitch,$(TOP_FLOW_DIR)/scan_stitch.py,))
$(eval $(call top_stamp,htree_build,$(TOP_FLOW_DIR)/htree_build.tcl $(TOP_FLOW_DIR)/clock_taps.tcl,$(TOP_HTREE_BUFFER) $(TOP_LEAF_BUFFER) $(TOP_MACRO_HALO_UM)))
$(eval $(call top_stamp,tree,$(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/clock_taps.tcl $(TOP_FLOW_DIR)/checks.tcl flow/common/libs.tcl $(TOP_FLOW_DIR)/load.tcl,$(TOP_CTS_BUFFER) $(TOP_DELAY_BUFFER) $(TOP_ENGINE_INSERTION_SS) $(TOP_ENGINE_INSERTION_FF)))
$(eval $(call top_stamp,cts_repair,$(TOP_FLOW_DIR)/cts_repair.tcl flow/common/mirror.tcl $(TOP_FLOW_DIR)/checks.tcl $(TOP_FLOW_DIR)/channel_nets.tcl $(TOP_FLOW_DIR)/hold_repair.tcl $(TOP_FLOW_DIR)/port_budget_repair.tcl $(TOP_FLOW_DIR)/clock_taps.tcl $(TOP_SDC),$(TOP_HOLD_MARGIN) $(TOP_INNER_HOLD_MARGIN) $(TOP_ENGINE_INSERTION_SS) $(TOP_ENGINE_INSERTION_FF)))
$(eval $(call top_stamp,global_route,$(TOP_FLOW_DIR)/global_route.tcl flow/common/mirror.tcl $(TOP_FLOW_DIR)/checks.tcl $(TOP_FLOW_DIR)/channel_nets.tcl $(TOP_FLOW_DIR)/port_budget_repair.tcl $(TOP_FLOW_DIR)/route_layers.tcl $(TOP_FLOW_DIR)/hold_repair.tcl $(TOP_FLOW_DIR)/clock_taps.tcl,$(TOP_ROUTE_ADJUST) $(TOP_HOLD_MARGIN) $(TOP_INNER_HOLD_MARGIN)))
$(eval $(call top_stamp,detail_route,$(TOP_FLOW_DIR)/detail_route.tcl $(TOP_FLOW_DIR)/route_layers.tcl,$(TOP_ROUTE_ADJUST) $(TOP_FILL_CELLS)))
$(eval $(call top_stamp,eco,$(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/checks.tcl $(TOP_FLOW_DIR)/channel_nets.tcl flow/common/eco_route.tcl flow/common/cell_names.tcl $(TOP_FLOW_DIR)/hold_repair.tcl $(TOP_FLOW_DIR)/port_budget_repair.tcl $(TOP_FLOW_DIR)/route_layers.tcl,$(TOP_HOLD_MARGIN) $(TOP_INNER_HOLD_MARGIN) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_PASSES)))
$(eval $(call top_stamp,swap,$(TOP_FLOW_DIR)/swap.tcl flow/common/vt_swap.tcl flow/common/cell_names.tcl,$(TOP_ROUTED)))
$(eval $(call top_stamp,final,$(TOP_FLOW_DIR)/final.tcl flow/common/cell_names.tcl $(TOP_FLOW_DIR)/clock_taps.tcl,$(TOP_ENGINE_INSERTION_SS) $(TOP_ENGINE_INSERTION_FF) $(TOP_FINAL_INPUT)))
$(eval $(call top_stamp,gds,$(TOP_FLOW_DIR)/gds.py $(wildcard $(TOP_ENGINE_GDS)),))
$(eval $(call top_stamp,final_picture,$(TOP_FLOW_DIR)/picture.py,))
$(eval $(call top_stamp,global_place,$(TOP_FLOW_DIR)/global_place.tcl $(TOP_FLOW_DIR)/checks.tcl $(TOP_SDC),$(TOP_PLACE_DENSITY)))

# SYNTHESIS
# The engines' RTL is read for their ports only, so an edit inside an engine gives the same
# netlist. It then keeps its old date, and no later stage reruns.
$(TOP_OUT)/1_synth.v: $(TOP_OUT)/stamps/synth.hash
	if [ -f $@ ]; then cp -p $@ $@.old; fi
	$(call top_run,$(TOP_ENV) yosys -c $(TOP_FLOW_DIR)/synth.tcl,1_synth)
	if [ -f $@.old ] && cmp -s $@ $@.old; then touch -r $@.old $@; fi; rm -f $@.old
	grep -A3 "Chip area" $(TOP_OUT)/reports/synth_stat.txt

# FLOORPLAN
$(TOP_OUT)/2_1_floorplan.odb: $(TOP_OUT)/1_synth.v $(TOP_OUT)/stamps/floorplan.hash
	$(call top_python,,$(TOP_FLOW_DIR)/floorplan.py,2_1_floorplan)

# SCAN FLOPS
# Every spine flop becomes its scan twin before timing work, as in the engine. The band is set by
# its routing floor, not by this area.
$(TOP_OUT)/2_1_scan.odb: $(TOP_OUT)/2_1_floorplan.odb $(TOP_OUT)/stamps/scan.hash
	$(call top_run,SCAN_IN_DB=$< SCAN_OUT_DB=$@ openroad -python -exit -threads $(NUM_THREADS) flow/common/scan_swap.py,2_1_scan)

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

# Spare cell groups go in along the band after global placement and repair, ahead of
# legalisation, scan stitching and the tree.
$(TOP_OUT)/3_2_spares.odb: $(TOP_OUT)/3_2_repair.odb $(TOP_OUT)/stamps/spares.hash
	$(call top_python,$<,flow/common/spares.py,3_2_spares,SPARE_LEVEL=top SPARE_SHARE=$(TOP_SPARE_SHARE) SPARE_FLOPS=$(TOP_SPARE_FLOPS) SPARE_OUT_DB=$@ SPARE_REPORT=$(TOP_OUT)/reports/3_2_spares.txt)

$(TOP_OUT)/3_3_detail_place.odb: $(TOP_OUT)/3_2_spares.odb $(TOP_OUT)/stamps/detail_place.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/detail_place.tcl,3_3_detail_place)

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/3_3_detail_place.odb
	cp $< $@

$(TOP_OUT)/3_place.png: $(TOP_OUT)/3_place.odb $(TOP_OUT)/stamps/picture.hash
	$(call top_python,$<,$(TOP_FLOW_DIR)/picture.py,3_picture)

$(TOP_OUT)/reports/3_place_congestion.txt: $(TOP_OUT)/3_place.odb $(TOP_OUT)/stamps/congestion.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/congestion.tcl,3_4_congestion)

# SCAN CHAINS
# The spine's flops are stitched by location once placed, on scan_in and scan_out bits 35 to 32.
$(TOP_OUT)/4_1_scan.odb: $(TOP_OUT)/3_place.odb $(TOP_OUT)/stamps/scan_stitch.hash
	$(call top_python,$<,$(TOP_FLOW_DIR)/scan_stitch.py,4_1_scan)

# CLOCK TREE
$(TOP_OUT)/4_2_htree.odb: $(TOP_OUT)/4_1_scan.odb $(TOP_OUT)/stamps/htree_build.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/htree_build.tcl,4_2_htree)

# The tree is also timed at TT, where sign-off limits clock slew.
$(TOP_OUT)/4_3_tree.odb: $(TOP_OUT)/4_2_htree.odb $(TOP_OUT)/stamps/tree.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/cts.tcl,4_3_tree,TT_CORNER_LIBS="$(call corner_libs,TT)" TOP_ENGINE_LIB_TT=$(TOP_ENGINE_LIB_TT))

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/4_3_tree.odb $(TOP_OUT)/stamps/cts_repair.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/cts_repair.tcl,4_4_cts_repair)

# ROUTING
top_route = $(call top_run,$(TOP_ENV) TOP_INPUT_DB=$(1) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) $(2),$(3))

$(TOP_OUT)/5_1_grt.odb: $(TOP_OUT)/4_cts.odb $(TOP_OUT)/stamps/global_route.hash
	$(call top_route,$<,$(TOP_FLOW_DIR)/global_route.tcl,5_1_grt)

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/5_1_grt.odb $(TOP_OUT)/stamps/detail_route.hash
	$(call top_route,$<,$(TOP_FLOW_DIR)/detail_route.tcl,5_2_route)

# ECO
# The last setup, hold and slew misses are repaired on the routed database with extracted
# parasitics, and only the nets that the repair changed are routed again. Where the router stops
# on DRT-1231, or ends its passes with violations, the next try also routes the nets that it named.
# The stage fails with the list once a try names no new net, or after TOP_ECO_TRIES tries.
$(TOP_OUT)/5_3_eco.odb: $(TOP_OUT)/5_route.odb $(TOP_OUT)/stamps/eco.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/eco.tcl,5_3_eco_extract,ECO_PHASE=extract)
	rm -f $(TOP_OUT)/reports/5_3_eco_stranded_nets.txt
	listed=0; for try in $$(seq 1 $(TOP_ECO_TRIES)); do \
	  ( $(call top_run,$(TOP_ENV) TOP_INPUT_DB=$< ECO_PHASE=repair ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) $(TOP_FLOW_DIR)/eco.tcl,5_3_eco_$$try) ) && exit 0; \
	  grep -q 'FLW-0014' $(TOP_OUT)/logs/5_3_eco_$$try.log || exit 1; \
	  named=$$(sort -u $(TOP_OUT)/reports/5_3_eco_stranded_nets.txt | wc -l); \
	  [ $$named -gt $$listed ] || break; \
	  listed=$$named; \
	done; \
	echo "eco: no clean route after try $$try; nets still named:"; sort -u $(TOP_OUT)/reports/5_3_eco_stranded_nets.txt; exit 1

# THRESHOLD SWAP
$(TOP_OUT)/5_4_swap.odb: $(TOP_OUT)/$(TOP_ROUTED).odb $(TOP_OUT)/stamps/swap.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/swap.tcl,5_4_swap_extract,SWAP_PHASE=extract)
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/swap.tcl,5_4_swap,SWAP_PHASE=swap)

# FINAL
$(TOP_OUT)/6_final.odb: $(TOP_OUT)/$(TOP_FINAL_INPUT).odb $(TOP_OUT)/stamps/final.hash
	$(call top_openroad,$<,$(TOP_FLOW_DIR)/final.tcl,6_1_final)

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(TOP_OUT)/stamps/gds.hash
	$(call top_run,$(TOP_ENV) $(PYTHON_EXE) $(TOP_FLOW_DIR)/gds.py,6_2_gds)

$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.odb $(TOP_OUT)/stamps/final_picture.hash
	$(call top_python,$<,$(TOP_FLOW_DIR)/picture.py,6_3_picture,TOP_PICTURE=$@)

# SCAN SHIFT
# Every chain is shifted from the top's pins, with the engine's final netlist in each engine instance.
# top-scan-shift-crossed crosses two engine scan_in nets in a copy of the top netlist and passes
# only when the shift fails on exactly those two chains.
TOP_SCAN_ARGS = --netlist $(TOP_OUT)/6_final.v --chains $(TOP_OUT)/reports/4_scan_chains.rpt \
  --engine-netlist $(TOP_ENGINE_BUILD)/6_final.v --engine-chains $(TOP_ENGINE_BUILD)/reports/5_scan_chains.rpt
top-scan-shift: $(TOP_OUT)/6_final.odb
	$(PYTHON_EXE) scripts/scan_shift.py --top chalet_zc $(TOP_SCAN_ARGS) --work $(TOP_OUT)/scan_shift

.PHONY: top-scan-shift-crossed
top-scan-shift-crossed: $(TOP_OUT)/6_final.odb
	$(PYTHON_EXE) scripts/scan_shift_crossed.py $(TOP_SCAN_ARGS) --work $(TOP_OUT)/scan_shift_crossed

# H-TREE LAYERS
top-htree-layers: $(TOP_OUT)/6_final.odb
	$(OPENROAD_PY) scripts/htree_layers.py --odb $< --report $(TOP_OUT)/reports/6_htree_layers.txt

# SIGN-OFF
TOP_SIGNOFF_OUT ?= build/signoff/chalet_zc
top-signoff: $(TOP_OUT)/6_final.gds
	signoff run signoff/chalet_zc.toml -D engine=$(TOP_ENGINE_BUILD) -D engine_report=$(TOP_ENGINE_REPORT) \
	  --out $(TOP_SIGNOFF_OUT)

# POWER SOURCES
# Sign-off reads the committed copy, so that a checkout without a build folder can run it. This
# target fails when the bump map no longer gives the committed sources.
TOP_POWER_SOURCES := signoff/chalet_zc.power.toml
.PHONY: top-power-sources top-power-sources-update
top-power-sources: $(TOP_OUT)/power_sources.toml
	@cmp -s $< $(TOP_POWER_SOURCES) || { diff $(TOP_POWER_SOURCES) $< | head -20; \
	  echo "$(TOP_POWER_SOURCES) differs from the bump map: make top-power-sources-update"; exit 1; }

top-power-sources-update: $(TOP_OUT)/power_sources.toml
	cp $< $(TOP_POWER_SOURCES)

# EARLY SIGN-OFF
top-early: $(TOP_OUT)/1_synth.v
	signoff run signoff/chalet_zc.toml --early $<

top-clean:
	rm -rf $(TOP_OUT)

# HAND-OFF VIEWS
# Each corner's Liberty times the engines by their own view of that corner. The target fails if any
# view is missing or empty, or if the merged GDS does not place the routed engine four times.
TOP_ENGINE_LIB_TT ?= $(TOP_ENGINE_DIR)/czc_engine_TT.lib
TOP_VIEWS := $(addprefix $(TOP_OUT)/views/chalet_zc,.lef .v .gds _func.sdc _shift.sdc _spares.txt \
               $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))
TOP_VIEW_ENV = VIEW_DIR=$(TOP_OUT)/views TOP_ENGINE_LIB_TT=$(TOP_ENGINE_LIB_TT) TT_LIBS="$(call corner_libs,TT)"

$(eval $(call top_stamp,views,$(TOP_FLOW_DIR)/views.tcl flow/common/spare_list.tcl $(TOP_SDC) $(TOP_SDC_SHIFT) $(TOP_ENGINE_VIEWS) $(TOP_ENGINE_LIB_TT),))

.PHONY: top-views
top-views: $(TOP_OUT)/views/chalet_zc.lef

$(TOP_OUT)/views/chalet_zc.lef: $(TOP_OUT)/6_final.gds $(TOP_OUT)/stamps/views.hash
	rm -f $(TOP_VIEWS)
	$(call top_openroad,,$(TOP_FLOW_DIR)/views.tcl,7_1_views_ss,$(TOP_VIEW_ENV) CORNER=ss)
	$(call top_openroad,,$(TOP_FLOW_DIR)/views.tcl,7_2_views_tt,$(TOP_VIEW_ENV) CORNER=tt)
	$(call top_openroad,,$(TOP_FLOW_DIR)/views.tcl,7_3_views_ff,$(TOP_VIEW_ENV) CORNER=ff)
	$(call top_openroad,,$(TOP_FLOW_DIR)/views.tcl,7_4_views_func,$(TOP_VIEW_ENV) CORNER=ss VIEW_MODE=func)
	$(call top_openroad,,$(TOP_FLOW_DIR)/views.tcl,7_5_views_shift,$(TOP_VIEW_ENV) CORNER=ss VIEW_MODE=shift)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.cell("chalet_zc"); engine = layout.cell("czc_engine"); \
	  count = sum(inst.cell.name == "czc_engine" for inst in top.each_inst()) if top else 0; \
	  size = engine.child_instances() if engine else 0; \
	  print(f"views: {count} engine placements in {sys.argv[1]}, engine cell of {size} instances"); \
	  sys.exit(count != 4 or size == 0)' $(TOP_OUT)/6_final.gds
	cp $(TOP_OUT)/6_final.gds $(TOP_OUT)/views/chalet_zc.gds
	@for view in $(TOP_VIEWS); do test -s $$view || { echo "views: $$view missing or empty"; exit 1; }; done
	@ls -l $(TOP_VIEWS)
