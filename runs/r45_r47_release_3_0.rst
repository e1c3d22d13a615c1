..
   ===========================================================================
   r45_r47_release_3_0.rst : the release 3.0 run and its release steps
   ===========================================================================

==================================================
R45 to R47: the release 3.0 run
==================================================

1. Changes since R43
====================

R43 (runs/r41_r44_release_3_0.rst) missed the top's setup by 10.0 ps and
the spare rule by one cell. Three flow changes followed, and none changes
the RTL, the constraints or a limit:

+---------+---------------------------------------------+----------------------------------------------+
| Commit  | Change                                      | Reason                                       |
+=========+=============================================+==============================================+
| 58d4e73 | the top's second ECO pass repairs setup by  | the repair times a net that it changes       |
|         | cell sizes alone                            | without wires (R43, trial R44)               |
+---------+---------------------------------------------+----------------------------------------------+
| a7c9cc0 | a line of three spare groups along the east | ``wire5601`` of R43, section 2               |
|         | edge of the top's centre channel            |                                              |
|         | (``flow/coquimbo_vce/global_place.tcl``)    |                                              |
+---------+---------------------------------------------+----------------------------------------------+
| d70e969 | the top's ECO swaps a slew pin's driver of  | ``place5414/A`` of R46, section 3            |
|         | the largest RVT size to LVT                 |                                              |
|         | (``flow/coquimbo_vce/eco_slew_vt.tcl``)     |                                              |
+---------+---------------------------------------------+----------------------------------------------+

2. The spare cell that R43 left out of reach
=============================================

``wire5601`` is a BUFx12f_ASAP7_75t_R that ``repair_design`` inserted in
the placement stage (3_4_place_resized) at (386.3, 52.2) um, over
``u_lane2``, on a net from ``place4527`` in the centre channel to
``wire1654`` east of ``u_lane2``. Detailed placement moved it 45 um west
to the nearest free row, at (340.9, 51.8) um, against the partition's
west edge (x = 344.0 um). The spare groups are placed at global placement,
before the buffer existed. The centre channel, 56 um wide, had its core
groups around the register block in its west half, and no line of groups
along its east edge, so the cell came to lie 27.35 um from the nearest
group against the rule of 25 um.

Commit a7c9cc0 adds a line of three groups 3 um west of ``u_lane2``, over
the partition's 85 um height. A trial placement in a development build
(8 threads) and R46 itself placed them at x = 338.04 um and y = 24.03,
52.38 and 80.46 um; the top then has 54 groups (52 in R43), 2.98% of the
placed cell area at placement, and the spare check on R46's placement
read a worst coverage of 23.44 um. On R47's final database:

.. code-block:: text

   PASS groups: 54 complete of 54 (11 core, 39 plain, 4 narrow), 856 spare cells
   PASS coverage: worst 23.44 um at output1149 (nearest group spare_14), 0 of 17090 logic cells beyond 25 um, 0 off the rows measured at the nearest row
   PASS area: 2.74% (70.1 um2 of spare cells in 2556.6 um2 of standard cells without fill, decap and tap), limit under 3%

3. The slew pin of R46
======================

R46's sign-off failed on ``electrical`` alone:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 65 s
           fail slew/func/SS: 1 pins over; worst place5414/A 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place5414/A 0.3202 ns (at most 0.32)

The net runs from ``wire2636`` at the west edge, which buffers
``ring_in_data[2]``, 142 um over ``u_lane0`` to ``place5414`` in the
channel east of it; the top places no cell over a partition. The ECO
stage's slew rounds had sized ``wire2636`` from BUFx16f to BUFx24, the
largest RVT buffer (324.7 ps to 320.3 ps in the first pass), and
``repair_design`` found the pin in both passes but changed nothing, since
it times routed nets without wires. In a session on R46's final database
and extraction, the same pin read:

+------------------------------------------------------+-----------+
| ``wire2636`` / ``place5414``                         | Slew      |
+======================================================+===========+
| BUFx24_ASAP7_75t_R / BUFx3_ASAP7_75t_R (R46)         | 320.24 ps |
+------------------------------------------------------+-----------+
| BUFx24_ASAP7_75t_L / BUFx3_ASAP7_75t_R               | 317.23 ps |
+------------------------------------------------------+-----------+
| BUFx24_ASAP7_75t_L / BUFx2_ASAP7_75t_R               | 316.37 ps |
+------------------------------------------------------+-----------+
| BUFx24_ASAP7_75t_R / BUFx2_ASAP7_75t_R               | 319.37 ps |
+------------------------------------------------------+-----------+

Commit d70e969 takes the first of these: the top's ECO stage, before its
slew rounds, swaps a slew pin's buffer or inverter driver that has no
larger RVT size to the same cell in LVT, a threshold voltage the top
already uses. The cell keeps its place and its nets their extraction. In
R47 the first pass swapped nothing and the second pass swapped
``wire2636`` alone; the stage's slack stayed at +1.56 ps setup and
+3.17 ps hold, as in R46.

4. Runs
=======

+-----+------------------------------------------+------------------------------------------------------+
| Run | Made by                                  | Outcome                                              |
+=====+==========================================+======================================================+
| R45 | ``make signoff THREADS=8`` in a clean    | partition: SIGNOFF PASS, 28 checks; the ECO stage    |
|     | clone of commit a7c9cc0 with R43's build | and the views were redone, since ``eco.tcl`` changed |
|     | folder copied, started 15:54 UTC         | at 58d4e73; netlist and DEF equal to R41's           |
+-----+------------------------------------------+------------------------------------------------------+
| R46 | the same run, the top from global        | top: SIGNOFF FAIL on ``electrical`` alone (section   |
|     | placement to GDS and its ECO stage, then | 3); every own check passed; exit 2 at 19:30 UTC      |
|     | every own check                          |                                                      |
+-----+------------------------------------------+------------------------------------------------------+
| R47 | ``make signoff THREADS=8`` in a clean    | both levels SIGNOFF PASS (28 and 29 checks);         |
|     | clone of commit d70e969 with R45's and   | every own check passed; exit 0 at 20:39:08 UTC       |
|     | R46's build folder copied, started       |                                                      |
|     | 18:12:24 UTC; it redid the top's ECO     |                                                      |
|     | stage alone                              |                                                      |
+-----+------------------------------------------+------------------------------------------------------+

Every stage that R45 to R47 kept by its stamps was made from an empty
build folder in R41 and R42 (commit 0bd99fe, eight threads), and the
stamps compare each stage's inputs by content. No single run from an empty
build folder was made at commit d70e969.

5. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's figures equal R41's and release 2.0's: setup +50.985 ps,
hold +9.775 ps, 5,709 um2 of cells. The top's: setup +6.3 ps (func SS),
hold +2.8 ps, 17,946 cells with 2,556.6 um2 of cell area, power 190.7 mW
at TT, static drop 1.67% on VDD and 1.77% on VSS, no DRC marker in 141 of
the 704 windows, coverage 99.7% of lines and 99.6% of branches, mutants 30
of 30 and 18 of 20, and ``record`` passed against ``runs/signoff.csv`` as it stood (release
2.0's rows and R42's endpoint counts).

R47's own checks, each with its bad inputs (``make signoff``):

+--------------------------------------+------------------------------------------------------+
| Check                                | Result on R45 and R47                                |
+======================================+======================================================+
| ``make vce_lane-check-views``,       | within 5.15 ps at SS, TT and FF; the fast view read  |
| ``-bad``                             | at SS fails                                          |
+--------------------------------------+------------------------------------------------------+
| ``make check-flat-timing``           | func SS setup +6.3 ps and hold +4.3 ps, func FF hold |
|                                      | +3.0 ps, shift FF hold +2.8 ps; port reference of    |
|                                      | ``clk`` 361.4 ps at SS and 214.3 ps at FF over the   |
|                                      | top's 3,161 registers                                |
+--------------------------------------+------------------------------------------------------+
| ``make check-clocks``                | insertion 410.1 ps at SS and 270.9 ps at FF, skew    |
|                                      | 87.6 ps and 83.5 ps under OCV (41.3 ps and 55.0 ps   |
|                                      | nominal)                                             |
+--------------------------------------+------------------------------------------------------+
| ``make check-targets``               | utilization 54.6%, SLVT 24.9% and 0%, hold buffers   |
|                                      | 3.58% and 4.94%, channels 5.98 to 10.02 um           |
+--------------------------------------+------------------------------------------------------+
| ``make check-scan``                  | 8 chains of 1,870 to 1,875 flops at the top (14,970  |
|                                      | scan flops) and 366 to 367 in the partition, flush   |
|                                      | passes                                               |
+--------------------------------------+------------------------------------------------------+
| ``make check-bad-inputs``            | each of the flat timing, clock, target, scan and     |
|                                      | budget checks fails on its bad inputs                |
+--------------------------------------+------------------------------------------------------+
| ``make check-budgets``               | pass in all four placements, func and shift, SS and  |
|                                      | FF; partition pins 135.1 to 137.8 ps at SS and 87.7  |
|                                      | to 90.0 ps at FF; the readout's outside hold +1.9 ps |
+--------------------------------------+------------------------------------------------------+
| ``make check-read-latency``, ``-bad``| every lane read within 5 cycles; the limit of 4      |
|                                      | fails                                                |
+--------------------------------------+------------------------------------------------------+
| ``make check-grid-vias``, ``-bad``   | pass at both levels; the bad inputs fail             |
+--------------------------------------+------------------------------------------------------+
| ``make check-dropin``, ``-bad``      | both abstracts as the frozen pin tables; ``clk``     |
|                                      | moved and a missing abstract fail                    |
+--------------------------------------+------------------------------------------------------+
| ``make check-spares``, ``-bad``      | pass at both levels (section 2); the four bad inputs |
|                                      | fail                                                 |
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

R47's ``make signoff`` ended at 20:39:08 UTC with exit status 0, after
2 h 27 min, and its log holds no FAIL line. The drop map, the pictures and
the pin tables were written in the clone. The pin tables and the
partition's picture came out equal to the committed ones; the top's routed
picture, spares picture and drop map in ``runs/`` are those of R47.

6. Release steps
================

The release steps (*Coquimbo-VCE releases*, section 11.3) ran on R45's
and R47's databases from a checkout of commit d70e969 beside the locked
limits, with ``build/`` linked to the clone's build folder, while R47's own
checks ran.

+----------------------------------------------+----------------------------+--------------------------+
| Step                                         | Expected                   | R45 and R47              |
+==============================================+============================+==========================+
| ``signoff run --release``, ``vce_lane``      | SIGNOFF PASS               | SIGNOFF PASS, 29 checks  |
|                                              |                            | (lock passes)            |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --release``,                   | SIGNOFF PASS               | SIGNOFF PASS, 30 checks  |
| ``coquimbo_vce``                             |                            | (lock passes)            |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff``                             | views with release 3.0 in  | 35 files, manifest       |
| ``HANDOFF_WORK=build/handoff_release``       | the manifest               | "release 3.0", 33 min    |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-readback``                    | every session passes       | pass in all 22 sessions; |
|                                              |                            | each model within 1.50   |
|                                              |                            | ps                       |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-bad-inputs``                  | each fails                 | with the relative folder |
|                                              |                            | the block SDC case broke |
|                                              |                            | on a missing file (exit  |
|                                              |                            | 2); with the absolute    |
|                                              |                            | folder each of 5 fails   |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-budgets check-budgets``       | no miss; the budget sheet's| 0 misses; the measured   |
| ``HANDOFF_BUDGET_RUNS="R45 and R47"``        | measured column rewritten  | column now reads R45 and |
|                                              |                            | R47                      |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --record``, both levels,       | ``runs/signoff.csv`` holds | SIGNOFF PASS, 28 and 29  |
| each with its own ``--out``                  | the run's figures          | checks; the partition's  |
|                                              |                            | rows unchanged, the      |
|                                              |                            | top's rewritten          |
+----------------------------------------------+----------------------------+--------------------------+

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs left the partition's rows of ``runs/signoff.csv`` as they
were, since its figures equal release 2.0's, and rewrote the top's: cell
area 2,538.25 to 2,556.65 um2, setup slack +5.613 to +6.251 ps, hold
+2.866 to +2.829 ps, power 190.734 to 190.722 mW, synthesized cells 13,606
to 13,826 and wire length 194,860 to 196,442 um. The endpoint counts of
R42 stood.

The bad input that failed for the wrong reason was the block SDC that
holds ``u_lane0/rd_data[0]`` again: its folder links the block netlist by
``$(H)/coquimbo_vce.v``, which a relative ``HANDOFF_WORK`` leaves
dangling, and the session stopped on the missing file instead of the
expected miss, so the target failed as it should on a result it could not
judge. Commit 0e04e42 takes the folder as an absolute path.

Of the 35 files, the partition's LEF, its six timing views and six SDCs,
and the block LEF equal release 2.0's by the digests in
``eco/base_2_0.digests`` (14 of 14 listed there); the other 21, the GDS,
the netlists, the extractions, the block's models and SDCs, differ.

7. What failed or went unchecked
================================

* No single run from an empty build folder was made at the release
  commit; section 4 lists what each run redid and what it kept.
* R46 failed sign-off on one slew pin by 0.2 ps, and R47's repair leaves
  that pin 2.8 ps under the limit. The repair runs only where a slew pin
  is left, and acts on buffers and inverters alone.
* The channel rule stays open (``channel_fences``): in R46's global
  placement, which R47 kept, 37 of the 273 registers of ``u_stream0`` and
  46 of ``u_stream3`` lie in their channels, against 270 and 272 of
  ``u_stream1`` and ``u_stream2``.
* The release steps' hand-off folder was given as a relative path, and
  ``handoff-bad-inputs`` failed on it until it ran again with the absolute
  path (section 6). The recipe of section 11.3 of *Coquimbo-VCE releases*
  now says so for commit d70e969.
