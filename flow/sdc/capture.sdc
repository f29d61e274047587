# clk
# in the scan capture cycle every register runs on clk, as in shift: the clock muxes select clk for the fe_clk
# and spi_sck domains, which keep their own trees behind the muxes, so paths between the functional domains are
# timed as clk paths with real hold
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# test_mode high puts every register on clk and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# spi_csn is held low through the whole scan pattern, so that the SPI target's transfer state is out of reset
set_case_analysis 0 [get_ports spi_csn]
# scan_en and rst_n carry no case analysis here. the distribution of scan_en to every scan flop and clock gate is
# timed from its port below, and rst_n reaches every register's asynchronous reset through the synchronizer
# bypass, so that its recovery and removal are timed too.

# test clock muxes
# with test_mode at 1 each mux passes clk; its functional clock arc is cut so that the idle fe_clk and spi_sck
# pins do not reach register clock pins as data
set_disable_timing -from A0 -to X [get_cells u_core/u_fe_clk_mux/u_cell]
set_disable_timing -from A0 -to X [get_cells u_core/u_spi_clk_mux/u_cell]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and tester loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# scan ports
# the tester drives scan_in 15 to 20 ns after the rising edge of clk, as in shift
set_input_delay -clock clk -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 15.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# scan enable
# scan_en falls 5 to 10 ns after the last shift edge and rises 5 to 10 ns after the capture edge, so the capture
# edge follows one period after it changes. a change in the middle of the period would race the falling-edge
# link and SPI registers, which take the falling edge of clk at 25 ns here; 5 ns clears the rising edge's
# insertion for hold, and 10 ns leaves the tree to about 9,700 scan flops and the clock gates 15 ns to that edge.
set_input_delay -clock clk -max 10.0 [get_ports scan_en]
set_input_delay -clock clk -min 5.0 [get_ports scan_en]

# other pins
# the functional inputs, rst_n among them, change 15 to 20 ns after the rising edge of clk, as in shift, which
# leaves the falling-edge link capture registers 5 ns less the pad and their hold delay cells
set functional_inputs [get_ports {fe_clk fe_frame fe_data[*] rst_n spi_sck spi_csn spi_mosi}]
set_input_delay -clock clk -max 20.0 $functional_inputs
set_input_delay -clock clk -min 15.0 $functional_inputs
# functional outputs are held within the period; the tester strobes them no earlier than 10 ns before the next
# edge, and spi_miso, which leaves on the falling edge, keeps 15 ns for its 10 pF pad
set functional_outputs [get_ports {fe_sym[*] fe_sym_stb fe_freq[*] fe_listen irq spi_miso}]
set_output_delay -clock clk -max 10.0 $functional_outputs
set_output_delay -clock clk -min 0.0 $functional_outputs
