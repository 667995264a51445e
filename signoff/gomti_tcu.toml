include = "signoff/gomti_tcu.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/gomti_tcu/1_synth.v"
odb = "build/gomti_tcu/6_final.odb"
gds = "build/gomti_tcu/6_final.gds"

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the capture RAMs' model is the kit's core with a port B read fault that the bench can plant
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/capture_ram_model.sv"]

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/gomti_tcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gomti_tcu_shift.sdc"]

# scan ports, against the tester's 40 ns cycle
[[timing.port]]
name = "can_rx*"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "cap_data*"
modes = ["shift"]
output_ns = [0.0, 15.0]

# other pins that the tester drives or strobes in shift
[[timing.port]]
name = ["scan_en", "rst_n", "fr_rxd_*", "trig_in", "stop_in", "sync_in", "rmii_ref_clk", "eth*", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["cap_valid", "cap_last", "trig_out", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 15.0]

# forwarded clock and trigger level, timed from their registers
[[timing.port]]
name = "cap_clk"
output_ns = [0.0, 0.0]

[[timing.port]]
name = "trig_out"
modes = ["func"]
output_ns = [0.0, 0.0]

# output pads into the board
[[timing.macro_pin]]
name = ["u_pad_cap_clk/pad", "u_pad_cap_valid/pad", "u_pad_cap_last/pad", "u_pad_cap_data_*/pad", "u_pad_trig_out/pad", "u_pad_spi_miso/pad"]
reason = "The 10 pF board load is above every output pad's Liberty max_capacitance (2.63 pF at the slow corner) and its 1.2 ns transition limit, and no kit cell is rated for it. The pad's delay tables reach 30 pF, so the pad pin is held to the tables' range and its 4.1 ns slow-corner delay stays in every output budget."

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["can_rx", "fr_rxd_a", "fr_rxd_b", "trig_in", "stop_in", "sync_in"]
modes = ["func"]
reason = "Outside pins with no clock at the board; each passes a two-flop synchronizer in the clk domain."

# SPI flops on the raw reset, ahead of the reset entry so that it takes only the chains
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = [
  "u_spi_slave.bit_count", "u_spi_slave.shift", "u_spi_slave.command", "u_spi_slave.read_phase",
  "u_spi_slave.request_toggle", "u_spi_slave.access_write", "u_spi_slave.access_addr",
  "u_spi_slave.access_wdata", "u_spi_slave.u_ack_sync.stage1", "u_spi_slave.u_ack_sync.q",
]
modes = ["func"]
reason = "spi_sclk runs only during transfers, so the SPI flops take rst_n directly, with no synchronizer. The first transfer may start only 200 ns after rst_n rises, so at the release spi_sclk is still or spi_cs_n is high, which holds the bit counter and shift register in reset. No command or write edge can then occur, so every other SPI flop (request toggle, holding registers, acknowledge synchronizer) has its reset value at its D input, and a release close to an spi_sclk edge cannot change it."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The chip reset asserts asynchronously and is released through two-flop reset synchronizers: u_rst_sync_core, the clock divider's and the capture output registers' in the clk domain, and u_rst_sync_rmii in the rmii_ref_clk domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed and the tester drives rst_n in step with clk, so scan patterns control every flop's reset."

# RMII FIFO pointers and the RMII software reset
[[crossing]]
scheme = "synchroniser"
from = ["u_rmii_rx[*].u_fifo.write_gray", "u_rmii_rx[*].u_fifo.write_count[2]"]
reason = "Gray-coded write pointer of each RMII FIFO, each bit through a two-flop synchronizer into clk. A write changes one bit, and the SDC bounds every bit to one core cycle, so the synchronized pointer is the old or the new value. Synthesis merged the top Gray bit into write_count[2], the top bit of the binary count, which is the same register. The pointer returns to zero only in the RMII software reset, while the read side is held until that reset has come back through u_reset_echo_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ctrl[1]"]
reason = "CTRL.RMII_RESET, a register bit that changes only on an SPI write and is held for at least 3 rmii_ref_clk and 3 clk cycles, into the two-flop synchronizer u_soft_reset_sync of each receiver's write side."

[[crossing]]
scheme = "synchroniser"
from = ["u_rmii_rx[*].u_soft_reset_sync.q"]
reason = "The write side's software reset, returned to clk through the two-flop synchronizer u_reset_echo_sync. The read side stays held until it has risen and fallen again."

# RMII FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_rmii_rx[*].u_fifo.g_entry[*].value"]
reason = "Each FIFO entry is written on the rmii_ref_clk edge that advances the Gray write pointer, and is read in clk only once read_empty, from the synchronized pointer, shows it written: every clk register that takes entry data is enabled by read_enable. The writer makes at most one entry every four rmii_ref_clk cycles (three in a row at a frame's end) and the reader takes one every two clk cycles, so no entry of the eight is written again while it waits to be read."

# SPI toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_slave.request_toggle", "u_spi_slave.ack_toggle"]
reason = "Toggle handshake: the request toggle flips once per access into the two-flop synchronizer u_request_sync in clk, and the acknowledge toggle flips once per access back into u_ack_sync in spi_sclk. Two requests are at least eight spi_sclk edges (400 ns at 20 MHz) apart, far longer than the three clk cycles that a request takes to be seen."

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.access_write", "u_spi_slave.access_addr", "u_spi_slave.access_wdata"]
reason = "SPI holding registers: they load on the same spi_sclk edge that flips the request toggle and then hold until the next request, at least eight spi_sclk edges later. The clk side uses them only in the access_valid cycle and takes them on the second clk edge after the first stage of u_request_sync has taken the toggle, which may come as little as two core cycles after the toggle arrives. A held word is stable there if its delay is at most the toggle's delay plus two core cycles, less its sampling register's setup, the first stage's hold, the spi_sclk skew from the toggle's register to the word's (the write data clock gate's delay) and the clk skew from the first stage to the sampling register; the SDC bounds each spi_sclk to clk path to one core cycle, which leaves the other cycle for those."

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.read_data"]
to = ["u_spi_slave.shift"]
reason = "Read data is captured on the clk edge that flips the acknowledge toggle and holds until the next request. The shift register loads it at the last dummy edge only when the acknowledge has come through u_ack_sync (answered), so at least two spi_sclk cycles (100 ns) after the first stage has taken the toggle; otherwise it sends zeros. The SDC bounds each clk to spi_sclk path to one core cycle."

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops replace the plain ones after synthesis, and chain i is stitched from the can_rx[i] pad to the output register of the cap_data[i] pad, with a lockup latch wherever it passes between clock branches; scan_en selects every scan input, so the latches feed only scan inputs."

[[allow]]
what = "latch"
names = ["lockup_latch_*"]
reason = "Lockup latches of the scan chains: each holds a scan bit, open while its launching clock is low, where a chain passes from one test clock branch to another. They feed only scan data inputs."

# power-virus activity from the sustained workload, inside the drain of the pre-trigger backlog
[power]
workload = "test=workload"
from_ns = "drain_start_ns"
to_ns = "drain_end_ns"

# Feed each rail at its core supply pads: each pad joins its ring by straps of its own (the
# power grid stage logs each strap), and each point lies on one of those straps at the pad's end.
# West and east pads join on TopMetal2; the north VSS pads pass under the VDD ring on TopMetal1.
[power.sources]
VDD = [
  ["TopMetal2", 289.0, 651.995], ["TopMetal2", 289.0, 685.985],
  ["TopMetal2", 289.0, 1172.5], ["TopMetal2", 289.0, 1207.5],
  ["TopMetal2", 2491.0, 651.995], ["TopMetal2", 2491.0, 685.985],
  ["TopMetal2", 2491.0, 1172.5], ["TopMetal2", 2491.0, 1207.5],
  ["TopMetal2", 410.5, 2491.0], ["TopMetal2", 445.5, 2491.0],
  ["TopMetal2", 2186.5, 2491.0], ["TopMetal2", 2221.5, 2491.0],
]
VSS = [
  ["TopMetal2", 309.0, 779.995], ["TopMetal2", 310.0, 806.655],
  ["TopMetal2", 309.0, 1300.135], ["TopMetal2", 309.0, 1346.66], ["TopMetal2", 310.0, 1326.655],
  ["TopMetal2", 2471.0, 779.995], ["TopMetal2", 2470.0, 806.655],
  ["TopMetal2", 2471.0, 1300.135], ["TopMetal2", 2471.0, 1346.66], ["TopMetal2", 2470.0, 1326.655],
  ["TopMetal1", 544.0, 2471.0], ["TopMetal1", 570.0, 2471.0], ["TopMetal1", 600.0, 2471.0],
  ["TopMetal1", 2340.0, 2471.0], ["TopMetal1", 2370.0, 2471.0],
]

# own checks, each on a planted fault
[[fault]]
patch = "tests/faults/cap_last_unknown.patch"
command = "bash scripts/four_state.sh rtl"
says = "cap_last is x"

[[fault]]
name = "scan_enable_cut"
build = "openroad -no_init -exit tests/faults/scan_enable_cut.tcl"
command = "bash scripts/scan_shift.sh build/gomti_tcu/6_final.odb"
says = "SCAN SHIFT FAIL"

[[fault]]
name = "tm2_close_strap"
build = "openroad -no_init -exit tests/faults/tm2_close_strap.tcl"
command = "bash scripts/tm2_spacing.sh build/gomti_tcu/6_final.odb"
says = "places break TM2.bR"

[[fault]]
name = "signal_wire_topmetal1"
needs = ["build/gomti_tcu/6_final.def"]
build = "python3 tests/faults/signal_wire_topmetal1.py build/gomti_tcu/6_final.def"
command = "python3 scripts/signal_layers.py build/gomti_tcu/6_final.def"
says = "SIGNAL LAYERS FAIL"
