# Releases scan_en, which the functional SDC holds low, before the flow
# writes its own copy of the constraints (1_synth.sdc), so that every later
# stage repairs hold on the shift paths into the scan inputs as well. Stages
# that repair setup hold it low again for that repair.
if {[llength [get_ports -quiet scan_en]] != 1} {
  utl::error FLW 1080 "No scan_en port to release in $::env(DESIGN_NAME)."
}
unset_case_analysis [get_ports scan_en]
