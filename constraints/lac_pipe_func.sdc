# Pipe partition, functional mode

# Clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, because the shift path through every scan flop is timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets, set once from the flat timing of both levels in run r13. Each covers the
# worst of the four copies with 20 ps of setup margin at SS and 10 ps of hold margin at
# FF. The -35 ps minimum covers the top's clock spread at a copy's clock pin at FF. The
# flat timing of run r28 moved rx_* above its maximum, and rst_n's own flat hold delay
# (105 ps in run r13) gives it a minimum of its own, so these two were set again from the
# same rule. req_* keeps -35 ps, because the top's hold repair closes the rest of the
# flat hold path on its side: -125 ps put about 100 hold cells at the band's west mouth,
# and the nets from the west column then detoured to 280 um and 671 ps of slew (run r30).

# Ingress from the MAC cluster
set_input_delay {*}$outside -max 480 [get_ports rx_*]
set_input_delay {*}$outside -min -35 [get_ports rx_*]

# Egress toward the traffic manager
set_output_delay {*}$outside -max 550 [get_ports tx_*]
set_output_delay {*}$outside -min 0 [get_ports tx_*]

# Spine links and the reset register at the top
set_output_delay {*}$outside -max 390 [get_ports req_*]
set_output_delay {*}$outside -min -35 [get_ports req_*]
set_input_delay {*}$outside -max 510 [get_ports rsp_*]
set_input_delay {*}$outside -min -35 [get_ports rsp_*]
set_input_delay {*}$outside -max 590 [get_ports rst_n]
set_input_delay {*}$outside -min 95 [get_ports rst_n]

# Scan ports, wired straight to the top's pins
set_input_delay {*}$outside -max 540 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min -35 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 465 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
