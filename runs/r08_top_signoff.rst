..
   ===========================================================================
   r08_top_signoff.rst : top routed, ECO and whole sign-off runs
   ===========================================================================

==========================================
R08: top routing, ECO and sign-off runs
==========================================

1. Cause
========

The top of R05 had no clock tree, no stitched scan segment of its own and no
routing. Its partition views now come from the partition of R07, written one
corner a session from an SDC without port drivers.

2. Fix
======

After global placement the top's own 3,041 scan flops are stitched by
location into the eight chains behind ``u_lane3/scan_out[c]`` (381 + 7 x 380
flops), with the synchronizer stages kept out. Before the tree, the clock
runs from the north pin to a root buffer in the top core, splits east and
west to the channels between the partitions of each pair and feeds the four
partition pins. The top's own registers hang on leaf groups that the tree
builder makes, and after the tree each group is delayed in 20 ps steps to
the partition flops' mean arrival, which the partition view gives as its
clock tree path. The routed database then went through the scripted ECO
stage (``make coquimbo_vce-eco``), which now reads the SDC again after the
parasitics so that its port budgets take the same reference register as
sign-off.

.. code-block:: text

   eco before: worst slack max -23.46, min -2.87
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 19 new or resized cells, 35 nets rerouted

3. Result
=========

Global routing ended with no overflow and detailed routing (25 minutes at 6
threads) with no violation. The first whole sign-off run read the routed
database, and the second the ECO database with the crossing entries mended.
Clock figures are the flow's own, on the final parasitics at SS.

+---------------------------------------+---------------------------+---------------------------+
| Figure                                | Run 1 (routed)            | Run 2 (after ECO)         |
+=======================================+===========================+===========================+
| Verdict                               | SIGNOFF FAIL              | SIGNOFF FAIL              |
+---------------------------------------+---------------------------+---------------------------+
| Setup WNS, SS, ``func``               | -22.5 ps (27 endpoints)   | -3.6 ps (10 endpoints)    |
+---------------------------------------+---------------------------+---------------------------+
| Hold WNS                              | -2.9 ps (1 endpoint)      | met                       |
+---------------------------------------+---------------------------+---------------------------+
| Slew over the library's 320 ps        | 8 pins                    | none                      |
+---------------------------------------+---------------------------+---------------------------+
| Crossings                             | 28 unlisted               | pass                      |
+---------------------------------------+---------------------------+---------------------------+
| Port registers beyond 45.45 ps of the | 6 (45.8 ps)               | 4 (45.7 ps)               |
| mean, SS                              |                           |                           |
+---------------------------------------+---------------------------+---------------------------+
| Clock-pin slew at TT                  | 62.5 ps, one pin          | 62.5 ps, one pin          |
+---------------------------------------+---------------------------+---------------------------+
| Static drop, VDD                      | 3.75%                     | 3.75%                     |
+---------------------------------------+---------------------------+---------------------------+
| DRC (141 of 704 windows)              | 437 markers, M4.W.3       | 437 markers, M4.W.3       |
+---------------------------------------+---------------------------+---------------------------+
| Power on the workload, TT             | 188.3 mW                  | 188.3 mW                  |
+---------------------------------------+---------------------------+---------------------------+
| Top cell area, hold buffers           | 2,490 um2, 9.5%           | 2,491 um2, 9.54%          |
+---------------------------------------+---------------------------+---------------------------+

The four partition pins are reached 139.1 to 141.7 ps after the block pin at
SS (2.6 ps apart), against the planned 180 ps. The top's own registers arrive
at 340.9 ps on mean (295.1 to 378.2 ps), and the two bank clock pins at 396.0
and 380.5 ps.

4. What failed or went unchecked
================================

* Static drop. The strip draws about 188 mW on 0.066 mm2 at the typical
  corner, and the M6 and M7 straps of the top grid carry the partitions'
  current. The drop reads 3.75% at the partitions' centres and 2.9% at the
  banks, against 2%. A denser top grid needs a new run from the floorplan.
* DRC. Every marker of M4.W.3 lies in a partition's banks, under the M5-M4
  vias of the partition grid with two rows of cuts (M4 landing 0.096 um tall).
  The partition's own run drew windows that missed its banks.
* Clocks. The lane input registers were set 40 ps ahead of the mean to save
  hold buffers and came out up to 45.7 ps ahead after extraction. One of
  their clock pins reads 62.5 ps of slew at TT.
* Hold buffers take 9.54% of the top's cell area, nearly all on the 1,036
  lane inputs.
* The H-tree trunk was routed on M4 at default width above the partitions,
  not on M6 and M7 as planned. The channel fences of the top are regions
  without a group and did not hold the stream queues under their partitions.
