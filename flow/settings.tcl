# Flow settings

# Kit
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_256x256
set sram_lef $lef_dir/$sram_master.lef
set rc_script $platform/setRC.tcl
set site asap7sc7p5t

# Slow corner libraries, LVT first because the first library sets the units and the flops' flavour.
# The SRAM's typical view goes last.
set slow_libs {}
foreach flavour {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/$sram_master.lib

# Synthesis
set top ldc
# DFFHQx4 has no scan twin, and the scan flops are put in by the layout flow.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFFL* DHL* DLL*}
set slvt_share_limit 0.25

# Floorplan
set target_utilization 0.54
set aspect_ratio 1.5
# The core was frozen with the RTL at this size, so later netlists keep the outline that the array was planned on.
set frozen_core {301.59 201.15}
set sram_channel 20.0
set keepout_size 20.0
set min_core_height [expr {2 * 84.0 + 20.0}]
set core_margin 2.16
# Rows beside a macro shorter than this get no tap, so the halo either leaves at least this much or all of it.
set min_row_beside_macro 14.0
set sram_halo 1.0
# The upper SRAM of a column stands two M4 pitches above the lower one, because the macros' M4 obstructions are
# wide metal, which needs 72 nm of spacing, and the pins must stay on the M4 tracks.
set sram_stack_gap 0.096
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_tbus M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
set min_signal_layer M2
set max_signal_layer M7

# Scan
set scan_chains_clk 14
set scan_chains_pclk 2
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
# Cells of these instances are synchronizer stages, and no chain may end on their first stage.
set synchronizer_modules {ldc_sync ldc_reset_sync}
set scan_fanout_limit 64

# Power grid
set rail_width 0.018
# M5 and M6 straps stand 10 um apart for each net, since the thin M5 straps and the rails between them gave
# most of the static drop at a 20 um pitch.
set strap_m5_width 0.12
set strap_m5_pitch 10.0
set sram_strap_m5_pitch 10.0
set strap_m6_width 0.288
set strap_m6_pitch 10.08
set strap_m7_width 0.544
set strap_m7_pitch 20.0
set strap_top_width 1.6
set strap_top_pitch 30.0
# The deck wants the cuts above M6 further apart than the via generator puts them.
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# Spare cells
# Sized against a change of one staged field of up to 16 bits, carried through the commit into a unit of clk,
# with a flag pipelined up to eight stages and about 60 gates of logic (doc/plan.rst, Spare cells).
set spare_pitch 36.0
set spare_min_gap 10.0
set spare_keepout_margin 3.0
set spare_row_width 4.0
set spare_flavour _ASAP7_75t_L
set spare_flop SDFHx1
set spare_flops 3
set spare_gates {NAND2x1 2 NOR2x1 2 AOI22x1 3 OAI22x1 2 XOR2x1 1 INVx1 2 INVx2 1 BUFx2 1 BUFx4 1 HB1xp67 1 HB3xp67 1}
set spare_tie TIELOx1
set spare_tie_fanout 24
# The clusters nearest the staging registers carry pclk flops for a new register of the APB side.
set spare_register_pattern {u_regs.g_staged*}
set spare_register_clusters 4
set spare_register_flops {pclk 6 clk 2}
# Clusters nearest the staging registers that carry more buffers, and the buffers they add
set spare_buffer_clusters 0
set spare_buffer_gates {}

# Placement
set place_density 0.62
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG*}
set setup_margin 0.0
set hold_margin 0.0

# Fast corner libraries, in the same order as the slow ones. The SRAM has only its typical view.
set fast_libs {}
foreach flavour {LVT SLVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/$sram_master.lib

# Clock tree
# SLVT buffers keep the insertion delay under the limit with the SRAM pins included (LVT reached 363 ps).
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer M5
# The tree is built to a tighter skew than the limit, because the SRAM clock pins join it afterwards.
set clock_max_skew 50
set clock_insertion_limit 350
set clock_skew_limit 80
set sram_clock_pin clk
# Distance from an SRAM clock pin into the channel for its own clock buffer
set sram_clock_offset 3.0
set cts_hold_margin 10
# The routed block is repaired again where hold is under this, so that the chip keeps some hold inside each copy.
set eco_hold_target 5
# The spare buffer repair of a change takes spares from farther away for nets still over this slew, in ps.
set eco_far_slew 300.0

# Global route
set grt_adjustment 0.3
set grt_adjustment_m2 0.5
# Routing took 9 ps of hold from the global route's estimate, so the repair there keeps more in hand.
set grt_hold_margin 15
set clock_min_layer M4

# Detailed route
set drt_threads 8

# Finishing
# Fill goes in after routing, so it holds no decap cells, whose M1 can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set layout_tech $platform/KLayout/asap7.lyt
set rcx_rules $platform/rcx_patterns.rules

# Array
# Each array port stands this far outside its copy's pin, joined to it by a stub of the pin's layer.
set array_port_stub 1.0

# Grade
# The released grade runs clk at 1000 ps. A faster grade of the same block (make GRADE=1100) is built beside it
# from the same RTL, and keeps what it alone needs in flow/grade_GRADE.tcl, read last so that it takes precedence:
# its clock period, its settings and its flow-only constraint files.
set grade [expr {[info exists ::env(LDC_GRADE)] ? $::env(LDC_GRADE) : ""}]
set clk_period 1000
set flow_sdc {}
set view_name $top
set view_library $top
if {$grade ne ""} {
    source flow/grade_$grade.tcl
    set view_name $top-$grade
    set view_library ${top}_$grade
}

# Derivative
# A derivative of the block with an outline of its own (make DERIVATIVE=NAME) keeps its settings in
# flow/NAME/settings.tcl, read last, and runs its own floorplan and power grid scripts beside them.
set sram_east_inset 0.0
set derivative [expr {[info exists ::env(LDC_DERIVATIVE)] ? $::env(LDC_DERIVATIVE) : ""}]
if {$derivative ne ""} {
    if {$grade ne ""} { error "settings: the derivative $derivative takes no grade" }
    source flow/$derivative/settings.tcl
}

# Read the flow-only constraints of the grade, after the shared ones
proc read_flow_constraints {} {
    foreach file $::flow_sdc {
        puts "sdc: reading $file"
        read_sdc $file
    }
}
