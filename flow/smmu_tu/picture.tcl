foreach lef $::env(TU_LEFS) {
    read_lef $lef
}
read_def $::env(TU_DEF)
save_image -width 2400 $::env(TU_PICTURE)
