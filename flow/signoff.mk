# SIGN-OFF OF BOTH LEVELS
# Every step runs even when an earlier one fails, so one pass shows every miss. The target
# fails at the end if any step failed. signoff writes build/signoff/NAME/report.json.
SIGNOFF_STATUS := build/signoff_status

signoff_step = mkdir -p $(SIGNOFF_STATUS) && { $(2) && echo pass > $(SIGNOFF_STATUS)/$(1) || echo fail > $(SIGNOFF_STATUS)/$(1); } \
  2>&1 | tee $(SIGNOFF_STATUS)/$(1).log

.PHONY: signoff views
views: engine-views top-final top-views

# The engine's steps run while the top is built, and the top's sign-off beside the own checks.
# Each group's output is kept in a file of its own and printed when it ends.
signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) engine-views
	{ $(call signoff_step,engine_scan_shift,$(MAKE) engine-scan-shift); \
	  $(call signoff_step,engine_signoff,signoff run signoff/czc_engine.toml --record); \
	  $(call signoff_step,engine_floorplan,$(OPENROAD_PY) scripts/check_floorplan.py czc_engine \
	    $(ENGINE_OUT)/6_final.odb --settings flow/czc_engine/config.mk flow/common/settings.mk); \
	} > $(SIGNOFF_STATUS)/engine_steps.out 2>&1 & \
	$(MAKE) top-final top-views; built=$$?; wait; cat $(SIGNOFF_STATUS)/engine_steps.out; exit $$built
	{ $(call signoff_step,top_signoff,signoff run signoff/chalet_zc.toml --record); \
	} > $(SIGNOFF_STATUS)/top_steps.out 2>&1 & \
	$(call signoff_step,top_scan_shift,$(MAKE) top-scan-shift); \
	$(call signoff_step,htree_layers,$(MAKE) top-htree-layers); \
	$(call signoff_step,flat_timing,$(MAKE) flat-timing); \
	$(call signoff_step,port_budget,$(MAKE) port-budget); \
	$(call signoff_step,cell_mix,$(OPENROAD_PY) scripts/cell_mix.py); \
	$(call signoff_step,top_floorplan,$(OPENROAD_PY) scripts/check_floorplan.py chalet_zc \
	  $(TOP_OUT)/6_final.odb --settings flow/chalet_zc/top.mk flow/common/settings.mk); \
	$(call signoff_step,reset_check,$(MAKE) reset-check); \
	wait; cat $(SIGNOFF_STATUS)/top_steps.out
	$(call signoff_step,ir_total,$(PYTHON_EXE) scripts/ir_total.py)
	@echo "sign-off steps:"; for file in $(SIGNOFF_STATUS)/*; do case $$file in *.log|*.out) ;; *) echo "  $$(basename $$file) $$(cat $$file)";; esac; done
	@! grep -lx fail $(SIGNOFF_STATUS)/* > /dev/null
