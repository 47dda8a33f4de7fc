# Write a database as DEF, for our own reading of its wires
read_db $::env(CPR_DEF_DB)
write_def $::env(CPR_DEF)
