read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
