foreach lef $::env(TU_LEFS) {
    read_lef $lef
}
read_def $::env(TU_DEF)
save_image -width 1200 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(TU_PICTURE)
