# Own checks on the placed and routed design, and the whole sign-off
CHECKS_DIR ?= build/checks
CHECK_DB ?= $(PLACE_DB)
ROUTED_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SIGNOFF_OUT ?= build/signoff/serpa_sch

# The checks judge the database that is there and build none, since the
# signoff target builds them first. CHECK_SELFTEST=1 spoils the design in
# memory, and the check must then fail.
CHECK_SELFTEST ?=
check_suffix := $(if $(filter 1,$(CHECK_SELFTEST)),_selftest)

# The script's last line must say that nothing failed, so that a crash or a
# cut-off log is never taken for a pass.
define check_odb
@mkdir -p $(CHECKS_DIR)
@CHECK_DB='$(2)' CHECK_SELFTEST='$(CHECK_SELFTEST)' openroad -no_init -exit checks/$(1).tcl \
  > $(CHECKS_DIR)/$(1)$(check_suffix).log 2>&1; status=$$?; \
  grep -v -E '^(\[|OpenROAD |Features |This program |Components )' $(CHECKS_DIR)/$(1)$(check_suffix).log; \
  [ $$status -eq 0 ] && tail -n 1 $(CHECKS_DIR)/$(1)$(check_suffix).log | grep -q -E '^$(1): [0-9]+ items?, 0 failed$$'
endef

.PHONY: check-scan check-vt check-layers

check-scan:
	@CHECK_DB='$(CHECK_DB)' SCAN_CHAINS='$(SCAN_CHAINS)' SCAN_DIR='$(CHECKS_DIR)/scan$(check_suffix)' \
	  CHECK_SELFTEST='$(CHECK_SELFTEST)' THREADS='$(THREADS)' bash checks/scan_shift.sh

check-vt:
	$(call check_odb,check_vt,$(CHECK_DB))

check-layers:
	$(call check_odb,check_layers,$(ROUTED_DB))

# The second revision against the base. These take the ECO's database
# unless CHECK_DB is given, and read flow/load.tcl, hence the flow's
# environment.
ECO_BASE_DB ?= $(FLOW_BUILD)/6_final.odb
eco_check_db = $(if $(filter file,$(origin CHECK_DB)),build/eco/6_final.odb,$(CHECK_DB))

define check_eco
@mkdir -p $(CHECKS_DIR)
@$(flow_env) ECO_BASE_DB='$(ECO_BASE_DB)' CHECK_DB='$(eco_check_db)' CHECK_SELFTEST='$(CHECK_SELFTEST)' $(2) \
  openroad -no_init -exit checks/$(1).tcl > $(CHECKS_DIR)/$(1)$(check_suffix).log 2>&1; status=$$?; \
  grep -v -E '^(\[|OpenROAD |Features |This program |Components )' $(CHECKS_DIR)/$(1)$(check_suffix).log; \
  [ $$status -eq 0 ] && tail -n 1 $(CHECKS_DIR)/$(1)$(check_suffix).log | grep -q -E '^$(1): [0-9]+ items?, 0 failed$$'
endef

.PHONY: check-eco-changes check-eco-clock-tree

check-eco-changes:
	$(call check_eco,check_eco_changes)

check-eco-clock-tree:
	$(call check_eco,check_eco_clock_tree,$(clock_limits))

# The sign-off command, then the own checks on the same database. Every check
# runs whatever the others gave, and the target fails if any of them failed.
# Arguments: name, configuration, extra sign-off flags, sign-off folder,
# checks folder, checks, and the variables that point the checks at the
# revision's database.
define signoff_and_checks
@mkdir -p $(5)
@failed=""; \
signoff run $(2) -j $(THREADS) $(3) --out $(4) 2>&1 | tee $(5)/signoff.log; \
[ $${PIPESTATUS[0]} -eq 0 ] || failed="signoff"; \
summary="$$(printf '%-22s %s' signoff "$$(tail -n 1 $(5)/signoff.log)")"; \
for check in $(6); do \
  log=$(5)/$$check.log; \
  echo "make $$check > $$log"; \
  $(MAKE) --no-print-directory $$check $(7) CHECKS_DIR=$(5) CHECK_SELFTEST= CHECK_BUILD=0 > $$log 2>&1; \
  if [ $$? -eq 0 ]; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
  detail=$$(grep -m 1 '^FAIL' $$log || grep -v -e '^ *$$' -e '^make\[' $$log | tail -n 1); \
  [ -n "$$detail" ] || detail=$$(tail -n 1 $$log); \
  summary="$$summary"$$'\n'"$$(printf '%-22s %s, %s' $$check $$result "$${detail:0:110}")"; \
done; \
echo "$$summary"; \
if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
echo "$(1): the command and every own check passed"
endef

# Both revisions are built first, then signed off side by side, each on
# half the threads, and the target fails if either run fails. Each run
# applies the release bars, so an open item fails it, and compares its main
# figures with runs/signoff.csv. A run can't both record and release, so
# after a change that moves the figures each revision is first run with
# SIGNOFF_FLAGS=--record (make signoff-base, make signoff-eco) and the file
# is committed.
SIGNOFF_FLAGS ?= --release
signoff_threads = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
.PHONY: signoff signoff-base signoff-base-run signoff-eco-run
# The clock-tree comparison reads the base's clock reports, which the base's
# run writes, so it follows both runs.
signoff: final gds handoff eco eco-gds eco-handoff
	@mkdir -p $(CHECKS_DIR) $(ECO_CHECKS_DIR)
	@$(MAKE) --no-print-directory signoff-base-run THREADS=$(signoff_threads) > $(CHECKS_DIR)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco-run THREADS=$(signoff_threads) eco_checks='$(filter-out check-eco-clock-tree,$(eco_checks))' \
	  > $(ECO_CHECKS_DIR)/signoff-eco.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	for log in $(CHECKS_DIR)/signoff-base.log $(ECO_CHECKS_DIR)/signoff-eco.log; do echo "== $$log"; tail -n 12 $$log; done; \
	log=$(ECO_CHECKS_DIR)/check-eco-clock-tree.log; echo "make check-eco-clock-tree > $$log"; \
	if $(MAKE) --no-print-directory check-eco-clock-tree $(eco_check_vars) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_SELFTEST= CHECK_BUILD=0 > $$log 2>&1; \
	then echo "check-eco-clock-tree   PASS, $$(tail -n 1 $$log)"; else echo "check-eco-clock-tree   FAIL, $$(tail -n 1 $$log)"; status=1; fi; \
	exit $$status

# the base alone
signoff_checks := check-floorplan check-clock-tree check-scan check-vt check-layers xcheck

signoff-base: final gds handoff
	@$(MAKE) --no-print-directory signoff-base-run

signoff-base-run:
	$(call signoff_and_checks,signoff-base,$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),$(SIGNOFF_OUT),$(CHECKS_DIR),$(signoff_checks),CHECK_DB=$(ROUTED_DB) CLOCK_STAGE=6_final)
