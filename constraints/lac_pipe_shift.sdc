# Pipe partition, scan shift

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% on each side
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports tx_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, 40% of the shift period and the top's share. The top gives its own ports 4 ns, so
# its wire, its scan enable tree and the partition's later clock come on top of that here (flat
# timing of run r40: 4.09 ns at rx_data, 4.13 ns at scan_in, 4.59 ns at scan_en, 4.06 ns at
# tx_data and 4.10 ns at scan_out, all at SS in u_pipe1 to u_pipe3).
# scan_en has no constant here. It changes only in the first 4 ns after a rising
# edge of the shift clock (the Orache-LAC interface, Scan enable), so its paths to
# the scan flops, the clock gates' test enables and the SRAM enable gates are timed
# from that window.
set_input_delay {*}$outside -max 4200 [get_ports {rx_* rsp_* rst_n scan_in*}]
set_input_delay {*}$outside -max 4700 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports {rx_* rsp_* rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 4200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Ingress comes straight from the top's pins in both modes, so it keeps its functional minimum
set_input_delay {*}$outside -min -35 [get_ports rx_*]

# The top's reset register reaches rst_n over the same wire in both modes, so it keeps its
# functional minimum from flat timing. The ECO repairs hold in func only, and with 0 here
# the shift check missed by 26.8 ps at FF on a path that func credits with 95 ps (run r33).
set_input_delay {*}$outside -min 95 [get_ports rst_n]

# The top's scan enable tree brings scan_en to every copy 217 ps or more after the copy's
# mean register clock at FF (flat timing of run r40), against 0 above. 100 ps leaves half of
# that as margin and covers the direct path from the port buffer to the reset register's
# scan enable pin.
set_input_delay {*}$outside -min 100 [get_ports scan_en]
