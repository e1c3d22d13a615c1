..
   ===========================================================================
   r02_lane_accumulator_load.rst : accumulator load path at placement
   ===========================================================================

=====================================
R02: accumulator load path at T = 16
=====================================

1. Cause
========

An early partition RTL (T = 16) placed in a trial outline of 162 x 99.09 um
missed setup at SS in ``func`` by 117.4 ps (TNS -16.5 ns, ideal clock,
3_place.odb, no timing repair). The worst path ran from the dwell position
counter through a combinational decode of the column's load, a buffer tree
of fanout 30 and the clear gates ahead of three carry-save levels and the
27-bit accumulator adder.

.. code-block:: text

   u_control/position_low_3 (QN 75 ps) -> INV -> AND2 -> AND3 -> 2 buffers
   -> AND2 (column 14 decode, 312 ps) -> buffer tree, fanout 30 (414 ps)
   -> NOR2 -> XNOR -> XNOR -> XOR -> prefix adder (8 levels)
   -> column[14].u_accumulate/correlation[26]/D at 978 ps, required 861 ps

2. Fix
======

The column start is registered in each column, and the accumulators keep
their sum in carry-save form, so the load no longer waits for a decode and a
carry chain. The bank write path takes two cycles to form the final value.

3. Result
=========

+----------------------+--------------+------------------+
| Figure               | R02, T = 16  | R03, T = 12      |
+======================+==============+==================+
| Setup WNS, func, SS  | -117.4 ps    | +110.3 ps        |
+----------------------+--------------+------------------+
| Setup TNS            | -16.5 ns     | 0                |
+----------------------+--------------+------------------+

R03 also changed T and the outline, so the gain is not the fix's alone.
