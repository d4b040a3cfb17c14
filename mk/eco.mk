# Second revision: the ECO on the base's final database, its GDS, views and sign-off
ECO_BUILD ?= build/eco
ECO_SDC ?= constraints/func_eco.sdc
ECO_DB := $(ECO_BUILD)/6_final.odb
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_SIGNOFF_CONFIG := signoff/serpa_sch_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/serpa_sch_eco

eco_env = FLOW_BUILD='$(FLOW_BUILD)' ECO_BUILD='$(ECO_BUILD)' FLOW_SDC='$(ECO_SDC)' \
  FLOW_SETTINGS='$(FLOW_SETTINGS)' THREADS='$(THREADS)' QT_QPA_PLATFORM=offscreen
eco_view_env = FLOW_BUILD='$(ECO_BUILD)' FLOW_SDC='$(ECO_SDC)' FLOW_SHIFT_SDC='$(FLOW_SHIFT_SDC)' \
  FLOW_SETTINGS='$(FLOW_SETTINGS)' THREADS='$(THREADS)' QT_QPA_PLATFORM=offscreen
eco_outputs := $(ECO_DB) $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef

.PHONY: eco eco-gds eco-handoff

# Stage one moves the pins and drivers and routes them globally, stage two
# routes every net in detail. Stages three and four are the base's own
# scripts run on this build, with the second revision's constraints:
# threshold swaps for setup, the base's closing pass in build/eco/close,
# then fill and the final views. Stage five reports the moved ports and the
# slack.
ECO_PLACE_DB := $(ECO_BUILD)/eco_1_place.odb
ECO_ROUTE_DB := $(ECO_BUILD)/5_4_reroute.odb
ECO_VT_DB := $(ECO_BUILD)/5_5_vt.odb
ECO_REPORT := $(ECO_BUILD)/reports/eco.rpt

eco_input_eco_1_place := $(FINAL_DB) $(FLOW_BUILD)/6_final.spef $(ECO_SDC) eco/eco.tcl eco/common.tcl
eco_input_eco_2_route := $(ECO_PLACE_DB) $(ECO_SDC) eco/route.tcl eco/common.tcl flow/wires.tcl
eco_input_eco_3_vt := $(ECO_ROUTE_DB) $(ECO_SDC) $(FLOW_SHIFT_SDC) flow/vt_repair.tcl
ECO_CLOSE_BUILD := $(ECO_BUILD)/close
eco_close_env = $(eco_view_env) CLOSE_BUILD='$(ECO_CLOSE_BUILD)'
eco_close_view_env = FLOW_BUILD='$(ECO_CLOSE_BUILD)' FLOW_SDC='$(ECO_SDC)' FLOW_SHIFT_SDC='$(FLOW_SHIFT_SDC)' \
  FLOW_SETTINGS='$(FLOW_SETTINGS)' THREADS='$(THREADS)' QT_QPA_PLATFORM=offscreen
eco_input_eco_3_close_repair := $(ECO_VT_DB) $(ECO_SDC) $(FLOW_SHIFT_SDC) flow/route_repair.tcl flow/wire_slew.tcl
eco_input_eco_3_close_reroute := $(ECO_CLOSE_BUILD)/5_3_repair.odb flow/reroute.tcl flow/wires.tcl
eco_input_eco_3_close_vt := $(ECO_CLOSE_BUILD)/5_4_reroute.odb $(ECO_SDC) $(FLOW_SHIFT_SDC) flow/vt_repair.tcl
eco_input_eco_4_final := $(ECO_CLOSE_BUILD)/5_5_vt.odb $(ECO_SDC) flow/final.tcl
eco_input_eco_5_ports := $(ECO_DB) $(ECO_BUILD)/6_final.spef $(ECO_SDC) eco/ports.tcl eco/common.tcl

$(eval $(call build_stage,eco_1_place,eco/eco.tcl,$(ECO_PLACE_DB),$(eco_env),$(ECO_BUILD),$(eco_input_eco_1_place)))
$(eval $(call build_stage,eco_2_route,eco/route.tcl,$(ECO_ROUTE_DB),$(eco_env),$(ECO_BUILD),$(eco_input_eco_2_route)))
$(eval $(call build_stage,eco_3_vt,flow/vt_repair.tcl,$(ECO_VT_DB),$(eco_view_env),$(ECO_BUILD),$(eco_input_eco_3_vt)))
$(eval $(call build_stage,eco_3_close_repair,flow/route_repair.tcl,$(ECO_CLOSE_BUILD)/5_3_repair.odb,$(eco_close_env),$(ECO_CLOSE_BUILD),$(eco_input_eco_3_close_repair)))
$(eval $(call build_stage,eco_3_close_reroute,flow/reroute.tcl,$(ECO_CLOSE_BUILD)/5_4_reroute.odb,$(eco_close_view_env),$(ECO_CLOSE_BUILD),$(eco_input_eco_3_close_reroute)))
$(eval $(call build_stage,eco_3_close_vt,flow/vt_repair.tcl,$(ECO_CLOSE_BUILD)/5_5_vt.odb,$(eco_close_view_env),$(ECO_CLOSE_BUILD),$(eco_input_eco_3_close_vt)))
$(eval $(call build_stage,eco_4_final,flow/final.tcl,$(eco_outputs),$(eco_view_env) FLOW_FINAL_FROM='$(ECO_CLOSE_BUILD)',$(ECO_BUILD),$(eco_input_eco_4_final)))
$(eval $(call build_stage,eco_5_ports,eco/ports.tcl,$(ECO_REPORT),$(eco_env),$(ECO_BUILD),$(eco_input_eco_5_ports)))
$(filter-out $(ECO_DB),$(eco_outputs)): $(ECO_DB) ;

eco: $(ECO_DB) $(ECO_REPORT)

# the second revision's layout picture for a run record:
# make eco-picture PICTURE=runs/NAME.png
.PHONY: eco-picture
eco-picture: $(ECO_DB)
	@test -n "$(PICTURE)" || { echo "eco-picture: give PICTURE=runs/NAME.png" >&2; exit 1; }
	convert $(ECO_BUILD)/reports/6_final.png -resize 800x $(PICTURE)

# GDS of the second revision, by the base's script on the ECO's DEF
$(ECO_BUILD)/hash/eco_gds.hash: $(ECO_DB) flow-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_BUILD)/6_final.def flow/gds.py && echo '$(klayout_version)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco_gds: inputs changed"; fi

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/hash/eco_gds.hash
	@echo '$(FLOW_PYTHON) flow/gds.py > $(ECO_BUILD)/logs/eco_gds.log'
	@FLOW_BUILD='$(ECO_BUILD)' /usr/bin/time -o $(ECO_BUILD)/logs/eco_gds.time -f 'eco_gds: %e s, %M KB peak' \
	  $(FLOW_PYTHON) flow/gds.py > $(ECO_BUILD)/logs/eco_gds.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(ECO_BUILD)/logs/eco_gds.log; cat $(ECO_BUILD)/logs/eco_gds.time; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "eco_gds failed, see $(ECO_BUILD)/logs/eco_gds.log" >&2; exit 1; fi

eco-gds: $(ECO_BUILD)/6_final.gds

# Hand-off views by the base's script, one view and corner a session. The
# script writes the abstract only in a session of the mode named func, so a
# session with the base constraints gives the LEF, and its constraints are
# replaced by the second revision's under the base's file name once all the
# sessions, side by side, have ended.
eco_handoff_sessions := liberty:func_eco:ss liberty:func_eco:tt liberty:func_eco:ff constraints:func_eco:ss \
  constraints:shift:ss constraints:func:ss

$(ECO_BUILD)/hash/eco_handoff.hash: $(ECO_DB) $(ECO_BUILD)/6_final.gds flow-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_DB) $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.gds flow/handoff.tcl flow/load.tcl \
	  $(FLOW_SETTINGS) $(ECO_SDC) constraints/func.sdc constraints/shift.sdc eco/eco.tcl eco/route.tcl eco/common.tcl && echo '$(flow_version)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco_handoff: inputs changed"; fi

$(ECO_HANDOFF_DIR)/serpa_sch.gds: $(ECO_BUILD)/hash/eco_handoff.hash
	@rm -rf $(ECO_HANDOFF_DIR) && mkdir -p $(ECO_HANDOFF_DIR)
	$(call handoff_run,$(eco_handoff_sessions),$(ECO_BUILD)/logs/eco_handoff_,$(eco_view_env),$(ECO_HANDOFF_DIR))
	@mv $(ECO_HANDOFF_DIR)/serpa_sch_func_eco.sdc $(ECO_HANDOFF_DIR)/serpa_sch_func.sdc
	@cp $(ECO_BUILD)/6_final.v $(ECO_HANDOFF_DIR)/serpa_sch.v
	@cp $(ECO_BUILD)/6_final.spef $(ECO_HANDOFF_DIR)/serpa_sch.spef
	@cp eco/common.tcl $(ECO_HANDOFF_DIR)/serpa_sch_eco_common.tcl
	@cp eco/eco.tcl $(ECO_HANDOFF_DIR)/serpa_sch_eco.tcl
	@cp eco/route.tcl $(ECO_HANDOFF_DIR)/serpa_sch_eco_route.tcl
	@cp $(ECO_BUILD)/6_final.gds $@
	@ls -l $(ECO_HANDOFF_DIR)

eco-handoff: $(ECO_HANDOFF_DIR)/serpa_sch.gds

# The sign-off command on the second revision, then the own checks on its
# database: the clock tree, the count of changed instances and the clock
# cells against the base, scan, SLVT share and layers. The base's clock
# reports come from its own check-clock-tree in signoff-base.
ECO_CHECKS_DIR ?= $(ECO_BUILD)/checks
eco_checks := check-clock-tree check-eco-changes check-eco-clock-tree check-scan check-vt check-layers
eco_check_vars := FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(ECO_SDC) CLOCK_STAGE=6_final CHECK_DB=$(ECO_DB) \
  ROUTED_DB=$(ECO_DB) ECO_BASE_DB=$(FINAL_DB) SCAN_CHAINS=$(SCAN_CHAINS)

.PHONY: signoff-eco
signoff-eco: eco eco-gds eco-handoff
	@$(MAKE) --no-print-directory signoff-eco-run

signoff-eco-run:
	$(call signoff_and_checks,signoff-eco,$(ECO_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),$(ECO_SIGNOFF_OUT),$(ECO_CHECKS_DIR),$(eco_checks),$(eco_check_vars))
