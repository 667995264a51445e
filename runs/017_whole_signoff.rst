Whole sign-off of the frozen RTL
================================

``make signoff SIGNOFF_ARGS=--record`` on the layout of run 017: the frozen RTL (commit
d9830cc) through synthesis, floorplan, the power grid with each core supply pad joined to its
ring (e0b994b), placement, scan, the new clock tree stage (f8c0125), routing with up to 30
detailed-route passes, the ECO on extracted wires in both modes (2b98ab9) and the GDS with
the two-pass Metal2 and Metal5 fill (b481f3a), 8 threads throughout. The asynchronous inputs'
reference moved to the pin (commit after f8c0125) between the tree stage and routing; the
ECO, which repairs timing, read the new constraints. The whole sign-off run took 63 minutes
on 8 threads, most of it in the decks.

Stages
------

.. code-block:: text

   synthesis to the scan stage               7 min
   clock tree and shift hold                 4 min  966 clock split buffers, 2,335 shift hold buffers
   global route and antennas                 4 min  no overflow
   detailed route, 30 passes                62 min  47451 25407 24157 2273 491 ... 4 4 3 3 markers
   ECO (extract, shift, func, route,        37 min  233 + 12 hold buffers, 14 buffers, 69 resized,
        antennas, extract, reports)                 2,204 nets rerouted, 74 antenna nets, 105 diodes,
                                                    2 markers after 20 passes
   GDS with seal ring and fill               80 s

The router's passes converged more slowly than run 016's (491 markers after the fifth pass,
against 122): the new tree's 966 split buffers and the pad straps came in between. Thirty
passes left three markers, which the ECO's routes took down to two.

Sign-off
--------

.. code-block:: text

   PASS  lock design size placement crossings bench equiv grid parasitics corners coverage
         constrained exceptions macros power ir mutants goals
   pass  structure antenna sdc rtl (only their stale pending rows failed)
   OPEN  slack        setup/func/slow -3.1183 ns, u_trigger_unit/fifo_mode to u_ring_ram_0 A_DIN[11];
                      548 of 20802 endpoints; hold/shift/slow -0.091976 ns, trig_in to u_sync_trig/stage1
   OPEN  electrical   74 slew and 38 capacitance pins at slow; u_pad_spi_miso/pad 10.35 pF (10 pF)
   OPEN  clocks       port_skew/shift/slow 1.4972 ns (1.2), u_clock_divider/resampled only
   OPEN  routing      1 short, VSS to net12757 on Metal2 at 914.400 1307.880 um; top_layer (tool: row)
   OPEN  lvs          the same short
   OPEN  drc          AFil.b 380, M2Fil.b 138 (fill spacing); density passes
   FAIL  gatesim      final netlist, 11 of 12 seed2 runs: the bench's receiver kept a word from time 0
   OPEN  faults       signal_wire_topmetal1: the DEF was not copied into the fault's project copy
   SIGNOFF FAIL gomti_tcu (not signed off): 18 passed

Diagnosis of the misses
-----------------------

- Setup: the worst path passes three ``sg13g2_dlygate4sd3_1`` hold cells (0.9 to 1.5 ns each
  at slow) into a ring RAM's data pin. The shift-mode hold repair runs in a session of its own
  and cannot see func setup, and a delay cell bought for the fast corner costs about three
  times as much at slow. CAN receiver 1's fan-out nets carry 0.18 to 0.27 pF of routed wire.
- Electrical: the same hold cells drive long routed wires (557 fF against 300). The
  ``spi_miso`` pad is a tri-state pad, whose tables end at 10 pF, and its bond pad and wire
  add 0.35 pF to the 10 pF board load.
- Clocks: only the divider's falling-edge register, 1.50 ns after the mean in shift.
- Routing and LVS: one Metal2 short to VSS that the ECO's last route left.
- DRC: the fill of the GDS stage, not the routing: Activ fill squares in the pad ring and the
  Metal2 squares of the second fill pass are closer than 0.42 um to each other.
- Gate-level: a bench fault. Before the first reset the random start state raised ``cap_clk``
  with ``cap_valid`` high at time 0; the receiver kept that 16-bit word, and the first record
  after power-on came one word late. Every register of the netlist was traced to the same
  clock root and polarity as in run 015. The receiver now assembles words only after the first
  reset (de0d431).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2,780 um square (7,728,400 um2); core 2,056.32 um square (4,228,452 um2)
   * - Placed cells, cell area, utilization with macros
     - 80,408 cells, 1,362,279 um2, 62.8%
   * - Synthesized cells (sign-off's count), logic cells, registers
     - 58,351; 53,755; 9,716
   * - Signal wire, vias
     - 5,666,064 um (Metal2 1.36, Metal3 2.04, Metal4 1.15, Metal5 1.12 mm); 624,170
   * - Setup slack, func, slow / typical / fast
     - -3.118 / +1.585 / +3.767 ns
   * - Hold slack, func slow / typical / fast; shift slow / typical / fast
     - +0.134 / +0.072 / +0.008; -0.092 / +0.071 / +0.008 ns
   * - Clock arrival of clk at slow, skew, clock pin slew at typical
     - 3.39 ns mean; 2.12 ns (all clocks, the divided clock included); 51 ps
   * - Power at the workload window, typical
     - 75.5 mW: 45.1 mW core (clock 21.2, sequential 16.9, macros 4.3) and 30.4 mW pads
   * - Static IR drop, VDD / VSS, fed at every core supply pad
     - 2.15 mV (0.18%) / 1.74 mV (0.15%), against 1.6%
   * - DRC markers
     - 518 (fill spacing only)
