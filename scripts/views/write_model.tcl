# one corner a session, so that the view keeps its own clock-to-output times
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_parasitic_annotation
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIB).new
file rename -force $::env(LIB).new $::env(LIB)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF).new
  file rename -force $::env(LEF).new $::env(LEF)
}
