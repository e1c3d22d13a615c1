..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

==================
Coquimbo-VCE runs
==================

1. Table of runs
================

Every run that decided something is listed below, oldest first. Slacks are at
SS (0.63 V, 100 C) in the ``func`` mode with 5% derates and 25 ps setup
uncertainty, and hold is the worst over SS and FF. Before the clock tree the
clocks are ideal and the parasitics are the placement estimate, so hold is
not yet meaningful there. From R07 on, the figures are sign-off's on the
database after the ECO stage, and DRC counts the markers that sign-off
judges in its sampled windows.

+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| Run | Level        | Stage reached      | WNS (ps)  | TNS (ns) | Hold    | Overflow | DRC    | Area (um2)       |
|     |              |                    |           |          | WNS (ps)|          |        |                  |
+=====+==============+====================+===========+==========+=========+==========+========+==================+
| R01 | ``vce_lane`` | synthesis, T swept | not timed | n/a      | n/a     | n/a      | n/a    | 4,488 at T = 12  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R02 | ``vce_lane`` | detailed placement | -117.4    | -16.5    | n/a     | n/a      | n/a    | not recorded     |
|     | T = 16       |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R03 | ``vce_lane`` | detailed placement | +110.3    | 0        | +8.6    | n/a      | n/a    | 5,289 cells,     |
|     | T = 12       |                    |           |          |         |          |        | 722 SRAM         |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R04 | top          | global placement   | -355.2    | -373.5   | n/a     | n/a      | n/a    | 2,336 cells      |
|     |              | (flow mode)        |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R05 | top          | detailed placement | +6.6      | 0        | +19.4   | n/a      | n/a    | 2,334 cells      |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R06 | ``vce_lane`` | global route       | +51.7     | n/a      | +10.0   | 0        | n/a    | 5,652 cells,     |
|     | T = 12       |                    |           |          |         |          |        | 722 SRAM         |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R07 | ``vce_lane`` | ECO on the routed  | +32.1     | 0        | +9.8    | 0        | 0      | 5,634 cells,     |
|     | T = 12       | database, sign-off |           |          |         |          |        | 722 SRAM         |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R08 | top          | ECO on the routed  | -3.6      | -0.019   | met     | 0        | 437    | 2,491 cells,     |
|     |              | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R09 | ``vce_lane`` | ECO on the routed  | +32.1     | 0        | +7.5    | 0        | 0      | 5,633 cells,     |
|     | T = 12       | database, sign-off |           |          |         |          |        | 722 SRAM         |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R10 | top          | ECO on the routed  | +2.7      | 0        | +3.6    | 0        | 0      | 2,382 cells,     |
|     |              | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R11 | top, new     | ECO on the routed  | -0.7      | -0.001   | +1.5    | 0        | 0      | 2,384 cells,     |
|     | partition    | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
|     | views        | (release run 1)    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R12 | top          | ECO with 5 ps of   | +8.6      | 0        | +1.5    | 0        | 0      | 2,384 cells,     |
|     |              | setup in hand,     |           |          |         |          |        | 2 x 361 SRAM     |
|     |              | sign-off           |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R13 | ``vce_lane`` | ECO on the routed  | +45.3     | 0        | +9.8    | 0        | 0      | 5,671 cells,     |
|     | port budgets | database, sign-off |           |          |         |          |        | 722 SRAM         |
|     | by group     |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R14 | top with     | ECO on the routed  | +8.5      | 0        | +2.8    | 0        | 0      | 2,463 cells,     |
|     | response     | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
|     | repeaters    | (VSS drop open)    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R15 | top trial,   | ECO on the routed  | +7.5      | 0        | +3.2    | 0        | 0      | 2,467 cells,     |
|     | rows beside  | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
|     | the halos    | (one slew miss)    |           |          |         |          |        |                  |
|     | empty        |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R16 | top trial,   | ECO on the routed  | +13.2     | 0        | +1.1    | 0        | 0      | 2,469 cells,     |
|     | merged views | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
|     | and leaf     | (record only)      |           |          |         |          |        |                  |
|     | target       |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R17 | ``vce_lane`` | ECO on the routed  | +45.3     | 0        | +9.8    | 0        | 0      | 5,671 cells,     |
|     | release 1.1  | database, sign-off |           |          |         |          |        | 722 SRAM         |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R18 | top,         | ECO on the routed  | +13.2     | 0        | +1.1    | 0        | 0      | 2,469 cells,     |
|     | release 1.1  | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R19 | top trial,   | ECO of release 1.2 | +13.2     | 0        | +1.2    | 0        | 0      | 2,479 um2 cells, |
|     | release 1.2  | on the routed R18, |           |          |         |          |        | 116 added        |
|     | ECO          | sign-off           |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R20 | ``vce_lane`` | ECO on the routed  | +45.3     | 0        | +9.8    | 0        | 0      | 5,671 cells,     |
|     | release 1.2  | database, sign-off |           |          |         |          |        | 722 SRAM         |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R21 | top,         | ECO on the routed  | +13.2     | 0        | +1.1    | 0        | 0      | 2,469 cells,     |
|     | release 1.2  | database, sign-off |           |          |         |          |        | 2 x 361 SRAM     |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R22 | top,         | ECO of release 1.2 | +13.2     | 0        | +1.2    | 0        | 0      | 2,479 um2 cells, |
|     | release 1.2  | on the routed R21, |           |          |         |          |        | 116 added        |
|     | run          | sign-off           |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R23 | both, trial  | spare groups on    | not       | n/a      | +1.2    | n/a      | n/a    | 3 and 4 groups   |
|     | on release   | copies of R20 and  | changed   |          | top     |          |        |                  |
|     | 1.2          | R22, logic and     |           |          |         |          |        |                  |
|     |              | timing sign-off    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R24 | ``vce_lane`` | ECO on the routed  | +51.0     | 0        | +9.8    | 0        | 0      | 5,709 um2 cells, |
|     | release 2.0  | database, sign-off |           |          |         |          |        | 30.2 spares      |
|     | development  |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R25 | top,         | ECO on the routed  | +12.7     | 0        | +2.5    | 0        | 0      | 2,540 um2 cells, |
|     | release 2.0  | database, sign-off |           |          |         |          |        | 66.2 spares      |
|     | development  | (grid and ir fail) |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R26 | top, PDN fix | ECO on the routed  | +12.7     | 0        | +2.5    | 0        | 0      | equal to R25     |
|     |              | database, sign-off |           |          |         |          |        |                  |
|     |              | (grid, ir pass)    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R27 | top, trial   | clock tree, early  | n/a       | n/a      | n/a     | n/a      | n/a    | 191 sinks        |
|     |              | sinks delayed,     |           |          |         |          |        | delayed          |
|     |              | stopped            |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R28 | top, trial   | early sinks over   | +5.6      | 0        | +2.8    | 0        | 0      | 2 sinks delayed, |
|     |              | 1.25 stages        | (flat)    |          | (flat)  |          |        | skew 84.8 ps     |
|     |              | delayed, timed     |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R29 | ``vce_lane`` | ECO on the routed  | +51.0     | 0        | +9.8    | 0        | 0      | 5,709 um2 cells, |
|     | release 2.0  | database, sign-off |           |          |         |          |        | 30.2 spares      |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R30 | top,         | ECO on the routed  | +5.6      | 0        | +2.8    | 0        | 0      | 2,536 um2 cells, |
|     | release 2.0  | database, sign-off |           |          |         |          |        | 66.2 spares      |
|     | run          | (budget check      |           |          |         |          |        |                  |
|     |              | -2.6 ps)           |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R31 | top, trial   | ECO stage with the | +5.6      | 0        | +2.9    | 0        | 0      | 2,538 um2 cells, |
|     | on R30       | output budgets,    |           |          |         |          |        | 27 budget        |
|     |              | sign-off (budget   |           |          |         |          |        | buffers          |
|     |              | check +2.2 ps)     |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R32 | ``vce_lane`` | ECO on the routed  | +51.0     | 0        | +9.8    | 0        | 0      | 5,709 um2 cells, |
|     | release 2.0  | database, sign-off |           |          |         |          |        | 30.2 spares      |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R33 | top,         | ECO on the routed  | +5.6      | 0        | +2.9    | 0        | 0      | 2,538 um2 cells, |
|     | release 2.0  | database, sign-off |           |          |         |          |        | 66.2 spares      |
|     | run          | (budget check      |           |          |         |          |        |                  |
|     |              | +2.2 ps)           |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R34 | top, trial   | revision bit       | +5.6      | 0        | +2.9    | 0        | 0      | 2,538 um2 cells, |
|     | on R33       | alone, logic and   |           |          |         |          |        | no cell changed  |
|     |              | timing             |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R35 | top, trial   | lane 0's flag and  | +5.6      | 0        | +2.8    | 0        | 0      | 2,538 um2 cells, |
|     | on R33       | the bit-16 flop,   |           |          |         |          |        | 13 spares used   |
|     |              | logic and timing   |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R36 | top, trial   | whole change,      | +6.3      | 0        | +2.8    | 0        | 0      | 2,538 um2 cells, |
|     | on R33       | logic and timing   |           |          |         |          |        | 31 spares used   |
|     |              | (rtl fails on bit  |           |          |         |          |        |                  |
|     |              | 16)                |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R37 | top, trial   | whole change,      | +6.1      | 0        | +2.8    | 0        | 0      | 2,538 um2 cells, |
|     | on R33       | whole sign-off     |           |          |         |          |        | 31 spares used   |
|     |              | (OPEN on two tool: |           |          |         |          |        |                  |
|     |              | rows)              |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R38 | ``vce_lane`` | ECO on the routed  | +51.0     | 0        | +9.8    | 0        | 0      | 5,709 um2 cells, |
|     | release 2.1  | database, sign-off |           |          |         |          |        | as R32           |
|     | run (base)   |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R39 | top,         | ECO on the routed  | +5.6      | 0        | +2.9    | 0        | 0      | 2,538 um2 cells, |
|     | release 2.1  | database, sign-off |           |          |         |          |        | as R33 (base     |
|     | run (base)   |                    |           |          |         |          |        | comparison)      |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R40 | top,         | metal-only ECO on  | +6.1      | 0        | +2.8    | 0        | 0      | 2,538 um2 cells, |
|     | release 2.1  | R39, sign-off      |           |          |         |          |        | 31 spares used,  |
|     | run          | (OPEN on two tool: |           |          |         |          |        | as R37           |
|     |              | rows)              |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R41 | ``vce_lane`` | ECO on the routed  | +51.0     | 0        | +9.8    | 0        | 0      | 5,709 um2 cells, |
|     | release 3.0  | database, sign-off |           |          |         |          |        | as R32           |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R42 | top,         | ECO on the routed  | -10.5     | -0.029   | +2.1    | 0        | 0      | 2,556 um2 cells  |
|     | release 3.0  | database, sign-off |           |          |         |          |        |                  |
|     | run          | (FAIL)             |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R43 | top, second  | ECO, second pass   | -10.0     | -0.030   | +2.5    | 0        | 0      | 2,557 um2 cells  |
|     | ECO pass     | on the routed      |           |          |         |          |        |                  |
|     |              | result, sign-off   |           |          |         |          |        |                  |
|     |              | (FAIL)             |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R44 | top, trial   | second pass by     | +5.7      | 0        | +2.5    | 0        | 0      | 2,557 um2 cells  |
|     | on R43's     | cell sizes,        |           |          |         |          |        |                  |
|     | first pass   | sign-off           |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R45 | ``vce_lane`` | ECO on the routed  | +51.0     | 0        | +9.8    | 0        | 0      | 5,709 um2 cells, |
|     | release 3.0  | database, sign-off |           |          |         |          |        | as R41           |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R46 | top, spare   | ECO on the routed  | +6.3      | 0        | +2.8    | 0        | 0      | 2,557 um2 cells, |
|     | line, from   | database, sign-off |           |          |         |          |        | 54 spare groups  |
|     | global       | (FAIL, one slew    |           |          |         |          |        |                  |
|     | placement    | pin)               |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R47 | top,         | ECO on the routed  | +6.3      | 0        | +2.8    | 0        | 0      | 2,557 um2 cells, |
|     | release 3.0  | database, sign-off |           |          |         |          |        | 54 spare groups  |
|     | run          |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R48 | both levels, | partition detailed | not timed | n/a      | n/a     | 0        | n/a    | stopped          |
|     | router EOL   | route, stopped     |           |          |         |          |        | (9,588 router    |
|     | rule         | after 3 iterations |           |          |         |          |        | violations)      |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R49 | ``vce_lane`` | ECO on the routed  | +51.0     | 0        | +9.8    | 0        | 0      | 5,709 um2 cells; |
|     | release 3.1  | database, sign-off |           |          |         |          |        | 6,430 M3.S.2     |
|     | run          |                    |           |          |         |          |        | gaps (own check) |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R50 | top,         | ECO on the routed  | +6.0      | 0        | +3.0    | 0        | 0      | 2,556 um2 cells; |
|     | release 3.1  | database, sign-off |           |          |         |          |        | 26,409 M3.S.2    |
|     | run, trunk   |                    |           |          |         |          |        | gaps (own check) |
|     | at 3 widths  |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R51 | ``vce_lane`` | finish; the ECO    | not timed | n/a      | n/a     | 0        | n/a    | no M3.S.2 gap at |
|     | trial,       | stage failed on    |           |          |         |          |        | finish           |
|     | router EOL   | pin access         |           |          |         |          |        |                  |
|     | rule         |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R52 | ``vce_lane`` | finish; stopped in | not timed | n/a      | n/a     | 0        | n/a    | one M3.S.2 gap   |
|     | release 3.2  | the ECO stage      |           |          |         |          |        | of 23.0 nm at    |
|     | run, M3      |                    |           |          |         |          |        | finish           |
|     | landings 40  |                    |           |          |         |          |        |                  |
|     | nm tall      |                    |           |          |         |          |        |                  |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R53 | ``vce_lane`` | ECO on the routed  | +47.4     | 0        | +9.4    | 0        | 0      | 5,709 um2 cells; |
|     | release 3.2  | database, sign-off |           |          |         |          |        | no gap under its |
|     | run          |                    |           |          |         |          |        | rule             |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+
| R53 | top,         | ECO on the routed  | +6.0      | 0        | +3.0    | 0        | 0      | 2,558 um2 cells; |
|     | release 3.2  | database, sign-off |           |          |         |          |        | no gap under its |
|     | run          |                    |           |          |         |          |        | rule             |
+-----+--------------+--------------------+-----------+----------+---------+----------+--------+------------------+

2. Records
==========

* R01 and R03: ``runs/r03_lane_terms_per_pass.rst``
* R02: ``runs/r02_lane_accumulator_load.rst``
* R04 and R05: ``runs/r05_top_placement.rst``
* R06: ``runs/r06_lane_global_route.rst``
* R07: ``runs/r07_lane_signoff.rst``
* R08: ``runs/r08_top_signoff.rst``
* R09: ``runs/r09_lane_bank_vias.rst``
* R10: ``runs/r10_top_closure.rst``
* R11 and R12, and the two release runs: ``runs/r11_r12_partition_views.rst``
* Release run 3 of R09 and R12, the release verdicts and the hand-off
  models: ``runs/release_run3.rst``
* R13, R14 and the top trial R15, the partition port budgets by group, the response repeaters,
  the partition views written as the hand-off models and the exceptions'
  endpoints: ``runs/r13_r14_partition_contract.rst``
* The top trial R16, the merged partition views, the top's leaf target and
  the release 1.1 run (R17 and R18): ``runs/r16_r18_release_1_1.rst``
* The hand-off of R17 and R18 with the block SDC left without the partition
  pin constants: ``runs/r17_r18_handoff_sdc.rst``
* The trial R19, the release 1.2 ECO on the release 1.1 top:
  ``runs/r19_drop_count_eco.rst``
* The second mutant draw of the top (seed 2) and the proofs that answer its
  three survivors: ``runs/mutants_seed2.rst``
* The release 1.2 run (R20 to R22) and its release steps:
  ``runs/r20_r22_release_1_2.rst``
* The spare trial R23 on copies of release 1.2: ``runs/r23_spare_trial.rst``
* The release 2.0 development runs R24 to R28:
  ``runs/r24_r28_release_2_0_development.rst``
* The first release 2.0 run (R29 and R30), its release steps and the top
  trial R31 on the partition output budgets: ``runs/r29_r30_release_2_0.rst``
* The release 2.0 run (R32 and R33) and its release steps:
  ``runs/r32_r33_release_2_0.rst``
* The release 2.1 trials R34 to R37 on copies of R33:
  ``runs/r34_r37_metal_eco_trials.rst``
* The release 2.1 run (R38 to R40) and its release steps:
  ``runs/r38_r40_release_2_1.rst``
* The first release 3.0 runs (R41 to R43) and the trial R44 of the top's
  second ECO pass: ``runs/r41_r44_release_3_0.rst``
* The release 3.0 run (R45 to R47) and its release steps:
  ``runs/r45_r47_release_3_0.rst``
* The release 3.1 run (R49 and R50), the stopped run R48, the trial R51
  with an end-of-line rule for the router, and the release steps:
  ``runs/r48_r51_release_3_1.rst``
* The release 3.2 run (R52 and R53) and its release steps:
  ``runs/r52_r53_release_3_2.rst``
