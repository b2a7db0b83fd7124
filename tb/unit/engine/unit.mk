# =============================================================================
# unit.mk : scale-space engine unit testbench
# =============================================================================

ENGINE_DIR     := $(BUILD)/engine/unit
ENGINE_RTL     := rtl/common/ram_dual_clock.sv rtl/common/registered_multiplier.sv \
                  rtl/core/engine_package.sv \
                  rtl/core/engine_filter.sv rtl/core/engine_scheduler.sv \
                  rtl/core/scale_space_engine.sv
ENGINE_TB      := tb/unit/engine/engine_tb.cpp
ENGINE_XCHECK  := tb/unit/engine/engine_xcheck_tb.sv
ENGINE_VECTORS := tests/cases/vectors
ENGINE_SCENES  := tests/cases/scenes

UNIT_TARGETS += unit-engine

.PHONY: unit-engine unit-engine-full

# -----------------------------------------------------------------------------
# Models, one per variant and frame height (directory VARIANT-HEIGHT)
# -----------------------------------------------------------------------------
$(ENGINE_DIR)/%/Vscale_space_engine: $(ENGINE_RTL) $(ENGINE_TB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 4 -Wall -O3 --x-assign unique --x-initial unique \
	    -GVARIANT=$(word 1,$(subst -, ,$*)) -GFRAME_HEIGHT=$(word 2,$(subst -, ,$*)) \
	    --top-module scale_space_engine -Mdir $(dir $@) \
	    -CFLAGS "-O2 -std=c++17" $(ENGINE_RTL) $(abspath $(ENGINE_TB)) > $(dir $@)build.log

$(ENGINE_DIR)/xcheck.vvp: $(ENGINE_RTL) $(ENGINE_XCHECK)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s engine_xcheck_tb -o $@ $(ENGINE_RTL) $(ENGINE_XCHECK) 2> $(ENGINE_DIR)/xcheck_build.log

# -----------------------------------------------------------------------------
# Model vectors for images that have none committed
# -----------------------------------------------------------------------------
$(ENGINE_DIR)/vectors/%_pyramid_o0.txt: $(ENGINE_DIR)/images/%.pgm
	@mkdir -p $(dir $@)
	$(PYTHON) -m kpa vectors pyramid --variant $(if $(findstring 1280,$*),mapping,tracking) \
	    --image $< --name $* --out $(dir $@) > /dev/null

$(ENGINE_DIR)/images/dense_640x104.pgm: $(ENGINE_SCENES)/dense_640x104_s1_f000.pgm
	@mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_DIR)/images/room_640x104.pgm: $(ENGINE_SCENES)/room_640x104_s2_f000.pgm
	@mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_DIR)/images/mapping_1280x104.pgm: $(ENGINE_VECTORS)/mapping_1280x104.pgm
	@mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_DIR)/images/dense_1280x104.pgm: $(ENGINE_SCENES)/dense_1280x104_s1_f000.pgm
	@mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_DIR)/images/tracking_640x400.pgm: $(ENGINE_VECTORS)/tracking_640x400.pgm
	@mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_DIR)/images/dense_640x400.pgm: $(ENGINE_SCENES)/dense_640x400_s1_f000.pgm
	@mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_DIR)/images/room_1280x800.pgm:
	@mkdir -p $(dir $@)
	$(PYTHON) -m kpa.render --kind room --seed 7 --width 1280 --height 800 --out $(dir $@) > /dev/null
	mv $(dir $@)room_1280x800_s7_f000.pgm $@

# -----------------------------------------------------------------------------
# Short frames (continuous integration)
# -----------------------------------------------------------------------------
ENGINE_T0   := --camera0 $(ENGINE_VECTORS)/tracking_640x104.pgm \
               --vectors0 $(ENGINE_VECTORS)/tracking_640x104 \
               --camera0 $(ENGINE_DIR)/images/room_640x104.pgm \
               --vectors0 $(ENGINE_DIR)/vectors/room_640x104
ENGINE_T1   := --camera1 $(ENGINE_DIR)/images/dense_640x104.pgm \
               --vectors1 $(ENGINE_DIR)/vectors/dense_640x104
ENGINE_M0   := --camera0 $(ENGINE_DIR)/images/mapping_1280x104.pgm \
               --vectors0 $(ENGINE_DIR)/vectors/mapping_1280x104 \
               --camera0 $(ENGINE_DIR)/images/dense_1280x104.pgm \
               --vectors0 $(ENGINE_DIR)/vectors/dense_1280x104
ENGINE_SHORT_VECTORS := $(foreach n,room_640x104 dense_640x104 mapping_1280x104 dense_1280x104, \
                          $(ENGINE_DIR)/vectors/$(n)_pyramid_o0.txt)

unit-engine: $(ENGINE_DIR)/0-104/Vscale_space_engine $(ENGINE_DIR)/1-104/Vscale_space_engine \
             $(ENGINE_DIR)/xcheck.vvp $(ENGINE_SHORT_VECTORS)
	vvp -n $(ENGINE_DIR)/xcheck.vvp > $(ENGINE_DIR)/xcheck.log
	$(ENGINE_DIR)/0-104/Vscale_space_engine --variant 0 $(ENGINE_T0) $(ENGINE_T1) \
	    --frames 3 --stall 30 --seed 11 > $(ENGINE_DIR)/tracking_stall.log
	$(ENGINE_DIR)/0-104/Vscale_space_engine --variant 0 $(ENGINE_T0) $(ENGINE_T1) \
	    --frames 3 --timed --line-period 2003.2 --phase1 20031 --lag > $(ENGINE_DIR)/tracking_timed.log
	$(ENGINE_DIR)/0-104/Vscale_space_engine --variant 0 $(ENGINE_T0) $(ENGINE_T1) \
	    --frames 3 --stall 10 --abort-marker 1:1:37:300 > $(ENGINE_DIR)/tracking_abort_marker.log
	$(ENGINE_DIR)/0-104/Vscale_space_engine --variant 0 $(ENGINE_T0) $(ENGINE_T1) \
	    --frames 3 --timed --line-period 2003.2 --phase1 1000 --abort-level 0:1:61:200 \
	    > $(ENGINE_DIR)/tracking_abort_level.log
	$(ENGINE_DIR)/0-104/Vscale_space_engine --variant 0 $(ENGINE_T0) $(ENGINE_T1) \
	    --frames 3 --timed --line-period 2003.2 --phase1 50000 --abort-level 1:1:20:500 \
	    > $(ENGINE_DIR)/tracking_abort_waiting.log
	$(ENGINE_DIR)/0-104/Vscale_space_engine --variant 0 $(ENGINE_T0) $(ENGINE_T1) \
	    --frames 3 --stall 20 --drop-end 0:0 --short-end 1:1:50 --expect-format-errors 2 \
	    > $(ENGINE_DIR)/tracking_format.log
	$(ENGINE_DIR)/0-104/Vscale_space_engine --variant 0 $(ENGINE_T0) $(ENGINE_T1) \
	    --frames 4 --stall 20 --reset-at 90000 > $(ENGINE_DIR)/tracking_reset.log
	$(ENGINE_DIR)/1-104/Vscale_space_engine --variant 1 $(ENGINE_M0) \
	    --frames 3 --stall 30 --seed 12 > $(ENGINE_DIR)/mapping_stall.log
	$(ENGINE_DIR)/1-104/Vscale_space_engine --variant 1 $(ENGINE_M0) \
	    --frames 3 --timed --line-period 2042.5 --lag --abort-marker 0:1:70:1000 \
	    > $(ENGINE_DIR)/mapping_timed.log
	@echo "unit-engine: all cases passed"

# -----------------------------------------------------------------------------
# Full-size frames, timed (outside continuous integration)
# -----------------------------------------------------------------------------
unit-engine-full: $(ENGINE_DIR)/0-400/Vscale_space_engine $(ENGINE_DIR)/1-800/Vscale_space_engine \
                  $(ENGINE_DIR)/vectors/tracking_640x400_pyramid_o0.txt \
                  $(ENGINE_DIR)/vectors/dense_640x400_pyramid_o0.txt \
                  $(ENGINE_DIR)/vectors/room_1280x800_pyramid_o0.txt
	$(ENGINE_DIR)/0-400/Vscale_space_engine --variant 0 \
	    --camera0 $(ENGINE_DIR)/images/tracking_640x400.pgm \
	    --vectors0 $(ENGINE_DIR)/vectors/tracking_640x400 \
	    --camera1 $(ENGINE_DIR)/images/dense_640x400.pgm \
	    --vectors1 $(ENGINE_DIR)/vectors/dense_640x400 \
	    --frames 2 --timed --line-period 2003.2 --phase1 417000 --lag \
	    | tee $(ENGINE_DIR)/tracking_full.log | tail -4
	$(ENGINE_DIR)/1-800/Vscale_space_engine --variant 1 \
	    --camera0 $(ENGINE_DIR)/images/room_1280x800.pgm \
	    --vectors0 $(ENGINE_DIR)/vectors/room_1280x800 \
	    --frames 2 --timed --line-period 2042.5 --lag \
	    | tee $(ENGINE_DIR)/mapping_full.log | tail -4
