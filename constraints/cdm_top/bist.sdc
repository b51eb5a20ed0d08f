# BIST mode

# Hold test mode low: BIST runs at speed through the synchronised reset.
set_case_analysis 0 [get_ports test_mode]
# Shift is off during BIST, so only the flops' D inputs are timed.
set_case_analysis 0 [get_ports scan_en]

# Trace each SRAM's BIST_EN pin back through buffers to the engine register
set bist_select {}
foreach pin [get_pins {*/A_BIST_EN */B_BIST_EN}] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {[get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  lappend bist_select [get_full_name $driver]
}
# Hold the BIST select at 1, so that the SRAMs run from their BIST ports and
# the paths through those ports are timed at 137 MHz.
set_case_analysis 1 [get_pins [lsort -unique $bist_select]]
