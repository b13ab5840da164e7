# DEF of the ECO's database, for the comparison with the base block's
read_db $::env(ECO1_DB)
write_def $::env(ECO1_DEF)
