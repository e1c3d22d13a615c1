..
   ===========================================================================
   r09_lane_bank_vias.rst : partition grid with one-row bank vias
   ===========================================================================

=============================================
R09: partition rerun with one-row bank vias
=============================================

1. Cause
========

The whole sign-off run of the top (R08) found 437 M4.W.3 markers, each on a
vertical edge 0.096 um long inside a partition's bank. The rule bars an M4
shape whose vertical width is an even multiple of the 0.024 um minimum. The
banks' supply pins are M4 rails 0.096 um tall, and pdngen drops the 0.216 um
M5 straps onto them with a via (``via4_5_216_96_2_1_250_58``, two rows of
V4 cuts) whose M4 landing is the whole pin height. The bank GDS holds no
metal, so the landing stands alone in the layout. The partition's own run
(R07) passed DRC because its sampled windows missed both banks.

2. Fix
======

``flow/common/bank_vias.tcl`` runs after pdngen (``POST_PDN_TCL`` of the
partition) and replaces every grid via whose M4 landing is an even multiple
of 0.024 um tall by a one-row via of the same cut class, with M4 and M5
landings of 0.216 x 0.072 um flush with the pin's lower edge. Its cut is
0.216 x 0.024 um, as wide as the M5 strap (V4.M5.AUX.2), with 0.024 um of
M4 above and below it (V4.M4.EN.1 asks 0.011 um). All 672 bank vias of a
partition were replaced. The partition was then run again from its grid
stage to GDS, through its ECO stage and its views, with no other change.

``scripts/grid_vias.tcl`` (``make check-grid-vias``) reads every supply
stripe and via of a database and holds each landing that does not lie on a
stripe layer to the width rules of its layer, and each cut to lie inside
its landings. On the R07 database it fails:

.. code-block:: text

   MISS via4_5_216_96_2_1_250_58 landing: M4 96 nm across is an even multiple of 24 nm (M4.W.3)
   grid_vias: 1 miss(es)

On the new grid it passes. ``make check-grid-vias-bad`` puts one 0.096 um
landing back into a copy of the database and sees the check fail.

3. Vias of the two grids
========================

The vias that each grid places are listed below, from the check's report on
the partition's floorplan database and on the top's grid of run R10. A
landing on a layer that carries stripes merges into the stripe, whose width
is then what counts.

+-------------------------------------+-------+---------------------------+-------------------------------------------+
| Via                                 | Level | Landings (along x across, | Why it is legal                           |
|                                     |       | nm)                       |                                           |
+=====================================+=======+===========================+===========================================+
| ``vce_bank_v45_216x72``             | lane  | M4 216 x 72, M5 on strap  | 72 nm is three M4 minimum widths; cut as  |
|                                     |       |                           | wide as the strap, 24 nm of M4 above and  |
|                                     |       |                           | below                                     |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``via4_5_216_46_1_1_250_58``        | lane  | M4 216 x 24, M5 on strap  | M4 landing one minimum width tall         |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``VIA34_1_4_58_52``                 | lane  | M3 on stripe, M4 196 x 24 | M4 one minimum width tall, 196 nm long    |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``VIA23_1_6_36_36``, ``via1_2_*``   | lane  | on M1, M2 and M3 stripes  | rails and stack of the cell rows          |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``VIA45_1_2_58_58``                 | top   | M4 104 x 24, M5 on strap  | also lands on the top banks' M4 pins, one |
|                                     |       |                           | row of two cuts, 24 nm tall               |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``via5_6_216_288_1_4_58_322``       | top   | M5 and M6 on straps       | onto the partitions' 0.216 um M5 pins,    |
|                                     |       |                           | four cuts                                 |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``via5_6_120_288_1_2_58_322``       | top   | M5 and M6 on straps       | top's own 0.120 um M5 straps              |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``via6_7_544_288_4_7_78_78``        | top   | M6 and M7 on straps       | cut pitch 0.078 um (V6 spacing)           |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``via7_8_544_1600_21_7_78_78``      | top   | M7 and M8 on straps       |                                           |
+-------------------------------------+-------+---------------------------+-------------------------------------------+
| ``via8_9_1600_1600_14_14_114_114``  | top   | M8 and M9 on straps       | cut pitch 0.114 um                        |
+-------------------------------------+-------+---------------------------+-------------------------------------------+

The check prints the enclosure of each cut as well. The partition's
``via4_5_216_46`` cut fills its 216 x 24 nm M4 landing with no enclosure on
any side, and the same holds for the stack vias of every ASAP7 grid built by
pdngen. Sign-off's deck passes it (its V4.M4.EN.1 flags only two connected
sides), and the check reports it without judging it, so this reading of the
enclosure rule rests on the deck.

4. Result
=========

The rerun took the partition from its grid stage through detailed routing,
the ECO stage and its views, one corner a session. Placement, the tree and
routing came out as in R07: detailed routing passed through the same
violation counts (18,313 after the first pass, 4,699 after the second) and
ended clean. The whole sign-off run reads SIGNOFF PASS (28 passed).

+--------------------------------------+-----------+-----------+
| Figure                               | R07       | R09       |
+======================================+===========+===========+
| setup WNS, func SS                   | +32.1 ps  | +32.1 ps  |
+--------------------------------------+-----------+-----------+
| hold WNS, FF                         | +9.8 ps   | +7.5 ps   |
+--------------------------------------+-----------+-----------+
| clock latency, skew                  | 247, 31 ps| 247, 31 ps|
+--------------------------------------+-----------+-----------+
| power at TT                          | 42.6 mW   | 42.55 mW  |
+--------------------------------------+-----------+-----------+
| static drop                          | 0.21%     | 0.21%     |
+--------------------------------------+-----------+-----------+
| cells, utilization of core less banks| 42,786,   | 42,784,   |
|                                      | 53.9%     | 53.9%     |
+--------------------------------------+-----------+-----------+
| hold buffers                         | 2.89%     | 2.89%     |
+--------------------------------------+-----------+-----------+
| supply vias failing the width rules  | 672       | 0         |
+--------------------------------------+-----------+-----------+

The partition's own DRC again drew 36 of its 126 windows. The top's run
(R10), whose windows found the 437 markers of R08, finds none of the class.
The partition's clock tree path in its slow view moved from 244.76 to
244.92 ps, and its LEF is unchanged. The top of R10 was built on the views
of R07 and signed off on those of R09.
