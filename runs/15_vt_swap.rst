Vt swap stage and sign-off
==========================

Run 15 took run 14's repaired block through the new Vt swap stage (flow/vt_swap.tcl), fill, stream-out, views and a whole sign-off run. The swap stage ran with fourteen threads, fill and views with eight, and sign-off with twelve.

Swaps
-----

On the SPEF of run 14 the stage read -6.4 ps of setup at SS on two endpoints of ``g_lane[1]``, and repaired setup to 5 ps with Vt swaps alone, flops excluded::

   vt swap: g_lane\[1\].u_lane/_07277_ OA211x2_ASAP7_75t_L to OA211x2_ASAP7_75t_SL
   vt swap: place8336 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
   vt swap: 2 cells

Its own timing then read +5.3 ps of setup at SS and +4.0 ps of hold at SS, unchanged.

The first try stopped twice. Without global routes in the session, the first swap ended the session in the global router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``), so the stage builds global routes before it swaps. With them, the callback dropped the wires of the seven nets on the two swapped cells, and the view stage refused the final database::

   views: .../6_final.odb is not routed (7 signal nets without wires), so no SPEF can be extracted

The stage now routes the nets without wires again before it writes the database. The router ended without markers after four rounds and 12 minutes (peak 30.4 GB)::

   115  22  18  0

It moved some neighbouring wires as well: 1,772 nets changed their capacitance, by 0.41 fF at the most. The stage report of the first try read -2.6 ps on a path of ``u_det``, because the report timed this stage on placement estimates. It now reads the stage's SPEF, and on that SPEF the same endpoint has 77.4 ps both before and after the swaps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the final database of this run::

   SIGNOFF PASS ulc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================  =======================  =======================
sign-off                   run 14                   run 15
=========================  =======================  =======================
setup at SS                -6.4 ps, 2 endpoints     +4.4 ps
setup at TT / FF           +131.0 / +164.4 ps       +130.1 / +165.2 ps
hold at FF / TT / SS       +5.9 / +13.8 / +16.5 ps  +6.0 / +12.9 / +14.7 ps
worst slew at SS           0.280 ns                 0.280 ns
port skew at SS, clk       22.1 ps                  22.1 ps
clock slew at TT           46.6 ps                  46.6 ps
static drop VDD / VSS      1.62% / 1.40%            1.62% / 1.40%
router markers, DRC        0, 0                     0, 0
cells                      64,829                   64,829
power on the workload, TT  83.3 mW                  83.3 mW
verdict                    SIGNOFF FAIL             SIGNOFF PASS
=========================  =======================  =======================

.. image:: ../doc/images/ulc_slice_routed_run15.png

The worst setup path is still in ``g_lane[1]``, from ``drain_active`` to ``round_q[0]``, and the worst hold path at FF runs from ``u_regs/g_stage[11].stage_word[8]`` to the scan input of ``stage_word[17]``. Power and the other figures that rest on the SRAM models are estimates, because the SRAMs' Liberty is typical only.

Not run
-------

This run was built in a work tree from run 12's routed block, and run 12's stages up to detailed routing ran with one thread (tree and global route) and fourteen (detailed route). A build of commit 897eff5 from a clean checkout with eight threads gave databases identical byte for byte to run 12's at placement, tree, global route and detailed route, and was then stopped in its repair stage, after a detailed route of this run's first swap try beside it had run the machine out of memory and been killed by the kernel. ``make signoff`` from a clean checkout ran through to sign-off later as run 16.
