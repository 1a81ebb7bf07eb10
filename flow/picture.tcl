# Layout picture of a DEF: PICTURE_DEF to PICTURE_OUT, macros, cells and
# placement regions, without wires.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The view is drawn without a window (save_image in batch mode), since a
# window under the offscreen platform writes no image (GUI-0078).
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
# Fill and decoupling cells cover the free area, so they are hidden.
lappend options -display_option [list "Instances/Physical/Fill cell" false]

# PICTURE_AREA, in um, draws part of the die instead.
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -width 800 {*}$options $::env(PICTURE_OUT)
