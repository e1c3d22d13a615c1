..
   ===========================================================================
   mutants_seed2.rst : second mutant draw of the top
   ===========================================================================

=========================================
Second mutant draw of the top (seed 2)
=========================================

1. Cause
========

The top's mutants were drawn a second time on the release 1.1 RTL with
``signoff run signoff/coquimbo_vce.toml --only mutants --seed 2 -j 2``. The
check passed both bars, 29 of 30 and 18 of 20, with three survivors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 786 s
     note: survivor 22 (all): rtl/coquimbo_vce.v:229: bit 0 of a constant inverted
           in 'cfg_enable <= 4'd0;', in the logic of cfg_enable
     note: survivor 93 (control): rtl/vce_stream.v:55: '~dropping | push_first'
           stuck at 1, in the logic of u_stream0.accept
     note: survivor 104 (control): rtl/vce_lane_control.v:50: u_lane2.u_input.enable
           stuck at 1 in 'word_valid & enable', in the logic of
           u_lane2.u_multiples.u_cg_multiples.enable

2. Diagnosis
============

None of the three can change a port, as read from the RTL. This is not
proved at the ports.

* Mutant 22 drives ``cfg_enable[0]`` high in reset. Partition 0 samples it
  in the cycle before its own reset acts, when the retiming registers are
  already in reset and give it no valid word, and everything that the enable
  drives in that cycle is reset at the next edge. At the release the enable
  falls at the first edge, two edges before the partition leaves reset.
* Mutant 93 lets stream 0 take words of a cut set. A word is in flight from
  the coefficient bank for three cycles, and the bank stops a disabled lane
  and starts its next set at beat 0. Two performed writes of ``LANE_ENABLE``
  lie many more than three cycles apart, because each is a ring access over
  the four-phase handshake.
* Mutant 104 clocks the sample multiples of lane 2 for every valid word of
  the disabled lane. A disabled lane writes no bank and ends no estimate,
  and each dwell after the enable starts with a load, so only power changes.

The bench already checks what the ports must show in these cases: a core
reset in mid-traffic with every lane enabled and with all disabled, no
stream after a reset without an enable, and a disable in the middle of a
set followed by an enable, after which a beat without ``coefL_first`` fails.

3. Fix
======

Each fault is answered by a proof, as mutants 97 and 99 were.

+----------+-------------------------------+---------------------------------------------+
| Mutant   | Proof                         | Bad case in ``make check-proofs-bad``       |
+==========+===============================+=============================================+
| 22       | ``vce_enable_reset`` (new):   | ``bad_top_enable_reset.sed``, constant of   |
|          | each ``cfg_enable`` is 0 after| ``cfg_enable`` in reset set to 1            |
|          | every edge in core reset and  |                                             |
|          | follows ``LANE_ENABLE`` one   |                                             |
|          | edge later otherwise          |                                             |
+----------+-------------------------------+---------------------------------------------+
| 93       | ``vce_stream_credit``: words  | ``bad_stream_cut.sed``, accept without the  |
|          | of a cut set wait for the     | drop term                                   |
|          | next beat 0                   |                                             |
+----------+-------------------------------+---------------------------------------------+
| 104      | ``vce_lane_idle``: the        | ``bad_lane_control_accept.sed``, accept     |
|          | multiples take only valid     | without the enable                          |
|          | words of an enabled lane      |                                             |
+----------+-------------------------------+---------------------------------------------+

The new proof reads the top with the reset block and the registers in full
and every other instance as a cut point. It needs no reset assumption,
because both properties hold from any state.

4. Results
==========

The bad cases, from ``make check-proofs-bad``:

.. code-block:: text

   PASS  enable proof on lane 0 enabled during a core reset: failed as it must
   PASS  stream queue proof on words of a cut set taken: failed as it must
   PASS  idle proof on multiples clocked for a disabled lane: failed as it must
   failed assertion ... vce_enable_reset.sv:52.17-52.44 step 2
   failed assertion ... vce_stream_credit.sv:144.13-144.60 step 4
   failed assertion ... vce_lane_idle.sv:126.13-126.54 step 2

The mutant check itself cannot change, since the bench and the draw are
unchanged.

+-------------------------------------+-------------------+-------------------+
| Run                                 | Before            | After             |
+=====================================+===================+===================+
| mutants, default draw               | 30 of 30, 18 of 20| 30 of 30, 18 of 20|
+-------------------------------------+-------------------+-------------------+
| mutants, seed 2                     | 29 of 30, 18 of 20| 29 of 30, 18 of 20|
+-------------------------------------+-------------------+-------------------+
| faults of the seed 2 survivors      | no check failed   | a proof fails on  |
|                                     |                   | each              |
+-------------------------------------+-------------------+-------------------+

5. Runs and what was not checked
================================

Each run below had its own output folder and two threads.

+---------------------------------------------------------------+------------------------------------------+
| Command                                                       | Result                                   |
+===============================================================+==========================================+
| ``signoff run signoff/coquimbo_vce.toml --only mutants        | PASS, survivors 22, 93 and 104           |
| --seed 2``                                                    |                                          |
+---------------------------------------------------------------+------------------------------------------+
| ``signoff run signoff/coquimbo_vce.toml --only                | SIGNOFF PARTIAL, design, bench, coverage |
| lock,design,bench,coverage,mutants``                          | and mutants PASS (30 of 30, 18 of 20)    |
+---------------------------------------------------------------+------------------------------------------+
| the same with ``--seed 2``                                    | SIGNOFF PARTIAL, the same four PASS,     |
|                                                               | survivors 22, 93 and 104                 |
+---------------------------------------------------------------+------------------------------------------+
| ``make eco-source``, then ``signoff run                       | SIGNOFF PARTIAL, the same four PASS on   |
| signoff/coquimbo_vce_eco.toml --only                          | the patched copy (30 of 30, 18 of 20)    |
| lock,design,bench,coverage,mutants``                          |                                          |
+---------------------------------------------------------------+------------------------------------------+
| ``signoff run signoff/vce_lane.toml --only bench``            | SIGNOFF PARTIAL, bench PASS              |
+---------------------------------------------------------------+------------------------------------------+
| ``make check-proofs``                                         | 5 of 5 PASS in 2 min 52 s                |
+---------------------------------------------------------------+------------------------------------------+
| ``make check-proofs-bad``                                     | 7 of 7 PASS in 26 s                      |
+---------------------------------------------------------------+------------------------------------------+

The bench and the ECO's bench patch are unchanged, so the patch applies as
before. The lock check read N/A in these runs, because the work tree that ran them
has no lock folder beside it. ``rtl/`` and the limits files are unchanged by
this work. That none of the three mutants changes a port rests on the
reasoning of section 2 and was not proved. The new proof holds the enable
register to its rule and does not judge what the partition does with the
enable.
