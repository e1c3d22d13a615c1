..
   ===========================================================================
   r17_r18_handoff_sdc.rst : block hand-off SDC without partition pin constants
   ===========================================================================

============================================================
Hand-off of R17 and R18: block SDC without the pin constants
============================================================

1. Cause
========

The hand-off of release 1.1 failed its read-back in the block model sessions
at SS, TT and FF (*Coquimbo-VCE runs*, R16 to R18, section 4). The top's SDC
holds the three low energy bits of every partition at 0 by case analysis on
the partition pins, because the partition views give those pins no arc.
``scripts/handoff/sdc.tcl`` copies every constraint into the block's plain
SDC, and a session that reads the block as one model has no partition pins:

.. code-block:: text

   MISS constraints: .../coquimbo_vce_func_SS.sdc: 12 messages, first: Warning 363:
        coquimbo_vce_func_SS.sdc line 4329, pin 'u_lane0/rd_data[0]' not found.
   readback model coquimbo_vce func SS: 1 miss(es)

2. Fix
======

The block's SDC is now written by ``sdc.tcl`` into ``work/sdc/full`` and
then passed through ``scripts/handoff/block_sdc.tcl``, which leaves out each
case analysis on a partition pin and names the pins in the file's header.
A line is left out only where the partition netlist ties the pin to the
held value (``TIELOx1_ASAP7_75t_L`` on ``rd_data[0..2]``), so flat timing,
which reads that netlist, keeps the constant. Any other case analysis on a
partition pin stops the hand-off. The partition's abstract stage reads
``sdc.tcl``, so that script was left as it is, and no input of the stage
changed: the eight project files that its stamp manifest of R17 lists have
the same checksums.

``make handoff-bad-inputs`` gained two cases: the block SDC with
``set_case_analysis 0 [get_pins {u_lane0/rd_data[0]}]`` added again must
fail the block model session's constraints item, and the filter must refuse
``set_case_analysis 1`` on ``u_lane2/rd_data[1]``, which the partition ties
to 0.

3. Run
======

The hand-off was built again at commit 8075b91 from an empty work folder on
the databases, extraction and netlists of R17 and R18, with
``HANDOFF_THREADS=4`` and ``HANDOFF_RELEASE=1.1``, in this order: ``make
handoff``, ``handoff-readback``, ``handoff-bad-inputs``, ``check-dropin`` and
``check-dropin-bad``. Every Liberty file, netlist, abstract and parasitics
file and the GDS came out equal to the release 1.1 hand-off byte for byte,
the block models included. The plain SDCs differ in the header line that
names the database, which was read from another folder, and the six block
SDCs also in the 12 lines and the note that names them. Every port slack
file of the read-back, in the netlist, flat and model sessions, equals
release 1.1's, so the lines left out changed no port slack.

.. code-block:: text

   block_sdc: 12 case analyses on partition pins left out of coquimbo_vce_func_SS.sdc
   ok   constraints: .../coquimbo_vce_func_SS.sdc reads in a plain session without messages
   ok   compared: 2850 port slacks against flat_coquimbo_vce_func_SS.slack
   readback model coquimbo_vce func SS: 0 miss(es)

The block model sessions read as follows before and after the fix.

+--------+-------------------------------------+-------------------------------------+
| Corner | Release 1.1 hand-off                | This run                            |
+========+=====================================+=====================================+
| SS     | FAIL, constraints (12 messages);    | PASS; setup +1.27 ps, hold +1.03 ps |
|        | setup +1.27 ps, hold +1.03 ps       |                                     |
+--------+-------------------------------------+-------------------------------------+
| TT     | FAIL, constraints (12 messages);    | PASS; setup +1.34 ps, hold +1.10 ps |
|        | setup +1.34 ps, hold +1.10 ps       |                                     |
+--------+-------------------------------------+-------------------------------------+
| FF     | FAIL, constraints (12 messages);    | PASS; setup +1.36 ps, hold +1.14 ps |
|        | setup +1.36 ps, hold +1.14 ps       |                                     |
+--------+-------------------------------------+-------------------------------------+

The steps took the following wall times on this machine.

+------------------------+-------------------------------------------+---------------+
| Step                   | Result                                    | Wall time     |
+========================+===========================================+===============+
| ``handoff``            | 35 files in ``MANIFEST.csv``              | 26 min 3 s    |
+------------------------+-------------------------------------------+---------------+
| ``handoff-readback``   | PASS in all 22 sessions                   | 5 min 53 s    |
+------------------------+-------------------------------------------+---------------+
| ``handoff-bad-inputs`` | each of the 5 bad inputs fails as it must | 19 s          |
+------------------------+-------------------------------------------+---------------+
| ``check-dropin``       | PASS at both levels                       | under 1 s     |
+------------------------+-------------------------------------------+---------------+
| ``check-dropin-bad``   | each of the 2 bad inputs fails as it must | 1 s           |
+------------------------+-------------------------------------------+---------------+

The partition's three model sessions take most of ``handoff`` (192 to
228 s each), and the block's three 166 to 173 s each.

4. Not run
==========

* ``handoff-budgets`` and ``check-budgets`` were not run, so the manifest
  has no budget table (36 files in release 1.1). ``check-budgets`` also
  writes ``doc/budgets_measured.rst``, and neither script was changed.
* The hand-off was not built on the ECO'd top of release 1.2 in this run.
  It was built on trial R19 later (runs/r19_drop_count_eco.rst), after
  ``make handoff`` was made to take the ECO'd top by default into
  ``build/handoff``, with ``HANDOFF_TOP_DATABASE=release`` for the released
  top into ``build/handoff_1_1``.
