Third ECO round on the release run's final database (partial sign-off)
======================================================================

The release run (027) ended with func setup at -2.89 ns at slow and 630 nets without
parasitics for sign-off. This run took run 027's final database through one more ECO round with
the ECO of commit 40f32fa, 6 threads, in its own build folder:

- weak buffers that drive a net with a ramp over 1 ns are made sg13g2_buf_8 in place (33),
  other such drivers get a buffer (1), and the usual repairs follow;
- the last extraction renames every net that bears an instance's name (809 nets, among them
  run 027's long-net buffers' outputs) and writes the database again.

Steps: func 1.8 min, shift 7 min (sharing the machine with run 027's sign-off), route 17 min
(144 cells added, 19 resized or moved, 324 nets rerouted, 0 antenna nets), extraction 0.5 min.
No GDS was written for it. Sign-off then ran only the timing, parasitics and routing checks on
it (--only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,routing,
4 threads, 5 min); DRC, LVS, power, IR, gate-level runs and the own checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Check, sign-off's figure
     - Run 027 (two ECO rounds)
     - Run 028 (three)
   * - func setup at slow, WNS / failing endpoints / TNS
     - -2.89 ns / 41 / -22.4 ns
     - -0.95 ns / 29 / -13.5 ns
   * - hold, both modes, every corner
     - pass
     - pass
   * - parasitics
     - 630 nets without parasitics (name clash)
     - pass
   * - slew / capacitance / fan-out pins at slow
     - 22 / 3 / 4
     - 12 / 1 / 4
   * - clocks
     - pass
     - pass
   * - routing
     - 0 markers, no short; top_layer under its tool row
     - the same

Correlation of the flow's extraction (this round's own, read with sign-off's per-corner scale)
with sign-off's on the five worst endpoints:

| Endpoint (func, slow) | Sign-off slack, ns | Flow slack, ns | Difference, ns | Of the cycle |
|---|---|---|---|---|
| `u_ring_ram_1/u_macro/A_DIN[16]` | -0.949 | -0.949 | -0.000 | -0.0% |
| `u_stamp_filter/fe_accept[3]$_DFF_PN0_/D` | -0.946 | -0.946 | -0.000 | -0.0% |
| `u_stamp_filter/fe_accept[5]$_DFF_PN0_/D` | -0.910 | -0.910 | -0.000 | -0.0% |
| `u_stamp_filter/fe_verdict[3]$_DFF_PN0_/D` | -0.909 | -0.909 | -0.000 | -0.0% |
| `u_stamp_filter/fe_accept[4]$_DFF_PN0_/D` | -0.904 | -0.905 | -0.000 | -0.0% |

The worst paths now end at u_ring_ram_1 and at the stamp filter's verdict registers; the
excerpt of every mode and corner is in run 028's worst paths list. The third round was taken
into the flow (commit ad80236), so that a whole run from a clean checkout runs three rounds.

A second partial sign-off on the same database (``--only gatesim,equiv,rtl,structure,crossings,
power,ir,faults``, 8 threads) passed structure, equivalence, crossings, power (46.3 mW of core
power in the workload window), gate-level runs (24 of 24), rtl and IR (2.27 mV on VDD, 2.36 mV
on VSS) and faults (4 of 4); these had stopped on run 027's name clash. The own checks on it: scan-shift,
four-state on the netlist, the BIST run on the final netlist (9 of 9 macros) and the IR maps
pass; clock-slew passes, measuring every tree pin in both modes at every corner, worst 0.42 ns at slow against 0.6;
layout-figures fails: the clk skew at slow in func is 1.06 ns over 9,257 registers (2.54 to
3.60 ns, the latest a lockup latch) against the specification's 0.8 ns (run 017: 2.11 ns).
