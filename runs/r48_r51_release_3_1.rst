..
   ===========================================================================
   r48_r51_release_3_1.rst : the release 3.1 run, its trials and release steps
   ===========================================================================

==================================================
R48 to R51: the release 3.1 run
==================================================

1. Faults in the release 3.0 layout
===================================

The top's final GDS of release 3.0 broke rule M7.W.3 of the ASAP7 design
rule manual (section 3.16): an M7 shape may not be an even multiple of the
minimum width, 32 nm, wide. At (484.560, 96.944) um the clock trunk ran in
the channel east of ``u_lane2`` at 64 nm, since the top's trunk rule
(``flow/coquimbo_vce/pre_cts.tcl``) drew M6 and M7 at twice the minimum
width. The same rule put the trunk's M6 at 64 nm, against M6.W.3. The
sign-off deck runs in 141 of the top's 704 windows of 10 um, and release
3.0's count of no marker came from those windows alone.

The flow's KLayout deck, as read, codes the tip-to-side rule of M1 to M3
(S.2) so that a marker touching an edge longer than 36 nm is dropped, and
the gap of a tip to a side always touches the side. Sign-off lists the
tip-to-tip rules of M4 to M7 and of M8 and M9 among those that stock blocks
break, and does not judge them.

2. Changes since release 3.0
============================

+---------+---------------------------------------------+----------------------------------------------+
| Commit  | Change                                      | Reason                                       |
+=========+=============================================+==============================================+
| 0ac9b39 | the trunk rule draws M6 and M7 at 0.096 um, | M6.W.3 and M7.W.3 (section 1)                |
|         | three minimum widths, spacing unchanged     |                                              |
|         | at twice the minimum                        |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| 0ac9b39 | ``scripts/short_edge_gaps.py``, ``make      | the gaps at short edges that the deck leaves |
|         | check-short-gaps`` and ``-bad``, a CI step  | out, measured over the whole GDS             |
+---------+---------------------------------------------+----------------------------------------------+
| 0ac9b39,| an end-of-line rule of 25 nm on M2 and M3   | withdrawn: R48 (section 4)                   |
| ba43a51 | for the detailed router, added and          |                                              |
|         | withdrawn                                   |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| fcc2b47 | the hand-off manifest names release 3.1     |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| 8112d92 | ``make signoff`` takes ``LANE_THREADS`` for | R49 was built at six threads (section 3)     |
|         | the partition's stages                      |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| d71a934 | the gap check reads M1 to M5 of the         | the partition has no layer above M5          |
|         | partition                                   |                                              |
+---------+---------------------------------------------+----------------------------------------------+

The RTL, the constraints, ``VCE_ID`` (0x56434530), the outlines and the
pins are those of release 3.0.

3. Runs
=======

+-----+------------------------------------------+------------------------------------------------------+
| Run | Made by                                  | Outcome                                              |
+=====+==========================================+======================================================+
| R48 | ``make signoff THREADS=8`` in a clean    | stopped at 07:04 UTC in the partition's detailed     |
|     | clone of commit 0ac9b39, empty build     | route (section 4)                                    |
|     | folder, started 05:54 UTC                |                                                      |
+-----+------------------------------------------+------------------------------------------------------+
| R49 | the partition's stages to its views      | partition SIGNOFF PASS, 28 checks, setup +51.0 ps    |
|     | (``vce_lane-final``, ``-eco``,           | and hold +9.8 ps                                     |
|     | ``-abstract``, ``LANE_CORES=6``) in a    |                                                      |
|     | clean clone of commit 4416794 (release   |                                                      |
|     | 3.0's last commit, whose partition       |                                                      |
|     | inputs are those of 3.1), empty build    |                                                      |
|     | folder, 05:52 to 08:26 UTC               |                                                      |
+-----+------------------------------------------+------------------------------------------------------+
| R50 | ``make signoff THREADS=8 LANE_THREADS=6``| top SIGNOFF PASS, 29 checks, setup +6.0 ps and hold  |
|     | in the same clone moved to commit        | +3.0 ps; every partition stage kept by its stamps;   |
|     | d71a934, started 08:26:37 UTC            | ``check-short-gaps`` fails (section 5)               |
+-----+------------------------------------------+------------------------------------------------------+
| R51 | trial: the partition's stages of R48     | detailed route with no violation and no gap under    |
|     | again (commit 0ac9b39, six threads), in  | its limit; the ECO stage then failed on pin access   |
|     | a clone of its own, to the ECO stage     | (section 4)                                          |
+-----+------------------------------------------+------------------------------------------------------+

R49 and R50 are one build from an empty build folder: R49 made every
partition stage, and R50 kept them by their stamps (same inputs by content,
same thread count) and made the top from synthesis on. The partition was
built at six threads because the machine also carried R48 and, later, R51.

4. The end-of-line rule: R48 and R51
====================================

On the stock ``gcd`` design of the platform (ASAP7, a trial outside the
project), the gap check found 8 M3.S.2 gaps of 21.0 nm: the sides of the
supply grid's M2-M5 via stacks, whose M3 landings are 34 nm tall, beside
signal wires on the next track. The router's end-of-line rule for M3 is
18 nm for edges under 25 nm only. ``gcd`` routed again with an end-of-line
rule of 25 nm (31 nm end to end) for M2 and M3 edges under 37 nm, added to
the database's technology before detailed routing, converged to no
violation and met every rule measured on its layers, M1 to M6.

R48 took the rule into both levels. The partition's detailed route, at
eight threads, read 29,424 violations after its first iteration, 10,761
after the second and 9,588 after the third, 4,261 of them end-of-line on
M3; R49, without the rule, read 18,355, 4,654 and 4,126 with 51 on M3.
R48 was stopped at 07:04 UTC and the rule withdrawn (commit ba43a51).

R51 ran the same partition stages with the rule at six threads to see the
rest. The detailed route converged: 657, 113, 17, 8 and 8 violations
after the fourth to eighth iterations, and none after the ninth, in
1 h 16 min (R49's: 221, 21, 5, 5 and none after the eighth, in
1 h 02 min). On its
finish-stage GDS the gap check met all 14 rules of M1 to M5, with no M3.S.2
gap. Its ECO stage then failed: after the hold repair, the router found no
access point for ``column[0].u_correlate/rows[53]$_DFF_P_/SE`` in both of
the stage's route attempts (DRT-1231, ``flow/common/eco.tcl``). In R49 the
first attempt stopped on the same error at another pin,
``column[7].u_correlate/rows[5]$_DFF_P_/SE``, and the second attempt, with
the nets within two rows rerouted, ended with no violation. R51 stopped
there; the top was not built on it.

5. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's figures equal release 3.0's: setup +50.985 ps, hold
+9.775 ps, 5,709.0 um2 of cells, no router violation, static drop 0.18%.
The top's: setup +5.976 ps (func SS), hold +3.02 ps, 17,937 cells with
2,556.0 um2 of cell area, power 190.7 mW at TT, static drop 1.67% on VDD
and 1.77% on VSS, worst slew 317.3 ps at ``place5414/A`` (limit 320 ps),
no DRC marker in 141 of the 704 windows (103,433 markers in 18 rules that
sign-off does not judge), coverage 99.7% of lines and 99.6% of branches,
mutants 30 of 30 and 18 of 20, and ``record`` passed against
``runs/signoff.csv``. The trunk's eight nets carry the rule at 96 nm on M6
and M7; at (484.560, 96.944) um the trunk's M7 is 96 nm wide, from x =
484.512 to 484.608 um.

The gap check on the final GDS of both levels:

.. code-block:: text

   vce_lane      GAP FAIL M3.S.2 25 nm: 6430 gaps under it, least 21.0 nm     (13 of 14 rules met)
   coquimbo_vce  GAP FAIL M3.S.2 25 nm: 26409 gaps under it, least 21.0 nm    (21 of 22 rules met)

Every gap is 21.0 nm across a 34 nm edge: the side of an M3 landing of the
supply grid's M2-M5 via stacks, beside a signal wire on the next M3 track.
The top's count holds the four partitions (4 x 6,430 = 25,720) and 689
gaps of its own grid. No other rule has a gap under its limit: M1 and M2
S.2 to S.5, M3 S.3 to S.5, M4 to M7 S.3, and M8 and M9 S.2 to S.4.

R50's own checks, each with its bad inputs (``make signoff``):

+--------------------------------------+------------------------------------------------------+
| Check                                | Result on R49 and R50                                |
+======================================+======================================================+
| ``make vce_lane-check-views``,       | within 5.15 ps at SS, TT and FF; the fast view read  |
| ``-bad``                             | at SS fails                                          |
+--------------------------------------+------------------------------------------------------+
| ``make check-short-gaps``            | FAIL: M3.S.2 at both levels (above); the other rules |
|                                      | have no gap under their limit                        |
+--------------------------------------+------------------------------------------------------+
| ``make check-short-gaps-bad``        | the clean case passes; the tip-to-side and           |
|                                      | adjacent-track case fails on those two rules alone;  |
|                                      | a missing GDS stops the check                        |
+--------------------------------------+------------------------------------------------------+
| ``make check-flat-timing``           | func SS setup +6.0 ps and hold +16.7 ps, func FF     |
|                                      | hold +3.1 ps, shift FF hold +3.0 ps; port reference  |
|                                      | of ``clk`` 361.6 ps at SS and 213.5 ps at FF over    |
|                                      | the top's 3,161 registers, of ``ring_clk`` 293.2 ps  |
|                                      | and 181.8 ps                                         |
+--------------------------------------+------------------------------------------------------+
| ``make check-clocks``                | insertion 409.8 ps at SS and 269.3 ps at FF, skew    |
|                                      | 86.4 ps and 82.0 ps under OCV (41.5 ps and 53.6 ps   |
|                                      | nominal)                                             |
+--------------------------------------+------------------------------------------------------+
| ``make check-targets``               | utilization 54.6%, SLVT 24.9% and 0%, hold buffers   |
|                                      | 3.58% and 4.92%, channels 5.98 to 10.02 um           |
+--------------------------------------+------------------------------------------------------+
| ``make check-scan``                  | 8 chains of 1,870 to 1,875 flops at the top (14,970  |
|                                      | scan flops) and 366 to 367 in the partition, flush   |
|                                      | passes                                               |
+--------------------------------------+------------------------------------------------------+
| ``make check-bad-inputs``            | each of the flat timing, clock, target, scan and     |
|                                      | budget checks fails on its bad inputs                |
+--------------------------------------+------------------------------------------------------+
| ``make check-budgets``               | pass in all four placements, func and shift, SS and  |
|                                      | FF; partition pins 136.0 to 137.7 ps at SS and 87.6  |
|                                      | to 88.6 ps at FF; the readout's outside hold +2.7 ps |
+--------------------------------------+------------------------------------------------------+
| ``make check-read-latency``,         | every lane read within 5 cycles; the limit of 4      |
| ``-bad``                             | fails                                                |
+--------------------------------------+------------------------------------------------------+
| ``make check-grid-vias``, ``-bad``   | pass at both levels; the bad inputs fail             |
+--------------------------------------+------------------------------------------------------+
| ``make check-dropin``, ``-bad``      | both abstracts as the frozen pin tables; ``clk``     |
|                                      | moved and a missing abstract fail                    |
+--------------------------------------+------------------------------------------------------+
| ``make check-spares``, ``-bad``      | pass at both levels: 23 and 54 groups, 0.53% and     |
|                                      | 2.74% of cell area, worst coverage 22.03 and 23.44   |
|                                      | um, 154 gates and 11 flops near the register block;  |
|                                      | the four bad inputs fail                             |
+--------------------------------------+------------------------------------------------------+
| ``make check-revision``, ``-bad``    | pairs as built; ``VCE_ID`` 0x56434530 read from the  |
|                                      | final netlist and its four moved copies; the three   |
|                                      | bad inputs fail                                      |
+--------------------------------------+------------------------------------------------------+
| ``make check-proof-regs``, ``-bad``  | prove and cover pass; the two count cases and the    |
|                                      | eight ``DROP_LOST`` cases fail                       |
+--------------------------------------+------------------------------------------------------+
| ``make check-proofs``, ``-bad``      | the stream queue, idle column and partition enable   |
|                                      | proofs pass, and each fails on its bad inputs        |
+--------------------------------------+------------------------------------------------------+
| ``make xcheck``, ``xcheck-bad``      | 1,240 core and 282 ring edges with no unknown        |
|                                      | control output; without reset it fails               |
+--------------------------------------+------------------------------------------------------+

R50's ``make signoff`` ended at 11:18:04 UTC with exit status 2, after
2 h 51 min, and its log holds two FAIL lines, both ``check-short-gaps``.
Every other own check passed with its bad inputs. The drop map, the
pictures and the pin tables were written in the clone; the pin tables, the
partition's picture and the spare picture came out equal to the committed
ones, and the top's routed picture and drop map were taken into ``runs/``.
``runs/signoff.csv`` was not rewritten: R50's ``record`` check passed
against it as it stood.

6. DRC in other windows
=======================

Sign-off's deck reads 141 of the top's 704 windows of 10 um, drawn by a
seed. ``signoff run signoff/coquimbo_vce.toml --only drc --seed 5 -j 4``
on R50's top (its own ``--out``) drew other windows: no judged marker, and
102,305 markers in the 18 rules that sign-off does not judge. Among those,
219 lie in the square from (480, 90) to (490, 100) um, which holds the
place of release 3.0's M7.W.3 marker, so that window was read; the
default draw of R50's run holds no marker there. No other seed was run,
and the partition was read in the 36 windows of its own run alone.

7. Release steps
================

The release steps of *Coquimbo-VCE releases*, section 12.3, ran in a
checkout of commit d71a934 beside the locked limits with ``build/`` linked
to R50's build folder, beside R50's own checks:

+------+--------------------------------------------------+----------------------------------------------------+
| Step | Command                                          | Result                                             |
+======+==================================================+====================================================+
| 2    | ``make handoff HANDOFF_WORK=/var/cache/...``     | 35 files, manifest release 3.1                     |
|      | (absolute path)                                  |                                                    |
+------+--------------------------------------------------+----------------------------------------------------+
| 3    | ``make handoff-readback handoff-bad-inputs``     | the views item and 21 read-back sessions pass, the |
|      |                                                  | largest difference 1.29 ps; the two drop-in, the   |
|      |                                                  | wrong-corner and the tie-held bad inputs fail      |
+------+--------------------------------------------------+----------------------------------------------------+
| 4    | ``make handoff-budgets check-budgets``           | budgets pass, 0 misses; the measured column copied |
|      | ``HANDOFF_BUDGET_RUNS="R49 and R50"``            | into ``doc/budgets_measured.rst``                  |
+------+--------------------------------------------------+----------------------------------------------------+
| 5    | ``signoff run signoff/LEVEL.toml --release -j 4``| ``vce_lane``: SIGNOFF PASS, 29 passed (lock        |
|      |                                                  | included); ``coquimbo_vce``: SIGNOFF PASS, 30      |
|      |                                                  | passed                                             |
+------+--------------------------------------------------+----------------------------------------------------+


8. Open items
=============

* M3.S.2 is missed at both levels, 6,430 gaps of 21.0 nm in the partition
  and 26,409 in the block, against 25 nm. The router's rule of R51 clears
  them in the partition's routing but not yet through its ECO stage.
* ``channel_fences`` stays pending as in release 3.0.
* The two ``tool:`` rows of ``signoff/pending`` belong to release 2.1.
