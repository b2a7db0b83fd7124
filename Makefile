# =============================================================================
# Makefile : build, test and implementation targets
# =============================================================================
PYTHON  ?= python3
BUILD   ?= build
TOP     := kpa_top
LPF     := constraints/kpa.lpf
DEVICE  := --85k --package CABGA381 --speed 8
SEED    ?= 1
SEEDS   := 1 2 3 4
VARIANTS := tracking mapping
variant_number = $(if $(filter mapping,$(1)),1,0)
CACHED  := $(PYTHON) flow/cached.py
export PYTHONPATH := $(CURDIR)/model

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
PACKAGES := $(sort $(wildcard rtl/*/*_package.sv))
RTL      := $(PACKAGES) \
            $(filter-out $(PACKAGES), \
              $(sort $(wildcard rtl/common/*.sv)) \
              $(sort $(wildcard rtl/shell/*.sv)) \
              $(sort $(wildcard rtl/core/*.sv)) \
              $(sort $(wildcard rtl/top/*.sv)))

# I/O primitives live in these files only, and the testbench swaps them for models
PRIMITIVE_RTL := rtl/shell/camera_gearing.sv rtl/shell/clock_generator.sv \
                 rtl/shell/bridge_io.sv rtl/shell/hyperram_phy.sv
SIM_RTL  := $(filter-out $(PRIMITIVE_RTL),$(RTL))

.PHONY: all test lint model-test unit sim synth pack pnr bitstream release model clean \
        $(foreach v,$(VARIANTS),synth-$(v) pack-$(v) pnr-$(v) bitstream-$(v))

all: test

# -----------------------------------------------------------------------------
# Continuous integration set
# -----------------------------------------------------------------------------
# Synthesis comes first, as the longest chain of steps, so that make starts it
# at once
test: synth pack mutants flow-selftest sim unit model-test lint
	@echo "make test: all stages passed"

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
lint: $(foreach v,$(VARIANTS),$(BUILD)/lint/$(v).ok)

ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(BUILD)/lint/%.ok: $(RTL) flow/lint.vlt flow/ecp5_bb.sv
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall --top-module $(TOP) -GVARIANT=$(call variant_number,$*) \
	    flow/lint.vlt $(ECP5_CELLS) flow/ecp5_bb.sv $(RTL)
	@touch $@

# -----------------------------------------------------------------------------
# Model tests
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model/tests

# -----------------------------------------------------------------------------
# Unit testbenches
# -----------------------------------------------------------------------------
UNIT_MAKEFILES := $(sort $(wildcard tb/unit/*/unit.mk))
include $(UNIT_MAKEFILES)

unit: $(UNIT_TARGETS)

# -----------------------------------------------------------------------------
# Top-level testbench
# -----------------------------------------------------------------------------
-include tb/top.mk
include flow/ooc.mk

# -----------------------------------------------------------------------------
# Planted faults, each of which a check must catch
# -----------------------------------------------------------------------------
.PHONY: mutants
mutants:
	$(PYTHON) flow/mutants.py run --python $(PYTHON) --jobs 2

# -----------------------------------------------------------------------------
# Flow self-test and placement pictures
# -----------------------------------------------------------------------------
-include flow/flow.mk

# -----------------------------------------------------------------------------
# Synthesis and packing
# -----------------------------------------------------------------------------
# The shell is mapped once on its own and the core once per variant, so that
# both variants carry the same shell netlist, cell for cell.
SHELL_RTL   := $(PACKAGES) \
               $(sort $(wildcard rtl/common/*.sv)) \
               $(sort $(wildcard rtl/shell/*.sv)) \
               rtl/top/kpa_shell.sv
SYNTH_FILES := flow/synth.tcl flow/ecp5_bb.sv

.PHONY: synth-shell $(foreach v,$(VARIANTS),synth-core-$(v))

synth: $(foreach v,$(VARIANTS),synth-$(v))
pack:  $(foreach v,$(VARIANTS),pack-$(v))

synth-shell:
	@mkdir -p $(BUILD)/synth
	@echo "synth-shell: yosys, log in $(BUILD)/synth/shell.log"
	@$(CACHED) $(BUILD)/synth/shell.stamp -i $(SHELL_RTL) $(SYNTH_FILES) \
	    -o $(BUILD)/synth/shell.json -- \
	    env STAGE=shell RTL_FILES="$(SHELL_RTL)" \
	    OUT_JSON=$(BUILD)/synth/shell.json OUT_STAT=$(BUILD)/synth/shell.stat \
	    sh -c 'yosys -q -l $(BUILD)/synth/shell.log -c flow/synth.tcl'

define variant_rules
synth-core-$(1):
	@mkdir -p $(BUILD)/synth
	@echo "synth-core-$(1): yosys, log in $(BUILD)/synth/core-$(1).log"
	@$(CACHED) $(BUILD)/synth/core-$(1).stamp -i $(RTL) $(SYNTH_FILES) \
	    -o $(BUILD)/synth/core-$(1).json -- \
	    env STAGE=core VARIANT=$(call variant_number,$(1)) RTL_FILES="$(RTL)" \
	    OUT_JSON=$(BUILD)/synth/core-$(1).json OUT_STAT=$(BUILD)/synth/core-$(1).stat \
	    sh -c 'yosys -q -l $(BUILD)/synth/core-$(1).log -c flow/synth.tcl'

synth-$(1): synth-shell synth-core-$(1)
	@echo "synth-$(1): shell and core joined, log in $(BUILD)/synth/$(1).log"
	@$(CACHED) $(BUILD)/synth/$(1).stamp \
	    -i $(BUILD)/synth/shell.json $(BUILD)/synth/core-$(1).json rtl/top/kpa_top.sv flow/join.tcl \
	    -o $(BUILD)/synth/$(1).json -- \
	    env VARIANT=$(call variant_number,$(1)) \
	    SHELL_JSON=$(BUILD)/synth/shell.json CORE_JSON=$(BUILD)/synth/core-$(1).json \
	    OUT_JSON=$(BUILD)/synth/$(1).json OUT_STAT=$(BUILD)/synth/$(1).stat \
	    sh -c 'yosys -q -l $(BUILD)/synth/$(1).log -c flow/join.tcl'
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/$(1).stat
	$(PYTHON) flow/crossing_check.py --netlist $(BUILD)/synth/$(1).json > $(BUILD)/synth/$(1)-resets.txt || \
	    { cat $(BUILD)/synth/$(1)-resets.txt; exit 1; }
	@echo "synth-$(1): no reset crossing in the synthesized netlist"

pack-$(1): synth-$(1)
	@mkdir -p $(BUILD)/pack
	@echo "pack-$(1): nextpnr-ecp5 --pack-only, log in $(BUILD)/pack/$(1).log"
	@$(CACHED) $(BUILD)/pack/$(1).stamp -i $(BUILD)/synth/$(1).json $(LPF) \
	    -o $(BUILD)/pack/$(1).log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(1).json --lpf $(LPF) \
	    --pack-only --log $(BUILD)/pack/$(1).log
	$(PYTHON) flow/pins.py $(LPF)
endef
$(foreach v,$(VARIANTS),$(eval $(call variant_rules,$(v))))

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
SHELL_PLACEMENT := constraints/shell_placement.txt

# Every multiplier is bound to a DSP block of its own clock before placement
FLOORPLAN       ?= flow/multiplier_sites.py
PNR_TIMEOUT     ?= 2h
PNR_OPTIONS      = $(DEVICE) --lpf $(LPF) $(addprefix --pre-place ,$(FLOORPLAN))

# The static placer is quicker and uses less wire, but around the locked
# shell its legaliser leaves a BEL bound twice, and the annealer then stops
# on nextpnr's slot == nullptr assertion, on every seed tried of both
# variants, so both are set to HeAP.
# HeAP moves a few locked flip-flops too, which the lock puts back before
# routing (flow/shell_lock.py, restore_placement).
PLACER_tracking ?= heap
PLACER_mapping  ?= heap
SIGNOFF_FILES   := flow/timing_graph.py flow/hold_check.py flow/crossing_check.py \
                   flow/io_paths.py flow/shell_lock.py

# Every run is placed around the committed shell placement. nextpnr's exit
# status is kept, but the checks still run on whatever it wrote, so that a
# failing run is reported in full. The time-out ends a run whose placer
# legaliser has stopped making progress, which the engine floorplan can cause.
define pnr_rules
pnr-$(1): synth-$(1)
	@mkdir -p $(2)
	$(PYTHON) flow/shell_lock.py fresh $(SHELL_PLACEMENT) $(BUILD)/synth/shell.json
	@echo "pnr-$(1): nextpnr-ecp5 seed $(SEED), log in $(2)/nextpnr.log"
	@status=0; \
	$(CACHED) $(2)/stamp -i $(BUILD)/synth/$(1).json $(LPF) $(FLOORPLAN) flow/shell_lock.py \
	    $(SHELL_PLACEMENT) -o $(2)/report.json $(2)/design.sdf $(2)/routed.json -- \
	    env SHELL_LOCK_ACTION=lock SHELL_LOCK_FILE=$(SHELL_PLACEMENT) \
	    timeout $(PNR_TIMEOUT) nextpnr-ecp5 --json $(BUILD)/synth/$(1).json $(PNR_OPTIONS) \
	    --placer $(PLACER_$(1)) --seed $(SEED) \
	    --pre-place flow/shell_lock.py --pre-route flow/shell_lock.py $(PNR_FLAGS) \
	    --textcfg $(2)/design.config --report $(2)/report.json \
	    --sdf $(2)/design.sdf --write $(2)/routed.json \
	    --placed-svg $(2)/placement.svg --log $(2)/nextpnr.log || status=1; \
	$(PYTHON) flow/timing_report.py $(2) || status=1; \
	$(CACHED) $(2)/checks.stamp -i $(2)/design.sdf $(2)/routed.json $(2)/report.json \
	    $(SIGNOFF_FILES) $(SHELL_PLACEMENT) -o $(2)/hold.txt $(2)/crossings.txt $(2)/io_paths.txt -- \
	    sh -c 'status=0; \
	    $(PYTHON) flow/hold_check.py $(2) || status=1; \
	    $(PYTHON) flow/crossing_check.py $(2) || status=1; \
	    $(PYTHON) flow/io_paths.py $(2) || status=1; \
	    $(PYTHON) flow/shell_lock.py check $(SHELL_PLACEMENT) $(2)/routed.json || status=1; \
	    exit $$$$status' || status=1; \
	exit $$$$status

bitstream-$(1): pnr-$(1)
	ecppack --compress $(2)/design.config $(2)/design.bit
endef
$(foreach v,$(VARIANTS),$(eval $(call pnr_rules,$(v),$(BUILD)/pnr/$(v)-$(SEED))))

pnr: $(foreach v,$(VARIANTS),pnr-$(v))
bitstream: $(foreach v,$(VARIANTS),bitstream-$(v))

# The reference run places the shell for every other run. It is tracking on
# REFERENCE_SEED (1 unless given) without the lock, with the camera ports kept
# beside their pins and the HyperRAM capture flops bound beside their pads,
# and its shell sites and the
# routes from the DQ pads to the capture flops are written to the committed
# placement with the hash of the shell netlist they belong to. The file is
# not written when the reference misses a clock of the shell, because every
# locked run would inherit the failing paths, nor when nextpnr logs any other
# error, such as an illegal placement. The core clocks may miss here,
# since every locked run places the core again.
REFERENCE      := $(BUILD)/pnr/shell-reference
REFERENCE_SEED ?= 1

.PHONY: shell-reference shell-compare
shell-reference: synth-tracking
	@mkdir -p $(REFERENCE)
	@rm -f $(REFERENCE)/routed.json $(REFERENCE)/report.json
	@echo "shell-reference: nextpnr-ecp5 seed $(REFERENCE_SEED) without the lock, log in $(REFERENCE)/nextpnr.log"
	-timeout $(PNR_TIMEOUT) nextpnr-ecp5 --json $(BUILD)/synth/tracking.json $(PNR_OPTIONS) --placer static --seed $(REFERENCE_SEED) \
	    --pre-place flow/shell_floorplan.py $(PNR_FLAGS) --report $(REFERENCE)/report.json \
	    --sdf $(REFERENCE)/design.sdf --write $(REFERENCE)/routed.json \
	    --placed-svg $(REFERENCE)/placement.svg --log $(REFERENCE)/nextpnr.log
	-$(PYTHON) flow/timing_report.py $(REFERENCE)
	$(PYTHON) flow/shell_lock.py write --timing $(REFERENCE)/report.json --log $(REFERENCE)/nextpnr.log \
	    --routing 'shell\.memory_pads\.dq_pin\[[0-9]\]\.dq_pad/O' $(REFERENCE)/routed.json \
	    $(BUILD)/synth/shell.json $(SHELL_PLACEMENT)

# Both variants of one seed, compared with each other
shell-compare:
	$(PYTHON) flow/shell_lock.py compare $(BUILD)/pnr/tracking-$(SEED)/routed.json \
	    $(BUILD)/pnr/mapping-$(SEED)/routed.json

# -----------------------------------------------------------------------------
# Release set, run outside continuous integration
# -----------------------------------------------------------------------------
# Every run is made and reported before the release is judged, so a failing
# seed does not hide the others.
RELEASE_RUNS := $(foreach v,$(VARIANTS),$(foreach s,$(SEEDS),$(v)-$(s)))

# The place and route runs and the long simulations go side by side, since
# each nextpnr and each simulation uses one core.
RELEASE_SETS := test model full-sim coverage netlist-sim four-state rates
RELEASE_JOBS ?= 14

release:
	@status=0; \
	$(MAKE) -k -j$(RELEASE_JOBS) $(RELEASE_SETS) $(addprefix release-pnr-,$(RELEASE_RUNS)) || status=1; \
	$(PYTHON) flow/release_report.py $(BUILD)/pnr runs $(RELEASE_RUNS) || status=1; \
	$(PYTHON) -m kpa.relocation --out runs/relocation || status=1; \
	exit $$status

# Both netlists are made once before the runs, which would otherwise make
# them side by side
release-pnr-%: synth-tracking synth-mapping
	$(MAKE) bitstream-$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

# -----------------------------------------------------------------------------
# Protocol model check
# -----------------------------------------------------------------------------
model:
	sh model/murphi/run.sh $(BUILD)/murphi

clean:
	rm -rf $(BUILD)/*
