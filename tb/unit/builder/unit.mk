# =============================================================================
# unit.mk : band, builder and cluster unit testbenches
# =============================================================================
BUILDER_DIR  := $(BUILD)/unit/builder
BUILDER_TB   := tb/unit/builder
BUILDER_VLT  := verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style
BUILDER_RTL  := rtl/common/ram_dual_clock.sv rtl/common/registered_multiplier.sv \
                rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
                $(sort $(wildcard rtl/core/builder_*.sv)) rtl/core/descriptor_builder.sv \
                rtl/core/patch_band.sv rtl/core/keypoint_dispatcher.sv rtl/core/descriptor_cluster.sv
BUILDER_VECTORS := tests/cases/vectors/descriptor.txt

UNIT_TARGETS += unit-builder

.PHONY: unit-builder
unit-builder: $(BUILDER_DIR)/builder.ok $(BUILDER_DIR)/band-0.ok $(BUILDER_DIR)/band-1.ok \
              $(BUILDER_DIR)/cluster-0.ok $(BUILDER_DIR)/cluster-1.ok

# Builder against the committed model vectors and a generated set, once
# steady (cycle counts) and once with stalls on every port
$(BUILDER_DIR)/builder.ok: $(BUILDER_RTL) $(BUILDER_TB)/descriptor_builder_tb.sv \
                           $(BUILDER_TB)/descriptor_vectors.py $(BUILDER_VECTORS) model/kpa/descriptor.py
	@mkdir -p $(BUILDER_DIR)
	$(PYTHON) $(BUILDER_TB)/descriptor_vectors.py --out $(BUILDER_DIR)/extra_vectors.txt
	$(BUILDER_VLT) --top-module descriptor_builder_tb -Mdir $(BUILDER_DIR)/builder \
	    $(BUILDER_RTL) $(BUILDER_TB)/descriptor_builder_tb.sv > $(BUILDER_DIR)/builder_build.log
	$(BUILDER_DIR)/builder/Vdescriptor_builder_tb +vectors=$(BUILDER_VECTORS) \
	    > $(BUILDER_DIR)/builder_model.log || (tail -20 $(BUILDER_DIR)/builder_model.log; false)
	$(BUILDER_DIR)/builder/Vdescriptor_builder_tb +vectors=$(BUILDER_DIR)/extra_vectors.txt \
	    > $(BUILDER_DIR)/builder_extra.log || (tail -20 $(BUILDER_DIR)/builder_extra.log; false)
	$(BUILDER_DIR)/builder/Vdescriptor_builder_tb +vectors=$(BUILDER_DIR)/extra_vectors.txt +stress \
	    > $(BUILDER_DIR)/builder_stress.log || (tail -20 $(BUILDER_DIR)/builder_stress.log; false)
	@grep -h -E "cycles|interval|passed" $(BUILDER_DIR)/builder_*.log
	@touch $@

$(BUILDER_DIR)/band-%.ok: $(BUILDER_RTL) $(BUILDER_TB)/patch_band_tb.sv
	@mkdir -p $(BUILDER_DIR)
	$(BUILDER_VLT) --top-module patch_band_tb -Mdir $(BUILDER_DIR)/band-$* +define+VARIANT_NUMBER=$* \
	    $(BUILDER_RTL) $(BUILDER_TB)/patch_band_tb.sv > $(BUILDER_DIR)/band-$*_build.log
	$(BUILDER_DIR)/band-$*/Vpatch_band_tb > $(BUILDER_DIR)/band-$*.log \
	    || (tail -20 $(BUILDER_DIR)/band-$*.log; false)
	@grep -h passed $(BUILDER_DIR)/band-$*.log
	@touch $@

$(BUILDER_DIR)/cluster-%.ok: $(BUILDER_RTL) $(BUILDER_TB)/descriptor_cluster_tb.sv \
                             $(BUILDER_TB)/cluster_vectors.py model/kpa/descriptor.py
	@mkdir -p $(BUILDER_DIR)
	$(PYTHON) $(BUILDER_TB)/cluster_vectors.py --variant $* --out $(BUILDER_DIR)/cluster-$*.txt
	$(BUILDER_VLT) --top-module descriptor_cluster_tb -Mdir $(BUILDER_DIR)/cluster-$* \
	    +define+VARIANT_NUMBER=$* $(BUILDER_RTL) $(BUILDER_TB)/descriptor_cluster_tb.sv \
	    > $(BUILDER_DIR)/cluster-$*_build.log
	$(BUILDER_DIR)/cluster-$*/Vdescriptor_cluster_tb +script=$(BUILDER_DIR)/cluster-$*.txt \
	    > $(BUILDER_DIR)/cluster-$*.log || (tail -20 $(BUILDER_DIR)/cluster-$*.log; false)
	@grep -h -E "records|passed" $(BUILDER_DIR)/cluster-$*.log
	@touch $@
