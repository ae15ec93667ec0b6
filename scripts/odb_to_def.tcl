# A layout database as DEF, for tools that read no database of another's
read_db $::env(CHECK_ODB)
write_def $::env(CHECK_DEF)
