Run 22: hold buffers on setup paths in SLVT
============================================

Run 22 takes run 21's repaired block (runs/21_routed_block_kept.rst) through the Vt swap stage of commit e53f487 and on to sign-off, as ``make signoff`` in the same build.

Cause
-----

Sign-off of run 21 read +10.9 ps of setup at SS, every one of the worst paths a chain input::

   Startpoint: psum_in_data[82] (input port clocked by clk)
   Endpoint: u_chain/in_data[82]$_DFF_P_
      577.8  924.7 v input external delay
       78.6 1004.7 v hold13561/Y (HB4xp67_ASAP7_75t_L)
       80.0 1084.8 v hold12004/Y (HB4xp67_ASAP7_75t_L)
       21.7 1106.5 v input10454/Y (BUFx2_ASAP7_75t_SL)
       24.6 1131.1 v hold12005/Y (BUFx4_ASAP7_75t_SL)
                              11.9   slack (MET)

The hold repair on global routes had put two ``HB4xp67`` on each chain input, where the input read -40.4 ps of hold at FF before the repair. On the routed block the same path held 47.9 ps of hold at FF, so about 30 ps of the repair were no longer needed. Run 21's Vt swap stage kept the hold buffers out of the resizer's reach and stopped at +11.9 ps.

Change
------

In the session that chooses the swaps, a hold buffer whose pin lies on a setup path below the margin of 20 ps at SS takes its SLVT twin, where the worst hold slack through that pin is at least 30 ps. The resizer then swaps the other cells as before. The second session applies the list with swapMaster, so no wire changes.

::

   worst slack max 7.5
   worst slack min 8.4
   vt swap: 170 hold buffers on setup paths to SLVT
   worst slack max 20.4
   worst slack min 8.4
   [INFO RSZ-0098] No setup violations found
   vt swap: 170 cells swapped, every wire kept

The 170 hold buffers took setup from +7.5 to +20.4 ps on the stage's SPEF, and hold at FF stayed at +8.4 ps. The resizer found nothing left to swap.

Sign-off
--------

``make signoff`` ended with::

   SIGNOFF FAIL ulc_slice (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

As in run 21, the rebuilt check compares release 1.0's committed views with this run's, and the record check finds figures moved from runs/signoff.csv. Every other check passed. The worst setup paths at SS are again the chain inputs (``psum_in_data[133]``, +19.4 ps), and the worst hold at FF is a scan input path (``scan_in[2]`` to ``g_lane[2].u_lane/g_out[3].out_i[0]``, +8.2 ps). The project's own checks passed: the abstract check with early arcs and its four planted cases, the measured results (25 items), the clock report and its case, scan shift and the four-state checks.

=============================  ======================  ======================  ======================
sign-off figure                run 17 (release 1.0)    run 21                  run 22
=============================  ======================  ======================  ======================
setup at SS                    +4.4 ps                 +10.9 ps                +19.4 ps
hold at FF / TT / SS           +6.0 / +12.9 / +14.7    +8.2 / +19.4 / +30.3    +8.2 / +19.4 / +30.3 ps
port skew                      22.1 ps                 32.6 ps                 32.6 ps
clock slew at TT               46.6 ps                 50.7 ps                 50.7 ps
cells                          64,829                  61,853                  61,853
cell area                      9,493.68 um2            9,293.00 um2            9,293.00 um2
power on the workload          83.27 mW                80.93 mW                80.93 mW
logic power (less SRAMs)       17.64 mW                15.30 mW                15.30 mW
clock power                    6.68 mW                 4.42 mW                 4.42 mW
static drop                    1.62%                   1.36%                   1.36%
=============================  ======================  ======================  ======================

The layout below is run 23's, whose final database is identical to this run's. The clock report gives the same arrivals, hold cells and clock network as run 21, since no wire and no clock cell changed: 33.8 ps from the 5th to the 95th percentile at FF, 8.6 ps from east to west, 1,872 hold cells. SLVT cells are 14.3% of the total (``make measure``).

.. image:: ../doc/images/ulc_slice_routed_run23.png

Not run or not met
------------------

- The views of this run were not committed before it, so sign-off's rebuilt check fails. They are committed afterwards (commit aa84d79), and the release run rebuilds them from a clean checkout.
- The clock spread at FF is 33.8 ps from the 5th to the 95th percentile, against the target of 25 ps.
