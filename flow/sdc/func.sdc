# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# test inputs
# scan_en and test_mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/sdc/common.tcl

# doorbell
set_port_budget core_clk 555 {db_*}

# dispatch
set_port_budget core_clk 444 {dsp_*}

# pipe state
set_port_budget core_clk 500 {pipe_save_* pipe_rest_*}

# AXI4 master
set_port_budget core_clk 611 {axi_*}

# APB
set_port_budget apb_pclk 4000 {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}

# scan ports
set core_scan_in {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set_port_budget apb_pclk 4000 {scan_in[0]}
set_port_budget core_clk 4000 [concat $core_scan_in scan_out*]
# In this mode scan_en keeps every scan input deselected, and scan_out is not sampled, since it
# is valid only while the tester shifts the chains at 10 ns, nine core periods. The scan port
# check proves the first and traces each scan_out to the last flop of its chain. Chain 0 starts
# on apb_pclk and needs no exception.
set_multicycle_path 9 -setup -from [get_ports $core_scan_in]
set_multicycle_path 8 -hold -from [get_ports $core_scan_in]
set_multicycle_path 9 -setup -to [get_ports scan_out*]
set_multicycle_path 8 -hold -to [get_ports scan_out*]

# resets
set_port_budget core_clk 0 core_rst_n
set_port_budget apb_pclk 0 apb_presetn
# core_rst_n and apb_presetn are asynchronous and reach only the first stage of their reset
# synchronizers, so each is bounded to one period of its own clock. Their hold check stays, at
# the zero input delay that the shift mode also sets, so that the flow's hold repair, which runs
# under these constraints, also repairs the reset pins for shift, where the tester drives them
# on its clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]

# apb_pclk and core_clk crossings
# The two clocks are asynchronous. Every crossing is a two-flop synchronizer or data held stable
# under a synchronized request and acknowledge, so each direction is bounded to one core period
# and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
