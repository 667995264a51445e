Unit interfaces
===============

The core is built from the units below, each in one module of its own file under
``rtl/``. All signals are in the ``clk`` domain unless a clock is named. Reset ``rst_n``
is the ``clk`` domain's synchronized chip reset, asynchronous to the flops. The capture
datapath also takes ``clear``, a synchronous clear that is high for at least one cycle
for the capture reset, a stop while armed and the whole of a BIST run. Each datapath unit
registers ``clear`` locally, and the stamp stage registers ``record_enable``, so both act
one cycle after the trigger unit changes them and no single register drives every
open-frame flag. Vectors over
channels are indexed by channel number.

Instances in ``gomti_tcu``
--------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Notes
   * - ``u_pad_*``
     - kit pad cells
     - One per pin, named after the pin, plus supply pads
   * - ``u_rst_sync_core``, ``u_rst_sync_rmii``
     - ``reset_sync``
     - ``rst_n`` released in ``clk`` and ``rmii_ref_clk``; ``u_clock_divider/u_rst_sync``
       and ``u_capture_port/u_rst_sync_output`` release it beside the divider and in the
       ``clk_cap_fall`` domain
   * - ``u_clock_divider``
     - ``clock_divider``
     - ``clk_cap``, ``clk_cap_fall``, ``cap_phase``
   * - ``u_mux_rmii``, ``u_mux_spi``, ``u_mux_cap``, ``u_mux_cap_fall``
     - ``clock_mux``
     - Test-mode clock muxes
   * - ``u_can_rx[0..7]``
     - ``can_rx``
     - An instance array
   * - ``u_flexray_rx_0``, ``u_flexray_rx_1``
     - ``flexray_rx``
     - Two instances, since channel B has its own frame CRC start value
   * - ``u_rmii_rx[0..1]``
     - ``rmii_rx``
     - Holds its own ``rmii_fifo``
   * - ``u_stamp_filter``
     - ``stamp_filter``
     - Time counter, stamps, gating, filter engine
   * - ``u_ring_manager``
     - ``ring_manager``
     - Six ``ring_controller`` instances
   * - ``u_merge_tree``
     - ``merge_tree``
     -
   * - ``u_capture_buffer``
     - ``capture_buffer``
     -
   * - ``u_capture_port``
     - ``capture_port``
     -
   * - ``u_trigger_unit``
     - ``trigger_unit``
     - Trigger conditions and capture state
   * - ``u_spi_slave``
     - ``spi_slave``
     -
   * - ``u_reg_file``
     - ``reg_file``
     -
   * - ``u_mbist``
     - ``mbist``
     -
   * - ``u_filter_ram``, ``u_ring_ram_0`` to ``_5``, ``u_capture_ram_0``, ``_1``
     - ``sram_filter``, ``sram_ring``, ``sram_capture``
     - Macro wrappers; the output is registered inside, so read data is valid two
       cycles after the request

Receiver events
---------------

Every receiver (``can_rx``, ``flexray_rx``, ``rmii_rx``) gives the same events in the
``clk`` domain. At most one event is given in a cycle, and each event is followed by at
least one cycle without an event.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rx_sof``
     - 1
     - Start of frame (CAN SOF bit, FlexRay FSS bit, Ethernet SFD)
   * - ``rx_hdr``
     - 1
     - Header known, at most once a frame; ``rx_id`` and ``rx_info`` valid with it
   * - ``rx_id``
     - 30
     - Identifier, as in the interface's table
   * - ``rx_info``
     - 16
     - Header information, as in the interface's table
   * - ``rx_byte``
     - 1
     - One payload byte in ``rx_data``, in order, at most 128 a frame
   * - ``rx_data``
     - 8
     -
   * - ``rx_eof``
     - 1
     - End of frame, exactly once after each ``rx_sof``
   * - ``rx_err``
     - 1
     - With ``rx_eof``: CRC, stuff, form or RMII error
   * - ``rx_cut``
     - 1
     - With ``rx_eof``: more than 128 payload bytes were received

``rx_hdr`` can come after some bytes (Ethernet gives it at the end of the frame). A frame
that ends in error before its header gives ``rx_eof`` with no ``rx_hdr``. An Ethernet frame
cut by the RMII software reset after its EtherType gives ``rx_hdr`` and then ``rx_eof``
with ``rx_err``. The next
``rx_sof`` of a channel comes at least 50 cycles after its ``rx_eof``: for CAN three
nominal bits, one cycle and the sample point (64 cycles at the fastest bit time of 16
cycles with the next transmitter in phase), for FlexRay and Ethernet at least 110 cycles,
which their interframe gaps ensure; ``ring_manager`` needs about 20 cycles after the later of the end
of frame and the verdict to commit, and ignores a start of frame before then.

Stamp and filter to the datapath
--------------------------------

``stamp_filter`` forwards the events of frames that it records as ``fe_*`` (the same names
with ``fe_`` in place of ``rx_``), arrays over twelve channels, one cycle later. It
passes a frame only if its ``rx_sof`` came while ``record_enable`` was high and the
channel was enabled; it passes every later event of that frame up to its ``rx_eof``.
With each ``fe_sof`` it gives ``fe_stamp`` (48 bits, the time counter at ``rx_sof``),
which is one register shared by all channels and valid only in the cycle of ``fe_sof``. It
also gives ``fe_verdict`` with ``fe_accept`` exactly once for each passed frame: after
the filter search, or at ``fe_eof`` (reject) for a frame without a header. Its one filter
engine searches the waiting channel with the nearest deadline first: the Ethernet ports,
whose header comes at the end of the frame, then FlexRay, then CAN, lowest channel first
within each. An Ethernet verdict thus comes at most three searches of 20 cycles (and a
host access in each) after ``rx_hdr``, well before the next start of frame 110 cycles
after its ``rx_eof``; FlexRay and CAN headers end at least 345 and 384 cycles before their
``rx_eof``, and their verdicts wait for at most five and thirteen searches. The verdict
can come before or after ``fe_eof``. ``clear`` drops every open frame without further
events. ``time_now`` is the 48-bit counter.

Datapath and capture control
----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``trig_match[11:0]``
     - ``trigger_unit`` to ``ring_manager``
     - Valid in the cycle of ``fe_eof[c]``: the frame meets an enabled condition. The
       eight CAN channels share one set of comparators in turn, with a register stage in
       front, so a result lands up to 10 cycles after its event. This relies on CAN events
       being at least one bit time (16 cycles or more) apart; FlexRay and Ethernet
       share a set per pair.
   * - ``match_commit``
     - ``ring_manager`` to ``trigger_unit``
     - A record with ``trig_match`` was committed while ``fifo_mode`` was low; that
       record carries the trigger flag
   * - ``fifo_mode``
     - ``trigger_unit`` to datapath
     - High in TRIGGERED and STOPPING; heads load and rings drain while it is high
   * - ``record_enable``
     - ``trigger_unit`` to ``stamp_filter``
     - High in ARMED and TRIGGERED
   * - ``datapath_empty``
     - ``ring_manager`` with ``capture_buffer`` and ``capture_port``
     - No frame open, rings, heads, copies, capture FIFO and serializer empty
   * - ``discard_err``
     - ``reg_file``
     - ``CTRL.DISCARD_ERR``
   * - ``time_now``
     - ``stamp_filter``
     - For the stale test at head load, ``TRIG_TIME`` and ``SYNC_TIME``

Ring RAM ports
--------------

``ring_manager`` drives the functional port of each ``sram_ring`` (``enable``, ``write``,
``addr[8:0]``, ``wdata[63:0]``, ``rdata[63:0]``); address bit 8 selects the ring of the
higher channel. ``capture_buffer`` drives both ``sram_capture`` instances as one 64-bit
FIFO, low half in ``u_capture_ram[0]``. ``stamp_filter`` drives ``sram_filter`` and serves
the host's filter reads and writes from ``reg_file`` between searches. ``mbist`` drives
the BIST ports of all nine wrappers and reads their registered outputs, both ports' of each
capture RAM.

Capture port clocking
---------------------

``clock_divider`` toggles one register on ``clk``; a buffer after it carries the
generated clock ``clk_cap``, which also drives the ``cap_clk`` pad. One falling-edge
register of ``clk`` resamples it, and a buffer after that carries ``clk_cap_fall``.
``cap_phase`` is the divider register's output as data: high in the core cycle in which
``clk_cap`` is high. ``capture_port`` updates its serializer at the ``clk`` edge that ends
a cycle with ``cap_phase`` high, and its output registers on ``clk_cap_fall`` take the
word 1.5 core cycles later, with half a core cycle of hold.
