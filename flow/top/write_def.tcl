# a stage's database as DEF, for the checks and for pictures
read_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
