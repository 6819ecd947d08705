# Names of a metal-only change's views, read after flow/settings.tcl
# A change of eco/ (make CHANGE=NAME) names the views of its layout after the grade's, with its own name added:
# views/ldc-mask.lef, views/ldc-1100-mask_ss.lib, library ldc_1100_mask_ss. The cell is ldc in every view.
set change [expr {[info exists ::env(LDC_CHANGE)] ? $::env(LDC_CHANGE) : ""}]
if {$change ne ""} {
    append view_name -$change
    append view_library _$change
}
