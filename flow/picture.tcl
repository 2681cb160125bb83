set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)

read_lef $kit/asap7_tech_7m.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
