# Top pins by edge

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# West edge at the SW corner: clock, reset and sample link
set_io_pin_constraint -pin_names {clk rst_n smp_i* smp_q* smp_valid smp_cfg} -region left:20-320

# East edge at mid height, between the output-buffer SRAMs: AXI4-Stream
set middle [expr {[$die dy] / 2.0 / $dbu}]
set_io_pin_constraint -pin_names {m_axis_*} -region right:[expr {$middle - 35}]-[expr {$middle + 35}]

# South edge: test controls, scan and BIST
set_io_pin_constraint -pin_names {test_mode scan_en scan_in* scan_out* bist_start bist_done bist_fail} -region bottom:100-1900
