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

2. Fix
======

The run starts again from synthesis on the partition views of R07 and
changes the following, each at its cause.

* Grid: M7 straps every 10.8 um and M8 every 7.2 um in place of 21.6 and
  28.8 um, and M9 every 14.4 um, as derived in *Coquimbo-VCE
  specification*, section 8.6.
* Clock: every clock net of the top routes on M6 and M7
  (``MIN_CLK_ROUTING_LAYER = M6``), so the trunk carries its double width
  and spacing there (finding G4 and row ``htree_layers``); leaf clusters of
  16 sinks within 30 um; no lead on the lane input registers (G2). The
  leaf groups are matched to the partition flops at SS, 371 to 399 ps after
  the tree (from 358 to 423 ps in the attempt with moved registers).
* Hold: margin -20 ps before routing, full repair on the routed database
  with a margin of 3 ps.
* Port units: placed freely, as in R08 (section 1.2).

The ECO stage on the routed database then read, over both corners:

.. code-block:: text

   eco before: worst slack max -16.28, min -22.74
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 184 hold buffers.
   eco repaired: worst slack max 3.06, min 3.18
   eco: 193 new or resized cells, 375 nets rerouted

Detailed routing ended with no violation, before and after the ECO.

The same lane input hold path after the fix, at FF on the R10 database:

+-------------------------------------------------+--------------+------------------------------------+
| Term                                            | FF (ps)      | Note                               |
+=================================================+==============+====================================+
| reference register clock (early, 0.95)          | 193.7        | ``u_rx_retime3.lane_symbol[46]``,  |
|                                                 |              | same leaf tree as the capture      |
+-------------------------------------------------+--------------+------------------------------------+
| one HB4xp67 hold buffer                         | 40.9         |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| input buffer, port and wire                     | 15.0         |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| data arrival                                    | 249.6        |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| capture register clock (late, 1.05)             | 219.6        | no lead                            |
+-------------------------------------------------+--------------+------------------------------------+
| uncertainty, common-path credit, hold time      | +8.0, 0.0,   |                                    |
|                                                 | +5.7         |                                    |
+-------------------------------------------------+--------------+------------------------------------+
| slack                                           | +16.3        | at SS +57.3                        |
+-------------------------------------------------+--------------+------------------------------------+

The reference and the capture register share their clock path down to the
second level of the leaf tree, yet OpenSTA gives no common-path credit to a
port delay with a reference pin, so the 5% OCV on the whole 200 ps of tree
(26 ps at FF) stays in every lane input check. One hold buffer of 41 ps now
serves where two of 70 ps did.

3. Result
=========

The first whole sign-off run of R10 ran while the partition's own run (R09)
was emptying its folder, so the partition's power was missing from the
top's (18.1 mW in place of 188.3) and the levels check found no partition
run. Its other checks stand: slack, clocks, IR (on that reduced power) and
DRC passed, and only their stale pending rows failed. The rows were taken
out and the run repeated once the partition's run had ended. A run of
``power`` and ``ir`` alone between the two gave the drop with the
partitions' current. The repeated run reads:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 141 of the die's 704 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

+----------------------------------------------+---------------------+---------------------+
| Figure                                       | R08                 | R10                 |
+==============================================+=====================+=====================+
| setup WNS, SS                                | -3.6 ps             | +2.7 ps             |
+----------------------------------------------+---------------------+---------------------+
| hold WNS, FF                                 | met                 | +3.6 ps             |
+----------------------------------------------+---------------------+---------------------+
| static drop, VDD / VSS                       | 3.75% / 3.74%       | 1.65% / 1.75%       |
+----------------------------------------------+---------------------+---------------------+
| DRC markers judged                           | 437 (M4.W.3)        | 0                   |
+----------------------------------------------+---------------------+---------------------+
| hold buffers, share of the top's cell area   | 2,330, 9.54%        | 1,236, 5.07%        |
+----------------------------------------------+---------------------+---------------------+
| top cell area                                | 2,491 um2           | 2,382 um2           |
+----------------------------------------------+---------------------+---------------------+
| insertion, SS                                | 421.6 ps            | 407.5 ps            |
+----------------------------------------------+---------------------+---------------------+
| skew over both levels, SS: nominal / OCV     | 100.9 / 142.1 ps    | 53.1 / 98.9 ps      |
+----------------------------------------------+---------------------+---------------------+
| skew over both levels, FF: nominal / OCV     | 73.3 / 101.8 ps     | 53.2 / 81.6 ps      |
+----------------------------------------------+---------------------+---------------------+
| flat setup, func SS                          | -3.6 ps             | +2.7 ps             |
+----------------------------------------------+---------------------+---------------------+
| flat hold, worst of four sessions            | +0.8 ps             | -3.1 ps (func FF)   |
+----------------------------------------------+---------------------+---------------------+

The R08 column of the clock and flat rows is that of the own checks as they
now stand, rerun on the R08 databases. The hold buffers of the whole block
take 771 of 24,914 um2 (3.1%). The trunk from the root to the branch
points is routed on M6 (338 um and 148 um on each branch) with the trunk's
rule at double width and spacing. The static drop now peaks at the
partition centres at 11.6 mV (VDD) and at the banks of the top core
(``runs/coquimbo_vce_drop_vdd.png``).

Flat timing misses hold by 3.1 ps at FF on one endpoint, ``scan_in[5]``
into the first scan flop of ``u_lane0``. The top run, which times the
partition by its Liberty view, reads the same path as met: the view gives
the partition's input hold about 6 ps better than flat timing, since it
carries no OCV inside the partition. No ECO round was run for it.

Of the port units, ``u_stream1`` and ``u_stream2`` have 270 of their 273
registers in their channels, ``u_stream0`` and ``u_stream3`` none, and
every retiming register stands in its channel. The shift simulation
flushes all eight chains of the top (1,844 to 1,849 flops each, all 14,757
scan flops of the block on a chain), and the block LEF matches the frozen
pin tables (``make check-dropin``).
