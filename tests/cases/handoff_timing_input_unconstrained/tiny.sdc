current_design tiny
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 5.0000 clk
set_propagated_clock [get_clocks {clk}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {y}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {y}]
set_load -pin_load 4.0000 [get_ports {y}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a}]
