# picture of a stage, without the supply nets so that the cells show
foreach lef $::env(SMMU_LEFS) {
    read_lef $lef
}
read_def $::env(SMMU_DEF)
save_image -width 1200 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(SMMU_PNG)
