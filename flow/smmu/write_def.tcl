# DEF copy of a stage database, for the pictures and the floorplan check
set db $::env(RESULTS_DIR)/$::env(SMMU_STAGE).odb
if {![file exists $db]} {
    error "write_def: $db is missing"
}
read_db $db
file mkdir $::env(SMMU_DEF_DIR)
write_def $::env(SMMU_DEF_DIR)/$::env(SMMU_STAGE).def
