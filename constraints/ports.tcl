# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers. Before the
# clock tree this is the clock itself.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival axi_clk]

# NORTH EDGE: REFERENCE AND TEST STREAMS
set stream_in [get_ports {ref_tdata[*] ref_tvalid ref_tlast tst_tdata[*] tst_tvalid tst_tlast}]
set stream_ready [get_ports {ref_tready tst_tready}]
set_input_delay {*}$core -max 3.2 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 3.2 $stream_ready
set_output_delay {*}$core -min 0.0 $stream_ready

# SOUTH EDGE: WARPED PIXELS AND RECORD
set result_out [get_ports {wrp_tdata[*] wrp_tvalid wrp_tlast rec_tdata[*] rec_tvalid rec_tlast}]
set result_ready [get_ports {wrp_tready rec_tready}]
set_output_delay {*}$core -max 3.6 $result_out
set_output_delay {*}$core -min 0.0 $result_out
set_input_delay {*}$core -max 3.6 $result_ready
set_input_delay {*}$core -min 0.0 $result_ready

# WEST EDGE: AXI4-LITE
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$registers -max 8.0 $axi_in
set_input_delay {*}$registers -min 0.0 $axi_in
set_output_delay {*}$registers -max 8.0 $axi_out
set_output_delay {*}$registers -min 0.0 $axi_out
