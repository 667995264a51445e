# Gomti-TCU functional constraints

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 8.695 [get_ports clk]

# capture clocks
# The divider's register output drives a kit buffer, so the generated clock sits on the buffer and
# the tree builder never sees a clock defined on a register pin.
create_generated_clock -name clk_cap -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_divider/u_clk_cap_buf/X]
# clk_cap resampled on the falling edge of clk, so it rises half a core cycle after clk_cap.
create_generated_clock -name clk_cap_fall -source [get_ports clk] -edges {2 4 6} \
  [get_pins u_clock_divider/u_clk_cap_fall_buf/X]
# forwarded copy of clk_cap on its pad; the capture port's data is timed from this pin
create_generated_clock -name cap_clk -source [get_pins u_clock_divider/u_clk_cap_buf/X] \
  -master_clock clk_cap -divide_by 1 [get_ports cap_clk]

# interface clocks
create_clock -name rmii_ref_clk -period 20.0 [get_ports rmii_ref_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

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

# Hold the test pins low: in operation both are tied low on the board.
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable low with test_mode, for the same reason.
set_case_analysis 0 [get_ports scan_en]

# scan data
# The synthesized netlist has no scan flops yet, so the pins may be missing.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
  # Scan enable is held low, so no scan data input loads in operation, but the kit's scan flops
  # check SCD against the clock without a condition on SCE, and chains pass between clock
  # domains at lockup latches. Bound every scan data path to one core cycle, so crossings keep
  # a bound, and leave hold to the shift constraints, which time the same paths on one clock
  # with hold. With SCE at 0 the flop's next state does not depend on SCD, so no hold check
  # on SCD can matter here.
  set_max_delay -ignore_clock_latency 8.695 -to $scan_data
  set_false_path -hold -to $scan_data
}

# board driver and loads (specification's limits: Pads)
# A board driver at every input. The capture port, the forwarded clock and the trigger output
# drive 10 pF of board each. spi_miso is rated for 9.5 pF of board: its tri-state pad is
# characterised to 10 pF at the pad pin, and the bond pad adds 0.35 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {cap_clk cap_valid cap_last cap_data[*] trig_out}]
set_load 9.5 [get_ports spi_miso]

# RMII receive
# The board gives these budgets at the pins, so they count from the clock's edge at its pin and
# the tree's latency falls on the core side of each path.
set rmii_inputs [get_ports {eth0_crs_dv eth0_rxd[*] eth0_rx_er eth1_crs_dv eth1_rxd[*] eth1_rx_er}]
set rmii_reference [list -clock rmii_ref_clk]
set_input_delay {*}$rmii_reference -max 10.0 $rmii_inputs
set_input_delay {*}$rmii_reference -min 2.0 $rmii_inputs

# SPI slave
# Mode 0: the host changes spi_mosi within 20 ns after the falling edge of spi_sclk, and the
# chip samples it on the next rising edge, so the input delays count from the falling edge: 5 ns
# remain before the sampling edge, and the data holds until 25 ns after it. spi_cs_n is no
# data: low, it releases the asynchronous reset of the bit counter, shift register, command and
# read phase (recovery and removal against the rising edge), and enables the spi_miso pad. The
# host leaves 25 ns from its fall to the first rising edge; timed from the falling edge, its
# release has 5 ns, which that covers.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set spi_reference [list -clock spi_sclk]
set_output_delay {*}$spi_reference -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_reference -min 0.0 [get_ports spi_miso]
# The select also enables the spi_miso pad. The host takes the first bit of data at the 17th
# rising edge, and until then the chip drives 0, so the first rising edge after the select is no
# deadline for the enable. Bound that pin to pin path to 10 ns beside the 20 ns of input
# delay and 20 ns of output delay: one spi_sclk cycle, counted from the falling edge that
# launches the select. The bond pad over the pad cell is the same node as the port, and its pin
# ends the same path in the layout, so it takes the same bound.
set_max_delay 50.0 -from [get_ports spi_cs_n] \
  -to [concat [get_ports spi_miso] [get_pins -quiet IO_BOND_u_pad_spi_miso/pad]]

# capture port
# Time the forwarded clock's own pad path as data against clk, so that cap_clk leaves within one
# core cycle of the divider edge that makes it.
set_output_delay -clock clk 0.0 [get_ports cap_clk]
set capture_outputs [get_ports {cap_valid cap_last cap_data[*]}]
set_output_delay -clock cap_clk -max 7.0 $capture_outputs
set_output_delay -clock cap_clk -min -2.0 $capture_outputs

# asynchronous inputs
# Bus, trigger, stop and time inputs pass through two-flop synchronizers, and rst_n through the
# reset synchronizers or straight to the SPI flops while spi_sclk is stopped. Only the wire to
# the first stage is bounded, to one core cycle from the pin, and hold is not checked. The input
# delay of 0 at the clock's pin only gives the ports a clock for that bound; counted from the
# registers' mean clock arrival instead, it took that latency (3.42 ns at slow, run 016) out of
# the bound.
set async_inputs [get_ports {can_rx[*] fr_rxd_a fr_rxd_b trig_in stop_in sync_in rst_n}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay 8.695 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
# The reset also releases spi_miso through the pad's enable. Bound that pin to pin path to
# 10 ns beside the port's 20 ns output delay. The bond pad over the pad cell is the same node
# as the port, and its pin ends the same path in the layout, so it takes the same bound; the
# synthesized netlist has no bond pads.
set_max_delay 30.0 -from [get_ports rst_n] \
  -to [concat [get_ports spi_miso] [get_pins -quiet IO_BOND_u_pad_spi_miso/pad]]
# asynchronous output
# trig_out is a level for the logger, with no clock at the board; bound its register to pin
# delay to one core cycle, without hold. The output delay of 0 only gives the port a clock.
set core_reference [at_mean_arrival clk]
set_output_delay {*}$core_reference 0.0 [get_ports trig_out]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports trig_out]
set_false_path -hold -to [get_ports trig_out]

# clock domain crossings
# RMII words cross in a Gray-pointer FIFO and the reset release through a synchronizer; bound
# each crossing to one core cycle, so that pointer bits arrive within one sample of each other.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rmii_ref_clk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rmii_ref_clk]
set_false_path -hold -from [get_clocks rmii_ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rmii_ref_clk]
# SPI requests and answers cross by a toggle handshake. hold_write, hold_addr and hold_wdata load
# on the spi_sclk edge that flips request_toggle, and reg_file and read_data take them on the
# second clk edge after the first stage of u_request_sync has taken the toggle, so that edge may
# follow the toggle's own arrival by as little as two core cycles. A held word is therefore stable
# where it is sampled only if its delay is at most the toggle's delay plus two core cycles, less
# its sampling register's setup, the first stage's hold, the spi_sclk skew from the toggle's
# register to the word's (the write data clock gate's delay) and the clk skew from the first
# stage to the sampling register. The toggle's delay is at least 0, so each spi_sclk to clk path
# is bounded to one core cycle, which leaves the other cycle for those.
# Back in spi_sclk, read_data loads on the clk edge that flips ack_toggle, and the shift register
# takes it only on the second spi_sclk edge after the first stage of u_ack_sync has taken the
# acknowledge, at least two spi_sclk cycles (100 ns) after it; each clk to spi_sclk path is
# bounded to one core cycle as well.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
