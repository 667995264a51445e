ECO with a func-guarded shift hold repair (failed)
==================================================

A trial ECO on a copy of run 017's routed database and its extraction, 4 threads, with two
changes to the ECO script (not committed):

- a step before the shift hold repair writes every net's func setup slack at the slow corner,
  and the shift hold repair leaves the nets under 1.5 ns of func slack alone (15,519 nets); a
  second, unguarded pass then mends the 3 scan data endpoints left (4 cells);
- setup repair in three rounds, each followed by legalization and a new read of the
  parasitics.

.. list-table::
   :header-rows: 1

   * - Figure, extracted, one corner a session
     - Run 017's ECO
     - Trial
   * - func setup at slow, WNS / TNS
     - -2.44 / -90 ns
     - -3.78 / -519 ns
   * - func hold fast / slow; shift hold slow / fast
     - +0.03 / +0.10; +0.01 / +0.03 ns
     - +0.01 / +0.12; +0.07 / +0.01 ns
   * - slew / capacitance / fan-out pins at slow
     - 63 / 49 / 4
     - 64 / 45 / 3
   * - router markers, antenna nets
     - 2, 0
     - 2, 0
   * - route step
     - 31 min, 8 threads
     - 71 min, 4 threads

The guard kept the hold cells off the path of run 017's worst endpoint (``fifo_mode`` to
``u_ring_ram_0`` ``A_DIN[11]``), so that part works. The rounds of setup repair made the
result worse: legalization with the unchanged cells locked moved resized and new cells up to
138 um, and the parasitics read again after each round still gave the moved cells' nets
their old extracted wire, so repair judged them on wires they no longer had. The new worst
path (-3.78 ns, ring controller 1 ``frame_state[5]`` to ``write_pointer[16]``) has a
``nor3_1`` driving 0.177 pF of routed wire to one buffer that legalization moved 34 um.

Next: keep the guarded shift hold repair; give moved and resized cells' nets placement
estimates after each legalization, or keep resized cells in place; and take out, by an
explicit list, the 413 hold cells of the earlier stages that sit on nets under 1.5 ns of func
slack (78 of them on nets with negative slack), then repair hold again with the guard.
