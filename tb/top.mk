# =============================================================================
# top.mk : top-level testbench, coverage, netlist and four-state runs
# =============================================================================

TOPSIM         := $(BUILD)/topsim
TOP_SCENARIOS  := tests/cases/top
TOP_TB         := tb/top/tb_top.sv
TOP_MODELS     := tb/models/camera_gearing.sv tb/models/clock_generator.sv \
                  tb/models/bridge_io.sv tb/models/ft232h_host.sv tb/models/hyperram_device.sv \
                  tb/models/i2c_sensor.sv \
                  $(wildcard tb/models/hyperram_phy.sv)
TOP_PYTHON     := tb/top/prepare.py tb/scoreboard.py model/kpa/link.py
TOP_WRAPPERS   := camera_gearing clock_generator bridge_io hyperram_phy
TOP_PORT_PAIRS := $(foreach f,$(TOP_WRAPPERS),rtl/shell/$(f).sv=tb/models/$(f).sv)
TOP_TIMEOUT    := 1500

# Keypoint jobs at the job FIFOs, a ground truth that the host cannot see.
# Every RTL model carries it, and the netlist model cannot.
TOP_JOB_MONITOR := tb/top/job_monitor.sv

# Merger grant order and HyperRAM burst order, bound into every RTL model as well
TOP_ARBITRATION_MONITOR := tb/top/arbitration_monitor.sv

# Reset nets of kpa_top that the testbench logs and forces
TOP_PROBES     := +define+KPA_RESET_ENGINE=dut.shell.resets.engine_reset_n \
                  +define+KPA_RESET_DESCRIPTOR=dut.shell.resets.descriptor_reset_n \
                  +define+KPA_RESET_HYPERRAM=dut.shell.resets.hyperram_reset_n \
                  +define+KPA_RESET_BRIDGE=dut.shell.resets.bridge_reset_n \
                  +define+KPA_RESET_CAMERA=dut.shell.resets.camera_reset_n \
                  +define+KPA_FORCE_BRIDGE=dut.shell.resets.bridge_pll_locked \
                  +define+KPA_REQUEST_ENGINE=dut.shell.resets.engine_reset_request \
                  +define+KPA_REQUEST_HYPERRAM=dut.shell.resets.hyperram_reset_request \
                  +define+KPA_CROSSINGS=dut.shell.bridge

TOP_VERILATOR  := verilator --binary --timing --timescale 1ns/1ps --no-sched-zero-delay \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O3 --top-module tb_top \
                  -CFLAGS "-O2"

.PHONY: sim full-sim coverage netlist-sim four-state top-selftest

# -----------------------------------------------------------------------------
# Models: variant and frame height
# -----------------------------------------------------------------------------
top_model = $(TOPSIM)/$(1)/Vtb_top

# name, VARIANT, FRAME_HEIGHT, extra Verilator options, cores, RTL when not SIM_RTL
define top_build
$(call top_model,$(1)): $(SIM_RTL) $(TOP_TB) $(TOP_JOB_MONITOR) $(TOP_ARBITRATION_MONITOR) $(TOP_MODELS) tb/top.mk \
                        $(foreach f,$(TOP_WRAPPERS),rtl/shell/$(f).sv)
	@mkdir -p $$(dir $$@)
	@$(PYTHON) tb/top/check_ports.py $(TOP_PORT_PAIRS)
	@echo "top: building $(1)"
	@$(TOP_VERILATOR) -j $(5) -GVARIANT=$(2) -GFRAME_HEIGHT=$(3) $(4) $(TOP_PROBES) -Mdir $$(dir $$@) \
	    $(TOP_MODELS) $(or $(6),$(SIM_RTL)) $(TOP_TB) $(TOP_JOB_MONITOR) $(TOP_ARBITRATION_MONITOR) > $$(dir $$@)build.log 2>&1 || \
	    { grep -m 20 -A 3 "%Error" $$(dir $$@)build.log; echo "top: build of $(1) failed"; exit 1; }
endef
$(eval $(call top_build,tracking104,0,104,,2))
$(eval $(call top_build,mapping104,1,104,,2))
TOP_SMALL_RING := -GRING_SLOTS=200 -GRING_RESERVE=2
$(eval $(call top_build,tracking104-ring,0,104,$(TOP_SMALL_RING),2))

# HyperRAM training every 40,000 cycles (400 us) in place of every second.
# The probe lets the testbench time a HyperRAM reset inside a training.
TOP_TRAINING_MONITOR := tb/top/training_monitor.sv
TOP_TRAINING_PROBE   := +define+KPA_TRAINING_MONITOR
TOP_RETRAIN          := -GRETRAIN_CYCLES=40000 $(TOP_TRAINING_MONITOR) $(TOP_TRAINING_PROBE)
$(eval $(call top_build,tracking104-retrain,0,104,$(TOP_RETRAIN),2))
$(eval $(call top_build,tracking104-retrain-ring,0,104,$(TOP_SMALL_RING) $(TOP_RETRAIN),2))
$(call top_model,tracking104-retrain) $(call top_model,tracking104-retrain-ring): $(TOP_TRAINING_MONITOR)

$(eval $(call top_build,tracking,0,0,,4))
$(eval $(call top_build,mapping,1,0,,4))

# Coverage models are built from a copy of the RTL taken when the coverage
# run starts, so that every model and the annotation count the same lines
# while the working tree changes.
COVERAGE_SOURCE := $(TOPSIM)/coverage-source
COVERAGE_RTL    := $(addprefix $(COVERAGE_SOURCE)/,$(SIM_RTL))

$(COVERAGE_SOURCE)/copied: $(SIM_RTL)
	@rm -rf $(COVERAGE_SOURCE) && mkdir -p $(COVERAGE_SOURCE)
	@cp --parents $(SIM_RTL) $(COVERAGE_SOURCE)
	@touch $@

COVERAGE_MONITOR := tb/top/table_entries.sv

$(eval $(call top_build,coverage-tracking104,0,104,--coverage-line $(COVERAGE_MONITOR),1,$(COVERAGE_RTL)))
$(eval $(call top_build,coverage-mapping104,1,104,--coverage-line $(COVERAGE_MONITOR),1,$(COVERAGE_RTL)))
$(eval $(call top_build,coverage-tracking104-ring,0,104,$(TOP_SMALL_RING) \
                        --coverage-line $(COVERAGE_MONITOR),1,$(COVERAGE_RTL)))
$(eval $(call top_build,coverage-tracking104-retrain,0,104,$(TOP_RETRAIN) \
                        --coverage-line $(COVERAGE_MONITOR),1,$(COVERAGE_RTL)))
$(eval $(call top_build,coverage-tracking104-retrain-ring,0,104,$(TOP_SMALL_RING) $(TOP_RETRAIN) \
                        --coverage-line $(COVERAGE_MONITOR),1,$(COVERAGE_RTL)))
$(foreach m,coverage-tracking104 coverage-mapping104 coverage-tracking104-ring coverage-tracking104-retrain \
    coverage-tracking104-retrain-ring, \
    $(eval $(call top_model,$(m)): $(COVERAGE_SOURCE)/copied $(COVERAGE_MONITOR)))
$(call top_model,coverage-tracking104-retrain) $(call top_model,coverage-tracking104-retrain-ring): \
    $(TOP_TRAINING_MONITOR)

# -----------------------------------------------------------------------------
# Scenario runs
# -----------------------------------------------------------------------------
# Each run prepares its streams, simulates, and is judged by the scoreboard.
# The verdict is kept, and the passed stamp is written only when it is 0.

# run directory, scenario, model
define top_run
$(TOPSIM)/$(1)/judged: $(3) $(TOP_SCENARIOS)/$(2).toml $(TOP_PYTHON)
	@rm -rf $$(dir $$@) && mkdir -p $$(dir $$@)
	@$(PYTHON) tb/top/prepare.py $(TOP_SCENARIOS)/$(2).toml --out $$(dir $$@) --build $(BUILD)
	@start=$$$$(date +%s); \
	timeout $$(TOP_TIMEOUT) $$(abspath $(3)) $$$$(cat $$(dir $$@)plusargs) +verilator+seed+1 \
	    +verilator+coverage+file+$$(dir $$@)coverage.dat \
	    > $$(dir $$@)sim.log 2>&1; echo $$$$? > $$(dir $$@)sim.status; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(dir $$@)wall_seconds
	@$(PYTHON) tb/scoreboard.py $$(dir $$@) --summary $$(dir $$@)summary.json > $$(dir $$@)scoreboard.log; \
	echo $$$$? > $$(dir $$@)verdict; grep -v "^  ok" $$(dir $$@)scoreboard.log | tail -n 60
	@touch $$@

$(TOPSIM)/$(1)/passed: $(TOPSIM)/$(1)/judged
	@if [ "$$$$(cat $$(dir $$@)verdict)" != 0 ]; then echo "top: $(1) failed"; exit 1; fi
	@touch $$@
endef
$(eval $(call top_run,run/tracking,tracking,$(call top_model,tracking104)))
$(eval $(call top_run,run/mapping,mapping,$(call top_model,mapping104)))
$(eval $(call top_run,run/resets,resets,$(call top_model,tracking104)))
$(eval $(call top_run,run/frame_sync,frame_sync,$(call top_model,tracking104)))
$(eval $(call top_run,run/collisions,collisions,$(call top_model,tracking104)))
$(eval $(call top_run,run/bundle_start,bundle_start,$(call top_model,tracking104)))
$(eval $(call top_run,run/ring_full,ring_full,$(call top_model,tracking104-ring)))
$(eval $(call top_run,run/retrain,retrain,$(call top_model,tracking104-retrain)))
$(eval $(call top_run,run/retrain_ring,retrain_ring,$(call top_model,tracking104-retrain-ring)))
$(eval $(call top_run,run/frame_sync_mapping,frame_sync_mapping,$(call top_model,mapping104)))
$(eval $(call top_run,run/camera_loss,camera_loss,$(call top_model,tracking104)))
$(eval $(call top_run,run/link_alignment,link_alignment,$(call top_model,tracking104)))
$(eval $(call top_run,run/link_late,link_late,$(call top_model,tracking104)))
$(eval $(call top_run,run/boundary,boundary,$(call top_model,tracking104)))
$(eval $(call top_run,run/boundary_mapping,boundary_mapping,$(call top_model,mapping104)))
$(eval $(call top_run,run/held,held,$(call top_model,tracking104)))
$(eval $(call top_run,run/begun_resets,begun_resets,$(call top_model,tracking104)))
$(eval $(call top_run,full/tracking,tracking_full,$(call top_model,tracking)))
$(eval $(call top_run,full/mapping,mapping_full,$(call top_model,mapping)))
$(eval $(call top_run,full/dense,dense_full,$(call top_model,tracking)))
$(eval $(call top_run,full/blank,blank_full,$(call top_model,tracking)))
$(eval $(call top_run,full/boundary,boundary_full,$(call top_model,tracking)))
$(eval $(call top_run,full/boundary_mapping,boundary_mapping_full,$(call top_model,mapping)))
$(eval $(call top_run,full/camera_loss,camera_loss_full,$(call top_model,tracking)))
$(eval $(call top_run,full/link,link_full,$(call top_model,tracking)))
$(eval $(call top_run,full/frame_sync,frame_sync_full,$(call top_model,tracking)))
$(eval $(call top_run,full/frame_sync_mapping,frame_sync_mapping_full,$(call top_model,mapping)))

# Every sim scenario, by the model that it runs on
COVERAGE_TRACKING     := tracking resets camera_loss link_alignment link_late boundary frame_sync collisions \
                         bundle_start held begun_resets
COVERAGE_MAPPING      := mapping boundary_mapping frame_sync_mapping
COVERAGE_RING         := ring_full
COVERAGE_RETRAIN      := retrain
COVERAGE_RETRAIN_RING := retrain_ring
$(foreach s,$(COVERAGE_TRACKING),$(eval $(call top_run,coverage/$(s),$(s),$(call top_model,coverage-tracking104))))
$(foreach s,$(COVERAGE_MAPPING),$(eval $(call top_run,coverage/$(s),$(s),$(call top_model,coverage-mapping104))))
$(foreach s,$(COVERAGE_RING),$(eval $(call top_run,coverage/$(s),$(s),$(call top_model,coverage-tracking104-ring))))
$(foreach s,$(COVERAGE_RETRAIN),$(eval $(call top_run,coverage/$(s),$(s),$(call top_model,coverage-tracking104-retrain))))
$(foreach s,$(COVERAGE_RETRAIN_RING),$(eval $(call top_run,coverage/$(s),$(s),$(call top_model,coverage-tracking104-retrain-ring))))

# -----------------------------------------------------------------------------
# Continuous integration set
# -----------------------------------------------------------------------------
top-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tb/top/test_link.py tb/top/test_scoreboard.py \
	    tb/top/test_coverage.py

sim: top-selftest $(TOPSIM)/run/tracking/passed $(TOPSIM)/run/mapping/passed $(TOPSIM)/run/resets/passed \
     $(TOPSIM)/run/camera_loss/passed $(TOPSIM)/run/link_alignment/passed $(TOPSIM)/run/link_late/passed \
     $(TOPSIM)/run/boundary/passed $(TOPSIM)/run/boundary_mapping/passed \
     $(TOPSIM)/run/frame_sync/passed $(TOPSIM)/run/collisions/passed $(TOPSIM)/run/bundle_start/passed \
     $(TOPSIM)/run/ring_full/passed \
     $(TOPSIM)/run/frame_sync_mapping/passed $(TOPSIM)/run/retrain/passed $(TOPSIM)/run/retrain_ring/passed \
     $(TOPSIM)/run/held/passed $(TOPSIM)/run/begun_resets/passed
	@echo "sim: every top-level scenario passed"

# -----------------------------------------------------------------------------
# Full-size frames (outside continuous integration)
# -----------------------------------------------------------------------------
TOP_FULL := tracking mapping dense blank boundary boundary_mapping frame_sync frame_sync_mapping \
            camera_loss link

full-sim: $(foreach s,$(TOP_FULL),$(TOPSIM)/full/$(s)/passed)
	@$(PYTHON) tb/top/record.py $(foreach s,$(TOP_FULL),$(TOPSIM)/full/$(s))

# -----------------------------------------------------------------------------
# Line coverage of the RTL
# -----------------------------------------------------------------------------
TOP_COVERAGE_RUNS := $(COVERAGE_TRACKING) $(COVERAGE_MAPPING) $(COVERAGE_RING) $(COVERAGE_RETRAIN) \
                     $(COVERAGE_RETRAIN_RING)
COVERAGE_EACH     := rtl/core/patch_band.sv rtl/core/builder_scan.sv rtl/core/builder_cordic.sv

# Unit testbenches from the same copy, for the table entries that they reach
# and any line that the scenarios miss
COVERAGE_UNIT      := $(TOPSIM)/coverage-unit
COVERAGE_UNIT_RUNS := band-0 band-1 builder
COVERAGE_UNIT_RTL  := $(addprefix $(COVERAGE_SOURCE)/,$(BUILDER_RTL))
COVERAGE_UNIT_VLT  := verilator --binary --timing -O2 -j 1 --coverage-line -Wno-fatal -Wno-lint -Wno-style

$(COVERAGE_UNIT)/band-%/coverage.dat: $(COVERAGE_SOURCE)/copied tb/unit/builder/patch_band_tb.sv
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(COVERAGE_UNIT_VLT) --top-module patch_band_tb -Mdir $(dir $@) +define+VARIANT_NUMBER=$* \
	    $(COVERAGE_UNIT_RTL) tb/unit/builder/patch_band_tb.sv > $(dir $@)build.log
	$(dir $@)Vpatch_band_tb +entries=$(dir $@)entries.txt +verilator+coverage+file+$@ \
	    > $(dir $@)run.log || { tail -20 $(dir $@)run.log; rm -f $@; exit 1; }

$(COVERAGE_UNIT)/builder/coverage.dat: $(COVERAGE_SOURCE)/copied tb/unit/builder/descriptor_builder_tb.sv \
                                       $(BUILDER_VECTORS)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(COVERAGE_UNIT_VLT) --top-module descriptor_builder_tb -Mdir $(dir $@) \
	    $(COVERAGE_UNIT_RTL) tb/unit/builder/descriptor_builder_tb.sv > $(dir $@)build.log
	$(dir $@)Vdescriptor_builder_tb +vectors=$(BUILDER_VECTORS) +entries=$(dir $@)entries.txt \
	    +verilator+coverage+file+$@ > $(dir $@)run.log || { tail -20 $(dir $@)run.log; rm -f $@; exit 1; }

# Coverage is measured even when a scenario fails, and the target then fails
# after reporting it.
coverage: $(foreach s,$(TOP_COVERAGE_RUNS),$(TOPSIM)/coverage/$(s)/judged) \
          $(foreach u,$(COVERAGE_UNIT_RUNS),$(COVERAGE_UNIT)/$(u)/coverage.dat)
	verilator_coverage --write-info $(TOPSIM)/coverage/lines.info \
	    $(foreach s,$(TOP_COVERAGE_RUNS),$(TOPSIM)/coverage/$(s)/coverage.dat)
	verilator_coverage --write-info $(TOPSIM)/coverage/unit.info \
	    $(foreach u,$(COVERAGE_UNIT_RUNS),$(COVERAGE_UNIT)/$(u)/coverage.dat)
	@rm -rf $(TOPSIM)/coverage/annotated
	verilator_coverage --annotate $(TOPSIM)/coverage/annotated --annotate-min 1 \
	    $(foreach s,$(TOP_COVERAGE_RUNS),$(TOPSIM)/coverage/$(s)/coverage.dat) > /dev/null
	@status=0; \
	$(PYTHON) tb/top/coverage.py $(TOPSIM)/coverage/lines.info --source-root $(COVERAGE_SOURCE) \
	    --unit-info $(TOPSIM)/coverage/unit.info \
	    $(foreach s,$(TOP_COVERAGE_RUNS),--top-entries $(TOPSIM)/coverage/$(s)/table_entries.txt) \
	    $(foreach u,$(COVERAGE_UNIT_RUNS),--entries $(COVERAGE_UNIT)/$(u)/entries.txt) \
	    --target 90 $(foreach f,$(COVERAGE_EACH),--each $(f)) --list $(SIM_RTL) \
	    > $(TOPSIM)/coverage/report.txt || status=1; \
	grep -v -E "^(missed|unmeasured|unit only) " $(TOPSIM)/coverage/report.txt; \
	for run in $(TOP_COVERAGE_RUNS); do \
	    if [ "$$(cat $(TOPSIM)/coverage/$$run/verdict)" != 0 ]; then \
	        echo "coverage: scenario $$run failed its scoreboard"; status=1; fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Smoke scenario on the synthesized netlist
# -----------------------------------------------------------------------------
TOP_NETLIST   := $(TOPSIM)/netlist/kpa_top.v
ECP5_SIM_DIR  := $(shell yosys-config --datdir)/ecp5
# cells_sim.v declares DP16KD without a body, so its parts are read alone
# and netlist_cells.sv brings the block RAM and multiplier models.
ECP5_CELLS_SIM := $(ECP5_SIM_DIR)/common_sim.vh $(ECP5_SIM_DIR)/ccu2c_sim.vh

$(TOP_NETLIST): $(SIM_RTL) tb/top/netlist_stubs.sv tb/top.mk
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "read_slang -top kpa_top -G VARIANT=0 -G FRAME_HEIGHT=104 \
	    -v $(ECP5_SIM_DIR)/cells_bb.v tb/top/netlist_stubs.sv $(SIM_RTL); \
	    hierarchy -check -top kpa_top; \
	    synth_ecp5 -top kpa_top -nowidelut; write_verilog -noattr $@"

$(call top_model,netlist): $(TOP_NETLIST) $(TOP_TB) $(TOP_MODELS) tb/models/netlist_cells.sv
	@mkdir -p $(dir $@)
	@$(TOP_VERILATOR) -j 4 -GVARIANT=0 -GFRAME_HEIGHT=104 +define+KPA_NETLIST -I$(ECP5_SIM_DIR) -Mdir $(dir $@) \
	    $(ECP5_CELLS_SIM) tb/models/netlist_cells.sv $(TOP_MODELS) $(TOP_NETLIST) $(TOP_TB) > $(dir $@)build.log 2>&1 || \
	    { grep -m 20 -A 3 "%Error" $(dir $@)build.log; echo "top: netlist build failed"; exit 1; }

$(eval $(call top_run,netlist/smoke,smoke,$(call top_model,netlist)))

netlist-sim: $(TOPSIM)/netlist/smoke/passed
	@echo "netlist-sim: smoke scenario passed on the synthesized netlist"

# -----------------------------------------------------------------------------
# Four-state run (Icarus)
# -----------------------------------------------------------------------------
TOP_FOUR_STATE := $(TOPSIM)/four-state

four-state: $(SIM_RTL) $(TOP_TB) $(TOP_MODELS)
	@rm -rf $(TOP_FOUR_STATE) && mkdir -p $(TOP_FOUR_STATE)
	$(PYTHON) tb/top/prepare.py $(TOP_SCENARIOS)/smoke.toml --out $(TOP_FOUR_STATE) --build $(BUILD)
	iverilog -g2012 -o $(TOP_FOUR_STATE)/tb.vvp -s tb_top -P tb_top.VARIANT=0 -P tb_top.FRAME_HEIGHT=104 \
	    -DKPA_FOUR_STATE $(subst +define+,-D,$(TOP_PROBES)) $(TOP_MODELS) $(SIM_RTL) $(TOP_TB) \
	    > $(TOP_FOUR_STATE)/build.log 2>&1 || { tail -n 30 $(TOP_FOUR_STATE)/build.log; exit 1; }
	cd $(TOP_FOUR_STATE) && timeout $(TOP_TIMEOUT) vvp -n tb.vvp $$(cat plusargs) +stop_us=400 +check_us=30 > sim.log 2>&1; \
	    echo $$? > sim.status
	$(PYTHON) tb/top/four_state.py $(TOP_FOUR_STATE)

# -----------------------------------------------------------------------------
# Rates over consecutive full-size frames (outside continuous integration)
# -----------------------------------------------------------------------------
RATE_MONITOR := tb/top/rate_monitor.sv
RATE_RUNS    := tracking mapping stall

.PHONY: rates

$(eval $(call top_build,rates-tracking,0,0,$(RATE_MONITOR),3))
$(eval $(call top_build,rates-mapping,1,0,$(RATE_MONITOR),3))
$(call top_model,rates-tracking) $(call top_model,rates-mapping): $(RATE_MONITOR)

$(eval $(call top_run,rates/tracking,rates_tracking,$(call top_model,rates-tracking)))
$(eval $(call top_run,rates/mapping,rates_mapping,$(call top_model,rates-mapping)))
$(eval $(call top_run,rates/stall,stall_tracking,$(call top_model,rates-tracking)))

# The stall run simulates 1.2 s, about an hour and a half of wall time
$(TOPSIM)/rates/stall/judged: TOP_TIMEOUT := 14400

# The tables are written even when a scoreboard fails, and rates.py then fails
rates: $(foreach r,$(RATE_RUNS),$(TOPSIM)/rates/$(r)/judged)
	$(PYTHON) tb/top/rates.py --out $(TOPSIM)/rates/tables.md $(foreach r,$(RATE_RUNS),$(TOPSIM)/rates/$(r))
