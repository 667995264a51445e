Gomti-TCU design review
=======================

The plan was reviewed by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Each finding below gives the failing case, its severity,
the fix, and the test or run that covers it. Findings R1 to R11 come from the first
review and R12 to R16 from a second one. Run names are those of the testbench
(``+test=NAME``) or of the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two dividers released by one reset: the falling-edge one toggles 4.35 ns after
       release and the rising one 8.70 ns after, so the data leads ``cap_clk`` and changes
       4.35 ns before the host's edge. Static timing assumes the good phase and passes.
     - high
     - One divider; ``clk_cap_fall`` is ``clk_cap`` resampled by one falling-edge register.
     - Phase check at the pins in every bench run, after every reset; on RTL and netlists
   * - R2
     - Channel c holds the three oldest records. It wins twice in a row, and its refill
       lands after the next decision, which then sends a younger record of another ring.
     - high
     - The merge holds while any channel with records in its ring has an empty head 0.
     - ``merge_order`` (a 40-record run of oldest records on one channel, a trigger on each
       macro with the upper channel oldest, commits a few cycles apart during the drain);
       the pipeline protocol model
   * - R3
     - An SPI reset through a synchronizer on the idle ``spi_sclk`` shifts the first two
       bits in reset. A request toggle reset by ``spi_cs_n`` toggles again, so a write runs
       twice or is lost.
     - high
     - SPI flops reset directly; ``spi_cs_n`` resets only the bit counter and shift
       register; toggle, holding registers and acknowledge synchronizer reset by ``rst_n``.
     - ``spi``: first transfer after ``rst_n`` and after a select reset, select raised
       5 ns and 50 ns after the last edge, a write with a side effect seen once
   * - R4
     - A cut Ethernet frame ends with status "cut", and only good frames were committed, so
       every full-size frame was lost.
     - high
     - The status is the error result plus a separate cut bit; accepted frames are
       committed with their flags.
     - ``cut_frames``: 1,518-byte Ethernet and 254-byte FlexRay frames
   * - R5
     - Heads loaded before the trigger point at records that the ring then overwrites. A
       head loaded early can also age past the compare range on a quiet bus.
     - high
     - Heads stay empty until the trigger and are loaded then, with the stale test at
       load.
     - ``full_rings`` (every CAN ring full and overwriting, the trigger at each phase of a
       tail move); the stale case in the capture datapath unit bench
       (``tests/datapath``), which drives the time directly, since 2^(K-2) cycles cannot be
       simulated at the top
   * - R6
     - With refill, then copy, then write priority, an Ethernet-only drain copies for
       about 585 cycles while each port delivers about 8 words, so frames are corrupted.
     - medium
     - A channel's write wins once its two-word buffer is full, ahead of copies.
     - ``ethernet_drain`` (both ports' 1,518-byte frames open at the trigger kept cut, and
       frames dropped for want of room during a drain and counted)
   * - R7
     - The RMII software reset cleared only the write side, so the read side saw stale
       entries and the write side a full FIFO.
     - high
     - Both sides are reset; the ``clk`` side shows empty until the write side's reset has
       come back. The FIFO's unread entries are discarded, and a frame that has given its
       header ends with the error flag.
     - ``reset``: RMII reset alone, mid-frame, at its minimum length, and a frame right
       after it
   * - R8
     - BIST started during capture takes the macros: writes are lost and the port streams
       March patterns.
     - medium
     - Start accepted only while idle with the capture reset held; a status bit reports a
       refusal; the filter table is invalid after a run.
     - ``bist``; the gate-level run of the same
   * - R9
     - ``port_idle_cycles`` counted while records are queued cannot be 0, because of the
       first word's latency and the idle pipeline after the backlog.
     - medium
     - The figure counts from the first word after the trigger until the rings and the
       capture FIFO first run empty.
     - ``workload``
   * - R10
     - The unit table summed to 32,000 synthesized cells, and placement adds about 3,500.
     - medium
     - Estimates corrected to 27,700 plus 3,500; the first synthesis sets K.
     - First synthesis and placement counts in the run records
   * - R11
     - The 10 pF board load is above the output pad's Liberty limits, so every output fails
       the electrical check.
     - medium
     - Each output pad's pad pin is listed as a macro pin held to its tables' range.
     - Sign-off electrical check
   * - R12
     - ``spi_miso`` always driven: with two parts on one SPI bus, the unselected part drives
       against the selected one.
     - high
     - ``sg13g2_IOPadTriOut30mA`` for ``spi_miso``, enabled only while ``spi_cs_n`` is low.
     - ``spi`` checks release while deselected; the two-part test (``tests/two_part_spi``)
       puts two chips on one bus
   * - R13
     - All rings full, and a 128-byte Ethernet frame matches a trigger on its first bytes.
       A trigger at the match puts every ring in FIFO mode with the frame still arriving, so
       the triggering frame is dropped.
     - high
     - A frame trigger fires when the matching record commits; the rings change mode
       from the next cycle.
     - ``trigger_commit``
   * - R14
     - The effect of ``stop_in`` and the return to overwrite mode were not defined; re-arming
       with loaded heads lets new frames overwrite the records they point to.
     - medium
     - A stop refuses new frames, drains, then disarms. Arming is refused outside IDLE.
     - ``stop_rearm``
   * - R15
     - Capture-cycle hold was timed in neither mode: the output registers and the SPI and
       RMII flops run on ``clk`` through the test muxes when ``scan_en`` falls.
     - medium
     - The ``shift`` mode fixes only ``test_mode``, so functional paths are timed at
       25 MHz with hold.
     - Sign-off timing in ``shift``
   * - R16
     - ``sync_in`` undefined; clearing the counter with it would wrap every key and break
       the merge order.
     - medium
     - ``sync_in`` latches the counter into ``SYNC_TIME``; the counter is never cleared.
     - ``stop_rearm`` (``sync_in`` during a drain)

Checked without a finding: pad count per edge (68) and the south row against the die,
macro sizes against the floorplan, SRAM clock-to-output into pin registers, the SPI and
RMII budgets, and the IR limit arithmetic.
