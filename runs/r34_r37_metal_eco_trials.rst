..
   ===========================================================================
   r34_r37_metal_eco_trials.rst : release 2.1 metal-only ECO trials
   ===========================================================================

===============================================
R34 to R37: release 2.1 metal-only ECO trials
===============================================

1. Runs
=======

Release 2.1 adds ``DROP_LOST`` in bit 16 of each ``DROP_COUNT`` and moves
``VCE_ID`` to 0x56434521, in the metal and via layers of the release 2.0 top
alone (*Coquimbo-VCE specification*, section 6.4). The four trials ran the
stage ``flow/coquimbo_vce/metal_eco.tcl`` on copies of R33, the release 2.0
top of the release run, in a development build folder whose ``flow/``
folder is that of the release run (/var/cache/coquimbo/rel21). Before any
ECO work, the digests of R33's final netlist and DEF and the sha256 list of
the release 2.0 hand-off were committed (``eco/base_2_0.digests``), and
``make eco-base-check`` passes on R33 and on trial R31's top, which has the
same netlist and DEF in another folder.

+-----+------------------------------------------+-----------------------------+
| Run | Part of the change (``ECO_PART``)        | Threads                     |
+=====+==========================================+=============================+
| R34 | revision bit 0 alone (``revision``)      | 4                           |
+-----+------------------------------------------+-----------------------------+
| R35 | the revision bit, lane 0's flag and the  | 4                           |
|     | bit-16 flop (``lane0``)                  |                             |
+-----+------------------------------------------+-----------------------------+
| R36 | the whole change (``all``), bit-16 flop  | 4                           |
|     | storing the bit                          |                             |
+-----+------------------------------------------+-----------------------------+
| R37 | the whole change, bit-16 flop storing    | 8                           |
|     | the complement                           |                             |
+-----+------------------------------------------+-----------------------------+

2. Search of the base and bill
==============================

``scripts/eco/net_search.py`` simulates every net of R33's final netlist
whose cone reads only the register block's and ring node's registers, over
8,192 biased states, and matches the functions the patch needs. Each lane's
increment enable, ``dropped_seen & (count != 0xFFFF)``, is an existing net
(the OA21 in front of the count's enables), so the saturated drop is
``dropped_seen & ~increment`` and no all-ones term has to be built. The
lane's performed ``DROP_COUNT`` read, the performed access, the read of
address 0x00 and the core reset also exist, in true or inverted form.

Read data bits 16, 17, 22, 25, 26, 28 and 30 are one flop in R33,
``u_regs.ring_read_data[28]``, as the review feared (H2). Bit 16 therefore
gets a spare flop of its own, and the ring node's bit-16 input is cut at the
AOI21 in front of ``u_ring_node.held_data[16]``, where the merged bit's AND
with the node's load select fans out to the seven bits.

The bill of the whole change, against the free spares within 50 um of the
centroids of ``u_regs`` and ``u_ring_node``, as the stage prints it:

.. code-block:: text

   bill of spares, used against free within 50.0 um of the register block and the ring node:
     nand2   15 of  33
     nor2     8 of  33
     inv      1 of  33
     buf      0 of  11
     aoi22    1 of  11
     oai21    0 of  11
     nand4    0 of  11
     nor4     1 of  11
     sdff     5 of  11

Each flag takes three NAND2 and one NOR2, the last one with the core reset,
and its flop. The read path of bit 16 takes four NOR2 (flag and read of each
lane), one NOR4, one AOI22 (hold and the ``VCE_ID`` read, its B inputs both
on the read of 0x00), two NAND2 (the OR and the core reset) and its flop, and
the ring node's load of the bit one NAND2 and one inverter. No unused input
of a used spare is left on its tie.

3. Findings
===========

R34 (revision bit alone): ``signoff run --only logic,timing`` against a
synthesis of the RTL with the revision change alone passed ``frozen``
(``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``, M8
and M9), ``equiv``, ``structure``, ``crossings``, ``constrained``,
``clocks`` and every timing check. ``rtl`` failed as it had to, since the
design's RTL holds the flags: "5 registers of the RTL have no partner:
u_regs.drop_lost[3] ... regs_read_data[16]". The frozen figures read one cell
added and one removed, although ``placement`` and ``base_layers`` read 0
changes: the TIEHI of bit 0, open in release 2.0, is counted as added and
the TIELO, open now, as removed.

R35 (lane 0): the stage's first two attempts stopped after detailed routing
with every new net unrouted, because ``global_route -start_incremental``
came after the rewiring; it now comes before it, as ``signoff help
closing`` gives. Routed, ``frozen``, ``structure``, ``crossings``,
``clocks`` and ``constrained`` accept a used spare flop on a counter leaf
and on a scan chain. ``equiv`` and ``rtl`` fail on the three missing flags,
as they must against the whole patched RTL.

R36 (whole change): ``equiv`` passes against the patched RTL's synthesis,
but ``rtl`` fails: "2 of 3275 registers' next states differ from the RTL:
u_ring_node.held_data[16], u_regs.ring_read_data[16]". The bit-16 flop
stored the bit, as synthesis does, so its QN net, named
``u_regs.ring_read_data[16]`` for the read data's crossing entry, carried
the complement, and the comparison with the RTL pairs a register with the
RTL's by its output net's name. R37 stores the complement in that flop, so
that the named net carries the bit: D is the NAND of the core reset and the
bit's next value.

R37 is the stage's final form. Its stage report:

.. code-block:: text

   read data bit 16 is held by u_regs.ring_read_data[28]$_SDFFE_PN0P_
   ring node cut at _14782_/B, load select net4622
   flop lost0 on spare_01_sdff_0: clock leaf clknet_leaf_7_clock_tap_core_out, arrival 389.0 ps, slew 26.5 ps at SS (counters' median 389.5 ps)
   flop read16 on spare_02_sdff_0: clock leaf clknet_leaf_19_clock_tap_core_out, arrival 391.8 ps, slew 26.2 ps at SS (counters' median 389.5 ps)
   flop read16: scan enable net5679, chain from net7061 through it to u_regs.ring_error$_SDFFE_PN0P_
   spares used: 31 (5 flops), listed in eco_spares.tsv
   nets given new wires: 71
   dont_touch set again on 28 cells and 7 nets
   after: worst setup 6.4 ps, worst hold 3.5 ps (flow mode, both corners, extracted)
   paths into the used spares: worst setup 160.8 ps, hold 12.9 ps

4. Sign-off and own checks of R37
=================================

A whole ``signoff run signoff/coquimbo_vce_eco.toml --record -j 8`` on R37
read SIGNOFF OPEN with 29 checks passed and one open: ``goals``, whose
``cells_added`` and ``cells_removed`` read 1 each against a bound of 0.
Both stand in ``signoff/pending`` under rows that start with ``tool:``. The
``frozen`` items ``placement`` and ``base_layers`` read 0 changes, the
frozen check's own netlists hold both cells of the revision pair, and
``make eco-check-cells``, which compares every component of the two DEFs,
reads "added 0, removed 0, moved 0, resized 0". The figures went into
runs/signoff.csv. An earlier whole run on the same database read a stale
patched copy, whose bench still expected 0x56434520, and failed the bench,
coverage, mutants, gatesim, power and ir checks for it; it is not counted.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 276 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail cells_added: 1 (at most 0) [open: tool: ...]
           fail cells_removed: 1 (at most 0) [open: tool: ...]
   SIGNOFF OPEN coquimbo_vce_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The own checks of release 2.0 ran on R37 with the sign-off run's netlist and
parasitics, as follows.

+--------------------------------------+------------------------------------------------------+
| Check                                | Result on R37                                        |
+======================================+======================================================+
| ``make eco-check-cells``, ``-bad``   | 0 cells added, removed, moved or resized in 83,658;  |
|                                      | a copy with one cell moved fails                     |
+--------------------------------------+------------------------------------------------------+
| ``make eco-check-spares``, ``-bad``  | 31 of 31 listed spares connected as listed, 726      |
|                                      | others tied and open; 128 gates and 6 flops still    |
|                                      | free near the register block; a spare tied again, a  |
|                                      | changed list, a renamed spare, the release 2.0 top   |
|                                      | and a missing list fail                              |
+--------------------------------------+------------------------------------------------------+
| ``make eco-check-revision``,         | pairs at metal revision 1, bit 0 on its TIEHI and    |
| ``-bad``                             | the TIELO open, bits 1 to 3 as in release 2.0;       |
|                                      | 0x56434521 read from the netlist; release 2.0 at     |
|                                      | metal revision 1 fails                               |
+--------------------------------------+------------------------------------------------------+
| ``make check-flat-timing``           | func SS setup +6.1 ps, hold +5.6 ps; func FF hold    |
|                                      | +3.1 ps; shift FF hold +2.8 ps                       |
+--------------------------------------+------------------------------------------------------+
| ``make check-clocks``                | insertion 410.6 ps at SS and 268.4 ps at FF, skew    |
|                                      | 84.8 ps and 78.5 ps under OCV                        |
+--------------------------------------+------------------------------------------------------+
| ``make check-targets``               | utilization 54.6%, hold buffers 5.05% of the top's   |
|                                      | area without spares                                  |
+--------------------------------------+------------------------------------------------------+
| ``make check-scan``                  | 8 chains of 1,870 to 1,875 flops, 14,970 scan flops, |
|                                      | 138 spare flops off the chains, flush passes         |
+--------------------------------------+------------------------------------------------------+
| ``make check-grid-vias``             | pass at both levels                                  |
+--------------------------------------+------------------------------------------------------+
| ``make drop-map``                    | worst 11.7 mV (1.67%) of VDD                         |
+--------------------------------------+------------------------------------------------------+
| ``make eco-check-lef``               | block LEF of release 2.1 equal to release 2.0's      |
+--------------------------------------+------------------------------------------------------+
| patched copy                         | unit proof with ten bad inputs, four-state check,    |
|                                      | read latency (5 cycles) and their bad inputs pass    |
+--------------------------------------+------------------------------------------------------+
| ``make check-budgets``               | pass in all four placements, func and shift, SS and  |
|                                      | FF; readout outside hold +2.2 ps and partition pin   |
|                                      | latency 135.5 to 136.5 ps at SS, as in release 2.0;  |
|                                      | port slacks moved by 0.7 ps at most                  |
+--------------------------------------+------------------------------------------------------+
| hand-off                             | 35 views with release 2.1 in the manifest; read-back |
|                                      | passes in all 22 sessions; drop-in and the five bad  |
|                                      | inputs pass                                          |
+--------------------------------------+------------------------------------------------------+

R37 repeats. ``make eco-layout TOP_THREADS=8`` in a clean clone of commit
4b05d15 with an empty ``build/eco`` and the same release 2.0 ``flow/``
folder passed the base comparison, ran the stage and wrote a final netlist
and DEF equal to R37's once the build folder's path is set aside, with the
same spare list; run again, it kept the layout on its stamp. A whole
``signoff run signoff/coquimbo_vce_eco.toml -j 8`` in that clone, after
``make eco-synth``, read SIGNOFF OPEN on the same two rows, with ``record``
passing all 20 figures against runs/signoff.csv (the lock reads not
applicable outside the project's checkout).

5. Before and after
===================

The table gives sign-off's figures of R37 against those of R33, the
release 2.0 top.

+--------------------------------+----------------------+--------------------------------+
| Figure                         | R33 (2.0)            | R37                            |
+================================+======================+================================+
| setup slack, SS                | +5.6 ps              | +6.1 ps                        |
+--------------------------------+----------------------+--------------------------------+
| hold slack, worst corner       | +2.9 ps              | +2.8 ps                        |
+--------------------------------+----------------------+--------------------------------+
| cell area                      | 2,538.2 um2          | 2,538.2 um2                    |
+--------------------------------+----------------------+--------------------------------+
| power                          | 190.73 mW            | 190.74 mW                      |
+--------------------------------+----------------------+--------------------------------+
| static drop, VDD and VSS       | 1.67% and 1.77%      | 1.67% and 1.77%                |
+--------------------------------+----------------------+--------------------------------+
| excepted endpoints             | 334                  | 344                            |
+--------------------------------+----------------------+--------------------------------+
| skew under OCV, SS and FF      | 84.8 and 78.5 ps     | 84.8 and 78.5 ps               |
+--------------------------------+----------------------+--------------------------------+
| nets rerouted                  | n/a                  | 71 (bound 140)                 |
+--------------------------------+----------------------+--------------------------------+
| layers changed                 | n/a                  | M1 to M7 and their vias; M8    |
|                                |                      | and M9 unchanged               |
+--------------------------------+----------------------+--------------------------------+

Sign-off counts ten more excepted endpoints than in R33, and the five used
flops add ten data and scan inputs; the list of excepted endpoints was not
read to match them one by one.

6. What failed or went unchecked
================================

* The release run of 2.1 has not been made. Every figure here comes from a
  development build folder whose ``flow/`` is that of the release 2.0 run.
* ``coquimbo_vce_eco`` reads SIGNOFF OPEN, not PASS, on the two ``tool:``
  rows, and ``signoff run --release`` cannot pass while they stand.
* The spare list is written by the stage before routing, and nothing ties
  the list to the database it describes but the folder.
* The nets that the router rerouted were not compared one by one with those
  that the stage rewired; the frozen figure equals the stage's count (71).
* Trial R35 was judged against the whole patched RTL, so its ``equiv`` and
  ``rtl`` failures on the three missing flags were expected and say nothing
  of lane 0's flag.
