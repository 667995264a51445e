BIST on the final netlist
=========================

``make bist-final BIST_NETLIST=build/gomti_tcu/6_final_run017.v`` simulated the final netlist
of run 017's routed database (``6_final_run017.v``, byte for byte the same as ``6_final.v``)
in Icarus Verilog 13.0 with these models of the kit:

.. list-table::
   :header-rows: 1

   * - Cells
     - Models
   * - Standard cells
     - ``sg13g2_stdcell.v`` and ``sg13g2_udp.v`` of ``libs.ref/sg13g2_stdcell``; a run-time
       copy gives the library's 14 register and latch cells 10 ps on ``Q``
   * - Pads
     - ``sg13g2_io.v`` of ``libs.ref/sg13g2_io``; ``bondpad_70x70``, which has no model, is
       an empty stub
   * - SRAMs
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
       ``RM_IHPSG13_2P_512x32_c2_bm_bist`` of ``libs.ref/sg13g2_sram`` with ``FUNCTIONAL``;
       their core models ``RM_IHPSG13_1P_core_behavioral_bm_bist`` and
       ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal`` as run-time copies with 10 ps on the
       read data

The bench takes the chip out of reset, reads ``ID``, writes one filter entry, then sets
``CMD.BIST_START`` with the capture reset held, polls ``STATUS`` until ``BIST_BUSY`` falls and
reads ``BIST_FAIL`` and ``BIST_ADDR0`` to ``8``, all over SPI at 20 MHz. At each macro's pins
it also counts what the macro took while the run lasted. A macro passes when its
``BIST_FAIL`` bit is 0. The run passes when all nine pass and every other check holds: 5,124
cycles in BIST mode at each macro, five writes and five reads of every word (1,280 and 2,560
in all), solid write data, no unknown control, ``STATUS.BIST_DONE`` set, ``FILTER_VALID``
cleared, and no access to port B of the capture macros.

Clean run, 38 s:

.. code-block:: text

   bist_final: STATUS 0x00000180 before the run
   bist_final: CMD.BIST_START
   bist_final: STATUS 0x00000110 after the start
   bist_final: STATUS 0x00000120 after 18 reads, 46.8 us after the start
   bist_final: BIST_FAIL 0x00000000
   bist_final: macro 0 u_filter_ram     PASS
   bist_final: macro 1 u_ring_ram[0]    PASS
   ...
   bist_final: macro 8 u_capture_ram[1] PASS
   bist_final: u_filter_ram ports: 5124 cycles in BIST mode, 1280 writes, 1280 reads, 256 of 256 words written and read back
   bist_final: u_ring_ram[0] ports: 5124 cycles in BIST mode, 2560 writes, 2560 reads, 512 of 512 words written and read back
   ...
   bist_final: u_capture_ram[1] ports: 5124 cycles in BIST mode, 2560 writes, 2560 reads, 512 of 512 words written and read back, port B 0 accesses
   bist_final: 9 of 9 macros pass, 0 bench errors
   BIST FINAL PASS
   bist_final: PASS

Planted fault, ``make bist-final BIST_NETLIST=build/gomti_tcu/6_final_run017.v
BIST_FAULT=ring3:0x0a5:17:1``. The run-time copy of the single-port core model gets a
stuck-at cell, set by parameters on ``u_ring_ram[3]`` alone, so bit 17 of word 0x0a5 is 1
after every write. The kit's files are not touched. The run fails and names the macro and
the address:

.. code-block:: text

   bist_final: planted fault in ring3: bit 17 of address 0x0a5 stuck at 1
   bist_final: STATUS 0x00000160 after 18 reads, 46.8 us after the start
   bist_final: BIST_FAIL 0x00000010
   bist_final: macro 4 u_ring_ram[3]    FAIL, first failing address 0x0a5
   bist_final: 8 of 9 macros pass, 0 bench errors
   BIST FINAL FAIL: 1 of 9 macros reported failing
   bist_final: failing macros: u_ring_ram[3] at 0x0a5
   bist_final: FAIL

.. list-table::
   :header-rows: 1

   * - Run
     - ``BIST_FAIL``
     - Result
   * - Clean
     - 0x000
     - PASS, 9 of 9
   * - ``ring3:0x0a5:17:1``
     - 0x010
     - FAIL, ``u_ring_ram[3]`` at 0x0a5
   * - ``capture1:0x1ff:31:0``
     - 0x100
     - FAIL, ``u_capture_ram[1]`` at 0x1ff
   * - ``filter:0x0ff:63:0``
     - 0x001
     - FAIL, ``u_filter_ram`` at 0x0ff
   * - Kit's cell and SRAM models unchanged
     - 0x000
     - FAIL, 49 bench errors, BIST never started
   * - Missing netlist
     - none
     - FAIL, ``no netlist at ...``

The last two failed on purpose. With the kit's models as they are, a register behind a
longer zero-delay clock path takes the new value of the register in front of it, so the SPI
writes went wrong: ``FILTER_VALID`` was still 0 before the run (``STATUS`` 0x00000100) and
rose only after ``CMD.BIST_START``, the run never started, and ``BIST_FAIL`` read 0. That
zero alone would have passed every macro, and only the counts at the macro pins (0 cycles in
BIST mode) failed the run. The two other faults were run with ``run.sh`` directly,
before its last line named the failing macros.

What the run covers: March C- with solid backgrounds on every word of all nine macros,
through each macro's BIST multiplexer and port A, and the read data back through the
registers at the macro pins into ``mbist``. It detects stuck-at, transition and address
decoder faults and coupling between words. It does not cover port B of the two capture
macros, whose read path the specification leaves to capture traffic, the functional
address, data and enable inputs of port A, which the macro's BIST multiplexer bypasses,
the write bit mask, which is tied to all ones on both paths, coupling between bits of one
word, which solid backgrounds cannot show, or data retention. The models are functional
and the netlist carries no delays, so the run checks the netlist's logic and connections,
not timing at 115 MHz. Verilator and a run with SDF delays were not tried.
