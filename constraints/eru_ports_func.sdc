# Port budgets in functional mode, in ps, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Pass-through, west in and east out
set_input_delay {*}$core_edge -max 530 [get_ports {rxp_data* rxp_side* rxp_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {rxp_data* rxp_side* rxp_valid}]
set_output_delay {*}$core_edge -max 530 [get_ports {dma_data* dma_side* dma_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {dma_data* dma_side* dma_valid}]

# Host enqueue and completion
set_input_delay {*}$core_edge -max 480 [get_ports {host_valid host_desc* host_dest* cpl_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {host_valid host_desc* host_dest* cpl_ready}]
set_output_delay {*}$core_edge -max 480 [get_ports {host_ready cpl_valid cpl_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {host_ready cpl_valid cpl_data*}]

# Transport events, TX scheduler and connect requests
set_input_delay {*}$core_edge -max 400 [get_ports {tev_valid tev_data* tx_ready conn_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {tev_valid tev_data* tx_ready conn_ready}]
set_output_delay {*}$core_edge -max 400 [get_ports {tev_ready tx_valid tx_data* conn_valid conn_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {tev_ready tx_valid tx_data* conn_valid conn_data*}]

# APB
set_input_delay {*}$apb_edge -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_edge -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_edge -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# Scan pins carry nothing in functional mode. They get the tightest functional budget so that the
# chain ends stay timed once the chains are stitched.
set_input_delay {*}$core_edge -max 400 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 400 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
