# Kluang-IFC, what both modes share: ports by interface, environment, derates and crossings

# Ports by interface
set hdr_inputs [get_ports {hdr_valid hdr_data[*] hdr_last hdr_wlan_id[*] hdr_sta_idx[*] hdr_len[*]}]
set hdr_outputs [get_ports hdr_ready]
set res_inputs [get_ports res_credit]
set res_outputs [get_ports {res_valid res_data[*]}]
set east_inputs [get_ports {miss_ready ins_valid ins_data[*]}]
set east_outputs [get_ports {miss_valid miss_data[*] ins_ready}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# Chain 15 holds the reg_clk registers, so its ports belong to reg_clk.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]
set regp_scan_inputs [get_ports {scan_in[15]}]
set regp_scan_outputs [get_ports {scan_out[15]}]

# Environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]

# Reset inputs
# rst_n and reg_rst_n are asynchronous and reach only the first flop of their reset synchronizers,
# so their paths are bounded by one core period rather than timed against a clock, and have no
# hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# The request and the register side's port reset cross to clk through a two-stage synchronizer.
# One core period bounds the wire to its first stage.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins {u_regport.u_req_sync.stage1*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_regport.u_req_sync.stage1*/D}]

# The access copy (write flag, address, write data, key and application ID) is held from launch
# until the next launch, and clk loads it only once the synchronized request is seen, two cycles
# or more after it settled.
set access_copy [get_pins {u_regport.write_core*/D u_regport.addr_core*/D u_regport.wdata_core*/D u_regport.key_core*/D u_regport.app_core*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to $access_copy
set_false_path -hold -from [get_clocks reg_clk] -to $access_copy

# The acknowledge and the core's ready and armed levels cross back to reg_clk through a two-stage
# synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_regport.u_ack_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regport.u_ack_sync.stage1*/D}]

# The core's read data are held while the acknowledge is high, and reg_clk loads them only once the
# synchronized acknowledge is seen.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_regport.reg_rdata*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regport.reg_rdata*/D}]
