# Partition ports

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: subband samples and configuration writes
set west_inputs [get_ports {sb_i[*] sb_q[*] sb_valid cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 4.88 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# East edge: FIFO read, writer state, locks and status
set east_inputs [get_ports {rd_en rd_addr[*] st_addr[*]}]
set_input_delay {*}$outside -max 4.88 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set east_outputs [get_ports {rd_data[*] rd_mark wr_addr[*] mark_addr[*] mark_seen tim_lock car_lock frm_lock fifo_ovf st_data[*]}]
set_output_delay {*}$outside -max 4.88 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# South edge: BIST and scan data
set south_inputs [get_ports {bist_start scan_in[*]}]
set_input_delay {*}$outside -max 4.88 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set south_outputs [get_ports {bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$outside -max 4.88 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# Reset and test controls, which reach many registers without a port register
set controls [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -max 3.0 $controls
set_input_delay {*}$outside -min 0.0 $controls
