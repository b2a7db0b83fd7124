# =============================================================================
# synth_case.tcl : shell once, core per variant, then the top around them
# =============================================================================
yosys -import

set cells   [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v
set common  {rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/ram_dual_clock.sv
             rtl/common/async_fifo.sv rtl/shell/register_crossing.sv}
set case    tests/cases/flow
set out     $::env(OUT)

# The shell and the core are mapped apart, so that no constant or unused
# output of a variant's core can reach into the shell. Both variants then
# carry the same shell netlist, cell for cell.
switch $::env(STAGE) {
    shell {
        read_slang -top flow_shell -G EXTRA=$::env(EXTRA) $cells {*}$common $case/flow_shell.sv
        synth_ecp5 -top flow_shell -nowidelut
        write_json $out
    }
    core {
        read_slang -top flow_core -G VARIANT=$::env(VARIANT) -G FAULT=$::env(FAULT) \
            $cells {*}$common $case/flow_core.sv
        synth_ecp5 -top flow_core -nowidelut
        write_json $out
    }
    reset {
        read_slang -top reset_case -G MENDED=$::env(MENDED) $cells {*}$common $case/reset_case.sv
        synth_ecp5 -top reset_case -nowidelut
        write_json $out
    }
    top {
        read_json $::env(CORE_JSON)
        design -stash core
        read_json $::env(SHELL_JSON)
        design -copy-from core flow_core
        read_slang -top flow_top $case/flow_top.sv
        hierarchy -top flow_top
        write_json $out
    }
}
