read_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog $::env(STAGE).v
