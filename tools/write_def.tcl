# A DEF beside each stage's database, for sign-off and the floorplan check
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
