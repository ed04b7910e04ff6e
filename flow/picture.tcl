# ============================================================================
# picture.tcl: small PNG of a saved layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
# MACROS names the configuration's macro masters.
foreach lef [concat asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a $::env(MACROS)] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# Cells are drawn only below 0.26 um a pixel. A placed layout is shown at
# half that scale with its density map; a routed one at full scale with
# its cells and clock nets, so the image stays under 1,000 pixels wide.
if {[info exists ::env(CELLS)] && $::env(CELLS)} {
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PNG)
} else {
  save_image -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PNG)
}
