Timing correlation: the flow's extraction against sign-off's
===========================================================

Before the ECO on extracted wires repairs anything, its timing must be sign-off's. Sign-off
extracts once with the kit's rules (the same file as the flow's) and scales the capacitance
in the SPEF header per corner: 1.12 at the slow corner (maximum RC), 1 at typical, 0.88 at
the fast corner. The ECO wrote one SPEF and read it at both corners, so its slow corner saw
12% less capacitance. The ECO now writes one file per corner with sign-off's scale
(commit d08c293).

scripts/correlation.py takes the five worst setup endpoints of a sign-off run's report
(capture port and other pad endpoints aside), times them in the flow's database with the
flow's own SPEF for the corner (scripts/correlation.tcl, one corner a session, as sign-off
times), and prints both slacks. Here on run 017's final database, func, slow corner, against
run 017's sign-off (BUILD_DIR=build/corr, 2 threads), with run 017's own flow extraction read
as it was (unscaled) and with the header scaled as the ECO now does:

Before (flow SPEF unscaled, as run 017's ECO read it):

| Endpoint (func, slow) | Sign-off slack, ns | Flow slack, ns | Difference, ns | Of the cycle |
|---|---|---|---|---|
| `u_ring_ram_0/u_macro/A_DIN[11]` | -3.118 | -2.444 | +0.675 | +7.8% |
| `u_can_rx[1]/position[3]$_DFF_PN0_/D` | -2.324 | -1.651 | +0.673 | +7.7% |
| `u_can_rx[1]/position[9]$_DFF_PN0_/D` | -2.208 | -1.554 | +0.653 | +7.5% |
| `u_can_rx[1]/position[4]$_DFF_PN0_/D` | -2.199 | -1.543 | +0.655 | +7.5% |
| `u_can_rx[1]/position[1]$_DFF_PN0_/D` | -2.182 | -1.514 | +0.668 | +7.7% |

After (flow SPEF with sign-off's 1.12 at slow):

| Endpoint (func, slow) | Sign-off slack, ns | Flow slack, ns | Difference, ns | Of the cycle |
|---|---|---|---|---|
| `u_ring_ram_0/u_macro/A_DIN[11]` | -3.118 | -3.118 | -0.000 | -0.0% |
| `u_can_rx[1]/position[3]$_DFF_PN0_/D` | -2.324 | -2.324 | +0.000 | +0.0% |
| `u_can_rx[1]/position[9]$_DFF_PN0_/D` | -2.208 | -2.207 | +0.000 | +0.0% |
| `u_can_rx[1]/position[4]$_DFF_PN0_/D` | -2.199 | -2.199 | -0.000 | -0.0% |
| `u_can_rx[1]/position[1]$_DFF_PN0_/D` | -2.182 | -2.182 | +0.000 | +0.0% |

The unscaled file was 0.65 to 0.68 ns optimistic on every path, 7.5 to 7.8% of the cycle,
which is the 0.7 ns between run 017's ECO figure (-2.44 ns) and sign-off's (-3.12 ns). With
the scale the five slacks equal sign-off's to the picosecond. The script stopped with an
error, as it must, when given a SPEF that does not exist.
