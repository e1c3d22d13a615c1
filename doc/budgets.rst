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
limit of the specification or a planned budget. Measured values come with the
first routed database.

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

2. Partition ports
==================

Every functional port of ``vce_lane`` is registered inside the partition.
``clk``, ``scan_en`` and the scan ports are not. The budget outside the
partition is 50% of the clock period for inputs and for outputs, with a
minimum of 0 ps, counted from the mean clock arrival at the registers behind
the port. It applies in both modes, as follows.

+--------------------------------+-----------+--------+----------------+----------------+
| Ports                          | Direction | Edge   | Outside, func  | Outside, shift |
|                                |           |        | (909 ps)       | (10 ns)        |
+================================+===========+========+================+================+
| ``rx_valid``,                  | in        | north  | 0 to 454.5 ps  | 0 to 5.0 ns    |
| ``rx_sample[127:0]``,          |           |        |                |                |
| ``rx_symbol[129:0]``           |           |        |                |                |
+--------------------------------+-----------+--------+----------------+----------------+
| ``rst_n``, ``cfg_enable``,     | in        | south  | 0 to 454.5 ps  | 0 to 5.0 ns    |
| ``rd_req``, ``rd_addr[6:0]``,  |           |        |                |                |
| ``est_release``                |           |        |                |                |
+--------------------------------+-----------+--------+----------------+----------------+
| ``rd_valid``,                  | out       | south  | 0 to 454.5 ps  | 0 to 5.0 ns    |
| ``rd_data[63:0]``,             |           |        |                |                |
| ``est_done``, ``est_dropped``  |           |        |                |                |
+--------------------------------+-----------+--------+----------------+----------------+
| ``scan_en``, ``scan_in[7:0]``  | in        | west   | 0 to 454.5 ps  | 0 to 5.0 ns    |
+--------------------------------+-----------+--------+----------------+----------------+
| ``scan_out[7:0]``              | out       | east   | 0 to 454.5 ps  | 0 to 5.0 ns    |
+--------------------------------+-----------+--------+----------------+----------------+

The partition keeps the other half of the period, less the setup uncertainty
of 25 ps, for the path between a pin and its register. With a minimum of 0 ps
outside, the partition must meet hold at its input registers with data that
changes at the mean clock arrival, and the top must meet hold with partition
outputs that change right after it. For the partition's own timing, each input
is driven by a BUFx4_ASAP7_75t_R and each output drives 5 fF.

3. Top ports
============

The top ports carry the budgets of the specification, counted from the mean
clock arrival at the registers behind each port, planned at 400 ps after the
block clock pin. The reference is the mean clock arrival at the top's own
registers, the same figure in the top run, in flat timing and here. Run R12
measures it as follows.

+-------------+--------------------+--------------------+------------------------------------+
| Clock       | SS                 | FF                 | Registers                          |
+=============+====================+====================+====================================+
| ``clk``     | 348.9 ps           | 206.5 ps           | 2,948 of the top                   |
+-------------+--------------------+--------------------+------------------------------------+
| ``ring_clk``| 285.3 ps           | 176.7 ps           | 103 of the ring node               |
+-------------+--------------------+--------------------+------------------------------------+

The mean over every register of the block, the partitions' included, is
359.3 ps at SS and 226.3 ps at FF; it is not the reference of any port.
The partition clock pins are 145.3 to 146.3 ps after the block pin at SS and
93.2 to 94.4 ps at FF. The clock insertion is therefore not part of the port checks.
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
| ``scan_out``                   | shift  |              | 0 to 2.0 ns  | 8.0 ns  | BUFx4_ASAP7_75t_R,  |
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

The values below are generated by ``make handoff-budgets`` from the final
databases and sign-off's parasitics, and the file that holds them is not
edited by hand. Negative outside slacks show a budget split that the top
overruns while the whole path meets, which flat timing judges.

.. include:: budgets_measured.rst
