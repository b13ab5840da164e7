# DEF of the ECO's database, for the comparison with release 1.1's
read_db $::env(ECO1_DB)
write_def $::env(ECO1_DEF)
