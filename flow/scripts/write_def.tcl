# DEF of a database, for the floorplan check
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
