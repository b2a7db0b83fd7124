# =============================================================================
# ooc.mk : out-of-context synthesis and timing of core units
# =============================================================================

OOC_VARIANT ?= tracking
OOC_SEED    ?= 1
OOC_DIR     := $(BUILD)/ooc/$(OOC_VARIANT)-$(OOC_SEED)
OOC_RTL     := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/common/*.sv)) \
                                                   $(sort $(wildcard rtl/core/*.sv))) \
               rtl/shell/record_stager.sv

# =============================================================================
# Units, parameters and clock targets
# =============================================================================

# Targets are a third above the engine clock (100 MHz), the descriptor
# clock (75 MHz) and the HyperRAM clock (100 MHz), so that routing in the
# full design has room. The stager is the one shell unit timed here.
OOC_ENGINE_MHZ     := 133
OOC_DESCRIPTOR_MHZ := 100
OOC_HYPERRAM_MHZ   := 133

OOC_UNITS := scale_space_engine engine_scheduler keypoint_compactor compactor_select \
             patch_band keypoint_dispatcher descriptor_builder record_merger record_stager

ooc_variant := VARIANT=$(call variant_number,$(OOC_VARIANT))

ooc_parameters_scale_space_engine  := $(ooc_variant)
ooc_parameters_engine_scheduler    := $(ooc_variant)
ooc_parameters_keypoint_compactor  := $(ooc_variant) ENGINE=0
ooc_parameters_compactor_select    := $(ooc_variant)
ooc_parameters_patch_band          := $(ooc_variant)
ooc_parameters_keypoint_dispatcher :=
ooc_parameters_descriptor_builder  := $(ooc_variant)
ooc_parameters_record_merger       := $(ooc_variant)
ooc_parameters_record_stager       :=

ooc_clocks_scale_space_engine  := clock=$(OOC_ENGINE_MHZ)
ooc_clocks_engine_scheduler    := clock=$(OOC_ENGINE_MHZ)
ooc_clocks_keypoint_compactor  := clock=$(OOC_ENGINE_MHZ)
ooc_clocks_compactor_select    := clock=$(OOC_ENGINE_MHZ)
ooc_clocks_patch_band          := engine_clock=$(OOC_ENGINE_MHZ) descriptor_clock=$(OOC_DESCRIPTOR_MHZ)
ooc_clocks_keypoint_dispatcher := clock=$(OOC_DESCRIPTOR_MHZ)
ooc_clocks_descriptor_builder  := clock=$(OOC_DESCRIPTOR_MHZ)
ooc_clocks_record_merger       := clock=$(OOC_DESCRIPTOR_MHZ)
ooc_clocks_record_stager       := clock=$(OOC_HYPERRAM_MHZ)

# =============================================================================
# Synthesis, place and route, summary
# =============================================================================

.PHONY: ooc
.PRECIOUS: $(OOC_DIR)/%/netlist.json $(OOC_DIR)/%/report.json

ooc: $(foreach unit,$(OOC_UNITS),$(OOC_DIR)/$(unit)/summary.json)
	$(PYTHON) flow/ooc.py table $(foreach unit,$(OOC_UNITS),$(OOC_DIR)/$(unit)) > $(OOC_DIR)/table.txt; \
	    status=$$?; cat $(OOC_DIR)/table.txt; exit $$status

$(OOC_DIR)/%/netlist.json: $(OOC_RTL) flow/ooc.tcl flow/ecp5_bb.sv
	@mkdir -p $(dir $@)
	env TMPDIR=/tmp UNIT=$* UNIT_PARAMETERS="$(ooc_parameters_$*)" RTL_FILES="$(OOC_RTL)" \
	    OUT_JSON=$@ OUT_STAT=$(dir $@)synth.stat \
	    yosys -q -l $(dir $@)synth.log -c flow/ooc.tcl

# The clocks are the unit's own ports and get their constraints by name. The
# other ports have no pins out of context, so the LPF leaves them unplaced.
$(OOC_DIR)/%/report.json: $(OOC_DIR)/%/netlist.json
	rm -f $(dir $@)clocks.lpf
	for clock in $(ooc_clocks_$*); do \
	    echo "FREQUENCY PORT \"$${clock%=*}\" $${clock#*=} MHZ;" >> $(dir $@)clocks.lpf; \
	done
	nextpnr-ecp5 $(DEVICE) --out-of-context --placer static --seed $(OOC_SEED) \
	    --json $< --lpf $(dir $@)clocks.lpf --lpf-allow-unconstrained --timing-allow-fail \
	    --report $@ --log $(dir $@)nextpnr.log > /dev/null 2>&1 || \
	    { tail -n 20 $(dir $@)nextpnr.log; exit 1; }

$(OOC_DIR)/%/summary.json: $(OOC_DIR)/%/report.json flow/ooc.py
	$(PYTHON) flow/ooc.py run $(dir $@) $(foreach clock,$(ooc_clocks_$*),--target $(clock))
