# Compact derivative power grid

source flow/load.tcl
open_stage scan_swap
global_connect

# Core grid: rails, sparse M5 to M7 straps, and M8 and M9 over the whole block
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] \
    -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] \
    -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]
# M6 reaches M8 only through straps on M7, since pdngen makes no via stack through M7 here.
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] \
    -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 4}]
# M8 runs to the die edge so that abutted copies join their rails.
add_pdn_stripe -grid core -layer M8 -width $strap_top_width -spacing [expr {$strap_top_pitch / 2 - $strap_top_width}] \
    -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -spacing [expr {$strap_top_pitch / 2 - $strap_top_width}] \
    -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck's spacing rules for V6 and V8 need wider cut pitches than the default via arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid: M5 straps across each macro's M4 supply rows
define_pdn_grid -name sram -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -pitch $sram_strap_m5_pitch -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that both supplies reach every cell
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
