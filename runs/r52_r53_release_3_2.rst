..
   ===========================================================================
   r52_r53_release_3_2.rst : the release 3.2 run and its release steps
   ===========================================================================

==================================================
R52 and R53: the release 3.2 run
==================================================

1. The gaps of release 3.1
==========================

Release 3.1 missed rule M3.S.2 of the ASAP7 design rule manual (section
3.12: an M3 edge of 36 nm or less 25 nm from a longer one): 6,430 gaps of
21.0 nm in the partition and 26,409 in the block (runs R49 and R50,
``runs/r48_r51_release_3_1.rst``). Each gap lies beside an M3 landing of the
supply grid's M2-M5 via stacks. Read in R49's floorplan database, such a
landing is the V2 via's M3 enclosure (198 x 28 nm), the V3 via's (184 x
34 nm) and pdngen's fill between them (198 x 34 nm): a rectangle 34 nm tall,
whose vertical sides are short edges. The router keeps 18 nm from them to
the signal wire on the next M3 track, as the technology LEF tells it; with
the wire's own edge that measures 21.0 nm between the merged shapes.

2. Changes since release 3.1
============================

+---------+---------------------------------------------+----------------------------------------------+
| Commit  | Change                                      | Reason                                       |
+=========+=============================================+==============================================+
| 7a5ea01 | a POST_PDN hook of both levels draws one M3 | the landing's four edges become long edges,  |
|         | rectangle over each grid landing, as wide   | so that the 21 nm beside it is a side-to-side|
|         | as it and 40 nm tall about its centre       | spacing (M3.S.1, 18 nm)                      |
|         | (``flow/common/grid_landings.tcl``; the     |                                              |
|         | partition's hook ``flow/vce_lane/post_pdn   |                                              |
|         | .tcl`` runs the bank vias first)            |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| c3810cf | the ECO stage draws a landing 37 nm tall,   | R52's finish GDS: one wire end 23.0 nm below |
|         | without the added 3 nm on one side, where   | a landing (section 3)                        |
|         | an M3 shape of another net lies within      |                                              |
|         | 25 nm of that side                          |                                              |
|         | (``flow/common/landing_trim.tcl``, sourced  |                                              |
|         | by ``flow/common/eco.tcl``)                 |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| 79e2a5c | ``signoff/pending`` lists the gap miss of   | release 3.1 was not signed off               |
|         | release 3.1 (``short_edge_gaps``), and the  |                                              |
|         | documents say so                            |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| 9cc06d5 | specification section 6.3; the hand-off     |                                              |
|         | manifest names release 3.2                  |                                              |
+---------+---------------------------------------------+----------------------------------------------+

Both scripts are stage inputs of the content stamps (the floorplan stage and
the ECO stage of each level). The RTL, the constraints, ``VCE_ID``
(0x56434530), the outlines, the pins, the clock plan and the budgets are
those of release 3.1.

On the platform's stock ``gcd`` design (a trial outside the project, four
threads), the hook drew 56 landings; the design routed with no violation,
and the gap check met all 15 rules of M1 to M6, where the stock flow leaves
8 M3.S.2 gaps of 21.0 nm.

3. Runs
=======

+-----+------------------------------------------+------------------------------------------------------+
| Run | Made by                                  | Outcome                                              |
+=====+==========================================+======================================================+
| R52 | ``make signoff THREADS=12                | the partition's stages from synthesis to finish;     |
|     | LANE_THREADS=12`` in a clean clone of    | stopped at 13:25 UTC in the partition's ECO stage,   |
|     | commit 7a5ea01, empty build folder,      | once the finish GDS showed one gap (below)           |
|     | started 12:13 UTC                        |                                                      |
+-----+------------------------------------------+------------------------------------------------------+
| R53 | the same command in the same clone moved | partition SIGNOFF PASS, 28 checks, setup +47.4 ps,   |
|     | to commit c3810cf, started 13:25:45 UTC  | hold +9.4 ps; top SIGNOFF PASS, 29 checks, setup     |
|     |                                          | +6.0 ps, hold +3.0 ps; no gap under its rule at      |
|     |                                          | either level                                         |
+-----+------------------------------------------+------------------------------------------------------+

R52 and R53 are one build from an empty build folder: R53 kept the
partition's stages from synthesis to finish by their stamps (same inputs by
content, same thread count) and made the partition's ECO stage and views and
the whole top. Both levels ran at twelve threads. A CI dry run of commit
79e2a5c shared the machine at low priority during R52's synthesis and
placement, and release steps 2, 3 and 5 ran beside R53's own checks.

The partition's global route equalled R49's (capacity 1,128,455, usage
465,302, no overflow): the landings change no placement. Its detailed route
converged in 34 min: 18,241, 4,726, 4,297, 188, 18, 10 and 10 violations
after the first seven iterations, and none after the eighth (R49: 18,355,
4,654 and 4,126 after the first three). On R52's finish GDS the gap check
met 13 of the 14 rules of M1 to M5 and found one M3.S.2 gap of 23.0 nm at
(43.092, 29.117) to (43.110, 29.140) um: an 18 nm wire end 23 nm below a
landing's bottom edge, where pdngen's landing would have left 26 nm. The
router keeps 18 nm from a wire end to a long edge. The ECO stage now trims
such a landing (commit c3810cf); R52 was stopped so that R53 would rerun
that stage.

In R53 the partition's ECO stage added 60 cells, rerouted 251 nets in one
route attempt (1,011, 257, 214, 2 and 0 violations; 14 min) and trimmed one
landing. The top's two ECO passes added 300 and 4 cells;
its trim found no landing with a shape within 25 nm in either pass. The top's
detailed route converged from 5,652 violations to none in five iterations.

4. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition: setup +47.431 ps (func SS), hold +9.406 ps (FF), 5,709.3 um2
of cells, 43,720 cells, no router violation, static drop 0.18%, 43.0 mW.
The top: setup +5.980 ps (func SS), hold +3.017 ps (FF), 17,971 cells with
2,558.4 um2 of cell area, power 190.8 mW at TT, static drop 1.67% on VDD
and 1.77% on VSS, no DRC marker in its sampled windows (103,522 markers in
17 rules that sign-off does not judge), coverage 99.7% of lines and 99.6% of branches, and
``record`` passed against ``runs/signoff.csv``.

The gap check on the final GDS of both levels:

.. code-block:: text

   vce_lane      GAP PASS 14 of 14 rules met    (M1 to M5)
   coquimbo_vce  GAP PASS 22 of 22 rules met

R53's own checks, each with its bad inputs (``make signoff``):

+--------------------------------------+------------------------------------------------------+
| Check                                | Result on R53                                        |
+======================================+======================================================+
| ``make vce_lane-check-views``,       | within 5.17 ps at SS, TT and FF; the fast view read  |
| ``-bad``                             | at SS fails                                          |
+--------------------------------------+------------------------------------------------------+
| ``make check-short-gaps``            | 14 of 14 rules met in the partition, 22 of 22 in the |
|                                      | block                                                |
+--------------------------------------+------------------------------------------------------+
| ``make check-short-gaps-bad``        | the clean case passes; the tip-to-side and           |
|                                      | adjacent-track case fails on those two rules alone;  |
|                                      | a missing GDS stops the check                        |
+--------------------------------------+------------------------------------------------------+
| ``make check-flat-timing``           | func SS setup +6.0 ps and hold +12.0 ps, func FF     |
|                                      | hold +3.0 ps, shift FF hold +3.0 ps; port reference  |
|                                      | of ``clk`` 361.5 ps at SS and 213.2 ps at FF over    |
|                                      | the top's 3,161 registers, of ``ring_clk`` 273.5 ps  |
|                                      | and 167.6 ps                                         |
+--------------------------------------+------------------------------------------------------+
| ``make check-clocks``                | insertion 409.0 ps at SS and 268.1 ps at FF, skew    |
|                                      | 89.8 ps and 79.2 ps under OCV (47.3 ps and 50.1 ps   |
|                                      | nominal)                                             |
+--------------------------------------+------------------------------------------------------+
| ``make check-targets``               | utilization 54.6%, SLVT 24.9% and 0%, hold buffers   |
|                                      | 3.58% and 4.89%, channels 5.98 to 10.02 um           |
+--------------------------------------+------------------------------------------------------+
| ``make check-scan``                  | 8 chains of 1,870 to 1,875 flops at the top (14,970  |
|                                      | scan flops) and 366 to 367 in the partition, flush   |
|                                      | passes                                               |
+--------------------------------------+------------------------------------------------------+
| ``make check-bad-inputs``            | each of the flat timing, clock, target, scan and     |
|                                      | budget checks fails on its bad inputs                |
+--------------------------------------+------------------------------------------------------+
| ``make check-budgets``               | pass in all four placements, func and shift, SS and  |
|                                      | FF; partition pins 135.1 to 137.0 ps at SS and 86.5  |
|                                      | to 87.6 ps at FF; the readout's outside hold +3.8 ps |
+--------------------------------------+------------------------------------------------------+
| ``make check-read-latency``,         | every lane read within 5 cycles; the limit of 4      |
| ``-bad``                             | fails                                                |
+--------------------------------------+------------------------------------------------------+
| ``make check-grid-vias``, ``-bad``   | pass at both levels, the tall landings counted as M3 |
|                                      | stripes; the bad inputs fail                         |
+--------------------------------------+------------------------------------------------------+
| ``make check-dropin``, ``-bad``      | both abstracts as the frozen pin tables; ``clk``     |
|                                      | moved and a missing abstract fail                    |
+--------------------------------------+------------------------------------------------------+
| ``make check-spares``, ``-bad``      | pass at both levels: 23 and 54 groups, 0.53% and     |
|                                      | 2.74% of cell area, worst coverage 22.03 and 23.33   |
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

R53's ``make signoff`` ended at 16:07:22 UTC with exit status 0, after
2 h 42 min, and its log holds no FAIL line. The drop map, the pictures and
the pin tables were written in the clone; the pin tables and the spare
picture came out equal to the committed ones, and the routed pictures of
both levels and the drop map were taken into ``runs/``.
``runs/signoff.csv`` was not rewritten: R53's ``record`` check passed
against it as it stood.

5. DRC in other windows
=======================

Sign-off's deck reads 141 of the top's 704 windows of 10 um, drawn by a
seed. ``signoff run signoff/coquimbo_vce.toml --only drc --seed 5 -j 8`` on
R53's top (its own ``--out``, 767 s) drew other windows: no judged marker,
and 103,475 markers in the 18 rules that sign-off does not judge. Among
those, 219 lie in the square from (480, 90) to (490, 100) um, which holds
the place of release 3.0's M7.W.3 marker, so that window was read; the
default draw of R53's run holds no marker there. No other seed was run, and
the partition was read in the 36 windows of its own run alone.

6. Release steps
================

The release steps of *Coquimbo-VCE releases*, section 13.3, ran in a
checkout of commit 9cc06d5 beside the locked limits with ``build/`` linked
to R53's build folder, steps 2, 3 and 5 beside R53's own checks:

+------+--------------------------------------------------+----------------------------------------------------+
| Step | Command                                          | Result                                             |
+======+==================================================+====================================================+
| 2    | ``make handoff HANDOFF_WORK=/var/cache/...``     | 35 files, manifest release 3.2                     |
|      | (absolute path)                                  |                                                    |
+------+--------------------------------------------------+----------------------------------------------------+
| 3    | ``make handoff-readback handoff-bad-inputs``     | the views item and 21 read-back sessions pass, the |
|      |                                                  | largest difference 1.29 ps; the two drop-in, the   |
|      |                                                  | wrong-corner and the two tie-held bad inputs fail  |
+------+--------------------------------------------------+----------------------------------------------------+
| 4    | ``make handoff-budgets check-budgets``           | budgets pass, 0 misses; the measured column copied |
|      | ``HANDOFF_BUDGET_RUNS="R52 and R53"``            | into ``doc/budgets_measured.rst``                  |
+------+--------------------------------------------------+----------------------------------------------------+
| 5    | ``signoff run signoff/LEVEL.toml --release -j 4``| ``vce_lane``: SIGNOFF PASS, 29 passed (lock        |
|      |                                                  | included); ``coquimbo_vce``: SIGNOFF PASS, 30      |
|      |                                                  | passed                                             |
+------+--------------------------------------------------+----------------------------------------------------+

The commits after 9cc06d5 change documents and records, and remove the
``short_edge_gaps`` row of release 3.1 from ``signoff/pending``; no stage
input.

7. Open items
=============

* ``channel_fences`` stays pending as in release 3.0.
* The two ``tool:`` rows of ``signoff/pending`` belong to release 2.1.
* The gap check does not measure M4 to M7 rules S.4 and S.5, the
  corner-to-corner rules S.6 of M1 to M3, nor rules S.5 to S.8 of M8 and M9
  (``scripts/short_edge_gaps.py``).
