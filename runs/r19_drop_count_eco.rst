..
   ===========================================================================
   r19_drop_count_eco.rst : trial of the release 1.2 ECO on the released top
   ===========================================================================

==========================================================
R19: the release 1.2 register ECO on the release 1.1 top
==========================================================

1. Run
======

R19 is the ECO of release 1.2 (*Coquimbo-VCE specification*, section 9)
made on the databases of the release 1.1 run (R17 partition, R18 top) in a
development build folder: ``make eco-source eco-synth eco-layout`` at 8
threads, then ``signoff run signoff/coquimbo_vce_eco.toml -j 8 --record``,
the own checks with the ECO's settings of ``make signoff``, and the hand-off
on the ECO'd top. It is a trial, not the release run of 1.2, which is one
``make signoff`` from an empty build folder and has not been made.

The resynthesis of the patched copy took 35 s and gave 13,484 cells (13,322
for release 1.1). The ECO stage took about 25 minutes at 8 threads, of which
the router took 10, with the final report and the GDS merge after it.

The stage was run once more at 10 threads (12 min 17 s), after its paths
report was written by redirection (the captured text had come out empty)
and the stamp steps were made safe under ``make -n``. Its report equals the
first one line for line, and its database equals it in every cell's master
and place and in every net's wires. The sign-off figures below are those of
this database.

2. First trials
===============

The first stage gated the count at the inputs of the increment logic, with
an OR on each count flop output. The held ring address then ran through the
carry chain, and the stage's own check stopped it:

.. code-block:: text

   after the ECO, flow mode, both corners, extracted parasitics
   DROP_COUNT inputs            max worst slack    -57.6 ps over 64 endpoints
   paths through the new cells, max: worst slack -57.6 ps

The clear now acts at the count inputs behind the increment logic. Bits 1 to
15 are gated, and bit 0 takes the drop unless the core is in reset. The
saturation still blocks the drop at the increment logic's input. This took
116 logic cells, against 114 before.

The second stage met its timing, but sign-off failed routing on 18,322
minimum-area and 1,129 corner-spacing markers over the whole die, and LVS on
one M2 wire missing from the GDS. The stage wrote its database after
extraction, and extraction had reordered every wire of the block. Compared
with the start, 18,205 nets had other wires, against 293 for the flow's own
ECO stage of release 1.1. The database is now written ahead of extraction,
as the flow's final report does, and 152 nets changed.

The ``[frozen]`` table first excepted ``FILLER_*``, and the check failed it:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 64 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

The check counts no fill or decap cell as a change, so the table now has no
``except``.

3. The ECO
==========

The window is 30.8 x 27.9 um (x 286.2 to 317.0 um, y 22.4 to 50.3 um),
spanning the count, drop and read data registers with a margin of 3 um.
Its 3,453 fill and decap cells were removed, the 116 gates were placed by
the detailed placer with every other cell held, and 3,459 fill and decap
cells filled the window again, none outside it. The stage's report reads:

.. code-block:: text

   before the ECO, flow mode, both corners, released parasitics
   DROP_COUNT inputs            max worst slack    276.5 ps over 64 endpoints
   DROP_COUNT inputs            min worst slack     38.2 ps over 64 endpoints
   after the ECO, flow mode, both corners, extracted parasitics
   DROP_COUNT inputs            max worst slack     80.8 ps over 64 endpoints
   DROP_COUNT inputs            min worst slack     46.7 ps over 64 endpoints
   read data bits 0 and 1       max worst slack    187.8 ps over 2 endpoints
   logic cells added 116, removed 0, moved 0, resized 0

The paths through the new cells were read in flat timing over both levels,
with sign-off's parasitics, in every session. The worst are on the ring
crossing into the count inputs at SS, within the 0.9 ns bound.

+---------+--------+-------------------+------------------+
| Mode    | Corner | Setup slack (ps)  | Hold slack (ps)  |
+=========+========+===================+==================+
| func    | SS     | +80.8             | +123.8           |
+---------+--------+-------------------+------------------+
| func    | FF     | +471.9            | +55.4            |
+---------+--------+-------------------+------------------+
| shift   | SS     | +9,171.8          | +107.6           |
+---------+--------+-------------------+------------------+
| shift   | FF     | +9,562.9          | +46.7            |
+---------+--------+-------------------+------------------+

The stage's own report of the paths through the new cells gives, for the
group of the ring crossing's bound, the identifier bits first:

.. code-block:: text

   Startpoint: u_ring_node.core_address[1]$_SDFFE_PN0P_
   Endpoint: u_regs.ring_read_data[1]$_SDFFE_PN0P_
   Path Group: path delay
                                   242.72   slack (MET)

``runs/coquimbo_vce_eco_window.png`` shows the window with the new cells
highlighted.

4. Sign-off
===========

The first sign-off of the ECO's configuration, on the 8-thread database,
read SIGNOFF PASS with 30 checks passed and antenna, rebuilt, faults and
record not applicable, and its figures were recorded in ``runs/signoff.csv``
under ``coquimbo_vce_eco`` by that run (``--record``). The sign-off of the
10-thread database, without ``--record``, read SIGNOFF PASS with 31 checks,
the record among them:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  crossings    7 of 7 items passed, 55 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS coquimbo_vce_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``frozen`` figures and the goals of the specification, section 9.3, are
as follows.

+---------------------+---------+----------+
| Figure              | Goal    | R19      |
+=====================+=========+==========+
| logic cells added   | 130     | 116      |
+---------------------+---------+----------+
| logic cells removed | 0       | 0        |
+---------------------+---------+----------+
| logic cells moved   | 0       | 0        |
+---------------------+---------+----------+
| cells resized       |         | 0        |
+---------------------+---------+----------+
| nets rerouted       | 600     | 269      |
+---------------------+---------+----------+

The ECO'd top compares with the released one as follows. The figures of
release 1.1 are those of R18.

+------------------------------------+---------------------+---------------------+
| Figure                             | Release 1.1 (R18)   | ECO'd top (R19)     |
+====================================+=====================+=====================+
| setup slack, sign-off              | +13.2 ps            | +13.2 ps            |
+------------------------------------+---------------------+---------------------+
| hold slack, sign-off               | +1.1 ps             | +1.2 ps             |
+------------------------------------+---------------------+---------------------+
| flat timing, worst setup and hold  | +13.2 ps (func SS), | +13.2 ps (func SS), |
|                                    | +1.1 ps (shift FF)  | +1.2 ps (func and   |
|                                    |                     | shift FF)           |
+------------------------------------+---------------------+---------------------+
| skew under OCV, SS and FF          | 94.5 and 85.9 ps    | 94.5 and 85.9 ps    |
+------------------------------------+---------------------+---------------------+
| clock insertion, SS                | 422.3 ps            | 422.3 ps            |
+------------------------------------+---------------------+---------------------+
| cell area of the top               | 2,462.7 um2         | 2,479.4 um2         |
+------------------------------------+---------------------+---------------------+
| hold buffers                       | 5.30%               | 5.27%               |
+------------------------------------+---------------------+---------------------+
| static drop, VDD and VSS           | 1.67% and 1.77%     | 1.67% and 1.77%     |
+------------------------------------+---------------------+---------------------+
| power of the workload              | 190.58 mW           | 190.58 mW           |
+------------------------------------+---------------------+---------------------+
| wire length                        | 195,431 um          | 196,307 um          |
+------------------------------------+---------------------+---------------------+
| excepted endpoints                 | 230                 | 358                 |
+------------------------------------+---------------------+---------------------+

``scripts/exception_endpoints.tcl`` in ``func`` names the growth. The bound
of the ring crossing and its hold false path each gained the 64 count
inputs, and no other exception changed:

.. code-block:: text

   release 1.1:
   exception line 157    54 endpoints  set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
   exception line 159    54 endpoints  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
   R19:
   exception line 157   118 endpoints  set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
   exception line 159   118 endpoints  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

The plan expected about 64, since it counted each endpoint once.

5. Own checks on the ECO'd top
==============================

The checks below ran with the settings that ``make signoff`` gives them on
the ECO'd top (``ECO_CHECK_VARS`` of the Makefile).

+---------------------------------+------------------------------------------------+
| Check                           | Result                                         |
+=================================+================================================+
| ``check-flat-timing``           | PASS in all four sessions                      |
+---------------------------------+------------------------------------------------+
| ``check-clocks``                | PASS: 94.5 ps under OCV at SS, 85.9 ps at FF   |
+---------------------------------+------------------------------------------------+
| ``check-targets``               | PASS: SLVT 0%, hold buffers 5.27%, channels    |
|                                 | 6 to 10 um                                     |
+---------------------------------+------------------------------------------------+
| ``check-grid-vias`` and its bad | PASS, and both bad inputs fail as they must    |
| inputs                          |                                                |
+---------------------------------+------------------------------------------------+
| ``check-scan``                  | PASS: all 8 chains of both levels flush        |
+---------------------------------+------------------------------------------------+
| ``check-bad-inputs``            | PASS: each of the 14 bad inputs fails as it    |
|                                 | must                                           |
+---------------------------------+------------------------------------------------+
| ``drop-map``                    | worst drop 11.7 mV (1.67%) at x 558.0 y 52.5   |
|                                 | um, as R18                                     |
+---------------------------------+------------------------------------------------+
| ``check-budgets``               | PASS, the figures within 1.1 ps of R18's       |
+---------------------------------+------------------------------------------------+

``make handoff`` built the 35 views of the ECO'd block in 21 min 28 s at 6
threads, with release 1.2 in its manifest, and ``make handoff-readback`` then
passed all 22 sessions in 5 min 51 s. In the block model sessions the
constraints item now reads without messages, and the model is within
1.36 ps of flat timing at SS, TT and FF, as on the release 1.1 databases
(runs/r17_r18_handoff_sdc.rst):

.. code-block:: text

   ok   constraints: .../coquimbo_vce_func_SS.sdc reads in a plain session without messages
   largest setup difference +1.27 ps at coef0_data[4], tolerance 10.0 ps
   largest hold difference +1.03 ps at rx0_sample[86], tolerance 10.0 ps

``handoff-bad-inputs`` (5 cases), ``check-dropin`` at both levels and
``check-dropin-bad`` passed.

The unit proof and the copies of the function checks ran on the patched
copy: ``check-proof-eco`` passes by k-induction with its 20 covers reached,
``check-proof-eco-bad`` fails on the wrapping counter and on the clear that
gives 0, ``eco-xcheck`` passes (1,240 core and 282 ring edges) and fails
without reset, and ``eco-check-read-latency`` reads every lane within 7
cycles and fails at a limit of 4.

6. Not done or open
===================

* This is no release run. ``make signoff`` from an empty build folder, the
  release bars and the hand-off of the release run are still to be made.
* The hand-off has 35 files: the budget sheet's measured column is not
  among them, and *Coquimbo-VCE budget sheet* keeps the figures of R17 and
  R18, since R19 is a trial.
* The bench's ``drop_clear`` run aims its reads from a model of the ring
  crossing, which it checks against its own plan but cannot see.
* The resynthesized copy is the reference of equivalence only. The ECO
  itself was made by hand in the stage script, from the RTL's rules.
