# =============================================================================
# join.tcl : shell and core netlists joined under kpa_top
# =============================================================================
yosys -import

read_json $::env(CORE_JSON)
design -stash core
read_json $::env(SHELL_JSON)
design -copy-from core kpa_core

# The mapped modules no longer take parameters, so the overrides in kpa_top
# are dropped here. They must equal the values that each netlist was mapped
# with: the core's VARIANT and its default FRAME_HEIGHT, and the shell's
# default RING_SLOTS, RING_RESERVE and RETRAIN_CYCLES. The ports are still checked against
# the netlists.
read_slang -top kpa_top -G VARIANT=$::env(VARIANT) -Wno-undefined-param-override rtl/top/kpa_top.sv
hierarchy -top kpa_top
write_json $::env(OUT_JSON)
tee -o $::env(OUT_STAT) stat -top kpa_top
