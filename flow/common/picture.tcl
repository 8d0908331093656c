read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(PICTURE_DEF)
save_image -width 1200 $::env(PICTURE_PNG)
