# Synthesis stage
SYNTH_DIR ?= build/serpa_sch
SYNTH_NETLIST := $(SYNTH_DIR)/1_synth.v
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# RTL sources
SYNTH_TOP ?= serpa_sch
ifneq ($(wildcard design.json),)
SYNTH_FILES ?= $(shell jq -er '.files[]' design.json)
SYNTH_INCLUDES ?= $(shell jq -r '.inc // [] | .[]' design.json)
SYNTH_DEFINES ?= $(shell jq -r '.defines // [] | .[]' design.json)
else
SYNTH_FILES ?= rtl/serpa_pkg.sv $(filter-out rtl/serpa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# synthesis settings
SYNTH_PERIOD_PS ?= 1250
SYNTH_VT ?= LVT
SYNTH_MACROS ?= fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28 fakeram7_64x21

# DFFHQx4 has no scan twin and DFFASRHQNx1 an asynchronous reset. The
# fractional drives (xp, x1p) that the platform leaves out are mapped here,
# since they cut the cell area by about 16% and with it the outline. Repair
# never picks them, so a cell on a critical path is sized up out of them.
# The hold buffers (HB*) stay out: mapped as plain buffers they form chains
# that the placer's timing-driven rebuffering walks for tens of minutes.
SYNTH_DONT_USE ?= DFFHQx4_* DFFASRHQNx1_* HB*

# ABC sees this load on every mapped output, about four gate inputs and their wire
SYNTH_ABC_LOAD_FF ?= 3.9

# SS views, first Vt first
synth_vt_tag = $(patsubst %VT,%,$(firstword $(SYNTH_VT)))
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT), \
  $(SYNTH_DIR)/lib/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(SYNTH_DIR)/lib/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(SYNTH_DIR)/lib/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(SYNTH_DIR)/lib/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_FLOP_LIB := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib
SYNTH_MACRO_LIBS := $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# Yosys and ABC read no gzip, so they get plain copies under build/.
$(SYNTH_DIR)/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

# The netlist follows the hash of its inputs, not their dates, so a fresh
# checkout over an old build/ does not synthesize again.
SYNTH_SETTINGS = $(SYNTH_TOP) $(SYNTH_PERIOD_PS) $(SYNTH_VT) $(SYNTH_DONT_USE) \
  $(SYNTH_MACROS) $(SYNTH_ABC_LOAD_FF) $(SYNTH_INCLUDES) $(SYNTH_DEFINES) $(ASAP7_LIB_DIR)

.PHONY: synth synth-inputs
$(SYNTH_DIR)/synth.hash: synth-inputs
	@mkdir -p $(@D)
	@test -n "$(strip $(SYNTH_FILES))" || { echo "synth: no RTL files" >&2; exit 1; }
	@for file in $(SYNTH_FILES); do test -f $$file || { echo "synth: $$file is missing" >&2; exit 1; }; done
	@{ sha256sum $(SYNTH_FILES) flow/synth.tcl mk/synth.mk && echo '$(SYNTH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

synth_env = SYNTH_TOP='$(SYNTH_TOP)' SYNTH_DIR='$(SYNTH_DIR)' \
  SYNTH_FILES='$(SYNTH_FILES)' SYNTH_INCLUDES='$(SYNTH_INCLUDES)' SYNTH_DEFINES='$(SYNTH_DEFINES)' \
  SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_FLOP_LIB='$(SYNTH_FLOP_LIB)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_PERIOD_PS='$(SYNTH_PERIOD_PS)' SYNTH_ABC_LOAD_FF='$(SYNTH_ABC_LOAD_FF)' \
  SYNTH_BUFFER='BUFx2_ASAP7_75t_$(synth_vt_tag)' \
  SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_$(synth_vt_tag) H' SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_$(synth_vt_tag) L'

# ABC hangs under a long TMPDIR when TERM is unset or dumb.
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.hash | $(SYNTH_CELL_LIBS)
	@mkdir -p $(SYNTH_DIR)/logs
	@echo 'yosys -c flow/synth.tcl, log in $(SYNTH_DIR)/logs/1_synth.log'
	@TMPDIR=/tmp $(synth_env) yosys -q -l $(SYNTH_DIR)/logs/1_synth.log -c flow/synth.tcl \
	  || { tail -n 20 $(SYNTH_DIR)/logs/1_synth.log >&2; exit 1; }
	@grep -h '^End of script' $(SYNTH_DIR)/logs/1_synth.log

synth: $(SYNTH_NETLIST)
