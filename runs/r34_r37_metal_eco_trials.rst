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

SIGNOFF_R37_PLACEHOLDER

5. Before and after
===================

FIGURES_PLACEHOLDER

6. What failed or went unchecked
================================

UNCHECKED_PLACEHOLDER
