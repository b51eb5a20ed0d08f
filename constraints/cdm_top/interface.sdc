# Top ports

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West, SW corner: sample link, captured beside the pins. The converter
# launches on the edge at the clk pin, so the budget counts from the pin. In
# shift the capture registers take their neighbours' bits and the pins are
# not timed, so that mode keeps the mean like every other port.
set samples [get_ports {smp_i[*] smp_q[*] smp_valid smp_cfg}]
if {[info exists samples_from_mean]} {
  set_input_delay {*}$outside -max 2.9 $samples
  set_input_delay {*}$outside -min 0.0 $samples
  unset samples_from_mean
} else {
  set_input_delay -clock clk -max 2.9 $samples
  set_input_delay -clock clk -min 0.0 $samples
}

# East: AXI4-Stream to the decoder across the die
set_input_delay {*}$outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 3.6 $axis_outputs
set_output_delay {*}$outside -min 0.0 $axis_outputs

# South: test controls, BIST and scan. The bands' chain ends sit up to 2.4 mm
# from these pins, so the outside keeps 1.5 ns of the cycle.
set south_inputs [get_ports {test_mode scan_en bist_start scan_in[*]}]
set_input_delay {*}$outside -max 1.5 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set south_outputs [get_ports {bist_done bist_fail scan_out[*]}]
set_output_delay {*}$outside -max 1.5 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# The reset pin is asynchronous and released by the synchroniser, so bound its
# assertion to one cycle and drop the hold check, which has no meaning there.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
