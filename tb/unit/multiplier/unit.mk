# =============================================================================
# unit.mk : registered multiplier equivalence testbench
# =============================================================================

MULTIPLIER_SOURCE ?= rtl/common/registered_multiplier.sv
MULTIPLIER_DIR    := $(BUILD)/unit/multiplier
MULTIPLIER_TB     := tb/unit/multiplier/registered_multiplier_tb.sv

# A_WIDTH-B_WIDTH-SIGNED-P_WIDTH of each multiplier in the core: engine
# filters (two tap widths), edge test and descriptor builder
MULTIPLIER_SETS   := 10-10-0-19 16-10-0-25 11-11-1-22 12-12-1-24 17-17-0-34
MULTIPLIER_CHECKS := $(addprefix multiplier-structure-,$(MULTIPLIER_SETS))

UNIT_TARGETS += unit-multiplier

.PHONY: unit-multiplier multiplier-equivalence $(MULTIPLIER_CHECKS)

unit-multiplier: multiplier-equivalence $(MULTIPLIER_CHECKS)
	@echo "unit-multiplier: all sets passed"

# -----------------------------------------------------------------------------
# Mapped form against inferred form and reference
# -----------------------------------------------------------------------------
# SYNTHESIS is defined for one copy only, so each copy is preprocessed on its
# own and renamed. Everything is remade on every run because the source can
# sit in another tree whose file dates mean nothing here.
multiplier-equivalence: $(MULTIPLIER_TB) tb/models/netlist_cells.sv
	@rm -rf $(MULTIPLIER_DIR)/model && mkdir -p $(MULTIPLIER_DIR)/model
	verilator -E -P -DSYNTHESIS $(MULTIPLIER_SOURCE) > $(MULTIPLIER_DIR)/mapped.i
	verilator -E -P $(MULTIPLIER_SOURCE) > $(MULTIPLIER_DIR)/inferred.i
	sed -E 's/^module registered_multiplier\b/module registered_multiplier_mapped/' \
	    $(MULTIPLIER_DIR)/mapped.i > $(MULTIPLIER_DIR)/mapped.sv
	sed -E 's/^module registered_multiplier\b/module registered_multiplier_inferred/' \
	    $(MULTIPLIER_DIR)/inferred.i > $(MULTIPLIER_DIR)/inferred.sv
	verilator --binary --timing -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique --top-module registered_multiplier_tb \
	    -Mdir $(MULTIPLIER_DIR)/model tb/models/netlist_cells.sv $(MULTIPLIER_DIR)/mapped.sv \
	    $(MULTIPLIER_DIR)/inferred.sv $(MULTIPLIER_TB) > $(MULTIPLIER_DIR)/build.log 2>&1 || \
	    { grep -m 20 -A 3 "%Error" $(MULTIPLIER_DIR)/build.log; exit 1; }
	timeout 120 $(MULTIPLIER_DIR)/model/Vregistered_multiplier_tb +verilator+rand+reset+2 \
	    +verilator+seed+7 > $(MULTIPLIER_DIR)/run.log 2>&1 || { tail -n 20 $(MULTIPLIER_DIR)/run.log; exit 1; }
	@for set in $(MULTIPLIER_SETS); do \
	    grep -q "^registered_multiplier_tb: $$set passed," $(MULTIPLIER_DIR)/run.log || \
	        { echo "unit-multiplier: set $$set did not pass"; exit 1; }; \
	done
	@grep "cycles checked" $(MULTIPLIER_DIR)/run.log

# -----------------------------------------------------------------------------
# Mapped form structure, one parameter set
# -----------------------------------------------------------------------------
# The mapped form must synthesize to exactly one MULT18X18D and nothing else,
# with A, B and the output registered on CLK0 and the pipeline register left
# out, and its CLK0 must be the clock port.
multiplier_field = $(word $(1),$(subst -, ,$(2)))

$(MULTIPLIER_CHECKS): multiplier-structure-%:
	@mkdir -p $(MULTIPLIER_DIR)
	TMPDIR=/tmp yosys -q -l $(MULTIPLIER_DIR)/structure_$*.log -p " \
	    read_slang -top registered_multiplier -v $(ECP5_CELLS) \
	        -G A_WIDTH=$(call multiplier_field,1,$*) -G B_WIDTH=$(call multiplier_field,2,$*) \
	        -G SIGNED=$(call multiplier_field,3,$*) -G P_WIDTH=$(call multiplier_field,4,$*) \
	        $(MULTIPLIER_SOURCE); \
	    hierarchy -check -top registered_multiplier; proc; flatten; opt -purge; \
	    select -assert-count 1 t:MULT18X18D; \
	    select -assert-none t:* t:MULT18X18D %d; \
	    select -assert-count 1 t:MULT18X18D r:REG_INPUTA_CLK=CLK0 %i r:REG_INPUTB_CLK=CLK0 %i \
	        r:REG_OUTPUT_CLK=CLK0 %i; \
	    select -assert-none t:MULT18X18D r:REG_PIPELINE_CLK %i r:REG_PIPELINE_CLK=NONE %d; \
	    select -assert-count 1 w:clock %co:+[CLK0] t:MULT18X18D %i" \
	    > /dev/null || { tail -n 5 $(MULTIPLIER_DIR)/structure_$*.log; exit 1; }
	@echo "multiplier-structure-$*: one MULT18X18D, A, B and output registered on CLK0"
