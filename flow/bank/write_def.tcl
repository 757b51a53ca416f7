# a stage's database as DEF, for the checks and for pictures
read_db $::env(BANK_STAGE_DB)
write_def $::env(BANK_STAGE_DEF)
