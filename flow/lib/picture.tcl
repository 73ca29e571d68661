# =============================================================================
# picture.tcl
# Placement picture of a DEF
# =============================================================================

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_ref/sg13g2_sram/lef/RM_IHPSG13_*P_512x*_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros only, without the supply grid
set hidden {}
foreach layer {Metal1 TopMetal1 TopMetal2 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE)
