# Floorplan to detailed placement
FLOW_BUILD ?= build/serpa_sch
FLOW_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_SETTINGS ?= flow/settings.tcl
THREADS ?= 8

flow_env = FLOW_BUILD='$(FLOW_BUILD)' FLOW_NETLIST='$(FLOW_NETLIST)' FLOW_SDC='$(FLOW_SDC)' FLOW_SHIFT_SDC='$(FLOW_SHIFT_SDC)' \
  FLOW_SETTINGS='$(FLOW_SETTINGS)' THREADS='$(THREADS)' QT_QPA_PLATFORM=offscreen
flow_version := $(shell openroad -version 2>/dev/null)

# Each stage: checkpoint, script, and what it reads besides the scripts
# shared by every stage.
flow_stages := 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 2_5_scan 3_1_gplace 3_2_stitch 3_3_dplace
flow_script_2_1_floorplan := flow/floorplan.tcl
flow_script_2_2_macros := flow/macros.tcl
flow_script_2_3_pins := flow/pins.tcl
flow_script_2_4_pdn := flow/pdn.tcl
flow_script_2_5_scan := flow/scan_swap.tcl
flow_script_3_1_gplace := flow/gplace.tcl
flow_script_3_2_stitch := flow/stitch.tcl
flow_script_3_3_dplace := flow/dplace.tcl
flow_input_2_1_floorplan := $(FLOW_NETLIST) $(FLOW_SDC)
flow_input_2_2_macros := $(FLOW_BUILD)/2_1_floorplan.odb
flow_input_2_3_pins := $(FLOW_BUILD)/2_2_macros.odb
flow_input_2_4_pdn := $(FLOW_BUILD)/2_3_pins.odb
flow_input_2_5_scan := $(FLOW_BUILD)/2_4_pdn.odb
flow_input_3_1_gplace := $(FLOW_BUILD)/2_5_scan.odb $(FLOW_SDC)
flow_input_3_2_stitch := $(FLOW_BUILD)/3_1_gplace.odb
flow_input_3_3_dplace := $(FLOW_BUILD)/3_2_stitch.odb $(FLOW_SDC)

# The tool's own INFO lines and tables stay in the log, the script's
# figures and any error go to the console.
flow_console = grep -v -E '^(\[|[[:space:]]|[0-9|-]|OpenROAD |Features |This program |Components |Iteration |final )'

# A checkpoint follows the hash of its inputs, not their dates, so a fresh
# checkout over an old build/ redoes only what changed.
define flow_stage
$(FLOW_BUILD)/hash/$(1).hash: $(flow_input_$(1)) flow-inputs
	@mkdir -p $$(@D)
	@{ sha256sum $(flow_input_$(1)) $(flow_script_$(1)) flow/load.tcl $(FLOW_SETTINGS) && echo '$(flow_version)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/hash/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs
	@echo 'openroad $(flow_script_$(1)) > $(FLOW_BUILD)/logs/$(1).log'
	@$(flow_env) /usr/bin/time -o $(FLOW_BUILD)/logs/$(1).time -f '$(1): %e s, %M KB peak' \
	  openroad -no_init -exit -log $(FLOW_BUILD)/logs/$(1).log $(flow_script_$(1)) > /dev/null 2>&1; \
	  status=$$$$?; $(flow_console) $(FLOW_BUILD)/logs/$(1).log; cat $(FLOW_BUILD)/logs/$(1).time; \
	  if [ $$$$status -ne 0 ]; then tail -n 20 $(FLOW_BUILD)/logs/$(1).log; rm -f $$@; \
	    echo "$(1) failed, see $(FLOW_BUILD)/logs/$(1).log" >&2; exit 1; fi
endef
$(foreach stage,$(flow_stages),$(eval $(call flow_stage,$(stage))))

.PHONY: flow-inputs floorplan gplace place congestion check-floorplan
flow-inputs:

PLACE_DB := $(FLOW_BUILD)/3_3_dplace.odb

floorplan: $(FLOW_BUILD)/2_5_scan.odb
gplace: $(FLOW_BUILD)/3_1_gplace.odb
place: $(PLACE_DB)

# Global routing for the estimate takes long on this design, so it stays out
# of the placement stages and of CI.
congestion: $(PLACE_DB)
	@echo 'openroad flow/congestion.tcl > $(FLOW_BUILD)/logs/3_3_congestion.log'
	@$(flow_env) /usr/bin/time -o $(FLOW_BUILD)/logs/3_3_congestion.time -f 'congestion: %e s, %M KB peak' \
	  openroad -no_init -exit -log $(FLOW_BUILD)/logs/3_3_congestion.log flow/congestion.tcl > /dev/null 2>&1; \
	  status=$$?; sed -n '/GRT-0096/,/GRT-0018/p' $(FLOW_BUILD)/logs/3_3_congestion.log; \
	  cat $(FLOW_BUILD)/logs/3_3_congestion.time; exit $$status

# Inside a sign-off run the checks build nothing (CHECK_BUILD=0), so that
# the two revisions' runs, side by side, never both test a checkpoint's hash.
CHECK_BUILD ?= 1
check_needs = $(if $(filter 1,$(CHECK_BUILD)),$(1))

check-floorplan: $(call check_needs,$(PLACE_DB))
	@$(flow_env) openroad -no_init -exit checks/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; $(flow_console) $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

# Clock tree to GDS and the hand-off views

flow_late_stages := 4_1_cts 5_1_groute 5_1_shift 5_2_droute 5_3_repair 5_4_reroute 5_5_vt
flow_script_4_1_cts := flow/cts.tcl
flow_script_5_1_groute := flow/groute.tcl
flow_script_5_1_shift := flow/shift_hold.tcl
flow_script_5_2_droute := flow/droute.tcl
flow_script_5_3_repair := flow/route_repair.tcl
flow_script_5_4_reroute := flow/reroute.tcl
flow_script_5_5_vt := flow/vt_repair.tcl
flow_input_4_1_cts := $(FLOW_BUILD)/3_3_dplace.odb $(FLOW_SDC)
flow_input_5_1_groute := $(FLOW_BUILD)/4_1_cts.odb $(FLOW_SDC)
flow_input_5_1_shift := $(FLOW_BUILD)/5_1_groute.odb $(FLOW_SHIFT_SDC)
flow_input_5_2_droute := $(FLOW_BUILD)/5_1_shift.odb
flow_input_5_3_repair := $(FLOW_BUILD)/5_2_droute.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC)
flow_input_5_4_reroute := $(FLOW_BUILD)/5_3_repair.odb flow/wires.tcl
flow_input_5_5_vt := $(FLOW_BUILD)/5_4_reroute.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC)
$(foreach stage,$(flow_late_stages),$(eval $(call flow_stage,$(stage))))

# A stage whose checkpoint and hash lie in a folder of their own: name,
# script, outputs (the first is the target, all are removed on failure),
# environment, folder and inputs
define build_stage
$(5)/hash/$(1).hash: $(6) flow-inputs
	@mkdir -p $$(@D)
	@{ sha256sum $(6) flow/load.tcl $(FLOW_SETTINGS) && echo '$(flow_version)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(firstword $(3)): $(5)/hash/$(1).hash
	@mkdir -p $(5)/logs
	@echo 'openroad $(2) > $(5)/logs/$(1).log'
	@$(4) /usr/bin/time -o $(5)/logs/$(1).time -f '$(1): %e s, %M KB peak' \
	  openroad -no_init -exit -log $(5)/logs/$(1).log $(2) > /dev/null 2>&1; \
	  status=$$$$?; $(flow_console) $(5)/logs/$(1).log; cat $(5)/logs/$(1).time; \
	  if [ $$$$status -ne 0 ]; then tail -n 20 $(5)/logs/$(1).log; rm -f $(3); \
	    echo "$(1) failed, see $(5)/logs/$(1).log" >&2; exit 1; fi
endef

# Second closing pass: a setup repair on the swapped database, then the
# reroute and the threshold swaps again, by the same scripts in a folder of
# their own.
CLOSE_BUILD := $(FLOW_BUILD)/close
close_env = $(flow_env) CLOSE_BUILD='$(CLOSE_BUILD)'
close_view_env = FLOW_BUILD='$(CLOSE_BUILD)' FLOW_SDC='$(FLOW_SDC)' FLOW_SHIFT_SDC='$(FLOW_SHIFT_SDC)' \
  FLOW_SETTINGS='$(FLOW_SETTINGS)' THREADS='$(THREADS)' QT_QPA_PLATFORM=offscreen
close_input_repair := $(FLOW_BUILD)/5_5_vt.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/route_repair.tcl flow/wire_slew.tcl
close_input_reroute := $(CLOSE_BUILD)/5_3_repair.odb flow/reroute.tcl flow/wires.tcl
close_input_vt := $(CLOSE_BUILD)/5_4_reroute.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/vt_repair.tcl
$(eval $(call build_stage,5_6_close_repair,flow/route_repair.tcl,$(CLOSE_BUILD)/5_3_repair.odb,$(close_env),$(CLOSE_BUILD),$(close_input_repair)))
$(eval $(call build_stage,5_7_close_reroute,flow/reroute.tcl,$(CLOSE_BUILD)/5_4_reroute.odb,$(close_view_env),$(CLOSE_BUILD),$(close_input_reroute)))
$(eval $(call build_stage,5_8_close_vt,flow/vt_repair.tcl,$(CLOSE_BUILD)/5_5_vt.odb,$(close_view_env),$(CLOSE_BUILD),$(close_input_vt)))

# The final stage writes 6_final.odb with its DEF, netlist and parasitics,
# the names that sign-off reads.
FINAL_DB := $(FLOW_BUILD)/6_final.odb
flow_final_outputs := $(FINAL_DB) $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef

$(FLOW_BUILD)/hash/6_1_final.hash: $(CLOSE_BUILD)/5_5_vt.odb $(FLOW_SDC) flow-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(CLOSE_BUILD)/5_5_vt.odb $(FLOW_SDC) flow/final.tcl flow/load.tcl $(FLOW_SETTINGS) && echo '$(flow_version)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "6_1_final: inputs changed"; fi

$(FINAL_DB): $(FLOW_BUILD)/hash/6_1_final.hash
	@mkdir -p $(FLOW_BUILD)/logs
	@echo 'openroad flow/final.tcl > $(FLOW_BUILD)/logs/6_1_final.log'
	@$(flow_env) FLOW_FINAL_FROM='$(CLOSE_BUILD)' /usr/bin/time -o $(FLOW_BUILD)/logs/6_1_final.time -f '6_1_final: %e s, %M KB peak' \
	  openroad -no_init -exit -log $(FLOW_BUILD)/logs/6_1_final.log flow/final.tcl > /dev/null 2>&1; \
	  status=$$?; $(flow_console) $(FLOW_BUILD)/logs/6_1_final.log; cat $(FLOW_BUILD)/logs/6_1_final.time; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(FLOW_BUILD)/logs/6_1_final.log; rm -f $(flow_final_outputs); \
	    echo "6_1_final failed, see $(FLOW_BUILD)/logs/6_1_final.log" >&2; exit 1; fi

# GDS by KLayout from the final DEF and the kit's cell layouts
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
klayout_version = $(shell $(FLOW_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)

$(FLOW_BUILD)/hash/6_2_gds.hash: $(FINAL_DB) flow-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_BUILD)/6_final.def flow/gds.py && echo '$(klayout_version)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "6_2_gds: inputs changed"; fi

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/hash/6_2_gds.hash
	@echo '$(FLOW_PYTHON) flow/gds.py > $(FLOW_BUILD)/logs/6_2_gds.log'
	@FLOW_BUILD='$(FLOW_BUILD)' /usr/bin/time -o $(FLOW_BUILD)/logs/6_2_gds.time -f '6_2_gds: %e s, %M KB peak' \
	  $(FLOW_PYTHON) flow/gds.py > $(FLOW_BUILD)/logs/6_2_gds.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(FLOW_BUILD)/logs/6_2_gds.log; cat $(FLOW_BUILD)/logs/6_2_gds.time; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "6_2_gds failed, see $(FLOW_BUILD)/logs/6_2_gds.log" >&2; exit 1; fi

# the hand-off sessions side by side. Arguments: sessions (view:mode:corner),
# log prefix, environment and folder
define handoff_run
@jobs=""; for session in $(1); do \
  IFS=: read view mode corner <<< "$$session"; log=$(2)$${view}_$${mode}_$$corner.log; \
  echo "openroad flow/handoff.tcl > $$log"; \
  $(3) HANDOFF_VIEW=$$view HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
    openroad -no_init -exit -log $$log flow/handoff.tcl > /dev/null 2>&1 & jobs="$$jobs $$!:$$log"; \
done; \
failed=0; for job in $$jobs; do \
  if wait $${job%:*}; then $(flow_console) $${job#*:}; else tail -n 20 $${job#*:}; failed=1; fi; \
done; \
if [ $$failed -ne 0 ]; then rm -rf $(4); echo "hand-off failed, see the logs above" >&2; exit 1; fi
endef

# Hand-off views: a Liberty model for each corner, each in a session of its
# own, the constraints of each mode, and the abstract with the functional
# ones. The sessions run side by side.
HANDOFF_DIR := $(FLOW_BUILD)/handoff
handoff_sessions := liberty:func:ss liberty:func:tt liberty:func:ff constraints:func:ss constraints:shift:ss

$(FLOW_BUILD)/hash/6_3_handoff.hash: $(FINAL_DB) $(FLOW_BUILD)/6_final.gds flow-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(FINAL_DB) $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.gds flow/handoff.tcl flow/load.tcl \
	  $(FLOW_SETTINGS) constraints/func.sdc constraints/shift.sdc && echo '$(flow_version)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "6_3_handoff: inputs changed"; fi

$(HANDOFF_DIR)/serpa_sch.gds: $(FLOW_BUILD)/hash/6_3_handoff.hash
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(call handoff_run,$(handoff_sessions),$(FLOW_BUILD)/logs/6_3_handoff_,$(flow_env),$(HANDOFF_DIR))
	@cp $(FLOW_BUILD)/6_final.v $(HANDOFF_DIR)/serpa_sch.v
	@cp $(FLOW_BUILD)/6_final.spef $(HANDOFF_DIR)/serpa_sch.spef
	@cp $(FLOW_BUILD)/6_final.gds $@
	@ls -l $(HANDOFF_DIR)

# Insertion delay and skew, one corner a session as sign-off times them
CLOCK_STAGE ?= 4_1_cts
clock_limits = $(if $(CLOCK_INSERTION_LIMIT),CLOCK_INSERTION_LIMIT='$(CLOCK_INSERTION_LIMIT)') \
  $(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT='$(CLOCK_SKEW_LIMIT)')

.PHONY: cts route final gds handoff check-clock-tree
cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_2_droute.odb
final: $(FINAL_DB)
gds: $(FLOW_BUILD)/6_final.gds
handoff: $(HANDOFF_DIR)/serpa_sch.gds

# An 800-pixel copy of the final stage's layout picture, for a run record:
# make picture PICTURE=runs/NAME.png
.PHONY: picture
picture: $(FINAL_DB)
	@test -n "$(PICTURE)" || { echo "picture: give PICTURE=runs/NAME.png" >&2; exit 1; }
	convert $(FLOW_BUILD)/reports/6_final.png -resize 800x $(PICTURE)

check-clock-tree: $(call check_needs,$(FLOW_BUILD)/$(CLOCK_STAGE).odb)
	@failed=0; for corner in ss tt ff; do \
	  log=$(FLOW_BUILD)/logs/check_clock_tree_$(CLOCK_STAGE)_$$corner.log; \
	  $(flow_env) CLOCK_CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) $(clock_limits) \
	    openroad -no_init -exit checks/check_clock_tree.tcl > $$log 2>&1 || failed=1; \
	  $(flow_console) $$log; \
	done; exit $$failed
