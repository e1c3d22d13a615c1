..
   ===========================================================================
   interface.rst : ports, registers and cycle behaviour of both levels
   ===========================================================================

=====================================
Coquimbo-VCE ports and registers
=====================================

1. Conventions
==============

All functional logic of the core domain runs on the rising edge of ``clk``
and all ring logic on the rising edge of ``ring_clk``. "Sampled at edge n"
means the value present at the port just before rising edge n. Cycle
counts are in ``clk`` cycles unless stated. Every control flop of both
domains has a synchronous reset. Data flops that are always qualified by a
valid flag, and the synchronizer flops (``vce_sync``), have none. The data
outputs of the block are not defined while their valid is low, unless stated.

Port timing budgets are referred to the mean clock arrival at the
registers behind the port, not to the clock pin of the block.

This document describes releases 1.1, 1.2, 2.0, 2.1 and 3.0 of the block.
They differ in ``VCE_ID`` and ``DROP_COUNT`` (sections 5.3 to 5.6). Release
2.0 keeps the ``DROP_COUNT`` of release 1.2, release 2.1 adds the
``DROP_LOST`` flag in its bit 16, and release 3.0 has the function of release
2.1. Release 3.0 keeps every other rule of this document. The releases before
it break one rule of section 4.2 under back-pressure: when a lane's set waits
for its stream, an estimate that ends while the estimate before it is divided
can be written over the waiting set, so that a mixed set is sent or an
estimate is lost without a drop being counted.

2. Top-level ports
==================

The ports of ``coquimbo_vce`` are listed below. L is the lane number, 0 to
3, and each lane has its own copy of the lane and coefficient ports.

+-----------------------+-----+-------+-------+----------------------------------------------+
| Port                  | Dir | Width | Clock | Function                                     |
+=======================+=====+=======+=======+==============================================+
| ``clk``               | in  | 1     |       | core clock, 1.1 GHz                          |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``rst_n``             | in  | 1     | async | core reset, active low                       |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``rxL_valid``         | in  | 1     | clk   | lane word valid                              |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``rxL_sample``        | in  | 128   | clk   | 16 signed 8-bit samples                      |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``rxL_symbol``        | in  | 130   | clk   | 65 PAM4 decisions of 2 bits                  |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``coefL_valid``       | out | 1     | clk   | coefficient beat valid                       |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``coefL_first``       | out | 1     | clk   | beat 0 of a set                              |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``coefL_last``        | out | 1     | clk   | beat 31 of a set                             |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``coefL_data``        | out | 64    | clk   | four 16-bit coefficients                     |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``coefL_ready``       | in  | 1     | clk   | equalizer accepts the beat                   |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``ring_clk``          | in  | 1     |       | ring clock, 250 MHz, asynchronous to ``clk`` |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``ring_rst_n``        | in  | 1     | async | ring reset, active low                       |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``ring_in_valid``     | in  | 1     | ring  | ring slot occupied                           |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``ring_in_data``      | in  | 48    | ring  | ring slot contents                           |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``ring_out_valid``    | out | 1     | ring  | ring slot occupied                           |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``ring_out_data``     | out | 48    | ring  | ring slot contents                           |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``scan_en``           | in  | 1     | clk   | scan shift enable                            |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``test_mode``         | in  | 1     | static| ring logic clocked from ``clk``              |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``scan_in``           | in  | 8     | clk   | scan chain inputs                            |
+-----------------------+-----+-------+-------+----------------------------------------------+
| ``scan_out``          | out | 8     | clk   | scan chain outputs                           |
+-----------------------+-----+-------+-------+----------------------------------------------+

In functional operation ``scan_en`` and ``test_mode`` are held low.

3. Lane input
=============

3.1 Word format
---------------

A lane word is taken when ``rxL_valid`` is sampled high. There is no
backpressure, and words with ``rxL_valid`` low are ignored whatever their
contents. Sample p (0 to 15) is ``rxL_sample[8p+7:8p]``, a two's complement
integer. Decision s (0 to 64) is ``rxL_symbol[2s+1:2s]``, a code c from 0 to
3 whose level is 2c-3. Decision s belongs to time n-49+s, so decision 49+p
is aligned with sample p. A training pattern uses the same format.

3.2 Kernel terms
----------------

For sample p the value of term t is computed from the decisions of its own
word. Let D(k) be the level of decision 49+p-k, the decision k symbols
before sample p.

* Terms 0 to 49 are the linear lags, with value D(t).
* Terms 50 to 127 are the products D(i) D(j) for 0 <= i <= j <= 11, in order
  of i and then j. Term 50 is (0,0), term 51 is (0,1) and term 127 is (11,11).
* A square (i = j) has 5 subtracted, so its value is -4 or +4.

The term value w is therefore one of -9, -4, -3, -1, 1, 3, 4 or 9.

3.3 Estimate
------------

An estimate of lane L gives for every term t a correlation C and an energy
E, each summed over exactly 2,048 valid words and the 16 samples of each
word.

.. code-block:: text

   C(t) = sum over words and p of  x(p) * w(t, p)
   E(t) = sum over words and p of  w(t, p) * w(t, p)

The array works on T terms at once (``TERMS_PER_PASS``, 12), in G =
ceil(128/T) term groups (11). Column k (0 to T-1) of group g holds term
gT + k, and a term index of 128 or more is idle. Counting valid words from
0 at the start of an estimate, column k integrates group g over the words
numbered 2048 g + k to 2048 g + k + 2047. The estimate ends with the last
word of the last column that holds a term in group G-1, word number
2048 (G-1) + 127 - (G-1) T + 2047 (22,534 at T = 12). The next estimate
starts with the word numbered 2048 G, so that consecutive estimates overlap
and one estimate ends every 2,048 G valid words (22,528 at T = 12).

An estimate starts with the first valid word sampled by the partition at or
after the edge at which it first samples ``cfg_enable`` high. Because the
lane and enable paths through the top have fixed latencies, a testbench
that needs the window alignment should drive a pattern whose period in
valid words divides 2,048. Every window of any alignment then gives the
same result.

3.4 Coefficient
---------------

The coefficient of term t is

.. code-block:: text

   q    = floor(512 * C / E)             (floor towards minus infinity)
   coef = floor((q + 1) / 2)
   coef = min(coef, 32767)

as a signed Q8.8 number. A tie rounds upward. Since
``|C| / E <= 128`` for every possible word, only the positive bound can
saturate (all samples -128 against a term of -1 gives 32,768, which reads
32,767). E lies between 2^15 and 2^22 for every finished term.

4. Coefficient stream
=====================

4.1 Handshake
-------------

A beat is transferred at a rising edge at which ``coefL_valid`` and
``coefL_ready`` are both sampled high. Once ``coefL_valid`` is high it stays
high, with ``coefL_data``, ``coefL_first`` and ``coefL_last`` unchanged,
until the beat is transferred. The only exception is a core reset, which
clears ``coefL_valid`` at once. ``coefL_valid`` never depends on
``coefL_ready`` in the same cycle, and all stream outputs come from flops.

4.2 Sets
--------

A set is 32 beats. Beat b carries terms 4b to 4b+3, with term 4b+i in
``coefL_data[16i+15:16i]``. ``coefL_first`` is high on beat 0 only and
``coefL_last`` on beat 31 only. Every estimate that partition L reports with
``est_done`` while lane L is enabled gives exactly one set, in the order of
the estimates. Beats of a set may
have gaps. A set begins only after the previous set has ended.

A set cut short by a core reset or by a lane disable has no ``coefL_last``.
The equalizer discards a set that is not closed by ``coefL_last`` before the
next ``coefL_first``. After a cut, the next set of the lane starts at beat 0
with ``coefL_first``.

5. Ring
=======

5.1 Slot format
---------------

The ring is a slotted ring of nodes, each adding one register stage on
``ring_clk``. ``ring_out_valid`` and ``ring_out_data`` come from flops, and
``ring_out_data`` is zero in an empty slot. The fields of ``ring_in_data`` and
``ring_out_data`` are as follows.

+---------+----------+------------------------------------------------------+
| Bits    | Field    | Meaning                                              |
+=========+==========+======================================================+
| 47      | response | 0 request, 1 response                                |
+---------+----------+------------------------------------------------------+
| 46      | write    | 1 write, 0 read; a response echoes its request's     |
+---------+----------+------------------------------------------------------+
| 45:44   | status   | response only: 0 OK, 1 ERROR, 2 BUSY; 0 in requests  |
+---------+----------+------------------------------------------------------+
| 43:40   | hop      | request: nodes still to pass; response: 0            |
+---------+----------+------------------------------------------------------+
| 39:32   | address  | register address                                     |
+---------+----------+------------------------------------------------------+
| 31:0    | data     | write data, or read data in a response               |
+---------+----------+------------------------------------------------------+

5.2 Node behaviour
------------------

At every rising edge of ``ring_clk`` the node takes the slot at ``ring_in``
and drives one slot on ``ring_out`` after that edge, as follows.

+-----------------------------------------+---------------------------------------------------+
| Slot in                                 | Slot out                                          |
+=========================================+===================================================+
| empty                                   | the node's pending response if it has one, else   |
|                                         | empty                                             |
+-----------------------------------------+---------------------------------------------------+
| response                                | the same slot                                     |
+-----------------------------------------+---------------------------------------------------+
| request, hop > 0                        | the same request with hop less one                |
+-----------------------------------------+---------------------------------------------------+
| request, hop = 0, node idle, core       | empty; the request is passed to the core          |
| running                                 |                                                   |
+-----------------------------------------+---------------------------------------------------+
| request, hop = 0, node busy, core       | BUSY response in the same slot                    |
| running                                 |                                                   |
+-----------------------------------------+---------------------------------------------------+
| request, hop = 0, core in reset         | ERROR response in the same slot                   |
+-----------------------------------------+---------------------------------------------------+

An immediate response carries the request's write bit and address, data
zero and hop zero. The node is busy from the edge that absorbs a request
until its response has left on ``ring_out`` and the core side of the
handshake is idle again, so one request is outstanding at a time. A
response waits for the first empty slot.

The node passes an absorbed request to the core over a four-phase
request and acknowledge handshake through two-flop synchronizers. The
response is OK with the read data (zero for a write), or ERROR for an
unmapped address or a write to a read-only register. ERROR and BUSY
responses carry data zero. Read data and status
are held stable by the core while the acknowledge is high, and the
address, write bit and write data by the node while the request is high.
The node sends the response only after it has seen the acknowledge fall
again. If it sees the core in reset before then, the response is ERROR. A
write answered with ERROR may have been performed, but the core reset that
caused the ERROR then returns the register to its reset value.

5.3 Registers
-------------

The registers lie on ``clk`` and are reached only through the ring.
Addresses not listed give an ERROR response.

+---------+-----------------+----------+------------------+---------------------------------------------+
| Address | Name            | Access   | Reset            | Function                                    |
+=========+=================+==========+==================+=============================================+
| 0x00    | ``VCE_ID``      | RO       | 0x56434501 (1.1) | block identifier; bits 7:0 are the revision |
|         |                 |          | 0x56434502 (1.2) | (section 5.5)                               |
|         |                 |          | 0x56434520 (2.0) |                                             |
|         |                 |          | 0x56434521 (2.1) |                                             |
|         |                 |          | 0x56434530 (3.0) |                                             |
+---------+-----------------+----------+------------------+---------------------------------------------+
| 0x01    | ``LANE_ENABLE`` | RW       | 0x0              | bit L enables lane L; bits 31:4 read 0      |
+---------+-----------------+----------+------------------+---------------------------------------------+
| 0x10+L  | ``SET_COUNT``   | RO       | 0x0              | bits 15:0 count the sets of lane L closed   |
|         |                 |          |                  | by ``coefL_last``, modulo 2^16; 31:16 read 0|
|         |                 |          |                  | A set whose ``coefL_last`` transfers at     |
|         |                 |          |                  | edge c is counted at edge c+1, so a read    |
|         |                 |          |                  | performed at edge c+2 or later includes it  |
+---------+-----------------+----------+------------------+---------------------------------------------+
| 0x14+L  | ``DROP_COUNT``  | RO (1.1) | 0x0              | bits 15:0 count the estimates that          |
|         |                 | RC (1.2  |                  | partition L dropped (``est_dropped``);      |
|         |                 | on)      |                  | 31:16 read 0 up to release 2.0 (section     |
|         |                 |          |                  | 5.4). From release 2.1 on bit 16 is         |
|         |                 |          |                  | ``DROP_LOST`` and 31:17 read 0 (section 5.6)|
+---------+-----------------+----------+------------------+---------------------------------------------+

RC is read-only and cleared by the read. A write to a RO or RC register is
answered with ERROR and changes nothing. Writes to ``LANE_ENABLE`` write
bits 3:0 and ignore the rest. A register is written at the core edge at
which the access is performed, and the OK response follows it. A read takes
its value at the same edge, from the register as it was before that edge.

The core performs an access at one ``clk`` edge, after the ring edge that
absorbs the request and before the node sends the response (section 5.2).
The synchronizers of the handshake make that edge depend on the phase of
the two clocks, and for the same ring traffic it can move by up to three
core edges. A master therefore cannot place an access on a chosen core
edge.

5.4 Drop counters
-----------------

``DROP_COUNT`` of lane L counts a drop at edge m+9, where edge m+7 is the
edge at which the top samples ``est_dropped`` of partition L (section 8.3).
A read performed at edge m+9 or earlier returns the count without that drop,
and a read performed at edge m+10 or later includes it. This holds in every
release. Release 1.2 changed the counter as follows, and every later release
keeps the counter of release 1.2.

+-----------------+------------------------------------+------------------------------------+
| Behaviour       | Release 1.1                        | Release 1.2 on                     |
+=================+====================================+====================================+
| count           | modulo 2^16                        | saturates at 0xFFFF                |
+-----------------+------------------------------------+------------------------------------+
| read            | leaves the count unchanged         | clears the count                   |
+-----------------+------------------------------------+------------------------------------+

From release 1.2 on, a read of ``DROP_COUNT`` L performed at core edge r
returns the count held before edge r, and the count is cleared at edge r.
The clear only removes what the read returns. A drop counted at edge r itself is
added to the cleared count, which then holds 1, so a drop is never lost
between two reads. Each drop is returned by exactly one read, the first
read of the lane performed at edge m+10 or later, unless the count has
saturated or a reset has intervened. A master that reads a counter at
intervals thus receives every drop once, as the sum of the values read.

Only a performed read of the lane's own address clears the count. A write
to ``DROP_COUNT``, an access to any other address and a request that the
core does not perform leave it unchanged. ``SET_COUNT`` keeps the behaviour
of release 1.1 and is not cleared by a read.

The outcomes from release 1.2 on, wherever a request meets a drop or a reset
on one counter, are listed below. The count is that of lane L, read at edge r.

+---------------------------------------------+----------------------------------------------+
| Case                                        | Outcome                                      |
+=============================================+==============================================+
| read, no drop at edge r                     | returns the count, which is 0 after edge r   |
+---------------------------------------------+----------------------------------------------+
| read and a drop on the same edge r          | returns the count without the drop, which is |
| (r = m+9)                                   | 1 after edge r and is returned by the next   |
|                                             | read                                         |
+---------------------------------------------+----------------------------------------------+
| drop at a count of 0xFFFF, no read          | the count stays at 0xFFFF                    |
+---------------------------------------------+----------------------------------------------+
| read at a count of 0xFFFF                   | returns 0xFFFF, and the count is 0 after     |
|                                             | edge r, or 1 with a drop on the same edge    |
+---------------------------------------------+----------------------------------------------+
| write to ``DROP_COUNT`` L, with or without  | ERROR response; the count is not cleared,    |
| a drop on the same edge                     | and a drop is counted as without the write   |
+---------------------------------------------+----------------------------------------------+
| ring reset alone with a read of             | a read that the core has performed completes |
| ``DROP_COUNT`` L in flight                  | in the core: the count is cleared at edge r  |
|                                             | and the value read is lost with the          |
|                                             | response (section 7.2). A read that the core |
|                                             | does not perform leaves the count unchanged. |
|                                             | The next read returns the drops counted from |
|                                             | the edge of the last performed read on.      |
+---------------------------------------------+----------------------------------------------+
| core reset alone with a read of             | the response is OK or ERROR as section 5.2   |
| ``DROP_COUNT`` L in flight                  | gives, and every count is 0 after the reset  |
|                                             | whether or not the read was performed. A     |
|                                             | request raised before or during the reset is |
|                                             | not performed after it (section 7.1).        |
+---------------------------------------------+----------------------------------------------+

A ring reset thus loses the drops that the lost read returned. Software
that resets the ring initializes the block again and takes these counts as
lost.

5.5 Identifier and revision
---------------------------

``VCE_ID`` holds 0x564345 in bits 31:8 and the revision of the block in bits
7:0. From 0x20 on, the upper nibble of the revision is the base, a release
made on all layers, and the lower nibble is the metal revision, a change of
the metal layers alone on that base. Revisions below 0x20 are whole release
numbers. The revisions are listed below.

+-----------+----------+---------------------------------------------------+
| Revision  | Release  | Made as                                           |
+===========+==========+===================================================+
| 0x01      | 1.1      | all layers                                        |
+-----------+----------+---------------------------------------------------+
| 0x02      | 1.2      | all layers, an ECO on release 1.1                 |
+-----------+----------+---------------------------------------------------+
| 0x20      | 2.0      | all layers, base 2 with metal revision 0          |
+-----------+----------+---------------------------------------------------+
| 0x21      | 2.1      | metal and via layers, metal revision 1 of base 2  |
+-----------+----------+---------------------------------------------------+
| 0x22 to   |          | metal revisions 2 to 15 of base 2                 |
| 0x2F      |          |                                                   |
+-----------+----------+---------------------------------------------------+
| 0x30      | 3.0      | all layers, base 3 with metal revision 0          |
+-----------+----------+---------------------------------------------------+
| 0x31 to   |          | metal revisions 1 to 15 of base 3                 |
| 0x3F      |          |                                                   |
+-----------+----------+---------------------------------------------------+

The value is fixed by the layout and is not changed by a reset.

5.6 Lost drop flag
------------------

From release 2.1 on, each ``DROP_COUNT`` register holds ``DROP_LOST``, so
that software can see a drop that a saturated count could not take. The
count keeps the rules of section 5.4. The fields of ``DROP_COUNT`` L are
listed below.

+-------+---------------+--------+-------------------------------------------------+
| Bits  | Field         | Reset  | Function                                        |
+=======+===============+========+=================================================+
| 31:17 | reserved      | 0      | read 0                                          |
+-------+---------------+--------+-------------------------------------------------+
| 16    | ``DROP_LOST`` | 0      | a drop of lane L has met a count of 0xFFFF and  |
|       |               |        | was not counted, since the last performed read  |
|       |               |        | of the lane                                     |
+-------+---------------+--------+-------------------------------------------------+
| 15:0  | count         | 0x0000 | drops of lane L, saturating at 0xFFFF           |
+-------+---------------+--------+-------------------------------------------------+

``DROP_LOST`` of lane L is set at the edge at which a drop of the lane meets
a count of 0xFFFF and no read of the lane is performed. The count then
stays at 0xFFFF. A read of ``DROP_COUNT`` L performed at core edge r returns
in bit 16 the flag as it was before edge r, and the flag is cleared at edge
r together with the count. A drop on edge r is added to the cleared count
(section 5.4), so it sets no flag even at a count of 0xFFFF. Only a
performed read of the lane's own address clears the flag, and a core reset
clears it. The flag is therefore 1 only while the count is 0xFFFF, and the two
are cleared together, so a read with the flag set returns 0x0001FFFF. Such a
read tells software that the values read from the lane add up to fewer drops
than there were.

The outcomes wherever a request meets a drop or a reset on one flag are
listed below. The flag and count are those of lane L, read at
edge r.

+---------------------------------------------+----------------------------------------------+
| Case                                        | Outcome                                      |
+=============================================+==============================================+
| drop at a count of 0xFFFF, no read of the   | the count stays at 0xFFFF, and the flag is 1 |
| lane at that edge                           | after that edge                              |
+---------------------------------------------+----------------------------------------------+
| read with the flag set, no drop at edge r   | returns 0x0001FFFF, and the flag and count   |
|                                             | are 0 after edge r                           |
+---------------------------------------------+----------------------------------------------+
| read and a drop on the same edge r at a     | returns 0xFFFF with bit 16 as it was before  |
| count of 0xFFFF                             | edge r. After edge r the flag is 0 and the   |
|                                             | count 1, and the next read returns the drop  |
+---------------------------------------------+----------------------------------------------+
| write to ``DROP_COUNT`` L, or an access to  | the flag is set as without the access, and a |
| another address, with a drop at a count of  | write is answered with ERROR                 |
| 0xFFFF on the same edge                     |                                              |
+---------------------------------------------+----------------------------------------------+
| ring reset alone with a read of             | a read that the core has performed has       |
| ``DROP_COUNT`` L in flight                  | cleared the flag with the count, and the     |
|                                             | value read is lost with the response         |
|                                             | (section 7.2). A read that the core does not |
|                                             | perform leaves the flag unchanged.           |
+---------------------------------------------+----------------------------------------------+
| core reset alone, with or without a read in | the flag is 0 after the reset                |
| flight                                      |                                              |
+---------------------------------------------+----------------------------------------------+

6. Lane enable
==============

``LANE_ENABLE[L]`` drives ``cfg_enable`` of partition L through a fixed
pipeline. A ``LANE_ENABLE`` write performed at edge w is sampled by the
streams at edge w+1 and by partition L as ``cfg_enable`` at edge w+2.
Clearing it aborts the estimate being accumulated, and setting it
starts a new estimate at term group 0.

Bank ownership never changes with ``cfg_enable``. A partition holds its
readout bank from its ``est_done`` until the top pulses ``est_release``,
whatever the enable. The top keeps to the following rules for a lane that
is disabled.

* A finished estimate that is waiting to be read, or arrives later
  (``est_done`` after the disable), is discarded and released at once, at
  the edges given in section 8.3.
* An estimate being read is read to the end and released as usual, and
  its coefficients are discarded.
* A set that is written but not yet being sent is discarded.
* A set being sent stops after the beat on the port after edge w is
  transferred, with no ``coefL_last`` unless that beat was beat 31.

An estimate that finishes after the lane is enabled again is handled
normally, even while an older one is still being discarded.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` may be asserted and released at any time, and must stay low for at
least two ``clk`` cycles. It is taken through a two-flop synchronizer, so
both its edges act synchronously. The core is in reset from the second
``clk`` edge that samples ``rst_n`` low, and leaves reset 32 cycles after
the second edge that samples it high. The partitions receive the reset
through two register stages in the top and their own port register, so all
four leave reset in the same cycle. A reset of the core alone does the
following.

* ``coefL_valid``, ``coefL_first`` and ``coefL_last`` are low from the edge
  after the core enters reset, and a set in progress is cut.
* All registers return to their reset values, so every lane is disabled,
  and every lane input is ignored until its lane is enabled again.
* The coefficient banks keep their contents, which are never sent again.
* The ring keeps running. From the moment the node sees the core in reset
  (at most four ``ring_clk`` edges after the core enters reset) every
  request for this block, and every request already absorbed and waiting
  for the core, is answered with ERROR, and the node drops its request to
  the core.
* After the reset the core performs a request only after it has seen the
  request line low, so a request raised before or during the reset is never
  performed.

The core stays in reset for at least 32 cycles, about 29 ns, so the node
always sees it. A request absorbed less than 34 ``clk`` cycles after
``rst_n`` rises is answered with ERROR. A request absorbed more than 34
``clk`` cycles plus five ``ring_clk`` cycles after it rises is served.
Between the two the response is either.

7.2 Ring reset
--------------

``ring_rst_n`` is taken through a two-flop synchronizer on ``ring_clk``, and
must stay low for at least two ``ring_clk`` cycles. The slot sampled at the
second edge that samples ``ring_rst_n`` low is still handled, and slots are
dropped from the next edge. While the node is in reset, ``ring_out_valid`` is low, slots at ``ring_in``
are dropped, any request or response held by the node is lost, and the
request to the core is low, which returns the core side of the handshake to
idle. A request that the core was already performing completes in the core,
and its response is lost. From release 1.2 on, such a read of ``DROP_COUNT``
has cleared the count (section 5.4), and from release 2.1 on also its
``DROP_LOST`` flag (section 5.6). ``ring_in`` is ignored at the first two
rising edges of ``ring_clk`` at which ``ring_rst_n`` is sampled high, and
taken from the third. Until the node then sees the acknowledge from the core
low, it is busy and answers BUSY. The core domain is not affected by a ring
reset.

8. Partition ports
==================

8.1 Port list
-------------

Every functional port of ``vce_lane`` is registered inside the partition.
``clk``, ``scan_en`` and the scan ports are not.

+-----------------+-----+-------+------------------------------------------------+
| Port            | Dir | Width | Function                                       |
+=================+=====+=======+================================================+
| ``clk``         | in  | 1     | core clock                                     |
+-----------------+-----+-------+------------------------------------------------+
| ``rst_n``       | in  | 1     | synchronous reset from the top, active low     |
+-----------------+-----+-------+------------------------------------------------+
| ``rx_valid``    | in  | 1     | lane word valid, retimed by the top            |
+-----------------+-----+-------+------------------------------------------------+
| ``rx_sample``   | in  | 128   | samples                                        |
+-----------------+-----+-------+------------------------------------------------+
| ``rx_symbol``   | in  | 130   | decisions                                      |
+-----------------+-----+-------+------------------------------------------------+
| ``cfg_enable``  | in  | 1     | lane enable                                    |
+-----------------+-----+-------+------------------------------------------------+
| ``rd_req``      | in  | 1     | readout bank read                              |
+-----------------+-----+-------+------------------------------------------------+
| ``rd_addr``     | in  | 7     | term index                                     |
+-----------------+-----+-------+------------------------------------------------+
| ``rd_valid``    | out | 1     | read data valid                                |
+-----------------+-----+-------+------------------------------------------------+
| ``rd_data``     | out | 64    | correlation in 63:24, energy in 23:0           |
+-----------------+-----+-------+------------------------------------------------+
| ``est_done``    | out | 1     | one-cycle pulse: the banks swapped             |
+-----------------+-----+-------+------------------------------------------------+
| ``est_release`` | in  | 1     | one-cycle pulse: the top released the bank     |
+-----------------+-----+-------+------------------------------------------------+
| ``est_dropped`` | out | 1     | one-cycle pulse: a finished estimate dropped   |
+-----------------+-----+-------+------------------------------------------------+
| ``scan_en``     | in  | 1     | scan shift enable                              |
+-----------------+-----+-------+------------------------------------------------+
| ``scan_in``     | in  | 8     | scan chain inputs                              |
+-----------------+-----+-------+------------------------------------------------+
| ``scan_out``    | out | 8     | scan chain outputs                             |
+-----------------+-----+-------+------------------------------------------------+

In the RTL ``scan_out`` is driven low and ``scan_in`` is unread. The chains
are stitched during layout.

8.2 Readout
-----------

A read sampled at edge n (``rd_req`` high, term index ``rd_addr``) returns
``rd_valid`` high with ``rd_data`` sampled at edge n+3. Reads may be issued
in every cycle and are returned in order. ``rd_data`` holds the correlation
C(t) sign-extended to 40 bits in bits 63:24 and the energy E(t)
zero-extended to 24 bits in bits 23:0. Reads are served only from the
readout bank, so they never wait for accumulation writes. Between
``est_done`` and the following ``est_release`` the readout bank holds the
finished estimate. The data of a read at any other time is undefined.

8.3 Bank swap
-------------

When an estimate ends, the partition swaps the banks if it does not hold a
readout bank, and pulses ``est_done`` for one cycle. If it still holds one,
the finished estimate is dropped, ``est_dropped`` pulses for one cycle, and
the same bank accumulates the next estimate. Let edge m be the edge at which
the partition samples the final word of an estimate. ``est_done`` or
``est_dropped`` is sampled high at edge m+7. A release sampled at edge m+5 or
earlier counts, and the banks swap. A release sampled at m+6 or later comes
too late for this estimate, which is dropped, and frees the bank for the
next one. ``cfg_enable`` sampled low at m+5 or earlier aborts the estimate
with no pulse. The readout bank is free after reset.

The top samples ``rd_valid``, ``rd_data``, ``est_done`` and ``est_dropped``
in a register of its own for each lane and acts on them one edge later. Its
reads and releases then reach the partition port at the edges listed below,
where n is the edge at which the partition samples the read of term 127 and
w the edge at which ``LANE_ENABLE`` is written.

+----------------------------------------------+----------------------------------------------+
| Event at the partition port                  | Edge at which the partition samples it       |
+==============================================+==============================================+
| first read of an estimate (term 0), when the | m+12 at the earliest, later when other lanes |
| top is idle and the lane's coefficient       | are read first                               |
| region is free                               |                                              |
+----------------------------------------------+----------------------------------------------+
| ``est_release`` after the estimate is read   | n+5                                          |
+----------------------------------------------+----------------------------------------------+
| ``est_release`` of an estimate whose         | m+10                                         |
| ``est_done`` comes while the lane is         |                                              |
| disabled                                     |                                              |
+----------------------------------------------+----------------------------------------------+
| ``est_release`` of an estimate that waits to | w+2                                          |
| be read when its lane is disabled            |                                              |
+----------------------------------------------+----------------------------------------------+

8.4 Partition reset
-------------------

``rst_n`` is sampled at the partition port and acts one edge later on the
partition logic. In reset no estimate runs, no pulse is given, reads are
not answered and the readout bank is free.

9. Requests that meet
=====================

The outcome wherever two requests meet on one resource is given below.

+---------------------------------------------+----------------------------------------------+
| Case                                        | Outcome                                      |
+=============================================+==============================================+
| coefficient bank write and a stream read of | the write goes first, and the read waits     |
| the same bank in one cycle                  |                                              |
+---------------------------------------------+----------------------------------------------+
| stream reads of several lanes               | served round robin                           |
+---------------------------------------------+----------------------------------------------+
| ``est_release`` at the end of an estimate   | a release up to edge m+5 counts, see 8.3     |
+---------------------------------------------+----------------------------------------------+
| ring read of ``DROP_COUNT`` and a drop of   | a read performed at edge m+10 or later       |
| the same lane                               | counts the drop. From release 1.2 on, a read |
|                                             | at edge m+9 leaves the count at 1, see 5.4   |
+---------------------------------------------+----------------------------------------------+
| write, ring reset or core reset against     | see the table of section 5.4, and that of    |
| ``DROP_COUNT`` from release 1.2 on          | section 5.6 for ``DROP_LOST`` from 2.1 on    |
+---------------------------------------------+----------------------------------------------+
| ring read of ``DROP_COUNT`` and a drop that | from release 2.1 on the drop is counted in   |
| meets a count of 0xFFFF on the same edge    | the cleared count and sets no ``DROP_LOST``, |
|                                             | see section 5.6                              |
+---------------------------------------------+----------------------------------------------+
| reads against a bank swap                   | cannot meet, since the readout bank is held  |
|                                             | until the release                            |
+---------------------------------------------+----------------------------------------------+
| ring request at a busy node                 | BUSY response                                |
+---------------------------------------------+----------------------------------------------+
| ring request against a core reset           | ERROR response, and the request is not       |
|                                             | performed after the reset                    |
+---------------------------------------------+----------------------------------------------+
| lane disable in mid-estimate                | the estimate is aborted                      |
+---------------------------------------------+----------------------------------------------+
| lane disable in mid-set                     | the set is cut after the beat on the port    |
+---------------------------------------------+----------------------------------------------+
| lane disable while an estimate is read or   | the estimate is discarded and released, see  |
| waits                                       | section 6                                    |
+---------------------------------------------+----------------------------------------------+
| several lanes finished at once              | the normalizer takes them in rotation, the   |
|                                             | first pending lane after the one last read;  |
|                                             | each lane's sets stay in estimate order.     |
|                                             | After a core reset the rotation starts at    |
|                                             | lane 0, and so does the round robin of the   |
|                                             | stream reads                                 |
+---------------------------------------------+----------------------------------------------+

10. Scan
========

In scan shift ``test_mode`` and ``scan_en`` are high, ``clk`` runs at
100 MHz, and the ring logic is clocked from ``clk``. Chain c runs from
``scan_in[c]`` through chain c of ``u_lane0`` to ``u_lane3`` and the top's
own segment c to ``scan_out[c]``. The scan flops hold inverted data on some
links, so a chain may invert. Clock gates pass the clock while ``scan_en``
is high.
