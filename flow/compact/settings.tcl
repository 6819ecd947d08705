# Compact derivative settings

# Outline
# Sized for about 70% utilization at the first placement, from the synthesized cells, the scan flops, taps,
# SRAMs and the spare cells (doc/plan.rst, Compact derivative). No frozen core: the derivative is laid out anew.
unset -nocomplain frozen_core
set target_utilization 0.70
set die_area_limit 49500.0
set spare_area_estimate 120.0

# SRAM arrangement (doc/plan.rst, Compact derivative)
# columns: the block's four columns of two on a shorter core, the keep-out in the strip above the east column.
# inset: a core only as tall as the stacked SRAMs, with the east pair of columns moved west of the keep-out.
set sram_arrangement [expr {[info exists ::env(LDC_ARRANGEMENT)] ? $::env(LDC_ARRANGEMENT) : "columns"}]
switch $sram_arrangement {
    columns {
        set min_core_height [expr {2 * 84.0 + 20.0}]
        set sram_east_inset 0.0
    }
    inset {
        set min_core_height [expr {2 * 84.0 + $sram_stack_gap + $sram_halo}]
        set sram_east_inset [expr {$keepout_size + $sram_halo}]
    }
    default { error "settings: unknown SRAM arrangement $sram_arrangement" }
}

# Flow-only hold budgets of the timing bus (constraints/ldc-compact_flow.sdc)
set flow_sdc {constraints/ldc-compact_flow.sdc}

# View names
set view_name $top-compact
set view_library ${top}_compact

# Spare cells
# The clusters beside the register file carry three more buffers each, since a change there took every spare
# buffer within 50 um of its slowest nets (doc/plan.rst, Spare cells).
set spare_buffer_clusters 8
set spare_buffer_gates {BUFx2 1 BUFx4 2}

# Power grid
# M5 straps at half the block's pitch, because a 20 um channel between SRAM columns keeps only one VSS strap at
# 10 um once the macros' halos take the other, and the rows' ends beside the macros then fed VSS over 10 um of
# thin rails (2.53% static drop at SS).
set strap_m5_pitch 5.0
