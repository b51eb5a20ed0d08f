# Partition pins with the east group on the west edge, a bad input for the floorplan check

# West edge: clock in the middle, samples and configuration writes
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {[$die dy] / 2.0 / $dbu}]
set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names {rst_n sb_i* sb_q* sb_valid cfg_we cfg_addr* cfg_wdata*} -region left:*

# East edge: FIFO read, writer state, locks and status
set_io_pin_constraint -pin_names {rd_en rd_addr* rd_data* rd_mark wr_addr* mark_addr* mark_seen tim_lock car_lock frm_lock fifo_ovf st_addr* st_data*} -region left:*

# South edge, west end: test controls, scan and BIST
set_io_pin_constraint -pin_names {test_mode scan_en scan_in* scan_out* bist_start bist_done bist_fail*} -region bottom:0-300
