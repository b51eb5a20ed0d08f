# Partition port budget naming a port that does not exist, a bad input for the CI placement checks
set_input_delay -clock clk -max 4.88 [get_ports sb_data]
