# ==============================================================================
# layout_image.tcl: picture of the final layout
# ==============================================================================

# Run as: GVA_DEF=build/gva/6_final.def GVA_IMAGE=runs/layout.png QT_QPA_PLATFORM=offscreen \
#         openroad -no_init -exit scripts/layout_image.tcl

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(GVA_DEF)

# Fill and the supply grid hide the cells and the signal wires at this scale.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false

# Eight microns a pixel gives about 230 by 450 pixels, which keeps the file small.
save_image -resolution 8.0 $::env(GVA_IMAGE)

set size [file size $::env(GVA_IMAGE)]
puts "wrote $::env(GVA_IMAGE), $size bytes"
if {$size > 300000} { error "the picture takes $size bytes, over 300 KB" }
