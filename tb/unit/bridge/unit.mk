# ============================================================================
# unit.mk : bridge, register bus, frame sync and sensor unit tests
# ============================================================================

# Included from the top Makefile. Every test must print its PASS line and
# exit with status 0, otherwise the target fails.

BRIDGE_UNIT_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BRIDGE_ROOT      := $(abspath $(BRIDGE_UNIT_DIR)/../../..)
BRIDGE_RUN_DIR   := $(abspath $(BUILD))/bridge/unit
BRIDGE_IVERILOG  := iverilog -g2012
BRIDGE_VERILATOR := verilator --lint-only -Wall

BRIDGE_TB     := $(BRIDGE_ROOT)/tb/unit/bridge
BRIDGE_SHELL  := $(BRIDGE_ROOT)/rtl/shell
BRIDGE_COMMON := $(addprefix $(BRIDGE_ROOT)/rtl/common/,sync_bit.sv reset_sync.sv ram_dual_clock.sv async_fifo.sv)

BRIDGE_CORE_RTL := $(addprefix $(BRIDGE_SHELL)/,usb_bridge.sv packetizer.sv command_parser.sv \
                   register_file.sv register_crossing.sv)
BRIDGE_TB_MODELS := $(addprefix $(BRIDGE_TB)/,ft232h_model.sv register_target_model.sv)

# Runs a compiled test and keeps its log. $(1) test name, $(2) vvp file,
# $(3) extra run arguments.
define bridge_run
	@mkdir -p $(BRIDGE_RUN_DIR)
	@vvp -n $(2) $(3) > $(BRIDGE_RUN_DIR)/$(1).log 2>&1; status=$$?; \
	tail -n 4 $(BRIDGE_RUN_DIR)/$(1).log; \
	test $$status -eq 0 && grep -q '^PASS' $(BRIDGE_RUN_DIR)/$(1).log || \
	{ echo "FAIL $(1) (log in $(BRIDGE_RUN_DIR)/$(1).log)"; exit 1; }
endef

UNIT_TARGETS += unit-bridge

.PHONY: unit-bridge lint-bridge unit-bridge-crossing unit-bridge-usb unit-bridge-cut \
        unit-bridge-frame-sync unit-bridge-sensor

unit-bridge: lint-bridge unit-bridge-crossing unit-bridge-usb unit-bridge-cut \
             unit-bridge-frame-sync unit-bridge-sensor

# ============================================================================
# Lint
# ============================================================================

lint-bridge:
	$(BRIDGE_VERILATOR) $(BRIDGE_COMMON) $(BRIDGE_TB)/ecp5_models.sv $(BRIDGE_SHELL)/bridge_io.sv \
	    $(BRIDGE_CORE_RTL) --top-module usb_bridge
	$(BRIDGE_VERILATOR) $(BRIDGE_COMMON) $(BRIDGE_SHELL)/frame_sync.sv --top-module frame_sync
	$(BRIDGE_VERILATOR) $(BRIDGE_COMMON) $(BRIDGE_SHELL)/i2c_master.sv $(BRIDGE_SHELL)/sensor_control.sv \
	    --top-module sensor_control

# ============================================================================
# Register crossing (four clock ratios)
# ============================================================================

$(BRIDGE_RUN_DIR)/tb_register_crossing.vvp: $(BRIDGE_TB)/tb_register_crossing.sv \
        $(BRIDGE_SHELL)/register_crossing.sv $(BRIDGE_COMMON)
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -o $@ -s tb_register_crossing $^

unit-bridge-crossing: $(BRIDGE_RUN_DIR)/tb_register_crossing.vvp
	$(call bridge_run,crossing_60_100,$<,+master_period=16.667 +slave_period=10.0)
	$(call bridge_run,crossing_60_25,$<,+master_period=16.667 +slave_period=40.0)
	$(call bridge_run,crossing_60_250,$<,+master_period=16.667 +slave_period=4.0)
	$(call bridge_run,crossing_100_60,$<,+master_period=10.0 +slave_period=16.5)

# ============================================================================
# USB bridge with the chip model (both variants, and the real pad file)
# ============================================================================

BRIDGE_USB_SOURCES := $(BRIDGE_TB)/tb_usb_bridge.sv $(BRIDGE_TB_MODELS) $(BRIDGE_COMMON) $(BRIDGE_CORE_RTL)

$(BRIDGE_RUN_DIR)/tb_usb_bridge_tracking.vvp: $(BRIDGE_USB_SOURCES) $(BRIDGE_TB)/bridge_io_model.sv
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -Ptb_usb_bridge.VARIANT=0 -o $@ -s tb_usb_bridge $^

$(BRIDGE_RUN_DIR)/tb_usb_bridge_mapping.vvp: $(BRIDGE_USB_SOURCES) $(BRIDGE_TB)/bridge_io_model.sv
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -Ptb_usb_bridge.VARIANT=1 -o $@ -s tb_usb_bridge $^

$(BRIDGE_RUN_DIR)/tb_usb_bridge_pads.vvp: $(BRIDGE_USB_SOURCES) $(BRIDGE_TB)/ecp5_models.sv \
        $(BRIDGE_SHELL)/bridge_io.sv
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -DREAL_BRIDGE_IO -o $@ -s tb_usb_bridge $^

unit-bridge-usb: $(BRIDGE_RUN_DIR)/tb_usb_bridge_tracking.vvp \
                 $(BRIDGE_RUN_DIR)/tb_usb_bridge_mapping.vvp \
                 $(BRIDGE_RUN_DIR)/tb_usb_bridge_pads.vvp
	$(call bridge_run,usb_bridge_tracking,$(BRIDGE_RUN_DIR)/tb_usb_bridge_tracking.vvp,)
	$(call bridge_run,usb_bridge_mapping,$(BRIDGE_RUN_DIR)/tb_usb_bridge_mapping.vvp,)
	$(call bridge_run,usb_bridge_pads,$(BRIDGE_RUN_DIR)/tb_usb_bridge_pads.vvp,)

# ============================================================================
# Bridge domain reset in mid-record and mid-response
# ============================================================================

BRIDGE_CUT_SOURCES := $(BRIDGE_TB)/tb_bridge_cut.sv $(BRIDGE_TB)/ft232h_model.sv $(BRIDGE_COMMON) \
                      $(BRIDGE_CORE_RTL)

$(BRIDGE_RUN_DIR)/tb_bridge_cut.vvp: $(BRIDGE_CUT_SOURCES) $(BRIDGE_TB)/bridge_io_model.sv
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -o $@ -s tb_bridge_cut $^

$(BRIDGE_RUN_DIR)/tb_bridge_cut_pads.vvp: $(BRIDGE_CUT_SOURCES) $(BRIDGE_TB)/ecp5_models.sv \
        $(BRIDGE_SHELL)/bridge_io.sv
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -DREAL_BRIDGE_IO -o $@ -s tb_bridge_cut $^

unit-bridge-cut: $(BRIDGE_RUN_DIR)/tb_bridge_cut.vvp $(BRIDGE_RUN_DIR)/tb_bridge_cut_pads.vvp
	$(call bridge_run,bridge_cut,$(BRIDGE_RUN_DIR)/tb_bridge_cut.vvp,)
	$(call bridge_run,bridge_cut_pads,$(BRIDGE_RUN_DIR)/tb_bridge_cut_pads.vvp,)

# ============================================================================
# Frame sync and sensor control
# ============================================================================

$(BRIDGE_RUN_DIR)/tb_frame_sync.vvp: $(BRIDGE_TB)/tb_frame_sync.sv $(BRIDGE_COMMON) \
        $(BRIDGE_SHELL)/frame_sync.sv
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -o $@ -s tb_frame_sync $^

unit-bridge-frame-sync: $(BRIDGE_RUN_DIR)/tb_frame_sync.vvp
	$(call bridge_run,frame_sync,$<,)

$(BRIDGE_RUN_DIR)/tb_sensor_control.vvp: $(BRIDGE_TB)/tb_sensor_control.sv \
        $(BRIDGE_TB)/i2c_slave_model.sv $(BRIDGE_COMMON) $(BRIDGE_SHELL)/i2c_master.sv \
        $(BRIDGE_SHELL)/sensor_control.sv
	@mkdir -p $(BRIDGE_RUN_DIR)
	$(BRIDGE_IVERILOG) -o $@ -s tb_sensor_control $^

unit-bridge-sensor: $(BRIDGE_RUN_DIR)/tb_sensor_control.vvp
	$(call bridge_run,sensor_control,$<,)
