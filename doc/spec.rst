..
   ===========================================================================
   spec.rst : Coquimbo-VCE design specification and plan
   ===========================================================================

==========================
Coquimbo-VCE specification
==========================

1. Design
=========

Coquimbo-VCE estimates the linear and second-order Volterra channel of four
PAM4 line lanes in a 1.6T optical DSP. The chip holds two instances, one for
each group of four 200G lanes. Each lane has a hardened partition
(``vce_lane``, placed as ``u_lane0`` to ``u_lane3``) that correlates the
received samples of its lane against 128 kernel terms and keeps the sums in
two SRAM banks. The top level (``coquimbo_vce``) retimes the lane buses, reads
each finished estimate, divides every correlation by its term energy in one
shared normalizer, and sends 16-bit coefficients to the nonlinear equalizer
over one valid/ready stream per lane. Control and status registers are reached
over a slotted register ring.

The block is implemented in ASAP7 for a core clock of 909 ps (1.1 GHz). It is
placed as a strip of 6:1 aspect between the lane receive DSP on the north side
and the nonlinear equalizer on the south side. It holds 10 SRAMs and, by the
first synthesis of the partition, about 148,000 cells (section 8.5). The
sign-off synthesis of the partition in run R09 counts 39,942 cells, which
would put the block at about 174,000.

The ports, the registers and the cycle rules seen at the ports are specified
in *Coquimbo-VCE ports and registers*, called the port specification below.
This document refers to it by section and does not repeat it. Where the two
differ, the port specification holds.

Sections 1 to 8 describe the design as released in 1.1. Release 1.2 changes
only the register block of the top, as a functional ECO on the routed top of
release 1.1, and section 9 describes it. Release 2.0 is a new base on all
layers with that change in the RTL, spare cell groups at both levels and a
metal revision field, and section 10 describes it. Release 3.0 is the next
base on all layers, with the function of release 2.1 and a repair of the
readout (section 6.4). Where another section names ``DROP_COUNT`` or
``VCE_ID``, it states the releases that differ.

Bit widths and the cycle counts of the data path follow from the design. The
cell counts, cell areas and flop counts of the partition's first synthesis are
measured, and so is every figure that names its run, such as the partition's
cell count at sign-off. Every other area, delay, power and cell count in this
document is planned. These figures are derived from the cell estimates given
here and from the sizes of the kit's cells.

1.1 Names
---------

The levels, clocks and modes carry the following names throughout the project.

+-------------+----------------------------+----------------------------------------------+
| Item        | Name                       | Notes                                        |
+=============+============================+==============================================+
| Top level   | ``coquimbo_vce``           | two instances on the chip                    |
+-------------+----------------------------+----------------------------------------------+
| Partition   | ``vce_lane``               | placed as ``u_lane0`` to ``u_lane3``,        |
|             |                            | orientation R0                               |
+-------------+----------------------------+----------------------------------------------+
| Core clock  | ``clk``                    | 909 ps in ``func``, 10 ns in ``shift``       |
+-------------+----------------------------+----------------------------------------------+
| Ring clock  | ``ring_clk``               | 4.0 ns in ``func``, asynchronous to ``clk``  |
+-------------+----------------------------+----------------------------------------------+
| Resets      | ``rst_n``, ``ring_rst_n``  | active low, through two-flop synchronizers   |
+-------------+----------------------------+----------------------------------------------+
| Modes       | ``func``, ``shift``        | ``shift`` holds ``test_mode`` and            |
|             |                            | ``scan_en`` at 1                             |
+-------------+----------------------------+----------------------------------------------+
| SRAM        | ``fakeram7_128x64``        | 128 words of 64 bits, single port, 16.72 x   |
|             |                            | 21.6 um, pins on the west edge in M4         |
+-------------+----------------------------+----------------------------------------------+

1.2 Targets
-----------

The specification's limits are listed below. Timing limits hold at SS (0.63 V,
100 C) with 5% on-chip variation, and hold is also checked at FF. The port
budgets are given in *Coquimbo-VCE budget sheet*.

+------------------------------------+--------------------------------------------+
| Item                               | Limit                                      |
+====================================+============================================+
| Core clock period                  | 909 ps (1.1 GHz), 10 ns in scan shift      |
+------------------------------------+--------------------------------------------+
| Ring clock period                  | 4.0 ns, asynchronous to the core clock     |
+------------------------------------+--------------------------------------------+
| Setup and hold uncertainty         | 25 ps and 8 ps                             |
+------------------------------------+--------------------------------------------+
| Crossing paths between clocks      | at most 0.9 ns                             |
+------------------------------------+--------------------------------------------+
| Estimate period of a lane          | 2,048 cycles a term group, 22,528 cycles   |
|                                    | at T = 12 (section 3.2)                    |
+------------------------------------+--------------------------------------------+
| Read of one accumulator word into  | at most 7 cycles, from every partition     |
| the divider                        |                                            |
+------------------------------------+--------------------------------------------+
| Partition utilization              | 53%                                        |
+------------------------------------+--------------------------------------------+
| Top channel width                  | at most 12 um                              |
+------------------------------------+--------------------------------------------+
| Routing layers                     | partitions M1 to M5, top up to M7, M8 and  |
|                                    | M9 for power                               |
+------------------------------------+--------------------------------------------+
| SLVT cells                         | at most 32% of the cells                   |
+------------------------------------+--------------------------------------------+
| Clock insertion, block pin to      | at most 595 ps                             |
| every flop and SRAM clock pin      |                                            |
+------------------------------------+--------------------------------------------+
| Clock skew over both levels        | at most 100 ps                             |
+------------------------------------+--------------------------------------------+
| Hold buffers                       | under 8% of the cell area                  |
+------------------------------------+--------------------------------------------+
| Static IR drop                     | at most 3% of each rail                    |
+------------------------------------+--------------------------------------------+
| Spare cells (release 2.0)          | every logic cell within 25 um of a spare   |
|                                    | group, at least 140 spare gates and 8      |
|                                    | spare flops within 50 um of the register   |
|                                    | block and the ring node, under 3% of each  |
|                                    | level's cell area (section 10)             |
+------------------------------------+--------------------------------------------+

2. Kernel terms and data formats
================================

2.1 Terms
---------

A lane word carries 16 samples and 65 PAM4 decisions, and decision 49+p is
aligned with sample p (port specification, section 3.1). The linear lags 0 to
49 of sample p use decisions p to 49+p, and the 16 samples of a word need
decisions 0 to 64. This is why a word carries 65 decisions and the lane bus is
128 + 130 = 258 bits plus valid. The second-order terms cover a memory of 12
symbols, which gives 12 x 13 / 2 = 78 products d(n-i) d(n-j) with 0 <= i <= j
<= 11. With the 50 linear lags this makes 128 terms. Product (i, j) is term 50
+ 12i - i(i-1)/2 + (j-i), which makes term 50 (0,0) and term 127 (11,11).

The PAM4 levels are -3, -1, +1 and +3. The square of a level is 1 or 9, with a
mean of 5 over the four levels, so a square term (d^2 - 5) is -4 or +4. A
product of two different lags is ±1, ±3 or ±9. Every term value is therefore
one of four magnitudes with a sign, and each product x w of a sample and a
term value is a signed select of four precomputed sample multiples. The select
codes and their energies are listed below.

+------------+--------------+--------------------+-------------+-----------------+
| Magnitude  | Multiple     | Term values        | Energy w^2  | Multiple width  |
+============+==============+====================+=============+=================+
| 1          | x            | -1, +1             | 1           | 8 bits          |
+------------+--------------+--------------------+-------------+-----------------+
| 3          | 3x = x + 2x  | -3, +3             | 9           | 10 bits         |
+------------+--------------+--------------------+-------------+-----------------+
| 4          | 4x, a shift  | -4, +4 (squares)   | 16          | 10 bits         |
+------------+--------------+--------------------+-------------+-----------------+
| 9          | 9x = x + 8x  | -9, +9             | 81          | 12 bits         |
+------------+--------------+--------------------+-------------+-----------------+

A negated product is formed by inverting the selected multiple. The carry-in
of 1 that completes each negation is not added in the tree. The partition
counts the negated products of a column (0 to 16) and adds the count once, in
stage 4. The carry-save tree then needs no increment of its own.

2.2 Accumulator widths
----------------------

An estimate sums each term over 32,768 samples, which at 16 samples a word is
2,048 valid words for each term. The widths follow from one word and from the
2,048-word dwell. In one word a column adds 16 products of at most 9 x 128 =
1,152 in magnitude. Its sum lies within ±18,432 and needs 16 bits in two's
complement. Its energy is at most 16 x 81 = 1,296, which needs 11 bits. A
dwell of 2,048 = 2^11 words adds 11 bits to each, as shown in the following
table.

+-----+--------------------+--------------------------------+------------------+------------------------+
| Sum | One word           | One dwell of 2,048 words       | Register         | SRAM field             |
+=====+====================+================================+==================+========================+
| C   | within ±18,432 (16 | \|C\| <= 32,768 x 128 x 9 =    | 27 bits, two's   | 63:24, sign-extended   |
|     | bits)              | 37,748,736 < 2^26              | complement       | to 40 bits             |
+-----+--------------------+--------------------------------+------------------+------------------------+
| E   | at most 1,296 (11  | 32,768 <= E <= 32,768 x 81 =   | 22 bits,         | 23:0, zero-extended to |
|     | bits)              | 2,654,208 < 2^22               | unsigned         | 24 bits                |
+-----+--------------------+--------------------------------+------------------+------------------------+

A register of 26 bits holds only ±33,554,432, below the bound of C, and one of
21 bits only 2,097,151, below that of E. Registers of 27 and 22 bits are
therefore the smallest that cannot overflow. Every term value has a square of
at least 1, so E is never below 32,768 (2^15). A square term has the same
energy, 16 x 32,768 = 524,288, in every dwell. The SRAM word holds C
sign-extended in bits 63:24 and E zero-extended in bits 23:0 (port
specification, section 8.2).

2.3 Coefficient range
---------------------

The coefficient is the quotient 256 C / E, rounded with ties upward, as a
signed Q8.8 number (port specification, section 3.4). Two bounds follow from
the data format.

For any sample \|x\| <= 128, and for any term value \|w\| <= w^2. Therefore
\|C\| <= 128 times the sum of \|w\|, which is at most 128 E, and \|C\| / E <=
128. The quotient q = floor(512 C / E) lies between -65,536 and +65,536, and
the rounded value floor((q + 1) / 2) between -32,768 and +32,768. Only +32,768
lies outside signed 16 bits. It is the single value that saturates, and it
reads 32,767. The negative end of the range never saturates.

The saturating case needs q >= 65,535, which is 128 E - C <= E / 512. Each
product adds 128 w^2 - x w >= 0 to the left side. A product with \|w\| >= 3
adds at least 768 there and less than 1 to E / 512, so a saturating term has
\|w\| = 1 on all 32,768 products, E = 32,768, and a total shortfall of at most
64. In practice the term is -1 throughout the dwell, the samples sit at -128,
and the products fall short of 128 by at most 64 in all. A test of saturation
must drive this case.

The divider sees E between 2^15 and 2^22 at every start and asserts that
range. There is no zero or small divisor to handle.

3. Lane partition ``vce_lane``
==============================

3.1 Data path
-------------

The partition is a five-stage pipeline that ends in two accumulator banks, as
listed below. A full 16-row tree, with the broadcast of each sample's
multiples across all columns and the select in front of it, takes about 1,000
ps at SS in LVT. The tree is therefore cut after four of its six full-adder
levels, which take the 16 rows to 11, 8, 6 and 4, and stage 4 completes it
with the last two levels (3 and 2 rows). The sign corrections are kept out of
the tree, as described in section 2.1.

+-------+----------------------+------------------------------------------------------+
| Stage | Unit                 | Function                                             |
+=======+======================+======================================================+
| 1     | ``vce_lane_input``   | registers the 259-bit lane bus when ``rx_valid`` is  |
|       |                      | high                                                 |
+-------+----------------------+------------------------------------------------------+
| 2     | ``vce_multiples``    | forms 3x and 9x of each sample (4x is a shift)       |
+-------+----------------------+------------------------------------------------------+
| 2     | ``vce_term_gen``     | selects for each column the decisions of its lag or  |
|       |                      | lag pair, which are static for a dwell, and decodes  |
|       |                      | a select code and a sign for each of the 16 samples  |
+-------+----------------------+------------------------------------------------------+
| 3     | ``vce_correlate``    | 16 x T select cells and the first four carry-save    |
|       |                      | levels of each column, registered as four rows       |
+-------+----------------------+------------------------------------------------------+
| 4     | ``vce_accumulate``   | the last two carry-save levels, the count of negated |
|       |                      | products, the energy sum, and the correlation and    |
|       |                      | energy registers of each column                      |
+-------+----------------------+------------------------------------------------------+
| 5     | ``vce_bank_ctrl``    | writes finished columns to the accumulation bank and |
|       |                      | serves top reads from the readout bank               |
+-------+----------------------+------------------------------------------------------+

The partition never stalls, because the lane bus has no backpressure. Words
with ``rx_valid`` low move through the pipeline as bubbles and are not
counted.

3.2 Terms per pass
------------------

The number of term columns is the parameter ``TERMS_PER_PASS`` (T), which the
specification accepts from 12 to 20. The terms are worked in G = ceil(128 / T)
term groups, and an estimate ends every 2,048 G valid words. Area grows with
T, while the estimate period only shortens where G falls. The table gives each
value, with the cell count of the first synthesis (section 8.5) for the values
that were synthesized.

+-----+-----------+--------------+--------------+-----------+--------------+
| T   | Groups G  | Estimate     | Idle slots   | Cells,    | Allowed      |
|     |           | period       | (G T - 128)  | first     |              |
|     |           | (cycles)     |              | synthesis |              |
+=====+===========+==============+==============+===========+==============+
| 12  | 11        | 22,528       | 4            | 33,469    | yes, chosen  |
+-----+-----------+--------------+--------------+-----------+--------------+
| 13  | 10        | 20,480       | 2            | 35,669    | yes          |
+-----+-----------+--------------+--------------+-----------+--------------+
| 14  | 10        | 20,480       | 12           | not run   | no           |
+-----+-----------+--------------+--------------+-----------+--------------+
| 15  | 9         | 18,432       | 7            | 39,569    | yes          |
+-----+-----------+--------------+--------------+-----------+--------------+
| 16  | 8         | 16,384       | 0            | 45,105    | yes          |
+-----+-----------+--------------+--------------+-----------+--------------+
| 17  | 8         | 16,384       | 8            | not run   | no           |
+-----+-----------+--------------+--------------+-----------+--------------+
| 18  | 8         | 16,384       | 16           | not run   | no           |
+-----+-----------+--------------+--------------+-----------+--------------+
| 19  | 7         | 14,336       | 5            | 51,125    | yes          |
+-----+-----------+--------------+--------------+-----------+--------------+
| 20  | 7         | 14,336       | 12           | not run   | no           |
+-----+-----------+--------------+--------------+-----------+--------------+

T = 14 gives the same 10 groups as 13, T = 17 and 18 the same 8 as 16, and
T = 20 the same 7 as 19. Each of these adds idle column slots and cells
without shortening the estimate. Following finding R6 of *Coquimbo-VCE design
review*, T is chosen only among 12, 13, 15, 16 and 19, the smallest T for each
group count, and becomes the allowed value whose synthesized cell count comes
nearest to 24,000. Every count lies above 24,000, so T = 12 is chosen (33,469
cells), with 11 term groups and an estimate every 2,048 x 11 = 22,528 valid
words. The causes of the excess over the plan are given in section 8.5. T = 12
also stays well inside the specification's ceiling of 48,000 synthesized
cells, which T = 19 would exceed.

The estimate period follows T as 2,048 G cycles, so its limit at T = 12 is
22,528 cycles, and the design meets it.

3.3 Column schedule and banks
-----------------------------

Column k of group g holds term gT + k. Column k changes group k valid words
after column 0. Each column integrates 2,048 valid words and ends its dwell in
a valid word of its own (port specification, section 3.3). The T writes of a
group boundary fall into T consecutive valid words, one in each, and the
single-port accumulation bank takes them without a second register set.
Between two boundaries the bank is idle for 2,048 - T valid words (2,036 at
T = 12), so it takes 12 writes in every 2,048 valid words and 128 in an
estimate. The estimate ends with the write of the last column that holds a
term in the last group, which is column 127 - (G - 1) T.

The two banks (``u_bank0`` and ``u_bank1``) swap roles at the end of an
estimate only when the top has released the readout bank. Otherwise the
finished estimate is dropped and the same bank accumulates the next one (port
specification, section 8.3). The readout bank serves only reads and the
accumulation bank only writes, and a read does not wait for a write.

When G T is larger than 128, the columns with no term in the last group are
gated off for that group. At T = 12 columns 8 to 11 have no term in group 10,
so the last group writes 8 words, and the write of column 7 ends the estimate.

3.4 Enable
----------

``cfg_enable`` comes from bit L of ``LANE_ENABLE`` through a fixed pipeline.
Clearing it aborts the estimate in progress and clears the group and word
counters. Setting it starts a new estimate at group 0 with the next valid
word. Bank ownership does not depend on the enable (port specification,
section 6).

4. Top ``coquimbo_vce``
=======================

4.1 Units
---------

The top holds the units listed below. The retiming registers, the response
repeaters and the stream queues sit in the channels next to their partitions,
and the rest in the top core between ``u_lane1`` and ``u_lane2``.

+-----------------------+-------+--------------------+----------------------------------------+
| Unit                  | Count | Placement          | Function                               |
+=======================+=======+====================+========================================+
| ``vce_rx_retime``     | 4     | north channel      | one register stage for the 259-bit     |
|                       |       | above each         | lane bus                               |
|                       |       | partition          |                                        |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_read_repeater`` | 4     | south channel      | one register stage for ``rd_valid``,   |
|                       |       | below each         | the used bits of ``rd_data``,          |
|                       |       | partition          | ``est_done`` and ``est_dropped``       |
|                       |       |                    | (section 8.3)                          |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_readout``       | 1     | top core           | pending flags, lane pick, 128 reads    |
|                       |       |                    | for each estimate, ``est_release``     |
|                       |       |                    | after the last response                |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_srt_divider``   | 1     | top core           | radix-4 SRT division, rounding and     |
|                       |       |                    | saturation (section 4.3)               |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_coef_bank``     | 1     | top core           | two coefficient banks at word address  |
|                       |       |                    | {lane, beat}, four coefficients a      |
|                       |       |                    | word, a live bit for each lane         |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_stream``        | 4     | south channel      | queue of 4 words and the registered    |
|                       |       | below each         | valid/ready port                       |
|                       |       | partition          |                                        |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_ring_node``     | 1     | top core           | ring slot logic on ``ring_clk`` and    |
|                       |       |                    | the handshake to the registers         |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_regs``          | 1     | top core           | identifier, lane enables and status    |
|                       |       |                    | counters on ``clk``. From release 1.2  |
|                       |       |                    | the drop counters clear when read and  |
|                       |       |                    | saturate (section 9)                   |
+-----------------------+-------+--------------------+----------------------------------------+
| ``vce_reset``         | 1     | top core           | reset synchronizers, the stretch of    |
|                       |       |                    | the core reset and the reset pipeline  |
|                       |       |                    | to the partitions                      |
+-----------------------+-------+--------------------+----------------------------------------+

4.2 Readout
-----------

The readout keeps a pending flag for each lane. The flag is set by
``est_done`` and cleared when the lane is picked. The readout takes
``est_done`` and the read responses, and the registers take ``est_dropped``,
through the response repeaters of section 8.3. The readout picks a pending
lane whose coefficient region is free, reads its 128 words in term order and
pulses ``est_release`` after the last response. A lane's coefficient region
is taken from the pick of its estimate until that set goes live. Lanes are
picked in a fixed rotation: after lane L the first pending lane among L+1,
L+2, L+3 and L is taken, so lanes that finish in the same cycle are served in
the same order in every estimate. After a core reset the rotation starts at
lane 0, and so does the round robin of the stream reads (section 4.4). Each
read is issued so that its word is in the operand
buffer when the divider can take the next start, and the read latency of
section 8.3 adds nothing to the time of a division.

A lane whose new set still waits for its stream keeps its coefficient region.
The readout then leaves that lane pending, its partition keeps its readout
bank, and the partition drops and counts later estimates while the other lanes
go on.

4.3 Normalizer
--------------

The normalizer ``vce_srt_divider`` is a radix-4 SRT divider. The recurrence
and its final correction follow the notes *Divider*, sections "Digit
recurrence division" and "Non-restoring divider". The carry-save residual, the
normalization of the divisor and the higher radix follow section "Fast
dividers" of the same notes. The digit set and the selection table follow the
paper on radix-4 SRT complex division with concurrent error detection (Indian
Journal of Emerging Electronics in Computer Communications, vol. 4, issue 2,
2017), section 3.2. The minimally redundant set {-2, ..., 2} is used, because
the maximally redundant set would need the multiple 3E.

The divisor E is shifted left by its leading-zero count, at most 6 places
because E >= 2^15, and then lies between one half and one. The quotient
magnitude 512 \|C\| / E is at most 65,536 = 4^8. With a redundancy of 2/3,
eight digits reach only 2/3 (4^8 - 1) = 43,690, and nine digits reach 174,762.
Nine digit steps are therefore needed. Scaled for nine digits, the first
residual is at most a quarter of the divisor, inside the convergence bound of
two thirds. The quotient is converted on the fly into Q and Q - 1. When the
last residual is negative, Q - 1 is taken, which gives floor(512 C / E) for
the positive divisor. The planned cycles of one division are listed below.

+---------+------------------------------------------------------------------+
| Planned | Step                                                             |
| cycle   |                                                                  |
+=========+==================================================================+
| 1       | load C and E, count the leading zeros of E and shift both        |
|         | operands                                                         |
+---------+------------------------------------------------------------------+
| 2 to 10 | nine radix-4 digit steps on a carry-save residual, with the      |
|         | digits converted on the fly                                      |
+---------+------------------------------------------------------------------+
| 11      | sign of the last residual, and the choice of Q or Q - 1          |
+---------+------------------------------------------------------------------+
| 12      | rounding to floor((q + 1) / 2), saturation at 32,767 and         |
|         | ``result_valid``                                                 |
+---------+------------------------------------------------------------------+

One division takes 12 cycles (at most 16), and the divider takes one division
at a time. The loads that follow from this are derived in section 8.2.

4.4 Coefficient banks and streams
---------------------------------

Each lane has a live bit that selects the bank it streams from. New
coefficients are packed four to a word, and the 32 words of a set are written
into the other bank at address {lane, beat}. When all 32 words of a lane are
written and its stream is between sets, the live bit flips and the set is sent
once (port specification, section 4). A stream is between sets once the last
word of the set before has been read from the bank, while up to 4 beats of
that set may still wait in its queue. A set cut by a lane disable frees its
coefficient region at the cut. A bank write goes before a stream read in the
same cycle, and stream reads are served round robin.

Each stream has a queue of 4 words behind its registered port. A transferred
beat returns a credit through a register, the credit count takes it at the
next edge, the bank address is registered with the grant, the bank is read,
the word is registered as the push word and it then enters the queue. This
loop takes 6 cycles, so with ``coefL_ready`` held high a single lane streams
4 beats in every 6 cycles, and a set of 32 beats takes 46 cycles. When all
four lanes stream at once, the single-port bank gives each lane one beat in 4
cycles, and a set takes about 128 cycles.

4.5 Register ring
-----------------

The ring node ``vce_ring_node`` runs on ``ring_clk``. It passes requests whose
hop count is not zero, absorbs those for this block, and answers at once with
BUSY or ERROR where the port specification (section 5.2) says so. An absorbed
request crosses to ``vce_regs`` on ``clk`` over a four-phase handshake. The
request and acknowledge lines go through ``vce_sync`` instances. The address,
write bit and write data are held by the node while the request is high, and
the read data and status by the core while the acknowledge is high. These
fields therefore cross without synchronizers. Their timing is derived in
section 8.4.

4.6 Lane enable
---------------

Bank ownership never changes with ``cfg_enable``. For a disabled lane the
readout discards and releases a pending or late estimate at once, reads an
estimate in progress to the end, releases it and discards its coefficients,
and the coefficient logic discards a set that is written but not yet being
sent. A set being sent stops after the beat on the port is transferred. The
outcomes at the ports are specified in section 6 of the port specification.

5. Clocks, resets, scan and clock gating
========================================

5.1 Clocks and crossings
------------------------

``clk`` clocks the partitions and all of the top except the ring node. In
``shift`` it runs at 100 MHz, and ``vce_clock_mux`` also gives it to the ring
domain, selected by ``test_mode``. ``ring_clk`` runs at 250 MHz in ``func``
and has no relation to ``clk``. The signals that cross between the domains are
listed below.

+------------------------+--------------+--------------+----------------------------------+
| Signal                 | From         | To           | Scheme                           |
+========================+==============+==============+==================================+
| ``rst_n``              | block pin    | ``clk``      | two-flop synchronizer, then the  |
|                        |              |              | 32-cycle stretch                 |
+------------------------+--------------+--------------+----------------------------------+
| ``ring_rst_n``         | block pin    | ``ring_clk`` | two-flop synchronizer            |
+------------------------+--------------+--------------+----------------------------------+
| core reset state       | ``clk``      | ``ring_clk`` | two-flop synchronizer            |
+------------------------+--------------+--------------+----------------------------------+
| handshake request      | ``ring_clk`` | ``clk``      | two-flop synchronizer            |
+------------------------+--------------+--------------+----------------------------------+
| address, write bit and | ``ring_clk`` | ``clk``      | held by the node while the       |
| write data             |              |              | request is high                  |
+------------------------+--------------+--------------+----------------------------------+
| handshake acknowledge  | ``clk``      | ``ring_clk`` | two-flop synchronizer            |
+------------------------+--------------+--------------+----------------------------------+
| read data and status   | ``clk``      | ``ring_clk`` | held by the core while the       |
|                        |              |              | acknowledge is high              |
+------------------------+--------------+--------------+----------------------------------+

Each crossing path is bounded to at most 0.9 ns, the specification's limit.
The held fields are set at or before the edge that raises their line. The
receiving logic acts on the synchronized line at least two periods of its own
clock after the line changes, so a held field that arrives within 0.9 ns, less
than one core period, has settled a full period before it is used. Toward the
ring side the margin is a full ring period of 4.0 ns.

In release 1.2 the held address also reaches the inputs of the 64 drop count
flops, through the decode that clears a count when it is read. These inputs
are crossings of the same kind, under the same bound (section 9.5).

5.2 Reset of the core domain alone
----------------------------------

``rst_n`` is taken through a two-flop synchronizer on ``clk`` and is asserted
and released at clock edges. The clock must therefore run while ``rst_n`` is
low. The synchronized reset is stretched so that the core leaves reset 32
cycles after the release, and it reaches the partitions through two further
register stages, equal for all four, so that the partitions enter and leave
reset in the same cycle. The pipeline also gives the reset a full cycle to
spread over the 2,929 flops of a partition.

A reset of the core domain alone has the following effect.

* Every flop of the core domain, in the top and in the partitions, takes its
  reset value. All lanes are disabled, the pending flags and the divider are
  cleared, and a set on a stream is cut.
* The SRAMs keep their contents. The readout bank of each partition is free
  after the reset, and the coefficients in the coefficient banks are never
  sent again.
* The ring node keeps running. Once it sees the core in reset, it answers
  every request for this block with ERROR, including one absorbed and not yet
  answered, and it drops its request line. After the reset the core performs a
  request only once it has seen the request line low, so no request raised
  before or during the reset is performed.
* The synchronizer flops of the handshake have no reset. They are flushed by
  the running clock while the core is in reset.

The timing of these steps, and why 32 cycles are enough, are derived in
section 8.4. The port-level rules, with the bounds on the ERROR window after
the release, are given in section 7.1 of the port specification.

5.3 Reset of the ring domain alone
----------------------------------

``ring_rst_n`` is taken through a two-flop synchronizer on ``ring_clk``. A
reset of the ring domain alone has the following effect.

* The node drops the slots that arrive, drives no slot, and loses any request
  or response that it holds.
* The request line to the core falls, which returns the core side of the
  handshake to idle. An access that the core has already started completes in
  the core, and its response is lost. From release 1.2 on, a read of
  ``DROP_COUNT`` lost this way has still cleared the count (section 9.2).
* The node takes slots again from the third rising edge of ``ring_clk`` that
  samples ``ring_rst_n`` high. It answers BUSY until it sees the acknowledge
  from the core low, which takes at most three ring edges once the core has
  dropped it.
* The core domain does not see the ring reset.

5.4 Scan
--------

Every flop except those of the reset synchronizers is a scan flop, and every
flop except the synchronizer flops has a synchronous reset, because no scan
flop of the kit has an asynchronous reset. The reset synchronizers stay off
the chains. Each partition has 8 chains, and the top threads chain c of
``u_lane0`` to ``u_lane3`` and its own segment c between ``scan_in[c]`` and
``scan_out[c]`` (port specification, section 10). The 2,929 flops of a
partition at T = 12 give chains of about 366 flops, and with the top's
segments of about 400 a chain holds about 1,860 flops. One load then takes
about 19 us at 100 MHz.

``clk``, ``scan_en`` and the scan ports of a partition are not registered
inside it, and the four partitions and the top shift on the same edge.
``scan_en`` must rise at least one cycle before the first shift edge, which
gives the enable a full shift period to reach all flops. ``vce_lane`` has no
``test_mode`` port, because nothing inside it needs one.

5.5 Clock gating
----------------

Clock gates are explicit ``vce_clock_gate`` instances (ICGx1), with
``scan_en`` on the test enable, so that gated registers shift too. The planned
gates are the following.

* The input register of each partition and the retiming registers of the top,
  enabled by the lane valid.
* The data registers of stages 2 to 4, enabled by the valid of the stage
  before them.
* The correlation and energy registers of each column, enabled by the column's
  valid, and held off when the column has no term.
* The divider and the stream queues, enabled while they hold work.

The gated branches are part of the partition's clock budget of section 7.2 and
are balanced with the free branches.

6. Floorplan
============

6.1 Strip
---------

The die is a strip of 632 x 105.05 um, sized from the partition outline of
section 8.5. A 10 um channel runs along the north edge for the lane
retiming registers and the clock trunk, and another along the south edge for
the stream queues and the response repeaters, which leaves a row of 85.05 um
for the partitions and the top core. From west to east the row holds the
following.

+---------------+------------+-------------+-----------+--------------------------------+
| Segment       | Width (um) | From x (um) | To x (um) | Holds                          |
+===============+============+=============+===========+================================+
| edge channel  | 6          | 0           | 6         | buffers of the west ports      |
+---------------+------------+-------------+-----------+--------------------------------+
| ``u_lane0``   | 137        | 6           | 143       | lane 0                         |
+---------------+------------+-------------+-----------+--------------------------------+
| channel       | 8          | 143         | 151       | clock branch point of lanes 0  |
|               |            |             |           | and 1                          |
+---------------+------------+-------------+-----------+--------------------------------+
| ``u_lane1``   | 137        | 151         | 288       | lane 1                         |
+---------------+------------+-------------+-----------+--------------------------------+
| channel       | 8          | 288         | 296       | repeaters                      |
+---------------+------------+-------------+-----------+--------------------------------+
| top core      | 40         | 296         | 336       | coefficient banks, readout,    |
|               |            |             |           | divider, ring node, registers, |
|               |            |             |           | reset                          |
+---------------+------------+-------------+-----------+--------------------------------+
| channel       | 8          | 336         | 344       | repeaters                      |
+---------------+------------+-------------+-----------+--------------------------------+
| ``u_lane2``   | 137        | 344         | 481       | lane 2                         |
+---------------+------------+-------------+-----------+--------------------------------+
| channel       | 8          | 481         | 489       | clock branch point of lanes 2  |
|               |            |             |           | and 3                          |
+---------------+------------+-------------+-----------+--------------------------------+
| ``u_lane3``   | 137        | 489         | 626       | lane 3                         |
+---------------+------------+-------------+-----------+--------------------------------+
| edge channel  | 6          | 626         | 632       | buffers of the east ports      |
+---------------+------------+-------------+-----------+--------------------------------+

The widths add up to 632 um, and 632 / 105.05 gives the 6:1 aspect. No channel is
wider than the 12 um limit. The top core holds the two coefficient banks,
which at 16.72 x 21.6 um do not fit a channel. The partitions of each pair
share an 8 um channel, and the pairs sit on each side of the top core so that
the readout and the clock reach both pairs over the same distance.

The top has 1,428 ports. The lane inputs (259 for each lane) land on the north
edge above their partitions, and the streams (68 for each lane) leave on the
south edge below them. ``clk`` and ``rst_n`` sit at the middle of the north
edge. The ring inputs, ``ring_clk``, ``ring_rst_n``, ``test_mode`` and the
scan inputs enter on the west edge (61 ports), and the ring and scan outputs
leave on the east edge (57 ports).

6.2 Partition
-------------

A partition is 137 x 85.05 um. Data enters at the north edge, flows
south through the term columns, which lie side by side across the width (about
11.5 um each at T = 12), and ends in the two banks on the south edge near the
readout ports. The banks are planned in the two south corners, the western one
mirrored, so that the pin edges of both face the middle of the partition,
where the bank control lies below the columns and beside the readout ports.
All four partition placements use orientation R0, so that one budget sheet
holds for each.

The 259 lane pins are spread over the 137 um of the north edge, a mean pitch
of 0.53 um, or about one M5 track in eleven. The 78 readout, enable, reset and
status pins sit on the south edge, ``scan_en`` and ``scan_in`` on the west
edge and ``scan_out`` on the east edge. ``clk`` sits at the middle of the
north edge.

6.3 Routing and power
---------------------

The partitions route on M1 to M5 and take power on M5 straps. The top routes
signals on M2 to M7, and over the partitions only on M6 and M7. Its buffers
and registers are placed only in the channels and the top core. The top grid
runs M6 and M7 straps down to the M5 pins of the partitions and an M8 and M9
mesh above them, whose M9 straps are the block supply pins. The split of the
drop limit between the two levels and the pitch of each layer are derived in
section 8.6.

The ASAP7 design rule manual spaces an M1 to M3 edge of 36 nm or less by
25 nm from a longer edge and by 27 to 31 nm from another short one (section
3.12, rules S.2 to S.5). The platform's technology LEF gives the router an
end-of-line rule of 18 nm for edges under 25 nm only. pdngen gives the
supply grid's M2 to M5 via stacks M3 landings 34 nm tall, whose sides are
therefore short edges beside the signal wires of the next M3 track; a
POST_PDN hook of both levels (``flow/common/grid_landings.tcl``) draws each
landing 40 nm tall, so that all four of its edges are long. The router keeps
a wire end only 18 nm from the landing's top or bottom edge, so on the routed
database each level's ECO stage draws a landing with an M3 shape of another
net within 25 nm of one of those edges 37 nm tall, without the added 3 nm on
that side (``flow/common/landing_trim.tcl``). ``make
check-short-gaps`` measures these gaps and the other length-dependent
spacing rules over each level's whole GDS (``scripts/short_edge_gaps.py``);
what it finds is listed with the release figures in the README.

6.4 RTL freeze
--------------

The RTL is frozen with this revision of the specification, together with the
outlines and pin positions below, which were fixed from the first placement at
T = 12. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, and the commit that makes it names that reason.

+------------------+-------------------+-------------------------------------------------+
| Level            | Outline (um)      | Pin positions                                   |
+==================+===================+=================================================+
| ``vce_lane``     | 137 x 85.05       | *Coquimbo-VCE partition pins*                   |
+------------------+-------------------+-------------------------------------------------+
| ``coquimbo_vce`` | 632 x 105.05      | *Coquimbo-VCE block pins*                       |
+------------------+-------------------+-------------------------------------------------+

The pin tables are generated by ``scripts/pin_table.tcl`` from the final
database of each level (``make pin-tables``). The four partitions are placed
at x = 6, 151, 344 and 489 um and y = 10 um, all in orientation R0.

The RTL changes made after the freeze are listed below with their reasons.
The partition, the outlines and the pin positions are unchanged by them.
Release 1.2 did not change the frozen RTL, and its change was a patch that
the build applied to a copy (section 9.4). Release 2.0 is a new base made on
all layers, and it takes that change into the RTL. Release 2.1 is metal
revision 1 of release 2.0 and leaves the RTL of release 2.0 as it is. Its
change is again a patch that the build applies to a copy, and it is made in
the metal and via layers of the release 2.0 top alone, with the spare cells
and the revision field of section 10. No cell is added, removed or moved,
and the partition is not touched. Release 3.0 is a new base made on all
layers from the RTL, which takes the change of release 2.1 and the readout
repair below. Its partition RTL is that of release 2.0.

+----------------------------+------------------------------------------------------------+
| Change                     | Reason                                                     |
+============================+============================================================+
| One response repeater      | The top's leg from an end partition's readout outputs to   |
| register on each lane for  | the operand buffer, about 240 um with the readout          |
| ``rd_valid``, ``rd_data``, | multiplexer, misses its setup against the partition port   |
| ``est_done`` and           | budget. The measured values of *Coquimbo-VCE budget        |
| ``est_dropped``            | sheet*, section 5, read -292.4 ps of setup slack on the    |
| (``vce_read_repeater``,    | top's side of these ports at SS in ``func`` (runs R09 and  |
| section 8.3)               | R12).                                                      |
+----------------------------+------------------------------------------------------------+
| ``DROP_COUNT`` clears when | The change of release 1.2 (section 9), which was signed    |
| read and saturates at      | off as an ECO on the routed top of release 1.1. A new base |
| 0xFFFF (``vce_regs``)      | is built from the RTL, so the RTL takes the change and the |
|                            | patch, the ECO stage and its own sign-off configuration    |
|                            | are retired.                                               |
+----------------------------+------------------------------------------------------------+
| ``VCE_ID`` reads           | Software must tell a change of the metal layers alone from |
| 0x56434520, with its low   | its base. The low byte becomes a revision field, base in   |
| nibble from tie cell pairs | the upper nibble and metal revision in the lower one (port |
| (``vce_revision``)         | specification, section 5.5). Each bit of the metal         |
|                            | revision has a tie-low and a tie-high cell side by side,   |
|                            | so that a metal-only change can set it by moving the bit's |
|                            | net from one to the other.                                 |
+----------------------------+------------------------------------------------------------+
| Release 2.1: bit 16 of     | A drop that meets a count of 0xFFFF is not counted, and    |
| ``DROP_COUNT`` is          | release 2.0 gives no sign of it, so a lost drop is         |
| ``DROP_LOST``, set by a    | invisible to software. A count that reads 0xFFFF may hold  |
| drop that the saturated    | every drop or may have lost some. The flag tells the two   |
| count does not take        | apart (port specification, section 5.6). Each lane takes   |
| (``vce_regs``)             | one flop and the gates of its set and clear, which are     |
|                            | mapped onto spare cells near the register block.           |
+----------------------------+------------------------------------------------------------+
| Release 2.1: ``VCE_ID``    | Software must tell the metal revision from its base. Bit 0 |
| reads 0x56434521           | of the metal revision moves from its tie-low to its        |
| (``vce_revision``)         | tie-high cell, and bits 1 to 3 stay.                       |
+----------------------------+------------------------------------------------------------+
| Release 3.0: a lane is not | Up to release 2.1 a lane counted as free in the cycle      |
| picked while its           | between the last division of its estimate and the edge at  |
| ``set_complete`` is high   | which its set starts to wait, so a pending estimate could  |
| (``vce_readout``)          | be written over a set that still waited for its stream     |
|                            | (section 4.2). The region now counts as taken from the     |
|                            | pick until the set goes live.                              |
+----------------------------+------------------------------------------------------------+
| Release 3.0: ``DROP_LOST`` | A new base is built from the RTL, so the RTL takes the     |
| and ``VCE_ID`` 0x56434530  | change of release 2.1, and the metal revision field starts |
| (``vce_regs``)             | again at 0 with base 3 (port specification, section 5.5).  |
+----------------------------+------------------------------------------------------------+

7. Clock tree
=============

7.1 Structure
-------------

The top clock runs from the pin at the middle of the north edge to a root
buffer in the top core, and from there as an H-tree on M6 and M7 at three
times the minimum width (0.096 um) and twice the minimum spacing. Double
width is not drawn, since the ASAP7 design rule manual (section 3.16, rules
M6.W.3 and M7.W.3) forbids a width that is an even multiple of the minimum.
The tree splits east and west to points in the 8 um
channels between the partitions of each pair (x = 147 and 485 um), 169 um from
the root. From each point, two branches of 72.5 um reach the clock pins at the
middle of the partitions' north edges. Each partition pin is thus about 242 um
of trunk from the root, and the four paths are equal by construction.

The top's own sinks (the flops of the top core and the channels, and the
coefficient banks) hang on leaf trees whose delay is matched to the mean
arrival at the partition flops. Each partition builds its own tree from its
pin. Each SRAM clock pin (25 fF) has a buffer of its own, taken from the tree
point that puts the pin at the mean arrival of the flops. A shared leaf would
break the 60 ps clock slew limit and delay its flops by about 40 ps (finding
R10 of *Coquimbo-VCE design review*).

7.2 Clock budget
----------------

The clock budget is planned as follows, with latencies from the block clock
pin.

+------------------------------------------+----------+---------------------------------+
| Segment                                  | Planned  | Limit                           |
+==========================================+==========+=================================+
| Block pin to partition pin               | 180 ps   | equal within 15 ps for all four |
+------------------------------------------+----------+---------------------------------+
| Partition pin to its flops and banks     | 220 ps   | skew 40 ps                      |
+------------------------------------------+----------+---------------------------------+
| Block pin to any flop or SRAM clock pin  | 400 ps   | 595 ps                          |
+------------------------------------------+----------+---------------------------------+
| Skew over both levels                    | 60 ps    | 100 ps                          |
+------------------------------------------+----------+---------------------------------+

The planned insertion of 400 ps leaves 195 ps, a third of the limit, for what
the partition trees, the SRAM buffers and the leaf matching add beyond their
plan. The skew over both levels adds 40 ps inside a partition and 15 ps
between the partition pins, which leaves 5 ps for the match of the top's leaf
trees to the partition flops within the planned 60 ps. The limit of 100 ps
leaves 40 ps beyond that.

The skew limit is judged under the targets' 5% OCV, as the latest late
arrival less the earliest early arrival of any two clock pins, with credit
for the clock path they share (finding G1 of *Coquimbo-VCE design review*).
A partition flop and a top register share only the block pin and the root
buffer, about 35 ps at SS, so the OCV spread of a pair is about 0.1 times
the rest of its insertion, or 37 ps at SS for 400 ps. The timer's late and
early arrivals of run R08 lay 6.5% either side of their mid-point, which
makes the spread 0.13 x 365 = 47 ps. The nominal spread over both levels
must therefore stay within about 53 ps at SS, of which the partition's own
tree takes 31 ps (run R07), so the top's leaves and the partition pins have
about 22 ps between them. At FF the insertion is about 60% of that at SS and
so is the OCV spread. ``make check-clocks`` gives the nominal and the OCV
figure at SS and FF.

7.3 Port timing and hold
------------------------

The port budgets of both levels count from the mean clock arrival at the
registers behind the port, not from the clock pin. The clock insertion
therefore does not enter the port checks, and a budget holds for every
placement whose clock pin latency is within the tolerance of the budget sheet.
Every functional partition port is registered inside the partition. The
budget sheet gives each group of partition ports its share of the period on
each side, derived from the measured use of both sides. Where the top's leg
is shorter than the partition's hold window, on the lane inputs and on
``scan_in``, the minimum delay outside is negative and the partition repairs
the hold on its side. Each side must be clean for hold against these minimum
delays.

The paths between the partitions and the top are short, and their hold risk
appears at both corners, because the H-tree wire and the cells of the
partition trees scale differently between SS and FF. The channel registers are
balanced to the partition flops, and the hold that remains is repaired on the
top side. Hold buffers must stay under 8% of the cell area, about 470 um2 in a
partition and 210 um2 in the top at the planned areas of section 8.5.

8. Sizes and margins
====================

8.1 Estimate period
-------------------

An estimate ends every 2,048 G valid words, 22,528 at T = 12, which at one
valid word a cycle is 20.5 us. Column k ends its dwells k words after column
0. In the last group the last column that holds a term is column 7 at T = 12
(section 3.3), so one estimate spans 2,048 G + 7 = 22,535 valid words,
numbered 0 to 22,534 (port specification, section 3.3). The next estimate
starts with word 22,528, and consecutive estimates overlap by 7 words. A set
follows the end of its estimate by the readout of section 8.2 and the 32 beats
of the stream. Since the readout serves the lanes in the same order in every
estimate, consecutive sets of one lane start 2,048 G cycles apart when the
lanes run without gaps. This interval is the figure ``estimate_cycles`` that
the testbench reports for lane 0, 22,528 at T = 12, equal to the limit of
section 1.2.

8.2 Normalizer load
-------------------

One estimate of each of the four lanes needs 4 x 128 = 512 divisions. At 12
cycles a division these take 6,144 cycles, 27% of the 22,528-cycle period, and
at the bound of 16 cycles they take 8,192 cycles, 36%. The readout of one lane
takes about 128 x 12 = 1,536 cycles. When all four lanes finish together, the
last lane is read and released about 6,150 cycles after its ``est_done``,
which leaves about 16,400 cycles before its next estimate ends (14,300 at 16
cycles a division). No estimate is therefore dropped while the streams keep
up.

The coefficient banks see 32 writes and 32 stream reads for each lane and
estimate, 256 accesses in 22,528 cycles. The writes take under 1% of the
cycles, so a stream read seldom waits for one. Each accumulator bank of a
partition takes 128 writes or 128 reads in the same period.

8.3 Readout latency
-------------------

A read must deliver an accumulator word to the divider within 7 cycles,
without contention, from every partition. The read path is built as follows,
counting rising edges of ``clk`` from the edge at which the readout launches
the request.

+----------+-------------------+------------------------------------------------------+
| Edge     | Place             | Event                                                |
+==========+===================+======================================================+
| 0        | top, readout      | the request register launches ``rd_req`` and         |
|          |                   | ``rd_addr``                                          |
+----------+-------------------+------------------------------------------------------+
| 1        | partition input   | the request is registered at the port                |
+----------+-------------------+------------------------------------------------------+
| 2        | readout bank      | the bank is read                                     |
+----------+-------------------+------------------------------------------------------+
| 3        | partition output  | ``rd_valid`` and ``rd_data`` are registered          |
+----------+-------------------+------------------------------------------------------+
| 4        | south channel     | the response repeater registers ``rd_valid`` and the |
|          |                   | word                                                 |
+----------+-------------------+------------------------------------------------------+
| 5        | top core          | the operand buffer of the readout captures the word  |
+----------+-------------------+------------------------------------------------------+

The path takes 5 cycles, two inside the limit. The hop of about 240 um from an
end partition to the top core, with the readout multiplexer, does not fit the
part of a cycle that the partition port budget leaves to the top (section
6.4). A response repeater (``vce_read_repeater``) therefore registers
``rd_valid``, the 49 bits of ``rd_data`` that the readout uses, ``est_done``
and ``est_dropped`` of each lane in the south channel below its partition,
and the hop to the top core gets a whole cycle. The four instances are
``u_read_repeat0`` to ``u_read_repeat3``. Every lane has one, the near lanes too, so the four reads take the same 5
cycles and responses return in the order of their requests. The request leg
(``rd_req`` and ``rd_addr``) meets its budget without a repeater, with 85.5 ps
of setup slack on the top's side at SS in ``func`` in the same measured
values. A repeater on it would use the one cycle still kept, for 6 cycles in
all.

The readout holds two read credits, one for each entry of its operand
buffer. A credit returns at the edge at which the divider takes a start from
the buffer. When that is edge t, the next read is launched at edge t+1 and
its word is in the buffer at edge t+6, while the next start comes at t+12.
The credit loop of about 7 cycles, counted from the cycle in which the start
is requested, thus stays inside the 12-cycle division, and no start waits
for a read. A third credit would gain nothing and would overwrite an unread
entry through the one-bit write pointer of the buffer.

``est_done`` and ``est_dropped`` take the same repeater stage, so the pending
flag of section 4.2, the drop count and ``est_release`` act one cycle later
than they would on the partition's outputs directly. The swap rule at the
partition port does not change. The cycles seen at the ports and registers
are given in sections 5.3, 5.4 and 8.3 of the port specification.

The pulse registers of the repeaters reset with the readout on the core
reset, so they pass nothing to the readout or the registers while those are
in reset. The partitions hold their outputs low from the third edge of the
reset, so the 32-cycle stretch leaves the repeaters empty. The word registers
have no reset, because the readout takes the word only with its valid.

8.4 Ring handshake and reset timing
-----------------------------------

One ring cycle is 4.0 ns, 4.4 core cycles. A two-flop synchronizer shows its
input after at most three edges of its own clock, counting the edge that may
just miss it. The worst-case steps of one access are planned as follows,
counted from the ring edge at which the node absorbs the request.

+----------------------------------------------------+--------------+------------------------+
| Step                                               | Clock        | Latest time, planned   |
+====================================================+==============+========================+
| the node absorbs the request and raises the        | ``ring_clk`` | 0                      |
| request line                                       |              |                        |
+----------------------------------------------------+--------------+------------------------+
| the core sees the request, after at most 3 core    | ``clk``      | 2.7 ns                 |
| edges                                              |              |                        |
+----------------------------------------------------+--------------+------------------------+
| the core performs the access and raises the        | ``clk``      | 3.6 ns                 |
| acknowledge with the data                          |              |                        |
+----------------------------------------------------+--------------+------------------------+
| the node sees the acknowledge after at most 3 ring | ``ring_clk`` | 16 ns (4 ring cycles)  |
| edges, takes the response and drops the request    |              |                        |
| line                                               |              |                        |
+----------------------------------------------------+--------------+------------------------+
| the core sees the request low and drops the        | ``clk``      | 19.6 ns                |
| acknowledge                                        |              |                        |
+----------------------------------------------------+--------------+------------------------+
| the node sees the acknowledge low                  | ``ring_clk`` | 32 ns (8 ring cycles)  |
+----------------------------------------------------+--------------+------------------------+
| the response leaves in the first empty slot, and   | ``ring_clk`` | from 32 ns             |
| the node is free once it has left                  |              |                        |
+----------------------------------------------------+--------------+------------------------+

A response therefore leaves about 8 ring cycles (32 ns) after the request is
absorbed, and the node is free again once it has left. With one request
outstanding, a node serves about 31 million accesses a second.

The stretch of the core reset follows from the same steps. The node sees the
core in reset after at most 3 ring edges (12 ns), drops its request line at
the next ring edge (16 ns), and the core's synchronizer shows the line low
after at most 3 core edges, 18.7 ns or 20.6 core cycles in all. A stretch of
32 cycles (29.1 ns) is the next power of two. It covers this sequence with
about 10 ns to spare, and the core leaves reset with its synchronized request
line already low. It also puts at least seven ring edges inside every core
reset, which the node cannot miss.

After the release, the core leaves reset 33 to 34 cycles after ``rst_n``
rises, and the node sees this at most 3 ring edges later. A request absorbed
within 34 core cycles of the rise is therefore answered with ERROR, and one
absorbed after 34 core cycles and 4 ring cycles is served. The port
specification, section 7.1, states the looser bounds of four ring edges and
34 core cycles plus five ring cycles, which keep one ring cycle in hand.

8.5 Area
--------

The plan put a partition at about 24,000 cells at T = 16 and the top's own
logic at 14,000, 110,000 cells in all. The first synthesis of ``vce_lane``
measured the partition at each allowed T. It is a flat yosys synthesis as the
flow runs it, with LVT cells at SS and without scan, run on 2026-12-22, and it
gave the following counts.

+------+----------+------------------+----------+
| T    | Cells    | Cell area (um2)  | Flops    |
+======+==========+==================+==========+
| 12   | 33,469   | 4,488            | 2,929    |
+------+----------+------------------+----------+
| 13   | 35,669   | 4,798            | 3,093    |
+------+----------+------------------+----------+
| 15   | 39,569   | 5,328            | 3,440    |
+------+----------+------------------+----------+
| 16   | 45,105   | 5,906            | 3,584    |
+------+----------+------------------+----------+
| 19   | 51,125   | 6,747            | 4,096    |
+------+----------+------------------+----------+

This table is the record of the first synthesis. The sign-off synthesis of
the partition at T = 12 in run R09, the synthesized netlist as the sign-off
command counts it, has 39,942 cells, 19% more than the first.

At T = 16 the partition has 45,105 cells, almost twice the plan. The split by
unit is taken from a hierarchical synthesis of the same RTL at T = 16, which
counts 49,759 cells where the flat run counts 45,105. It is compared with the
plan in the following table.

+----------------------------------------------------+----------+--------------------+
| Units                                              | Planned  | Synthesized,       |
|                                                    |          | T = 16,            |
|                                                    |          | hierarchical       |
+====================================================+==========+====================+
| select cells and column trees (``vce_correlate``)  | 12,500   | about 23,200       |
+----------------------------------------------------+----------+--------------------+
| term generators (``vce_term_gen``)                 | 5,000    | about 11,300       |
+----------------------------------------------------+----------+--------------------+
| accumulators (``vce_accumulate``)                  | 2,500    | about 10,500       |
+----------------------------------------------------+----------+--------------------+
| input, multiples, bank and lane control            | 4,000    | about 4,700        |
+----------------------------------------------------+----------+--------------------+
| partition                                          | 24,000   | 49,759             |
+----------------------------------------------------+----------+--------------------+

The plan counted one cell for each full adder of the column trees and the
accumulators. Without a full-adder map, the flow's synthesis spends about
three cells on each. Section 3.2 chooses T = 12 from the counts of the first
synthesis, and the partition is planned from its synthesis at that value.

The flow's trial placement at T = 16 used an outline of 157.0 x 97.2 um
(15,260 um2). Less the 722 um2 of the two banks and at 53%, this outline holds
0.53 x 14,538 = 7,705 um2 of cells, 30% more than the 5,906 um2 synthesized at
T = 16. The same 30% is planned at T = 12 for the scan flops, the clock tree,
buffering and timing repair, which gives the area of the partition as placed.

+----------------------------------------------+------------+--------------------------------+
| Item                                         | Area (um2) | Basis                          |
+==============================================+============+================================+
| synthesized cells                            | 4,488      | first synthesis at T = 12      |
+----------------------------------------------+------------+--------------------------------+
| scan flops in place of the 2,929 plain flops | 214        | planned, 0.073 um2 more for    |
|                                              |            | each (SDFHx1 against DFFHQNx1) |
+----------------------------------------------+------------+--------------------------------+
| clock tree, buffers and timing repair        | 1,153      | planned, the rest of the 30%   |
+----------------------------------------------+------------+--------------------------------+
| partition as placed                          | 5,855      | planned, 1.30 x 4,488          |
+----------------------------------------------+------------+--------------------------------+

Utilization is defined as the standard-cell area over the core area less the
SRAMs, on the final database. The two banks take 2 x 16.72 x 21.6 = 722 um2.
At 53%, the 5,855 um2 of cells need 11,047 um2 beside the banks, or a core of
11,769 um2. The partitions also set the height of the strip, which keeps its
6:1 aspect. With the 10 um channels on the north and south edges and 84 um of
channels and top core across the row (section 6.1), partitions w wide and h
high give a strip of 4 w + 84 by h + 20 um, and the aspect needs w = 1.5 h +
9. An outline of 138 x 86 um (11,868 um2) met it and held 5,907 um2 of cells
at 53% in the plan. The first placement at T = 12 (run R03) then set the
outline to 137 x 85.05 um (11,652 um2), where h = 85.05 um is 315 rows and
w = 1.5 h + 9 = 136.6 um rounds up to 137 um. That placement held 5,289 um2
of cells, 50.6% of the core less the banks, which leaves room for the clock
tree and repair of the later stages.

The steps above compare the cells' need with the die, but utilization counts
the core, which lies 1.08 um inside the die on every side. The core of the
137 x 85.05 um outline is 134.84 x 82.89 = 11,176.9 um2, or 10,454.7 um2
less the banks. The routed partition of run R07 holds 5,634 um2 of cells,
53.9% of that, and the tolerance of 2 points around 53% leaves about 115 um2
(2%) of cell growth before 55%. The planned 5,855 um2 would have read 56.0%
on this core, so the outline holds only because the routed partition came
out 221 um2 under the plan. An ECO that adds more than about 115 um2 of
cells to the partition would need a larger outline.

The sign-off command's ``utilisation_pct`` counts the cells, the taps and the
SRAMs over the whole core. The planned partition then reads (5,855 + 722) /
11,868 = 55.4%, and slightly more with the taps. The two figures describe the
same placement.

The top's own logic is planned from its flops, and no synthesis figure for it
is recorded in this document. The lane retiming registers hold 4 x 259 = 1,036
flops. The stream queues hold about 1,300, for 4 words and a port register of
66 or 67 bits in each lane. The divider, readout, coefficient packing, ring
node, registers and reset hold about 850. The response repeaters of section
8.3 hold 4 x 52 = 208, for the valid, the two pulses and the 49 bits of the
word that the readout uses, an estimate from the RTL until the top is
synthesized again. At a planned 0.133 um2 for each other cell, the planned
area of the top follows. Release 1.2 adds about 100 logic cells and no flop to
the register block (section 9.3), under 1% of the top's planned cells.

+------------------------+----------+------------------+------------+
| Cells                  | Planned  | Area each (um2)  | Planned    |
|                        | count    |                  | area (um2) |
+========================+==========+==================+============+
| flops: lane retiming   | 1,036    | 0.365            | 378        |
+------------------------+----------+------------------+------------+
| flops: stream queues   | 1,300    | 0.365            | 475        |
+------------------------+----------+------------------+------------+
| flops: other units     | 850      | 0.365            | 310        |
+------------------------+----------+------------------+------------+
| flops: response        | 208      | 0.365            | 76         |
| repeaters              |          |                  |            |
+------------------------+----------+------------------+------------+
| other cells            | 10,800   | 0.133            | 1,436      |
+------------------------+----------+------------------+------------+
| top's own logic        | 14,200   | 0.188 mean       | 2,675      |
+------------------------+----------+------------------+------------+

The top owns 632 x 105.05 - 4 x 11,652 = 19,784 um2 of the die, the top core
and the channels. Less the coefficient banks, 19,062 um2 are left for about
2,675 um2 of cells, about 14%. Most of that area is routing channel. The
levels add up as follows. The block's cell count takes the partitions at
their first synthesis and, after it, at the sign-off count.

+------------------+--------------------+------------------+--------+----------------------------------+
| Level            | Cells              | Planned cell     | SRAMs  | Area available (um2)             |
|                  |                    | area (um2)       |        |                                  |
+==================+====================+==================+========+==================================+
| partition, each  | 33,469 first       | 5,855            | 2      | 11,652 outline                   |
|                  | synthesis, 39,942  |                  |        |                                  |
|                  | at sign-off (R09)  |                  |        |                                  |
+------------------+--------------------+------------------+--------+----------------------------------+
| top's own logic  | 14,200 planned     | 2,675            | 2      | 19,784 of top core and channels  |
+------------------+--------------------+------------------+--------+----------------------------------+
| block            | about 148,000,     | 26,095           | 10     | 66,392 die                       |
|                  | about 174,000 at   |                  |        |                                  |
|                  | sign-off           |                  |        |                                  |
+------------------+--------------------+------------------+--------+----------------------------------+

Flops and clock buffers use LVT. Logic off the critical paths is recovered to
RVT, and SLVT is used only by timing repair, at most 32% of the cells (about
10,700 in a partition at the first synthesis count, 12,800 at the sign-off
count).

8.6 Static IR drop
------------------

The static drop limit of 3% applies to each rail. The drops of the two levels
add, because the partition grid is fed from the top grid at its M5 pins. The
limit is therefore shared as 1% inside a partition and 2% in the top, which
also carries the current of all four partitions across the strip. The drop is
analysed at the typical corner (0.70 V), as follows.

+------------+--------------------+------------+------------------------------------------+
| Level      | Share of each rail | At 0.70 V  | Path                                     |
+============+====================+============+==========================================+
| block      | 3%                 | 21 mV      | from the M9 supply pins to every cell    |
+------------+--------------------+------------+------------------------------------------+
| top        | 2%                 | 14 mV      | from the M9 supply pins to the M5 pins   |
|            |                    |            | of the partitions and to the top's own   |
|            |                    |            | cells                                    |
+------------+--------------------+------------+------------------------------------------+
| partition  | 1%                 | 7 mV       | from its M5 pins to its cells            |
+------------+--------------------+------------+------------------------------------------+

The kit's SRAM view is a generated abstract, not a characterised memory, so
each SRAM is taken as 1.5 mW at full activity. This is an estimate. At 0.70 V
it is 2.1 mA for each SRAM, 3.0 mW for the two banks of a partition and 15 mW
for the 10 SRAMs of the block.

Each partition draws 42.6 mW at TT on the sustained workload (run R07), or
I = 60.9 mA at 0.70 V, spread over its 137 x 85.05 um outline, which is a
current density of J = 5.22 uA/um2 on each rail. The top's own logic and its
two banks add about 18 mW in the top core and the channels. The top grid must
carry the partitions' current from the M9 pins down to their M5 pins within
14 mV.

A strap of resistance r per um that collects a uniform current of i per um
and is fed at points a span L apart drops i r L^2 / 8 at the middle of the
span. Each layer collects the current of the band between its own straps of
one rail and is fed by the layer above, so its span is the pitch of the
layer above. The kit's sheet resistances are 0.38 ohm per square on M6 and
0.40 on M7 to M9, and a cut has 11.8 ohm on V5, 8.2 on V6 and V7 and 6.3 on
V8. The following table gives the drop of each layer over a partition, for
the grid of run R08 and for the grid derived here. Both rails share each
pitch, so every figure is for one rail.

+-------+---------------------------+---------------+-----------------------------+---------------+
| Layer | R08: width, pitch (um)    | R08 drop (mV) | Derived: width, pitch (um)  | Derived drop  |
|       |                           |               |                             | (mV)          |
+=======+===========================+===============+=============================+===============+
| M6    | 0.288, 10.8               | 4.3           | 0.288, 10.8                 | 1.1           |
+-------+---------------------------+---------------+-----------------------------+---------------+
| M7    | 0.544, 21.6               | 8.6           | 0.544, 10.8                 | 0.3           |
+-------+---------------------------+---------------+-----------------------------+---------------+
| M8    | 1.6, 28.8                 | 3.9           | 1.6, 7.2                    | 0.2           |
+-------+---------------------------+---------------+-----------------------------+---------------+
| M9    | 1.6, 28.8 (supply pins)   | 0             | 1.6, 14.4 (supply pins)     | 0             |
+-------+---------------------------+---------------+-----------------------------+---------------+
| vias  | V5 to V8                  | about 2       | V5 to V8                    | about 1.6     |
+-------+---------------------------+---------------+-----------------------------+---------------+
| sum   |                           | about 19      |                             | about 3.2     |
+-------+---------------------------+---------------+-----------------------------+---------------+

In the R08 grid the M7 straps ran 28.8 um between M8 straps and the M6
straps 21.6 um between M7 straps, and these two spans set most of the drop.
Sign-off read 26.3 mV (3.75%) on that grid, 1.35 times the sum above, since
the sum leaves out the spread of current along the partition's own pins and
the top's own cells. At the same ratio the derived grid should read about
4.3 mV, or 0.6%.

Sign-off read 11.6 mV on VDD (1.65%) and 12.3 mV on VSS (1.75%) on the
derived grid (run R10), at the partition centres, with 188.3 mW in the
block. That is inside the top's 2%, but 3.6 times the sum above, where R08
read 1.35 times its sum. The derivation therefore misses a part of the drop
that the denser straps did not remove, and the 2.4 mV left to the limit is
smaller than it predicts. A drop map of the top is kept with the run record.

The via figures count the crossings of each rail over a partition: 400 V5
crossings onto the partition's M5 pins (0.15 mA each, four cuts of 0.024 x
0.288 um), about 100 V6, 150 V7 and 110 V8 crossings.

The straps cost routing tracks only on M6 and M7, because the top routes no
signal above M7. Over a partition an M6 pair of the derived grid takes
0.672 um of every 10.8 um, 12 of 169 tracks at the 0.064 um pitch, and an M7
pair 1.376 um, 22 of 169 tracks. That leaves 1,240 M6 tracks across the
85 um height of a partition and 1,850 M7 tracks across its width. The
placement of run R08 had 37 to 52 top nets whose pins lie on both sides of a
partition, and the stream queue of lane 0, fenced under its partition, adds
the 70 nets of its bank port over u_lane1, so the top needs at most a few
hundred tracks on M6 over any partition.


9. Release 1.2 functional ECO
=============================

Release 1.1 is signed off and is the hand-off. Release 1.2 is the first
functional change to it, made as an ECO. The RTL and the flow scripts of
release 1.1 stay as they are, so that ``make`` still rebuilds its databases,
and the change is a patch and a script applied on top of them. The change
lies in ``vce_regs`` alone. The partition, its database and its sign-off are
not touched, and the top's and the partition's configurations of release 1.1
stay in place.

Release 2.0 takes this change into the RTL (section 6.4), and the ECO's
patches, stage, make targets and sign-off configuration leave the
repository. This section describes release 1.2 as it was made and as it is
rebuilt from its own commit, 9384d08 (*Coquimbo-VCE releases*, section 7),
and the make targets that it names are those of that commit. In release
2.0 the unit proof and its bad cases run on ``rtl/vce_regs.v`` as ``make
check-proof-regs check-proof-regs-bad``, the ``drop_clear`` run is part of
the bench, and the four-state and read latency checks run on ``rtl/`` as
for every other change.

9.1 Change and reason
---------------------

The registers of the two releases differ as follows.

+---------------------------+-----------------------------+-----------------------------+
| Register                  | Release 1.1                 | Release 1.2                 |
+===========================+=============================+=============================+
| ``VCE_ID`` (0x00)         | 0x56434501                  | 0x56434502                  |
+---------------------------+-----------------------------+-----------------------------+
| ``DROP_COUNT`` L (0x14+L) | counts drops modulo 2^16,   | clears when read, and       |
|                           | not changed by a read       | saturates at 0xFFFF         |
+---------------------------+-----------------------------+-----------------------------+
| ``SET_COUNT`` L (0x10+L)  | counts sets modulo 2^16     | unchanged                   |
+---------------------------+-----------------------------+-----------------------------+

Software polls ``DROP_COUNT`` to raise an alarm on lost estimates. With a
wrapping count it must keep the last value of each lane, and it cannot tell
65,536 drops between two polls from none. An error counter that clears when
read and saturates is the usual form. The new identifier lets software tell
the two releases apart.

9.2 Rules
---------

The outcomes at the ports are given in section 5.4 of the port
specification. The logic of release 1.2 keeps to the following rules.

* A read of ``DROP_COUNT`` L performed at core edge r returns the count held
  before edge r, and the count is cleared at edge r.
* The clear selects the increment, not 0. A drop counted at the same edge r
  (edge m+9 of the port specification, section 5.4) is added to the cleared
  count, which then holds 1. Every drop is thus returned by exactly one
  read, unless the count saturated or a reset intervened.
* The clear is gated by the read. A write to ``DROP_COUNT`` is still
  answered with ERROR and clears nothing.
* At 0xFFFF a drop leaves the count at 0xFFFF. A read then returns 0xFFFF and
  clears it.
* A core reset alone returns the counts to 0, as in release 1.1.
* A ring reset alone lets an access that the core has already performed
  complete in the core, and its response is lost (section 5.3). A read of
  ``DROP_COUNT`` lost this way has still cleared the count, and its value is
  lost. This is accepted, because a ring reset is followed by the
  initialization of the block by software. Keeping the value would need a
  clear by writing back the value read, which costs a 16-bit subtractor in
  each lane.
* ``SET_COUNT`` does not change.

9.3 Size and goals
------------------

The change adds logic cells to the register block and no register. The count
flops of the released netlist have inverted outputs, which the new gates
take as they are. The clear acts at the D inputs of the count flops, behind
the increment logic, so that the held address never passes through the carry
chain. Bits 1 to 15 are gated to 0 while the lane's ``DROP_COUNT`` is read.
Bit 0 then takes the drop of the same edge, unless the core is in reset, in
which case it takes 0 as the increment logic does. The saturation blocks the
drop where it enters the increment logic while all 16 bits are 1, so that a
count of 0xFFFF is held. The read data register still takes the flop outputs
as before, so the read returns the count held before the clear. The cells
are listed below, as estimated and as built.

+---------------------------------------------------+------------------+------------------+
| Part                                              | Estimate, block  | As built, block  |
+===================================================+==================+==================+
| clear of the 16 count inputs of each lane (15     | 64               | 68               |
| AND gates, and for bit 0 an AND-OR with the drop  |                  |                  |
| gated by core reset)                              |                  |                  |
+---------------------------------------------------+------------------+------------------+
| all-ones detector of the 16 count bits            | about 20         | 24               |
+---------------------------------------------------+------------------+------------------+
| gate on the drop, which blocks it at 0xFFFF       | 4                | 4                |
+---------------------------------------------------+------------------+------------------+
| decode of a performed read of addresses 0x14 to   | about 6          | 15               |
| 0x17, with each lane's clear in both polarities   |                  |                  |
| and the core reset term                           |                  |                  |
+---------------------------------------------------+------------------+------------------+
| term on bits 0 and 1 of the identifier for a      | about 4          | 5                |
| performed read of address 0x00                    |                  |                  |
+---------------------------------------------------+------------------+------------------+
| logic cells added                                 | about 100        | 116              |
+---------------------------------------------------+------------------+------------------+

The estimate was made for a clear at the inputs of the increment logic (an OR
on each count flop output). That form was tried first on the release 1.1
database, and it put the held address through the carry chain, which missed
the 0.9 ns bound of the ring crossing by 57.6 ps. The clear was moved to the
count inputs, which costs 16 more cells and keeps within the goals below.

The ECO's own goals are set from this estimate before the ECO is run. They
count logic cells apart from fill, decap and tap cells.

+-----------------------+-------------+------------------------------------------------+
| Goal                  | Bound       | Basis                                          |
+=======================+=============+================================================+
| logic cells added     | at most 130 | the estimate of about 100 with a margin of     |
|                       |             | 30%, which also holds any cells of the timing  |
|                       |             | repair on the touched nets                     |
+-----------------------+-------------+------------------------------------------------+
| logic cells removed   | 0           | no start logic cell is replaced                |
+-----------------------+-------------+------------------------------------------------+
| logic cells moved     | 0           | the new cells are legalized alone              |
+-----------------------+-------------+------------------------------------------------+
| nets rerouted         | at most 600 | the touched nets, and the neighbouring wires   |
|                       |             | that the router moves in the window            |
+-----------------------+-------------+------------------------------------------------+

The touched nets were estimated as the outputs of the new cells (about 100),
the 64 count nets, which gain the new loads, the 4 drop pulse nets, the 2 D
nets of the identifier bits and the inputs of the decode (the 8 address
bits, the write bit and the handshake state, about 12), about 180 in all.
The rest of the 600 is left for the wires of other nets that the incremental
router moves in the window. As built, the script gives new wires to 264
nets: the 116 new outputs, the 64 count flop outputs, which feed the
all-ones detectors, the 64 next-state nets and the 2 identifier nets whose
loads moved to the new gates, the 4 drop nets, and the 14 inputs of the
decode and the reset term.

9.4 Making the ECO
------------------

``rtl/`` stays at its release 1.1 content. The RTL change and every test
change of release 1.2 (bench, model and generated cases) are patches in
``eco/``. ``make eco-source`` applies them to a copy of the RTL, bench, model
and cases in ``build/eco/source``, and ``ECO_SOURCE`` moves the copy
elsewhere. The RTL patch changes ``vce_regs`` alone.

The patched copy is synthesized with the top's own synthesis script, into a
folder of its own (``build/eco/synth``). That netlist is the reference against
which equivalence checks the ECO'd top.

The ECO script starts from the final database of the top of release 1.1 as
``make`` builds it, which is also the start of the ``[frozen]`` table of the
ECO's configuration. Release 1.1 has no spare cells and its rows are filled,
so this is an all-layer ECO that adds cells in place of fill. A metal-only
change would need spare cells in the base. The script makes the following
steps.

1. Remove the fill and decap cells in a window beside the register block.
2. Add the gates of section 9.3 in the window and connect them to the count
   flop outputs, the drop pulses, the identifier bits and the held address,
   without moving any logic cell.
3. Legalize the new cells alone, with every other cell held in place.
4. Fill the window again with fill and decap cells.
5. Route the touched nets incrementally.
6. Time the paths through the new cells with extracted parasitics in the
   flow's mode at SS and FF, and stop on a miss.

The sixth step checks and does not repair: in trial R19 and in the release
run (R22) the paths through the new cells met setup by 80.8 ps and hold by
46.7 ps, so no repair was written. A miss there is to be met by sizing the new cells in the script.

The flow's own ECO stage, which ends the flow of release 1.1, removes and
places again every fill cell of the top, so it is not reused for this
change. Placement of every logic cell, the clock tree (no register is added),
the ports, the pins, the pin order and the outline are kept. The sign-off
command's ``frozen`` check counts no fill or decap cell as a change, so the
cells that the window loses need no ``except`` entry, and the table has none.
An entry that names them fails as matching no change.

The hand-off views are rebuilt on the ECO'd top. Its outline and pins are
those of release 1.1, so the drop-in check holds for it as before. The
block's hand-off SDC leaves out the case analysis on the partition pins,
which the block model does not have.

9.5 Timing and crossings
------------------------

The new logic lies on the path from the performed access to the 64 count
flops. It is a decode, the clear and one gate deep, in the register block's
corner of the top core, and is expected to meet the period with the margin of
the existing counter paths. The saturation adds the all-ones detector and one
gate ahead of the increment logic on the counter's own loop.

The decode reads the address that the ring node holds on ``ring_clk``, so
the inputs of the 64 count flops become ring-to-core crossings. They fall
under the existing bounded delay of 0.9 ns and are qualified by the
synchronized request, as the read data register is (section 5.1). The
excepted endpoints of the top therefore grow by about 64 for the count flops,
and by at most 2 more for the identifier bits, against the 230 recorded for
release 1.1. The ECO's configuration records its figures under its own name,
``coquimbo_vce_eco``.

9.6 Verification
----------------

The bench cannot see at its ports whether a read met a drop on the same
edge. A read performed at edge m+8 and one performed at m+9 give the same
ring traffic and both leave the drop for the next read, and the ring
crossing moves the performed edge by up to three core edges. The same-edge
rule is therefore proved on ``vce_regs``, and the bench checks the sum of
the values read. Saturation needs 65,535 drops, more than a simulation can
afford at one drop per estimate, so it is proved too, from any start value
of the count, on which a wrapping counter fails in two steps.

A non-zero count needs a held lane to drop its fourth estimate, about 90,000
cycles in. The bench cases of release 1.2 therefore share one long run,
``+test=drop_clear``, which holds all four lanes. It checks clear-on-read on
every lane, a write to ``DROP_COUNT``, ``VCE_ID``, a ring reset alone with a
read of a non-zero ``DROP_COUNT`` in flight (the next read returns only later
drops), a core reset alone with a read in flight, judged by its response
status because the counts return to 0 anyway, and an access in the first
cycle after each reset ends. Over successive drops it moves the read from
edge m+5 to m+13 and checks that the values read add up to the drops. The
expectations of the existing runs that read ``DROP_COUNT`` twice change in
the bench patch.

The checks of the ECO are listed below. The figures of trial R19 are in
*Coquimbo-VCE runs*, R19, and those of the release run of 1.2 under R20 to
R22.

+-----------------------------------+-------------------------------------------------+
| Check                             | Method and bar                                  |
+===================================+=================================================+
| unit proof on ``vce_regs``        | ``make check-proof-eco``: the read, clear,      |
|                                   | same-edge, write and saturation rules of        |
|                                   | section 9.2, proved from any count, with a      |
|                                   | cover of a read and a drop on the same edge     |
+-----------------------------------+-------------------------------------------------+
| bad cases of the proof            | ``make check-proof-eco-bad``: a wrapping        |
|                                   | counter and a clear that gives 0 must each fail |
+-----------------------------------+-------------------------------------------------+
| bench                             | ``+test=drop_clear`` with the sum check, and    |
|                                   | every run of release 1.1 on the patched copy    |
+-----------------------------------+-------------------------------------------------+
| mutants and coverage              | on the patched RTL, at the bars of the top      |
+-----------------------------------+-------------------------------------------------+
| four-state check                  | ``make eco-xcheck`` on the patched copy: no     |
|                                   | control output unknown after reset              |
+-----------------------------------+-------------------------------------------------+
| read latency                      | ``make eco-check-read-latency``: every lane     |
|                                   | within 7 cycles (section 8.3)                   |
+-----------------------------------+-------------------------------------------------+
| equivalence                       | the ECO'd top against the resynthesized patched |
|                                   | copy                                            |
+-----------------------------------+-------------------------------------------------+
| frozen layout and goals           | the ``[frozen]`` check of                       |
|                                   | ``signoff/coquimbo_vce_eco.toml`` and the goals |
|                                   | of section 9.3                                  |
+-----------------------------------+-------------------------------------------------+
| crossings, exceptions and record  | the same configuration, with the crossings of   |
|                                   | section 9.5                                     |
+-----------------------------------+-------------------------------------------------+
| flat timing, clocks, targets,     | ``make check-flat-timing``, ``check-clocks``,   |
| scan, supply vias, drop map and   | ``check-targets``, ``check-scan``,              |
| drop-in                           | ``check-grid-vias``, ``drop-map`` and           |
|                                   | ``check-dropin`` on the ECO'd top, at the       |
|                                   | limits of release 1.1                           |
+-----------------------------------+-------------------------------------------------+
| hand-off                          | the views rebuilt on the ECO'd top and read     |
|                                   | back                                            |
+-----------------------------------+-------------------------------------------------+

The ECO's configuration includes the same locked limits as the top, with the
``[frozen]`` table and its own goals. Static drop, DRC and LVS run on the
ECO'd top as on the top of release 1.1.

10. Release 2.0 base with spare cells
=====================================

Release 2.0 is a new base made on all layers. Release 1.2's function enters
the RTL (section 6.4), both levels carry groups of spare cells, and the top
carries a revision field, so that the next change can be made in the metal
layers alone. Outlines, pins, the clock plan, the partition budgets and
every target of section 1.2 stay as they were, and the block drops in where
release 1.2 did.

10.1 Revision field
-------------------

``VCE_ID`` reads 0x56434520. From 0x20 on its low byte is the revision, the
base in the upper nibble and the metal revision in the lower one (port
specification, section 5.5). The four bits of the metal revision come from
``vce_revision`` in ``vce_regs``. Bit k has a ``TIELOx1_ASAP7_75t_R`` named
``bit<k>_low``, which drives the bit's net in revision 0, and a
``TIEHIx1_ASAP7_75t_R`` named ``bit<k>_high`` beside it with its output
open. A metal-only change that sets bit k moves the bit's net from the one
cell to the other.

Synthesis keeps both cells of each pair, and the floorplan script makes them
``dont_touch`` before the flow's tie-fanout repair runs. That repair takes
the ``_L`` tie masters only, so it does not touch the ``_R`` pairs. After
global placement the four pairs are placed abutted in one row beside the
centre of the register block and are fixed there (FIRM) for the rest of the
flow.

10.2 Spare groups
-----------------

A spare group is a row of abutted LVT cells whose inputs are all tied to the
group's own TIELO and whose outputs are open. Its flop is the design's scan
flop, SDFHx1, with data, scan input, scan enable and clock tied, so that a
metal change can join it to ``scan_en``, the clock and a nearby chain and
keep full scan. No flop of the design has an asynchronous reset, and a used
spare flop takes a spare gate for its reset. The three forms are listed
below.

+------------+-------+-----------------------------------------------------+---------+
| Form       | Cells | Contents                                            | Length  |
+============+=======+=====================================================+=========+
| core       | 16    | 1 SDFHx1, 3 NAND2, 3 NOR2, 3 INV, 1 BUFx4, 1 AOI22, | 4.91 um |
|            |       | 1 OAI21, 1 NAND4, 1 NOR4, 1 TIELO                   |         |
+------------+-------+-----------------------------------------------------+---------+
| plain      | 16    | 1 SDFHx1, 3 NAND2, 3 NOR2, 3 INV, 1 BUFx4, 2 AOI22, | 4.86 um |
|            |       | 2 OAI21, 1 TIELO                                    |         |
+------------+-------+-----------------------------------------------------+---------+
| narrow     | 14    | 1 SDFHx1, 3 NAND2, 3 NOR2, 4 INV, 1 AOI22, 1 OAI21, | 4.05 um |
|            |       | 1 TIELO                                             |         |
+------------+-------+-----------------------------------------------------+---------+

The two-input and complex gates are the xp5 and xp33 sizes, and the
four-input gates xp25, the only sizes of those functions. Core groups stand
near the register block, where a change like that of release 1.2 (116 cells
with complex gates, about 140 in two-input form) would be made. Narrow
groups fit the 4.2 um between the taps of the top's edge channels, where a
plain group does not.

The groups are made by ``flow/common/spares.tcl`` after global placement,
once the scan chains are stitched, so that no spare flop is on a chain. Each
group is placed in a free span of a row found by query, away from fixed
cells, blockages, other groups and the clock trunk's buffers, on the least
crowded span near its point, and is fixed there (FIRM). Detailed placement
then moves the other cells around it. Gates, ties and tie nets are
``dont_touch``, so that repair neither sizes, buffers nor removes them. The
flops stay free, because a ``dont_touch`` flop stops the tree builder, and
their tied clock keeps them off the tree and out of timing.

The points of the groups follow from the coverage rule of section 10.3,
measured at global placement with a margin for the cells that the tree and
repair add later. A cell that global placement leaves over a macro or its
halo is taken at the nearest row, where legalization will put it.

+------------------+-------------------------------------------------------------+--------+
| Level            | Points                                                      | Radius |
+==================+=============================================================+========+
| ``vce_lane``     | a 5 x 4 lattice over the core (27 x 21 um), then a group    | 22 um  |
|                  | wherever a cell is still farther than the radius from every |        |
|                  | group                                                       |        |
+------------------+-------------------------------------------------------------+--------+
| ``coquimbo_vce`` | 11 core groups within 40 um of the centroids of the         | 23.5   |
|                  | register block and the ring node, groups along the mid rows | um     |
|                  | of the north and south channels every 2 (r - h) plus a      |        |
|                  | group's length, where h is half the channel's height, two   |        |
|                  | along each channel beside a partition, three along the      |        |
|                  | centre channel 3 um west of ``u_lane2``, then a group       |        |
|                  | wherever a cell is still uncovered                          |        |
+------------------+-------------------------------------------------------------+--------+

In the top's channels the groups are fixed before detailed placement, which
then legalizes the retiming registers, stream queues and response repeaters
around them. The channels keep their widths.

10.3 Rules
----------

The rules below are measured by the project's own script,
``scripts/spare_check.tcl``, on the placed partition in CI (``make
check-spares-placed``) and on the final databases of both levels in ``make
signoff`` (``make check-spares``). ``make check-spares-bad`` runs it on a
copy of each level with one group removed, where it must fail.

+--------------------------------------+------------------------------------------------------+
| Rule                                 | Measure                                              |
+======================================+======================================================+
| complete groups                      | every cell present, abutted in one row, every input  |
|                                      | on the group's TIELO net, every other output open    |
+--------------------------------------+------------------------------------------------------+
| coverage                             | every logic cell (not fill, decap, tap or spare)     |
|                                      | within 25 um, Manhattan, from its centre to the      |
|                                      | centre of the nearest cell of a complete group       |
+--------------------------------------+------------------------------------------------------+
| near the register block (top)        | at least 140 gates, NAND4 and NOR4 among them, and 8 |
|                                      | flops in groups whose every cell lies within 50 um   |
|                                      | of the centroid of the register block and of the     |
|                                      | ring node                                            |
+--------------------------------------+------------------------------------------------------+
| area                                 | spare cells under 3% of the level's standard cell    |
|                                      | area without fill, decap and tap                     |
+--------------------------------------+------------------------------------------------------+
| cells                                | spare flops SDFHx1, every spare cell regular or low  |
|                                      | threshold                                            |
+--------------------------------------+------------------------------------------------------+
| ``dont_touch``                       | on gates, ties and tie nets, never on flops          |
+--------------------------------------+------------------------------------------------------+

Spares are counted in the partition's utilization, the SLVT share and the
hold buffer share, as the targets of section 1.2 count every cell.
``make check-targets`` also gives the utilization without them. If the
coverage rule and the partition's utilization could not both hold, the
utilization would win and the coverage distance of the partition would be
recorded with its figure.

The project's own checks take a spare flop as such only when its data, scan
input, scan enable and clock sit on its group's tie net driven by the
group's TIELO alone: the scan trace counts it off the chains, and the clock
report and flat timing count it apart from the clocked registers. Any other
flop without a clock or off the chains still fails them.

10.4 Sizes
----------

Cell counts and areas are given for the function and the spares apart, as
measured in the release 3.2 run, R53
(runs/r52_r53_release_3_2.rst).

+------------------+---------------------+-------------------+----------------------+
| Level            | Cells, function     | Spare groups      | Spare cells          |
+==================+=====================+===================+======================+
| ``vce_lane``     | 43,352 placed,      | 23 plain          | 368 cells, 30.2 um2, |
|                  | 5,679 um2           |                   | 0.53% of cell area   |
+------------------+---------------------+-------------------+----------------------+
| ``coquimbo_vce`` | 17,115 placed,      | 11 core, 39       | 856 cells, 70.1 um2, |
|                  | 2,488 um2           | plain, 4 narrow   | 2.74% of cell area   |
+------------------+---------------------+-------------------+----------------------+

The partition's utilization reads 54.6% with the spares and 54.3% without.

