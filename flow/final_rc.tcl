# the technology LEF gives the cuts no resistance, so extraction would leave every via out: each cut takes the
# platform's figure, as sign-off's extraction does, so that the final report and a partition's views see its parasitics
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
