..
   ===========================================================================
   budgets.rst : partition and top budgets for closure and integration
   ===========================================================================

==========================
Coquimbo-VCE budget sheet
==========================

The block is closed level by level against one set of budgets, which chip
integration also uses. The partition ``vce_lane`` is hardened once and placed
four times, in orientation R0 and with clock paths of equal length, so one set
of partition budgets holds for all four placements. Every value below is a
limit of the specification or a planned budget, and the measured values of
both sides are in section 5.

1. Clock
========

The clock budgets are given below, with latencies counted from the block clock
pin ``clk`` at SS.

+------------------------------------------+----------+--------------------------------+
| Quantity                                 | Planned  | Limit or tolerance             |
+==========================================+==========+================================+
| Latency from the block pin to each       | 180 ps   | equal within 15 ps for all     |
| partition clock pin                      |          | four placements                |
+------------------------------------------+----------+--------------------------------+
| Insertion from the partition clock pin   | 220 ps   | skew 40 ps inside the          |
| to its flops and SRAM clock pins         |          | partition                      |
+------------------------------------------+----------+--------------------------------+
| Insertion from the block pin to every    | 400 ps   | at most 595 ps                 |
| flop and SRAM clock pin                  |          |                                |
+------------------------------------------+----------+--------------------------------+
| Skew over both levels                    | 60 ps    | at most 100 ps                 |
+------------------------------------------+----------+--------------------------------+

The partition's timing model refers its port arcs to its own clock pin, so it
carries the 220 ps of the partition tree. The top places every partition clock
pin 180 ps after the block pin. The clock arrival at the top's port registers
(the lane retiming registers and the stream output registers) is matched to
the partition flops, at 400 ps after the block pin.

The latency at the partition clock pin is one figure with its tolerance, and
the partition port budgets of section 2 hold for every placement within it.
``make check-budgets`` measures the latency at each placement in both
modes at SS and FF, and fails when the four differ by more than 15 ps. The
measured latencies are in section 5.

2. Partition ports
==================

Every functional port of ``vce_lane`` is registered inside the partition.
``clk``, ``scan_en`` and the scan ports are not. Each port group has a budget
of its own outside the partition, counted from the mean clock arrival at the
registers behind the port. The partition keeps the rest of the period, less
the setup uncertainty of 25 ps, for the path between a pin and its register.
One set of budgets holds in all four placements, at SS and FF and in both
modes. The partition SDC sets them as follows, by the group names it uses.

+----------+--------------------------------+-----------+--------+---------------+----------------+---------+
| Group    | Ports                          | Direction | Edge   | Outside max,  | Outside max,   | Outside |
|          |                                |           |        | func (909 ps) | shift (10 ns)  | min     |
+==========+================================+===========+========+===============+================+=========+
| rx       | ``rx_valid``,                  | in        | north  | 370 ps        | 4880 ps        | -25 ps  |
|          | ``rx_sample[127:0]``,          |           |        |               |                |         |
|          | ``rx_symbol[129:0]``           |           |        |               |                |         |
+----------+--------------------------------+-----------+--------+---------------+----------------+---------+
| control  | ``rst_n``, ``cfg_enable``,     | in        | south  | 460 ps        | 5010 ps        | -5 ps   |
|          | ``rd_req``, ``rd_addr[6:0]``,  |           |        |               |                |         |
|          | ``est_release``                |           |        |               |                |         |
+----------+--------------------------------+-----------+--------+---------------+----------------+---------+
| readout  | ``rd_valid``,                  | out       | south  | 380 ps        | 4920 ps        | -30 ps  |
|          | ``rd_data[63:0]``,             |           |        |               |                |         |
|          | ``est_done``, ``est_dropped``  |           |        |               |                |         |
+----------+--------------------------------+-----------+--------+---------------+----------------+---------+
| scan_in  | ``scan_in[7:0]``               | in        | west   | 465 ps        | 5925 ps        | -40 ps  |
|          | (``scan_en``, flow only)       |           |        |               |                |         |
+----------+--------------------------------+-----------+--------+---------------+----------------+---------+
| scan_out | ``scan_out[7:0]``              | out       | east   | 380 ps        | 5220 ps        | 0 ps    |
|          |                                |           |        | (views only)  |                |         |
+----------+--------------------------------+-----------+--------+---------------+----------------+---------+

A negative minimum on an input lets the top's data change before the
reference, and the partition repairs that hold on its own side. On the
readout outputs it makes the partition hold its outputs for 30 ps after the
reference, because the repeater registers sit right below the pins. For the partition's own timing,
each input is driven by a BUFx4_ASAP7_75t_R and each output drives 5 fF.

``scan_en`` is held by case analysis in both sign-off modes, at 0 in func and
at 1 in shift, so no path from it is timed there and its budget binds in the
flow only. The flow times it at the func period to repair hold on the shift
paths, with the minimum of the ``scan_in`` group and a maximum of 0 ps.

``scan_out`` feeds only the next segment's ``scan_in``, which a scan flop
takes only while ``scan_en`` is high, so the partition SDC has a false path to
it in func. Its func figure binds only in the timing views, which keep the
path because the top times its chains through them in shift. The outside of
``scan_out`` is not judged in func either.

2.1 Derivation
--------------

The budgets are derived from the measured column of runs R09 and R12 under
the budget of release 1.0, which gave each side half of the period with a
minimum of 0 ps. For setup, the outside use U_o of a group is the old budget
less the worst outside slack, and the inside use U_i is the period less the
setup uncertainty of 25 ps, the old budget and the worst inside slack. The
spare S is the period less 25 ps, U_o and U_i. It is split in half, so the
new budget is U_o + S/2, rounded down to 5 ps. The one exception is the
readout group in func, where 379.6 ps is taken as 380 ps. Two inputs are
estimates. The readout outside after the response repeater register, which
is placed in the south channel right below each partition, is not measured
yet and is taken as 60 ps. In shift the scan groups read untimed inside,
because the timer stopped the clock at the clock gates, so their inside use
is taken from func. The inputs of each group are given below, at SS, where
every worst setup slack lies.

+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| Group         | Mode  | U_o        | U_i            | S         | S/2       | U_o + S/2 | Budget  |
+===============+=======+============+================+===========+===========+===========+=========+
| rx            | func  | 174.6 ps   | 316.3 ps       | 393.1 ps  | 196.6 ps  | 371.2 ps  | 370 ps  |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| rx            | shift | 97.3 ps    | 312.1 ps       | 9565.6 ps | 4782.8 ps | 4880.1 ps | 4880 ps |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| control       | func  | 369.0 ps   | 330.2 ps       | 184.8 ps  | 92.4 ps   | 461.4 ps  | 460 ps  |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| control       | shift | 371.2 ps   | 326.1 ps       | 9277.7 ps | 4638.9 ps | 5010.1 ps | 5010 ps |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| readout       | func  | 60.0 ps,   | 184.8 ps       | 639.2 ps  | 319.6 ps  | 379.6 ps  | 380 ps  |
|               |       | estimate   |                |           |           |           |         |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| readout       | shift | 60.0 ps,   | 189.0 ps       | 9726.0 ps | 4863.0 ps | 4923.0 ps | 4920 ps |
|               |       | estimate   |                |           |           |           |         |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| scan_in       | func  | 254.9 ps   | 202.2 ps       | 426.9 ps  | 213.5 ps  | 468.4 ps  | 465 ps  |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| scan_in       | shift | 2079.9 ps  | 202.2 ps,      | 7692.9 ps | 3846.5 ps | 5926.4 ps | 5925 ps |
|               |       |            | func, estimate |           |           |           |         |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+
| scan_out      | shift | 642.2 ps   | 172.9 ps,      | 9159.9 ps | 4580.0 ps | 5222.2 ps | 5220 ps |
|               |       |            | func, estimate |           |           |           |         |
+---------------+-------+------------+----------------+-----------+-----------+-----------+---------+

For hold, a minimum m outside moves the outside hold slack by -m and the
inside hold slack by +m. Where the worst outside hold slack and the inside
hold slack of the same mode and corner are negative together (rx and
scan_in), the minimum is the worst outside hold slack less a margin of
10 ps, rounded down to 5 ps, and the partition repairs its side. Otherwise
the sum is split in half, so the minimum is half the difference of the
outside and the inside slack, rounded toward zero to 5 ps. The readout
minimum is taken from runs R13 and R14, the first with the repeater
register, at FF, where the sum is smallest; the split there is rounded down
to 5 ps, which leaves the outside 9.4 ps at SS. The other groups are taken
from runs R09 and R12. The inputs are given below.

+---------------+---------------------+----------------------+-------------------+---------+
| Group         | Worst outside hold  | Inside hold, same    | Rule              | Minimum |
|               |                     | mode and corner      |                   |         |
+===============+=====================+======================+===================+=========+
| rx            | -13.3 ps, func FF   | 7.5 ps               | margin of 10 ps   | -25 ps  |
+---------------+---------------------+----------------------+-------------------+---------+
| control       | 4.4 ps, shift FF    | 14.7 ps              | split, -5.2 ps    | -5 ps   |
+---------------+---------------------+----------------------+-------------------+---------+
| readout       | -6.9 ps, func FF,   | 48.6 ps, R13         | split, -27.8 ps   | -30 ps  |
|               | R14                 |                      |                   |         |
+---------------+---------------------+----------------------+-------------------+---------+
| scan_in       | -28.4 ps, shift FF  | untimed, 12.5 ps in  | margin of 10 ps   | -40 ps  |
|               |                     | func, estimate       |                   |         |
+---------------+---------------------+----------------------+-------------------+---------+
| scan_out      | 30.4 ps, shift FF   | untimed, 38.3 ps in  | split, -4.0 ps    | 0 ps    |
|               |                     | func, estimate       |                   |         |
+---------------+---------------------+----------------------+-------------------+---------+

On the figures of run R09, the rx and scan_in minimums leave the partition
about 17.5 ps and 27.5 ps of hold to repair at func FF. The scan_out minimum
rests on the func figure until the partition's shift session times its
inside.

The partition repairs its side of every budget in its own flow, since its
SDC holds the budgets. The top's SDC times each partition output from the
partition view's own arcs, which change later than the min budget allows,
so the top's hold repair alone does not hold the top's side of the output
budgets. The top's ECO stage therefore takes the outside hold of every
readout and scan_out output at SS and FF as section 5 does, and puts a
delay buffer in front of each output under 6 ps
(``flow/coquimbo_vce/eco_budgets.tcl``). Without that step the first
release 2.0 run (R30) read -2.6 ps at SS on the readout outputs of
``u_lane1``; with it, trial R31 and the release 2.0 run R33 read +2.2 ps
(runs/r29_r30_release_2_0.rst, runs/r32_r33_release_2_0.rst). The outside
of the input groups is not taken by the stage.

3. Top ports
============

The top ports carry the budgets of the specification, counted from the mean
clock arrival at the registers behind each port, planned at 400 ps after the
block clock pin. The reference is the mean clock arrival at the top's own
registers, the same figure in the top run, in flat timing and here. Its
measured value at SS and FF, with the latency of the partition clock pins,
is in section 5. The mean over every register of the block, the partitions'
included, is not the reference of any port. The clock insertion is
therefore not part of the port checks.
Chip integration times the lane data and the coefficient streams against this
internal arrival, not against the clock pin. The budgets are listed below,
with the share left inside the block.

+--------------------------------+--------+--------------+--------------+---------+---------------------+
| Ports                          | Mode   | Input        | Output       | Inside  | Driver, load        |
+================================+========+==============+==============+=========+=====================+
| ``rxL_valid``, ``rxL_sample``, | func   | 0 to 320 ps  |              | 589 ps  | BUFx4_ASAP7_75t_R,  |
| ``rxL_symbol``                 |        |              |              |         | 5 fF                |
+--------------------------------+--------+--------------+--------------+---------+---------------------+
| ``coefL_valid``,               | func   |              | 0 to 365 ps  | 544 ps  | BUFx4_ASAP7_75t_R,  |
| ``coefL_first``,               |        |              |              |         | 5 fF                |
| ``coefL_last``, ``coefL_data`` |        |              |              |         |                     |
+--------------------------------+--------+--------------+--------------+---------+---------------------+
| ``coefL_ready``                | func   | 0 to 365 ps  |              | 544 ps  | BUFx4_ASAP7_75t_R,  |
|                                |        |              |              |         | 5 fF                |
+--------------------------------+--------+--------------+--------------+---------+---------------------+
| ``ring_in_valid``,             | func   | 0 to 2.0 ns  |              | 2.0 ns  | BUFx4_ASAP7_75t_R,  |
| ``ring_in_data``,              |        |              |              |         | 10 fF               |
| ``ring_rst_n``                 |        |              |              |         |                     |
+--------------------------------+--------+--------------+--------------+---------+---------------------+
| ``ring_out_valid``,            | func   |              | 0 to 2.0 ns  | 2.0 ns  | BUFx4_ASAP7_75t_R,  |
| ``ring_out_data``              |        |              |              |         | 10 fF               |
+--------------------------------+--------+--------------+--------------+---------+---------------------+
| ``scan_en``, ``scan_in``       | shift  | 0 to 2.0 ns  |              | 8.0 ns  | BUFx4_ASAP7_75t_R,  |
|                                |        |              |              |         | 5 fF                |
+--------------------------------+--------+--------------+--------------+---------+---------------------+
| scan_out                       | shift  |              | 0 to 2.0 ns  | 8.0 ns  | BUFx4_ASAP7_75t_R,  |
|                                |        |              |              |         | 5 fF                |
+--------------------------------+--------+--------------+--------------+---------+---------------------+
| every other port               | both   | 0 to 20%     | 0 to 20%     | 80%     | BUFx4_ASAP7_75t_R,  |
|                                |        |              |              |         | 5 fF                |
+--------------------------------+--------+--------------+--------------+---------+---------------------+

A port that no row names in a mode has 20% of the period of its clock in that
mode, 181.8 ps in ``func`` and 2.0 ns in ``shift``. This covers ``test_mode``
in both modes, the lane, stream and ring ports in ``shift``, and the scan
ports in ``func``. ``rst_n`` and ``ring_rst_n`` are asynchronous, and their
paths into the reset synchronizers are also bounded to at most 0.9 ns, the
specification's limit on crossings.

4. Static IR drop
=================

The static drop limit of 3% of each rail is counted from the block's M9 supply
pins. The drops of the two levels add, so the limit is shared between them as
follows.

+------------+--------------------+------------+------------------------------------------+
| Level      | Share of each rail | At 0.70 V  | Counted                                  |
+============+====================+============+==========================================+
| block      | 3%                 | 21 mV      | from the M9 supply pins to every cell    |
+------------+--------------------+------------+------------------------------------------+
| top        | 2%                 | 14 mV      | from the M9 supply pins to the M5 pins   |
|            |                    |            | of the partitions and to the top's own   |
|            |                    |            | cells                                    |
+------------+--------------------+------------+------------------------------------------+
| partition  | 1%                 | 7 mV       | from the partition's M5 pins to its      |
|            |                    |            | cells                                    |
+------------+--------------------+------------+------------------------------------------+

The drop is analysed at the typical corner with the activity of the
testbench's sustained run. Each SRAM is taken as 1.5 mW at full activity,
which is an estimate, because the kit's SRAM view is a generated abstract.
This puts 3.0 mW of SRAM power in each partition and 3.0 mW in the top core.
The top's analysis carries the current of each partition at its M5 pins.

5. Measured values
==================

The values below are generated by ``make check-budgets`` from the final
databases and sign-off's parasitics, in the same run that judges them, and the
file that holds them is not edited by hand. The partition's own session times
each group inside under the partition SDC, and the top's session times the
outside at every placement against the budgets that the partition's session
read from that SDC. The check fails on a negative slack on either side of any
group at SS or FF, in either mode and at any placement, on a group that reads
untimed where section 2 wants a figure, and on partition clock pin latencies
that differ by more than the tolerance of section 1. ``scan_en`` reads held,
and ``scan_out`` reads excepted inside in func, with its outside there not
judged. ``make handoff-budgets`` writes the same table and does not fail on a
miss.

OpenSTA stops the rising clock edge at a clock gate whose SE pin is held at 1.
The shift session of each level therefore moves the constant of ``scan_en``
from the port to the SE pins of the scan flops, so that the clock gates pass
the clock and every chain is still held in shift. Without this, ``scan_in``,
``scan_out``, ``rx_sample`` and ``rx_symbol`` read untimed inside the
partition in shift, the partition's port reference in shift counted only
the registers behind no clock gate, and on the top's side 1,032 of the 1,036
lane input pins of the partitions read untimed in shift, behind the clock
gates of the retiming registers.

A group that holds a figure can still hold ports that no path times, and the
check lists them in a note. On run R53 it notes up to 52 ports
of the readout group's outside with no timed path, and the partition's
``rd_data[0]``, ``rd_data[1]``, ``rd_data[2]``, ``rd_data[22]`` and
``rd_data[23]``, which tie cells drive and no path times.

.. include:: budgets_measured.rst
