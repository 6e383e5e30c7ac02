read_db $::env(PNR_ODB)
write_def $::env(PNR_DEF)
