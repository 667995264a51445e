Route to no marker
==================

Commit d93698e's flow from a clean build folder: synthesis of the current RTL, floorplan,
power grid, placement with a tie cell for each constant load, scan, clock tree and routing,
8 threads. The detailed router may now take up to 30 passes (``DETAILED_ROUTE_ITERATIONS``)
in place of four.

.. code-block:: text

   [INFO RSZ-0042] Inserted 298 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 6512 tie sg13g2_tiehi instances.
   markers after each pass: 44842 23980 22654 1525 122 20 10 9 9 3 3 0
   [INFO DRT-0267] cpu time = 05:02:26, elapsed time = 00:44:38

The first four passes match run 013 (44,175, 23,358, 22,894 and 1,258 there): the markers of
run 013 were not the tie nets but passes cut short. From the fifth pass the router works only
round what is left, in seconds a pass, and the twelfth pass ends clean. Synthesis to the clock
tree took 7 minutes, global route and antenna repair 4, the detailed route 45.

Timing of the clock tree stage, one corner a session, placement parasitics
(``make stage-timing STAGE=5_cts``):

.. code-block:: text

   func  slow  setup -1.08 ns  IO_BOND_u_pad_spi_miso/pad from rst_n, bounded to one core cycle
               setup -0.26 ns  u_trigger_unit/fifo_mode to u_ring_ram_2/u_macro/A_DIN[19]
   func  fast  hold  +0.04 ns
   shift slow  setup +3.93 ns, hold +0.17 ns; fast hold +0.08 ns

The bond pad pin over the ``spi_miso`` pad cell ends the reset's path to the pad's enable as
well as the port does, and took the one-cycle bound of the asynchronous inputs. The func
constraints now give it the port's bound (commit d93698e); the worst path is then -0.26 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells and area
     - 0.854 mm2 of cells, 1.295 mm2 of macros; core 2,056.32 um, 50.8% at the floorplan
   * - Cells after the tree stage (area with macros)
     - 2,603,671 um2, 62% of the core
   * - Router markers
     - 0 after 12 passes, 44.6 minutes on 8 threads
   * - Signal wire length
     - 5,292,050 um (Metal2 1.34, Metal3 1.96, Metal4 1.03, Metal5 0.96 mm)

The routed database of this run was not taken further: the clock tree was rebuilt (run 017)
before the ECO and the sign-off run.
