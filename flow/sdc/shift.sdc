# clk
# in scan shift every register runs on clk: the clock muxes select clk for the fe_clk and spi_sck domains
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# test_mode high puts every register on clk and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# spi_csn is held low while the chains shift, so that the SPI target's transfer state is out of reset
set_case_analysis 0 [get_ports spi_csn]
# rst_n is held high while the chains shift, so that no register is held in reset
set_case_analysis 1 [get_ports rst_n]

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
# the tester drives scan_in 15 to 20 ns after the rising edge of clk and samples scan_out before the next edge.
# chain 3 starts at the link's falling-edge capture registers, which take the falling edge at 25 ns: driven up
# to 25 ns, scan_in missed their setup by 0.046 ns at the fast corner in run r33. from 15 ns the hold checks
# stay clear of the clock tree's 3.5 ns insertion.
set_input_delay -clock clk -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 15.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# other pins
# the tester holds the other functional inputs steady during shift; should one change, it changes 15 to 20 ns
# after the rising edge of clk. the link inputs also reach the falling-edge capture registers, which in shift
# take the falling edge of clk at 25 ns: a change at 25 ns missed their setup by 0.124 ns at the fast corner in
# run r14, behind the hold delay cells of the functional link timing. from 15 to 20 ns a change leaves that
# falling edge 5 ns less the pad and those cells, and stays clear of the rising edge's 3.5 ns insertion.
set functional_inputs [get_ports {fe_clk fe_frame fe_data[*] rst_n spi_sck spi_csn spi_mosi}]
set_input_delay -clock clk -max 20.0 $functional_inputs
set_input_delay -clock clk -min 15.0 $functional_inputs
# functional outputs are not sampled during shift; they are only held within the period, and spi_miso, which
# leaves on the falling edge, keeps 15 ns for its 10 pF pad
set functional_outputs [get_ports {fe_sym[*] fe_sym_stb fe_freq[*] fe_listen irq spi_miso}]
set_output_delay -clock clk -max 10.0 $functional_outputs
set_output_delay -clock clk -min 0.0 $functional_outputs
