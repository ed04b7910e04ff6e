# ============================================================================
# picture_patch.tcl: the ring node's corner with the used spares
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# Used spares in the first highlight colour and the patch's new nets in
# the second, over the cells and clock nets of the corner
set spares {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
  if {[llength $line] == 3 && [string match spare_* [lindex $line 0]]} {
    lappend spares [lindex $line 0]
  }
}
close $file
foreach name [lsort -unique $spares] {
  select -type Inst -name $name -highlight 0
}
select -type Net -name eco_* -highlight 2

save_image -area $::env(AREA) -resolution 0.06 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PNG)
