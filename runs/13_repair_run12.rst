Repair stage on run 12's routed block
=====================================

Run 13 took the routed block of run 12 through the repair stage (flow/eco.tcl), fill, stream-out, views and sign-off. The repair stage ran with twelve threads for its first try and fourteen for the second, fill and views with eight, and sign-off with seven.

Port clock balancing
--------------------

The first try stopped in the port clock balancing::

   port clocks: round 1, mean 353.5 ps, target 353.5 ps, spread 335.1 to 395.0 ps, 0 of 78 groups delayed, 8 advanced
   port clocks: g_lane\[1\].u_lane/g_acc\[2\].u_acc_gate/u_icg_3 at 326.3 ps, delayed
   [ERROR EST-0104] inconsistent parasitics state

Round 1 only removed balancing buffers, with ``disconnect_pin``, ``connect_pin`` and ``delete_instance``, and the first ``insert_buffer`` after them stopped. A short session on the same database showed the same stop without the SPEF, and none where the buffer was removed by ``remove_buffers``. The balancing now removes its buffers through the resizer (d05d889). The stage then balanced the 544 port registers in three rounds, from 335.1-395.0 ps to 331.9-370.5 ps by its own timing (mean 351.5 ps), with 8 balancing buffers removed, 2 added and 2 gates moved one tree level up.

Repair
------

On the SPEF of run 12 the stage repaired slew on 8 nets (9 buffers, 1 resized cell), found no setup endpoint below its 10 ps margin, and took 302 hold endpoints below its 10 ps margin at FF with 271 hold buffers. No endpoint was left below zero for the delay cells.

Routing the changed nets
------------------------

With ``ULC_ECO_ROUTE = changed`` the router kept the wires of every net except the 564 that the repair had changed, and stopped four times in about 45 minutes, each time on a pin of an unchanged flop, and each time on another one::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane/addend_q\[10\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/g_slot\[0\].held\[70\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_regs/g_stage\[5\].stage_word\[13\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_rf/g_row\[1\].row_bits\[180\]$_DFF_P_/SI does not have access point

Three of the four flops lie more than 4 um from any new or moved cell, so the stops do not come from the new cells' shapes. The try was stopped. The stage now routes every net again after a fourth such stop, after any other stop, and where routing the changed nets leaves markers (3d2d58a).

Full route
----------

The second try routed every net again on a fresh global route. The router ended without markers after ten rounds and 36 minutes with fourteen threads (peak 30.8 GB)::

   24265  5622  4615  632  238  111  79  14  14  0

The new route cost timing. On the stage's SPEF the worst setup slack fell from +27.7 to +1.3 ps, with no setup repair in between, and the worst hold slack ended 15.6 ps below the repair's 10 ps margin. Read register by register, the clocks of the 10,131 scan flops moved by -13.1 to +2.1 ps at SS (5th to 95th percentile, mean -4.2 ps) and by -10.7 to +1.2 ps at FF, because the tree was routed again too. The worst setup path runs from ``u_chain/middle_beat[126]`` to ``u_chain/sum_data[123]``, with its launch clock at 366.2 ps and its capture clock at 288.5 ps, and the worst hold path from ``u_scaler/low_half[92]`` to the scan input of ``u_rf/g_row[1].row_bits[206]``, whose clocks part by 56 ps at FF.

==============================  ====================  ====================
routed block                    run 12                run 13
==============================  ====================  ====================
setup at SS                     +27.7 ps              +1.3 ps
setup TNS                       0.0 ps                0.0 ps
hold at FF                      -16.4 ps              -5.6 ps
hold at SS                      -14.7 ps              +3.3 ps
router markers                  0                     0
cells                           63,970                64,244
SLVT                            13.4%                 13.3%
read ports, setup SS / FF       315.3 / 549.4 ps      302.4 / 537.0 ps
read ports, hold SS / FF        65.9 / 22.3 ps        60.3 / 18.5 ps
==============================  ====================  ====================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` read the final database of this run (``SIGNOFF FAIL``, 21 checks passed). Every check passed its own items except two::

   OPEN  slack        hold/func/FF: -0.005592 ns (at least 0), u_scaler/low_half[92]$_DFF_P_/QN to
                      u_rf/g_row[1].row_bits[206]$_DFF_P_/SI; 10 of 22082 endpoints miss, by 0.02148 ns in all
   OPEN  electrical   slew/func/SS: 4 pins over; worst u_scaler/low_half[45]$_DFF_P_/D 0.4122 ns (at most 0.32)

Placement, routing, drc, lvs and clocks were reported FAIL only because their pending rows had nothing left to hold, and those rows are removed. The tap cells stayed locked, and drc and lvs pass. Setup passes at every corner (+1.3 ps at SS). Port skew is 30.0 ps against 44.45 ps, clock slew 46.1 ps, static drop 1.63%, and power on the workload 83.3 mW at TT, an estimate since it rests on the SRAM models. The sign-off run was made from a work tree outside the project's usual place, so the lock check found no locked limits to compare and reads N/A. The locked limits file is unchanged.

The four slew misses are on one net. ``place6753``, a buffer of the placement stage's repair, stands beside the scaler's carry logic in the south band at (167.3, 31.3) um and drives five flops 60 um to the north, across 146 to 205 um in x. The net has 39.5 fF of wire, and the far load, ``u_scaler/low_half[45]``, sees 0.412 ns. On run 12's SPEF this net was below the repair's slew margin, so the stage left it, and the new route made it longer.

Not run
-------

Whether the full route's cost can be avoided by keeping the wires of the unchanged clock nets is the subject of the next run. The stops of the changed-net route were not traced further than the four pins above.
