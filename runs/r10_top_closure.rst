..
   ===========================================================================
   r10_top_closure.rst : top grid, clock, hold and port-unit placement
   ===========================================================================

===================================================
R10: top with the derived grid, clock and hold fixes
===================================================

1. Cause
========

The top of R08 failed sign-off on four counts besides DRC (run R09): the
static drop (3.75% against 2%), setup on ``coef0_ready`` into ``u_stream0``
(-3.6 ps), the port register rule and one clock pin's slew, and its hold
buffers took 9.54% of its cell area. Review findings G1 to G5 came from the
same runs.

1.1 Hold on a lane input
------------------------

The hold path of ``rx3_sample[40]`` into ``u_rx_retime3.lane_sample[40]``
was read term by term on the R08 database at sign-off's FF corner, from the
project's SDC, in a session of its own. OpenSTA's common-path credit reads
0.0 for a port delay with a reference pin, although both clock paths pass
``clock_root``.

+-------------------------------------------------+--------------+------------------------------------+
| Term                                            | FF (ps)      | Note                               |
+=================================================+==============+====================================+
| reference register clock (early, 0.95)          | 193.3        | ``u_coef_bank.bank_write_data[37]``|
|                                                 |              | chosen by ``at_mean_arrival``      |
+-------------------------------------------------+--------------+------------------------------------+
| port, minimum input delay                       | 0.0 + 0.5    |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| two HB4xp67 hold buffers                        | 70.0         | inserted by the flow               |
+-------------------------------------------------+--------------+------------------------------------+
| input buffer and wire                           | 14.1         |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| data arrival                                    | 277.6        |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| capture register clock (late, 1.05)             | 205.6        | 40 ps lead at SS, about 24 at FF   |
+-------------------------------------------------+--------------+------------------------------------+
| uncertainty                                     | +8.0         |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| common-path credit                              | 0.0          |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| library hold time                               | -4.1         |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| slack                                           | +68.1        | -2 ps without the hold buffers     |
+-------------------------------------------------+--------------+------------------------------------+

At SS the same path had 160.1 ps of slack, so FF binds. The path needed
about 2 ps of delay and got 70 ps. The flow's repair after the tree had
read it at -25.0 ps from placement parasitics, with the reference register
at 216.0 ps (a single-sink leaf of ``u_rx_retime1``) and the capture clock
at 240.6 ps, and then its own 10 ps margin on top. The estimate of the lane
input paths before routing was about 23 ps more pessimistic than sign-off,
so the flow's hold margin added to sign-off's rather than matched it. That
is the cause of the hold-buffer share, more than the 5% OCV (row S3 of the
review, which is corrected to hold in a smaller form).

The fix: no lead on the lane input registers (finding G2), a hold margin of
-20 ps before routing, equal to the measured pessimism less a few ps, and
the full hold repair on the routed database with the extracted parasitics
of both corners and a margin of 3 ps (``make coquimbo_vce-eco``).

1.2 Placement of the port units
-------------------------------

In R08 the stream queues were not under their partitions: ``u_stream0``
stood under ``u_lane1`` and ``u_stream1`` to ``u_stream3`` reached into the
top core, because the channel fences were regions without a group, which
the global placer ignores. Four ways to hold them were tried on this
floorplan, and none holds.

+---+--------------------------------------------+--------------------------------------------------------+
| # | Attempt                                    | Outcome                                                |
+===+============================================+========================================================+
| 1 | exclusive region with a group, in global   | GPL-0304, the placer diverges at its first iteration:  |
|   | placement                                  | it counts the 49,554 um2 of fixed partitions and banks |
|   |                                            | against each 879 um2 region, whose utilization reads   |
|   |                                            | -0.18%                                                 |
+---+--------------------------------------------+--------------------------------------------------------+
| 2 | inclusive region with a group, in detailed | the detailed placer had not finished after 10 minutes  |
|   | placement after moving the unit in         | with the unit clamped into its channel, nor after 5    |
|   |                                            | with it spread over the channel; without the group it  |
|   |                                            | took under 2 minutes                                   |
+---+--------------------------------------------+--------------------------------------------------------+
| 3 | registers moved into their channels after  | the unit's logic keeps no unit name in the flat        |
|   | global placement, no group                 | netlist and stayed behind; setup after the tree read   |
|   |                                            | -57.9 ps (585 endpoints) on ``coefL_ready`` paths      |
+---+--------------------------------------------+--------------------------------------------------------+
| 4 | as 3, then a second global placement with  | GPL-0305, the placer diverged in its gradient descent  |
|   | the moved registers held                   | with the overflow held at 0.25                         |
+---+--------------------------------------------+--------------------------------------------------------+

The channel capacity is not the limit: each channel has about 1,180 um2 for
95 to 100 um2 of registers (8%). The run therefore places the units freely,
as R08 did, and reports their share in the channel after global placement
(``flow/coquimbo_vce/global_place.tcl``). The fences stay in
``signoff/pending``.
