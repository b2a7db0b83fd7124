# =============================================================================
# unit.mk : record merger, HyperRAM controller, PHY and stager testbenches
# =============================================================================

STAGER_DIR := $(BUILD)/unit/stager
STAGER_TB  := tb/unit/stager
STAGER_VLT := verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

MERGER_RTL   := rtl/core/record_merger.sv
HYPERRAM_RTL := rtl/common/reset_sync.sv rtl/shell/hyperram_controller.sv
PHY_RTL      := rtl/shell/hyperram_phy.sv
STAGER_RTL   := rtl/common/ram_dual_clock.sv rtl/shell/record_stager.sv
COUNT_RTL    := rtl/shell/begun_count.sv
FIFO_RTL     := rtl/common/sync_bit.sv rtl/common/ram_dual_clock.sv rtl/shell/record_fifo.sv
DEVICE_TB    := $(STAGER_TB)/hyperram_model.sv $(STAGER_TB)/tb_hyperram.sv
RING_CASES   := $(sort $(wildcard tests/cases/ring/*.txt))
RING_TB      := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/ram_dual_clock.sv \
                rtl/common/async_fifo.sv rtl/shell/record_fifo.sv $(MERGER_RTL) rtl/shell/hyperram_controller.sv \
                rtl/shell/begun_count.sv \
                rtl/shell/record_stager.sv $(STAGER_TB)/hyperram_phy_model.sv \
                $(STAGER_TB)/hyperram_model.sv $(STAGER_TB)/tb_stager.sv

# Ring size for the tests, 1/16 of the device: 58,254 / 3,641 and 1,024 / 64
SCALED_RING := 3641_64_14
FULL_RING   := 58254_1024_14

UNIT_TARGETS += unit-stager

.PHONY: unit-stager unit-stager-full
unit-stager: $(STAGER_DIR)/lint.ok $(STAGER_DIR)/merger.ok $(STAGER_DIR)/hyperram-cells.ok \
             $(STAGER_DIR)/hyperram-model.ok $(STAGER_DIR)/cases.ok $(STAGER_DIR)/fill-$(SCALED_RING).ok \
             $(STAGER_DIR)/stall-$(SCALED_RING).ok $(STAGER_DIR)/resets-$(SCALED_RING).ok \
             $(STAGER_DIR)/begun-$(SCALED_RING).ok
	@echo "unit-stager: all cases passed"

# Outside continuous integration: the fill test on the full ring (3 minutes)
unit-stager-full: unit-stager $(STAGER_DIR)/fill-$(FULL_RING).ok

# -----------------------------------------------------------------------------
# Lint, each unit on its own
# -----------------------------------------------------------------------------
$(STAGER_DIR)/lint.ok: $(MERGER_RTL) $(HYPERRAM_RTL) $(PHY_RTL) $(STAGER_RTL) $(COUNT_RTL) $(FIFO_RTL) \
                       $(STAGER_TB)/ecp5_cells.sv
	@mkdir -p $(STAGER_DIR)
	verilator --lint-only -Wall $(MERGER_RTL)
	verilator --lint-only -Wall -GVARIANT=1 $(MERGER_RTL)
	verilator --lint-only -Wall --top-module hyperram_controller $(HYPERRAM_RTL)
	verilator --lint-only -Wall --timing --top-module hyperram_phy \
	    $(STAGER_TB)/ecp5_cells.sv rtl/common/reset_sync.sv $(PHY_RTL)
	verilator --lint-only -Wall --top-module record_stager $(STAGER_RTL)
	verilator --lint-only -Wall --top-module record_stager -GSLOTS=3 -GRESERVE=1 -GOUTPUT_WORDS=37 \
	    $(STAGER_RTL)
	verilator --lint-only -Wall --top-module record_fifo $(FIFO_RTL)
	verilator --lint-only -Wall --top-module begun_count $(COUNT_RTL)
	@touch $@

# -----------------------------------------------------------------------------
# Record merger with stalls, expiries, cut tokens and a reset
# -----------------------------------------------------------------------------
$(STAGER_DIR)/merger/Vtb_merger: $(MERGER_RTL) $(STAGER_TB)/tb_merger.sv
	@mkdir -p $(dir $@)
	$(STAGER_VLT) --top-module tb_merger -Mdir $(dir $@) $^ > $(dir $@)build.log

$(STAGER_DIR)/merger.ok: $(STAGER_DIR)/merger/Vtb_merger
	for seed in 1 2 3; do \
	    $< +verilator+seed+$$seed > $(STAGER_DIR)/merger-$$seed.log 2>&1 || \
	        { tail -20 $(STAGER_DIR)/merger-$$seed.log; exit 1; }; \
	    grep -q "PASS tb_merger" $(STAGER_DIR)/merger-$$seed.log || exit 1; \
	done
	@grep -h "worst wait" $(STAGER_DIR)/merger-*.log
	@touch $@

# -----------------------------------------------------------------------------
# Controller and PHY against the device model
# -----------------------------------------------------------------------------
# Four-state run of the real PHY on behavioural ECP5 cells, first read byte
# on the first data edge
$(STAGER_DIR)/hyperram-cells.vvp: $(HYPERRAM_RTL) $(PHY_RTL) $(STAGER_TB)/ecp5_cells.sv $(DEVICE_TB)
	@mkdir -p $(STAGER_DIR)
	iverilog -g2012 -s tb_hyperram -o $@ $(STAGER_TB)/ecp5_cells.sv $(HYPERRAM_RTL) $(PHY_RTL) \
	    $(DEVICE_TB) 2> $(STAGER_DIR)/hyperram-cells-build.log

$(STAGER_DIR)/hyperram-cells.ok: $(STAGER_DIR)/hyperram-cells.vvp
	vvp -n $< > $(STAGER_DIR)/hyperram-cells.log 2>&1 || { tail -20 $(STAGER_DIR)/hyperram-cells.log; exit 1; }
	@grep -q "PASS tb_hyperram" $(STAGER_DIR)/hyperram-cells.log
	@grep -h -E "trained|hyperram_model" $(STAGER_DIR)/hyperram-cells.log
	@touch $@

# Behavioural PHY, first read byte half a clock early, slower device
$(STAGER_DIR)/hyperram-model/Vtb_hyperram: $(HYPERRAM_RTL) $(STAGER_TB)/hyperram_phy_model.sv $(DEVICE_TB)
	@mkdir -p $(dir $@)
	$(STAGER_VLT) --top-module tb_hyperram -GFIRST_READ_EDGE=-1 -GT_CKD_MIN=2.0 -GT_CKD_MAX=4.5 \
	    -GCAPTURE_OFFSET=3.3 -Mdir $(dir $@) $^ > $(dir $@)build.log

$(STAGER_DIR)/hyperram-model.ok: $(STAGER_DIR)/hyperram-model/Vtb_hyperram
	$< > $(STAGER_DIR)/hyperram-model.log 2>&1 || { tail -20 $(STAGER_DIR)/hyperram-model.log; exit 1; }
	@grep -q "PASS tb_hyperram" $(STAGER_DIR)/hyperram-model.log
	@grep -h -E "trained|hyperram_model" $(STAGER_DIR)/hyperram-model.log
	@touch $@

# -----------------------------------------------------------------------------
# Stager: ring cases, fill, stall and resets
# -----------------------------------------------------------------------------
# One model per ring size, named slots_reserve_output-records
stager_model = $(STAGER_DIR)/ring-$(1)/Vtb_stager

$(STAGER_DIR)/ring-%/Vtb_stager: $(RING_TB)
	@mkdir -p $(dir $@)
	$(STAGER_VLT) -Wno-TIMESCALEMOD --top-module tb_stager \
	    -GSLOTS=$(word 1,$(subst _, ,$*)) -GRESERVE=$(word 2,$(subst _, ,$*)) \
	    -GOUTPUT_RECORDS=$(word 3,$(subst _, ,$*)) -Mdir $(dir $@) $(RING_TB) > $(dir $@)build.log

# Each case runs on the model that its first line names. A case whose size
# has no model fails here, and so does one that runs past its time limit.
RING_SIZES        := 3_1_1 3_1_2
RING_CASE_SECONDS ?= 120

$(STAGER_DIR)/cases.ok: $(RING_CASES) $(foreach s,$(RING_SIZES),$(call stager_model,$(s)))
	@test -n "$(RING_CASES)" || { echo "unit-stager: no ring cases found"; exit 1; }
	@for case in $(RING_CASES); do \
	    size=$$(grep -m1 '^ring' $$case | sed -E 's/.*slots=([0-9]+) reserve=([0-9]+) output=([0-9]+).*/\1_\2_\3/'); \
	    model=$(STAGER_DIR)/ring-$$size/Vtb_stager; \
	    log=$(STAGER_DIR)/case-$$(basename $$case .txt).log; \
	    if [ ! -x $$model ]; then echo "unit-stager: no model for $$case ($$size)"; exit 1; fi; \
	    timeout $(RING_CASE_SECONDS) $$model +case=$$case > $$log 2>&1 || \
	        { tail -20 $$log; echo "unit-stager: $$case failed or ran past $(RING_CASE_SECONDS) s"; exit 1; }; \
	    grep -q "PASS tb_stager" $$log || exit 1; \
	    echo "unit-stager: $$(basename $$case) passed"; \
	done
	@touch $@

# test, ring size
define stager_test
$(STAGER_DIR)/$(1)-$(2).ok: $(call stager_model,$(2))
	$$< +test=$(1) > $(STAGER_DIR)/$(1)-$(2).log 2>&1 || { tail -20 $(STAGER_DIR)/$(1)-$(2).log; exit 1; }
	@grep -q "PASS tb_stager" $(STAGER_DIR)/$(1)-$(2).log
	@grep -h -E "^(fill|stall|resets):|^begun: .*unbalanced" $(STAGER_DIR)/$(1)-$(2).log
	@touch $$@
endef
$(foreach t,fill stall resets begun,$(eval $(call stager_test,$(t),$(SCALED_RING))))
$(eval $(call stager_test,fill,$(FULL_RING)))
