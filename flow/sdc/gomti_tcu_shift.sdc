# Gomti-TCU scan shift constraints

source /opt/signoff/sdc.tcl

# core clock
# In test mode the clock muxes put clk on every domain, so this one clock times the whole chip.
create_clock -name clk -period 40.0 [get_ports clk]

# uncertainty and derates
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock edges (specification, Clocks: clock tree targets)
# Every pin of every clock tree, pads and test muxes included, switches within 0.6 ns at
# every corner: the kit's input pad gives about 0.55 ns at the slow corner into the root
# buffer, and the rest of the tree is built to stay under it.
set_max_transition -clock_path 0.6 [all_clocks]

# Hold test_mode high and leave scan_en free, so that shift and capture paths are both timed at
# the scan clock, hold included.
set_case_analysis 1 [get_ports test_mode]

# board driver and loads (specification's limits: Pads)
# A board driver at every input. The capture port, the forwarded clock and the trigger output
# drive 10 pF of board each. spi_miso is rated for 9.5 pF of board: its tri-state pad is
# characterised to 10 pF at the pad pin, and the bond pad adds 0.35 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {cap_clk cap_valid cap_last cap_data[*] trig_out}]
set_load 9.5 [get_ports spi_miso]

# tester inputs
# The tester drives every other input in step with clk: scan data on can_rx, scan_en, rst_n,
# which reaches every flop through the synchronizer bypass, and the idle functional pins, the
# interface clocks among them, which the clock muxes shut out in test mode. The tester's
# budgets hold at the pins, from the edge of clk at its pin.
set tester [list -clock clk]
set tester_inputs [get_ports {can_rx[*] scan_en rst_n fr_rxd_a fr_rxd_b trig_in stop_in sync_in
  rmii_ref_clk eth0_crs_dv eth0_rxd[*] eth0_rx_er eth1_crs_dv eth1_rxd[*] eth1_rx_er
  spi_sclk spi_cs_n spi_mosi}]
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_input_delay {*}$tester -min 2.0 $tester_inputs

# tester outputs
# The tester strobes every output, scan data on cap_data[7:0] among them, 15 ns before the next
# edge of clk.
set tester_outputs [get_ports {cap_data[*] cap_valid cap_last trig_out spi_miso}]
set_output_delay {*}$tester -max 15.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
# In test mode cap_clk carries clk itself; time its pad path as data, so that each edge leaves
# within half a scan cycle.
set_output_delay -clock clk 0.0 [get_ports cap_clk]
