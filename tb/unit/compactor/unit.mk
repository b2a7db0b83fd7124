# =============================================================================
# unit.mk : extremum test and keypoint compactor unit testbench
# =============================================================================

COMPACTOR_DIR     := $(BUILD)/unit/compactor
COMPACTOR_VECTORS := $(COMPACTOR_DIR)/vectors
COMPACTOR_RTL     := rtl/common/ram_dual_clock.sv rtl/common/registered_multiplier.sv \
                     rtl/core/extremum_test.sv \
                     rtl/core/compactor_select.sv rtl/core/compactor_holding.sv \
                     rtl/core/keypoint_compactor.sv
COMPACTOR_TB      := tb/unit/compactor/compactor_tb.cpp

UNIT_TARGETS += unit-compactor

.PHONY: unit-compactor unit-compactor-full

# -----------------------------------------------------------------------------
# Models: variant, engine and frame height
# -----------------------------------------------------------------------------
compactor_model = $(COMPACTOR_DIR)/v$(1)e$(2)h$(3)/Vkeypoint_compactor

define compactor_build
$(call compactor_model,$(1),$(2),$(3)): $(COMPACTOR_RTL) $(COMPACTOR_TB)
	@mkdir -p $$(dir $$@)
	verilator --cc --exe --build -j 4 -O3 --assert --x-assign unique --x-initial unique \
	    -GVARIANT=$(1) -GENGINE=$(2) -GFRAME_HEIGHT=$(3) --top-module keypoint_compactor \
	    -Mdir $$(dir $$@) -CFLAGS "-O2 -std=c++17 -DTB_VARIANT=$(1) -DTB_ENGINE=$(2) -DTB_FRAME_HEIGHT=$(3)" \
	    $(COMPACTOR_RTL) $(abspath $(COMPACTOR_TB)) > $$(dir $$@)build.log
endef
$(eval $(call compactor_build,0,0,104))
$(eval $(call compactor_build,0,1,104))
$(eval $(call compactor_build,1,0,104))
$(eval $(call compactor_build,0,0,400))
$(eval $(call compactor_build,1,1,800))

# -----------------------------------------------------------------------------
# Model vectors
# -----------------------------------------------------------------------------
# Committed vectors are copied, and the model writes the rest.
$(COMPACTOR_VECTORS)/tracking_640x104.ok:
	@mkdir -p $(dir $@)
	cp tests/cases/vectors/tracking_640x104_*.txt $(dir $@)
	@touch $@

$(COMPACTOR_VECTORS)/mapping_1280x104.ok $(COMPACTOR_VECTORS)/tracking_640x400.ok:
	@mkdir -p $(dir $@)
	cp tests/cases/vectors/$(basename $(notdir $@))_*.txt $(dir $@)
	$(PYTHON) -m kpa vectors pyramid --variant $(if $(findstring 1280,$@),mapping,tracking) \
	    --image tests/cases/vectors/$(basename $(notdir $@)).pgm \
	    --name $(basename $(notdir $@)) --out $(dir $@) > /dev/null
	@touch $@

$(COMPACTOR_VECTORS)/%.ok: tests/cases/scenes/%.pgm
	@mkdir -p $(dir $@)
	for kind in pyramid candidates kept; do \
	    $(PYTHON) -m kpa vectors $$kind --variant $(if $(findstring 1280,$*),mapping,tracking) \
	        --image $< --name $* --out $(dir $@) > /dev/null || exit 1; \
	done
	@touch $@

$(COMPACTOR_VECTORS)/directed.ok: tb/unit/compactor/directed.py
	@mkdir -p $(dir $@)
	$(PYTHON) tb/unit/compactor/directed.py --seed 5 --name directed --out $(dir $@) > /dev/null
	$(PYTHON) tb/unit/compactor/directed.py --seed 9 --name directed_b --out $(dir $@) > /dev/null
	$(PYTHON) tb/unit/compactor/directed.py --seed 5 --name directed_c12 --carry-limit 12 \
	    --out $(dir $@) > /dev/null
	$(PYTHON) tb/unit/compactor/directed.py --seed 9 --name directed_b_c12 --carry-limit 12 \
	    --out $(dir $@) > /dev/null
	@touch $@

# Token and tie cases are committed sparse, and the model must still agree.
$(COMPACTOR_VECTORS)/rules.ok: tb/unit/compactor/rule_cases.py $(wildcard tests/cases/compactor/*.txt)
	@mkdir -p $(dir $@)
	$(PYTHON) tb/unit/compactor/rule_cases.py expand --cases tests/cases/compactor --out $(dir $@) > /dev/null
	@touch $@

$(COMPACTOR_VECTORS)/room_1280x800_s4_f000.pgm:
	@mkdir -p $(dir $@)
	$(PYTHON) -m kpa.render --kind room --seed 4 --width 1280 --height 800 --out $(dir $@) > /dev/null

$(COMPACTOR_VECTORS)/room_1280x800.ok: $(COMPACTOR_VECTORS)/room_1280x800_s4_f000.pgm
	for kind in pyramid candidates kept; do \
	    $(PYTHON) -m kpa vectors $$kind --variant mapping --image $< --name room_1280x800 \
	        --out $(dir $@) > /dev/null || exit 1; \
	done
	@touch $@

# -----------------------------------------------------------------------------
# Short frames (continuous integration)
# -----------------------------------------------------------------------------
COMPACTOR_SHORT := tracking_640x104 dense_640x104_s1_f000 blank-top_640x104_s1_f000 \
                   mapping_1280x104 dense_1280x104_s1_f000 directed rules

unit-compactor: $(call compactor_model,0,0,104) $(call compactor_model,0,1,104) \
                $(call compactor_model,1,0,104) \
                $(foreach n,$(COMPACTOR_SHORT),$(COMPACTOR_VECTORS)/$(n).ok)
	@set -e; cd $(COMPACTOR_DIR); \
	run() { log=$$1; shift; \
	    if ! "$$@" > $$log.log 2>&1; then tail -20 $$log.log; echo "unit-compactor: $$log failed"; exit 1; fi; \
	    tail -2 $$log.log; }; \
	run t_plain        v0e0h104/Vkeypoint_compactor plain        vectors tracking_640x104 dense_640x104_s1_f000; \
	run t_directed     v0e0h104/Vkeypoint_compactor plain        vectors directed directed_b; \
	run t_carry12      v0e0h104/Vkeypoint_compactor carry12      vectors directed_c12 directed_b_c12; \
	run t_bundle       v0e0h104/Vkeypoint_compactor bundle       vectors dense_640x104_s1_f000 tracking_640x104; \
	run t_tokens       v0e0h104/Vkeypoint_compactor carry8       vectors tokens_a tokens_b; \
	run t_ties         v0e0h104/Vkeypoint_compactor plain        vectors ties_a ties_b; \
	run t_blank        v0e0h104/Vkeypoint_compactor plain        vectors blank-top_640x104_s1_f000 tracking_640x104; \
	run t_engine1      v0e1h104/Vkeypoint_compactor plain        vectors dense_640x104_s1_f000 tracking_640x104; \
	run t_stall        v0e0h104/Vkeypoint_compactor stall        vectors tracking_640x104 dense_640x104_s1_f000; \
	run t_end_stall    v0e0h104/Vkeypoint_compactor end-stall    vectors dense_640x104_s1_f000 tracking_640x104; \
	run t_random_ready v0e0h104/Vkeypoint_compactor random-ready vectors dense_640x104_s1_f000 tracking_640x104; \
	run t_abort        v0e0h104/Vkeypoint_compactor abort        vectors tracking_640x104 dense_640x104_s1_f000; \
	run t_reset        v0e0h104/Vkeypoint_compactor reset        vectors tracking_640x104 dense_640x104_s1_f000; \
	run t_peer_reset   v0e0h104/Vkeypoint_compactor peer-reset   vectors tracking_640x104 dense_640x104_s1_f000; \
	run m_plain        v1e0h104/Vkeypoint_compactor plain        vectors mapping_1280x104; \
	run m_dense        v1e0h104/Vkeypoint_compactor stall        vectors dense_1280x104_s1_f000; \
	run m_abort        v1e0h104/Vkeypoint_compactor abort        vectors dense_1280x104_s1_f000; \
	iverilog -g2012 -o reset_tb.vvp -s compactor_reset_tb $(abspath $(COMPACTOR_RTL)) \
	    $(abspath tb/unit/compactor/compactor_reset_tb.sv) > iverilog.log 2>&1 || { cat iverilog.log; exit 1; }; \
	run four_state vvp -N reset_tb.vvp
	@echo "unit-compactor: all cases passed"

# -----------------------------------------------------------------------------
# Full-size frames (outside continuous integration)
# -----------------------------------------------------------------------------
unit-compactor-full: $(call compactor_model,0,0,400) $(call compactor_model,1,1,800) \
                     $(COMPACTOR_VECTORS)/tracking_640x400.ok \
                     $(COMPACTOR_VECTORS)/dense_640x400_s1_f000.ok \
                     $(COMPACTOR_VECTORS)/room_1280x800.ok
	@set -e; cd $(COMPACTOR_DIR); \
	run() { log=$$1; shift; \
	    if ! "$$@" > $$log.log 2>&1; then tail -20 $$log.log; echo "unit-compactor-full: $$log failed"; exit 1; fi; \
	    tail -2 $$log.log; }; \
	run t_full       v0e0h400/Vkeypoint_compactor plain vectors tracking_640x400 dense_640x400_s1_f000; \
	run t_full_stall v0e0h400/Vkeypoint_compactor stall vectors dense_640x400_s1_f000 tracking_640x400; \
	run m_full       v1e1h800/Vkeypoint_compactor plain vectors room_1280x800
	@echo "unit-compactor-full: all cases passed"
