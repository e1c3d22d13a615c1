..
   ===========================================================================
   r03_lane_terms_per_pass.rst : terms per pass and partition outline
   ===========================================================================

=======================================
R01 and R03: terms per pass and outline
=======================================

1. Cause
========

The first synthesis of the lane partition (R01, flat Yosys synthesis as the
flow runs it, LVT SS, no scan) came out far above the planned 24,000 cells
at every value of ``TERMS_PER_PASS``.

+----+----+--------+------------+-------+
| T  | G  | Cells  | Area (um2) | Flops |
+====+====+========+============+=======+
| 12 | 11 | 33,469 | 4,488      | 2,929 |
+----+----+--------+------------+-------+
| 13 | 10 | 35,669 | 4,798      | 3,093 |
+----+----+--------+------------+-------+
| 15 | 9  | 39,569 | 5,328      | 3,440 |
+----+----+--------+------------+-------+
| 16 | 8  | 45,105 | 5,906      | 3,584 |
+----+----+--------+------------+-------+
| 19 | 7  | 51,125 | 6,747      | 4,096 |
+----+----+--------+------------+-------+

The plan counted one cell for each full adder of the column trees, while
the flow's synthesis without a full-adder map spends about three. The
select cells and trees came to 23.2k cells at T = 16 against 12.5k planned,
the term generators to 11.3k against 5k and the accumulators to 10.5k
against 2.5k.

2. Decision
===========

By the rule of review finding R6, T is the value among 12, 13, 15, 16 and 19
nearest to 24,000 cells, which is T = 12. An estimate then takes 2,048 x 11
= 22,528 cycles. The sign-off limits fix the figure at 16,384 cycles (eight
groups at 16 terms per pass), so the throughput goal is open, listed in
signoff/pending.

The outline was re-derived from the T = 12 cells: 137.0 x 85.05 um, so
that the cells fill about 53% of the core less the banks once the clock tree
and repair are in.

3. Result
=========

R03 placed the T = 12 partition in that outline (3_place.odb, figures from
scripts/placed_timing.tcl and the flow's metrics).

+------------------------------------------+----------------+
| Figure                                   | R03            |
+==========================================+================+
| Placed cells, taps left out              | 39,836         |
+------------------------------------------+----------------+
| Standard-cell area, taps in              | 5,289 um2      |
+------------------------------------------+----------------+
| Utilization (cells over core less banks) | 50.6%          |
+------------------------------------------+----------------+
| SLVT share                               | 27.1%          |
+------------------------------------------+----------------+
| Setup WNS, func, SS                      | +110.3 ps      |
+------------------------------------------+----------------+
| Setup WNS, shift, SS                     | +4,774.6 ps    |
+------------------------------------------+----------------+

The worst path runs from a term-generator select flop through one INVx1
that drives 17 loads into the energy count of ``vce_correlate``, with no
structurally long path. The clock tree, routing and the final utilization
were not run in this record.
