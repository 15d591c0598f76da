Pin access before the repair route
==================================

Run 18 was a fourth try at routing only the changed nets after the repair stage (``ULC_ECO_ROUTE = changed``). It used run 16's routed block, which equals run 17's, with the repair stage of commit 30453c0 run up to its global route, in scratch sessions outside the flow, with one thread for the repair and seven or ten for the router.

The stops of run 13 were on pins of unchanged flops that the router reported without an access point. This try checked whether the pin access analysis was the cause. After the repair and its global route, 1,734 of 229,146 signal pins had no access point stored in the database, all of them on the new and resized cells. ``pin_access`` then analysed every pin again::

   #scanned instances     = 71668
   #unique  instances     = 528
   #stdCellPinNoAp        = 0
   probe after pin_access: 0 of 229146 signal pins without a preferred access point

``detailed_route`` with the stage's options then stopped after 6 minutes, in its first round at 40%, on the same pin as the first stop of run 13::

   Completing 30% with 1038 violations.
   Completing 40% with 1038 violations.
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane/addend_q\[10\]$_DFF_P_/SE does not have access point

A second try on the same database ran ``detailed_route -no_pin_access`` after the same analysis, so that the router took the access points stored for every pin, and stopped on the same pin at the same point.

The flop's pins all have a stored access point, and every net on it (``CLK``, ``D``, ``QN``, ``SE`` on a scan enable net of 19 pins, ``SI``) kept its wires. So the stop does not come from a pin that the analysis cannot reach. It comes inside a routing window, most likely where the router rips up a net that kept its wires in order to clear a marker and then finds no access point of its own for that net's pin. The repair-stage item of signoff/pending stays open, and the flow keeps its full route of the signal nets.

Retry loop
----------

A third session ran the repair stage's retry on the same database without its limit of three: after each stop, every net on the reported cell lost its wires and the route started again. It was stopped by hand during its seventh attempt, 65 minutes after the first::

   attempt  stopped in    markers after rounds 0 / 1   stop
   1        round 0, 40%  -                            g_lane[1].u_lane/addend_q[10] SE
   2        round 0       -                            g_lane[2].u_lane/g_slot[0].held[70] SE
   3        round 1       6,359 / -                    u_regs/g_stage[5].stage_word[13] SE
   4        round 2       7,246 / 4,650                u_chain/psum_out_data[86] SI
   5        round 2       7,507 / 4,917                u_det/access_host SI, u_rf/g_row[1].row_bits[180] SI
   6        round 2       7,745 / 5,144                u_rf/g_row[1].row_bits[180] SI

Each attempt starts the route again from its first round, took 13 to 14 minutes from the third on, and stopped on a scan pin of an unchanged flop that the retry had not yet handled. The markers that the changed nets leave among the kept wires grow with each attempt, and are 1.7 to 1.9 times the 2,712 that the full route of every signal net leaves after its second round (run 17). The stop moves later, but no attempt came near an end, so the loop was judged not to converge in a usable time.

Not run
-------

No route of the changed nets with the wires of the nets around the first markers removed as well was tried, and nothing of this run was timed.
