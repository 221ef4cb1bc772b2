# Clock-domain crossings of the functional design, shared by func and capture.
# Each crossing is bounded with clock latency ignored, and its hold check is dropped because
# the synchronizer or the handshake, not the clock relation, decides when the data is sampled.
# Gray pointers into a synchronizer get one period of the faster clock, so that their bits
# arrive together. FIFO entries are read only after the pointer has crossed, two or more
# reading cycles after they were written, so they get one period of the reading clock. The
# entries' exceptions end at the reading clock, since their scan paths stay in their own.
set crossing_uclk_mclk 909
set crossing_hclk_mclk 1111
set read_on_mclk 1111
set read_on_uclk 909

# Request headers, uclk to mclk. The entry is written a uclk cycle before the Gray write
# pointer moves, and read on mclk only once the pointer has crossed the synchronizer.
set_max_delay $read_on_mclk -ignore_clock_latency -from [get_cells u_reqh_fifo.storage*] -to [get_clocks mclk]
set_false_path -hold -from [get_cells u_reqh_fifo.storage*] -to [get_clocks mclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_reqh_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_reqh_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_reqh_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_reqh_fifo.u_rd_ptr_sync.meta*/D]

# Fill notices, uclk to mclk, same Gray-pointer FIFO
set_max_delay $read_on_mclk -ignore_clock_latency -from [get_cells u_filln_fifo.storage*] -to [get_clocks mclk]
set_false_path -hold -from [get_cells u_filln_fifo.storage*] -to [get_clocks mclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_filln_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_filln_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_filln_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_filln_fifo.u_rd_ptr_sync.meta*/D]

# Freed outbound slot numbers, uclk to mclk, same Gray-pointer FIFO
set_max_delay $read_on_mclk -ignore_clock_latency -from [get_cells u_ofree_fifo.storage*] -to [get_clocks mclk]
set_false_path -hold -from [get_cells u_ofree_fifo.storage*] -to [get_clocks mclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_ofree_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_ofree_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_ofree_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_ofree_fifo.u_rd_ptr_sync.meta*/D]

# Freed write-data slot numbers, mclk to uclk, same Gray-pointer FIFO
set_max_delay $read_on_uclk -ignore_clock_latency -from [get_cells u_wfree_fifo.storage*] -to [get_clocks uclk]
set_false_path -hold -from [get_cells u_wfree_fifo.storage*] -to [get_clocks uclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_wfree_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_wfree_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_wfree_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_wfree_fifo.u_rd_ptr_sync.meta*/D]

# Write acknowledges, mclk to uclk, same Gray-pointer FIFO
set_max_delay $read_on_uclk -ignore_clock_latency -from [get_cells u_ackh_fifo.storage*] -to [get_clocks uclk]
set_false_path -hold -from [get_cells u_ackh_fifo.storage*] -to [get_clocks uclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_ackh_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_ackh_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_ackh_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_ackh_fifo.u_rd_ptr_sync.meta*/D]

# Response headers, mclk to uclk, same Gray-pointer FIFO
set_max_delay $read_on_uclk -ignore_clock_latency -from [get_cells u_rsph_fifo.storage*] -to [get_clocks uclk]
set_false_path -hold -from [get_cells u_rsph_fifo.storage*] -to [get_clocks uclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_rsph_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_rsph_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_rsph_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_rsph_fifo.u_rd_ptr_sync.meta*/D]

# Memory-request headers, mclk to uclk, same Gray-pointer FIFO
set_max_delay $read_on_uclk -ignore_clock_latency -from [get_cells u_mrqh_fifo.storage*] -to [get_clocks uclk]
set_false_path -hold -from [get_cells u_mrqh_fifo.storage*] -to [get_clocks uclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_mrqh_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_mrqh_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_mrqh_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_mrqh_fifo.u_rd_ptr_sync.meta*/D]

# Write-back headers, mclk to uclk, same Gray-pointer FIFO
set_max_delay $read_on_uclk -ignore_clock_latency -from [get_cells u_wbh_fifo.storage*] -to [get_clocks uclk]
set_false_path -hold -from [get_cells u_wbh_fifo.storage*] -to [get_clocks uclk]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_wbh_fifo.u_wr_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_wbh_fifo.u_wr_ptr_sync.meta*/D]
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_wbh_fifo.u_rd_ptr_sync.meta*/D]
set_false_path -hold -to [get_pins u_wbh_fifo.u_rd_ptr_sync.meta*/D]

# Slice ready, mclk to uclk, a level through a two-flop synchronizer
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_ready_sync.meta*/D]
set_false_path -hold -to [get_pins u_ready_sync.meta*/D]

# Pending-fill mask, uclk to mclk. Bits cross one by one, and a bit only falls while the
# miss tracker ignores it.
set_max_delay $crossing_uclk_mclk -ignore_clock_latency -to [get_pins u_fill_mask_sync.meta*/D]
set_false_path -hold -to [get_pins u_fill_mask_sync.meta*/D]

# Line data needs no exception: the register files have no arc from the write clock to the
# read data, and the header and slot FIFOs above decide when an entry is read.

# Configuration copy, register-port clock to mclk. The hclk registers hold the copy from the
# request toggle until the acknowledge returns through u_config_ack_sync. The acknowledge of
# the status snapshot also crosses this way.
set_max_delay $crossing_hclk_mclk -ignore_clock_latency -from [get_clocks $register_clock] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks mclk]

# Status snapshot, mclk to the register-port clock. The mclk side holds the error counts and
# flags from the request toggle until the acknowledge returns through u_snap_ack_sync. The
# configuration acknowledge and the request for a fresh copy also cross this way.
set_max_delay $crossing_hclk_mclk -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks $register_clock]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks $register_clock]
