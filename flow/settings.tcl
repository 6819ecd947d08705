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
set sram_channel 20.0
set keepout_size 20.0
set min_core_height [expr {2 * 84.0 + 20.0}]
set core_margin 2.16
# Rows beside a macro shorter than this get no tap, so the halo either leaves at least this much or all of it.
set min_row_beside_macro 14.0
set sram_halo 1.0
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
set strap_m5_width 0.12
set strap_m5_pitch 20.0
set strap_m6_width 0.288
set strap_m6_pitch 20.16
set strap_m7_width 0.544
set strap_m7_pitch 20.0
set strap_top_width 1.6
set strap_top_pitch 30.0
# The deck wants the cuts above M6 further apart than the via generator puts them.
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# Placement
set place_density 0.62
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG*}
set setup_margin 0.0
set hold_margin 0.0
