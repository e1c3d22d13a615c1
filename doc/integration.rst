..
   ===========================================================================
   integration.rst : placing, supplying, clocking and timing the block on chip
   ===========================================================================

==============================
Coquimbo-VCE integration notes
==============================

1. Design
=========

Coquimbo-VCE estimates the linear and second-order Volterra channel of four
PAM4 line lanes of a 1.6T optical DSP and streams 16-bit coefficients to the
nonlinear equalizer. The chip holds two instances of the block
``coquimbo_vce``, one for each group of four 200G lanes. The block is a hard
macro in ASAP7 for a core clock of 909 ps (1.1 GHz). It contains four
placements of the lane partition ``vce_lane`` and ten SRAMs. Chip integration
handles it as one macro, except for the SRAMs, whose caveats are given in
section 10.

The block is placed as a strip between the lane receive DSP on its north side
and the nonlinear equalizer on its south side. Each lane's input bus enters on
the north edge and its coefficient stream leaves on the south edge below it.
The register ring enters on the west edge and leaves on the east edge. The
function of every port and register is specified in *Coquimbo-VCE ports and
registers*, and the timing budget of every port in *Coquimbo-VCE budget sheet*.

This document describes release 3.2 (commit 9cc06d5). In its release run
(R52 and R53) the partition and the block read SIGNOFF PASS from the
sign-off command in R53, the release verdict (``signoff run --release``)
passes at both levels, and every check of the project's own passes. The
measured figures below come from R53, and each table of them names its run
once.
What stays open and what was not checked are listed in section 11.

2. Outline and pins
===================

The outline is 632 x 105.05 um (66,392 um2) and is frozen with the RTL
(*Coquimbo-VCE specification*, section 6.4). The core, and with it every cell
row, lies at least 0.54 um inside the outline on every side. The position,
layer and bit count of every pin are listed in *Coquimbo-VCE block pins*,
generated from the final database, and ``make check-dropin`` holds the block
abstract to that table. The pin groups are summarized below for the block in
orientation R0.

+--------+-------+------------------------------------------+---------+----------------+
| Edge   | Layer | Ports                                    | Pins    | Connects to    |
+========+=======+==========================================+=========+================+
| north  | M5    | ``rxL_valid``, ``rxL_sample[127:0]``,    | 4 x 259 | lane receive   |
|        |       | ``rxL_symbol[129:0]``, above partition L |         | DSP            |
+--------+-------+------------------------------------------+---------+----------------+
| north  | M5    | ``clk``, ``rst_n``, at the middle of the | 2       | chip clock and |
|        |       | edge                                     |         | reset          |
+--------+-------+------------------------------------------+---------+----------------+
| south  | M5    | ``coefL_valid``, ``coefL_first``,        | 4 x 68  | nonlinear      |
|        |       | ``coefL_last``, ``coefL_data[63:0]``,    |         | equalizer      |
|        |       | ``coefL_ready``, below partition L       |         |                |
+--------+-------+------------------------------------------+---------+----------------+
| west   | M4    | ``ring_clk``, ``ring_rst_n``,            | 61      | register ring, |
|        |       | ``ring_in_valid``,                       |         | test           |
|        |       | ``ring_in_data[47:0]``, ``scan_en``,     |         |                |
|        |       | ``test_mode``, ``scan_in[7:0]``          |         |                |
+--------+-------+------------------------------------------+---------+----------------+
| east   | M4    | ``ring_out_valid``,                      | 57      | register ring, |
|        |       | ``ring_out_data[47:0]``,                 |         | test           |
|        |       | ``scan_out[7:0]``                        |         |                |
+--------+-------+------------------------------------------+---------+----------------+

The block has 1,428 signal pins and the two supply pins of section 3. In the
block abstract of run R53 every signal pin is a rectangle at the outline,
0.024 um wide and 0.24 um deep, on M5 along the north and south edges and on
M4 along the east and west edges.

3. Supply pins and power grid
=============================

3.1 Supply pins
---------------

The block has one supply, VDD and VSS, and no other power domain. Its supply
pins are the M9 straps of its own grid, 44 for each rail. In the block
abstract of run R53 they run north to south over the core height, from
y = 0.531 to 104.499 um, and are 1.6 um wide. Each rail repeats every 14.4 um.
The first VSS strap starts at x = 5.74 um and the first VDD strap at
x = 8.94 um, so the two rails alternate 3.2 um apart.

The chip grid reaches the block on these straps alone, because the abstract
blocks M1 to M9 over the whole outline (section 4). It can drop onto them from
the Pad layer through V9, or continue them with chip M9 straps at the same x
positions across the north and south edges. A chip strap that meets a block
strap at an edge must reach into the outline as far as the block strap, which
begins 0.531 um inside the south edge and ends 0.551 um inside the north
edge.

3.2 Grid inside the block
-------------------------

The grid below the supply pins is listed below, from the power grid scripts of
both levels. The derivation of the top's pitches is given in *Coquimbo-VCE
specification*, section 8.6. Each pitch is that of one rail. The top's M5
straps feed only the channels and the top core, and each partition takes its
supply on its own M5 straps, which the top reaches from M6.

+-----------+--------+------------+------------+------------+----------------------------+
| Level     | Layer  | Direction  | Width (um) | Pitch (um) | Use                        |
+===========+========+============+============+============+============================+
| block     | M9     | vertical   | 1.6        | 14.4       | supply pins, no signals    |
+-----------+--------+------------+------------+------------+----------------------------+
| block     | M8     | horizontal | 1.6        | 7.2        | mesh, no signals           |
+-----------+--------+------------+------------+------------+----------------------------+
| block     | M7     | vertical   | 0.544      | 10.8       | straps over the            |
|           |        |            |            |            | partitions, the channels   |
|           |        |            |            |            | and the top core           |
+-----------+--------+------------+------------+------------+----------------------------+
| block     | M6     | horizontal | 0.288      | 10.8       | straps down to the         |
|           |        |            |            |            | partitions' M5 pins        |
+-----------+--------+------------+------------+------------+----------------------------+
| block     | M5     | vertical   | 0.120      | 5.4        | channels and top core only |
+-----------+--------+------------+------------+------------+----------------------------+
| partition | M5     | vertical   | 0.216      | 2.7        | supply pins of             |
|           |        |            |            |            | ``vce_lane``               |
+-----------+--------+------------+------------+------------+----------------------------+
| both      | M1, M2 | along the  | 0.018      | 0.54       | cell rails                 |
|           |        | rows       |            |            |                            |
+-----------+--------+------------+------------+------------+----------------------------+

3.3 Power and static drop
-------------------------

The static drop limit of 3% of each rail (21 mV at 0.70 V) is counted from the
M9 supply pins to every cell. It is shared as 2% in the top and 1% in each
partition (*Coquimbo-VCE budget sheet*, section 4). The chip's own drop above
the M9 pins is not part of it. Run R53 measured the following for the
partition and the block at the typical corner, with the activity of the
testbench's sustained workload.

+----------------------------------------+----------------------------+--------+
| Figure                                 | Value                      | Limit  |
+========================================+============================+========+
| block power at TT, sustained workload  | 190.8 mW (estimate)        |        |
+----------------------------------------+----------------------------+--------+
| partition power at TT, each            | 43.0 mW (estimate)         |        |
+----------------------------------------+----------------------------+--------+
| static drop in the top, VDD            | 11.7 mV, 1.67% (estimate)  | 2%     |
+----------------------------------------+----------------------------+--------+
| static drop in the top, VSS            | 12.4 mV, 1.77% (estimate)  | 2%     |
+----------------------------------------+----------------------------+--------+
| static drop in a partition             | 0.18% (estimate)           | 1%     |
+----------------------------------------+----------------------------+--------+

Every figure of this table takes each SRAM at 1.5 mW and is an estimate for
that reason (section 10). The drop of the two levels adds up to at most 1.94%
of the 3%.

4. Routing layers and blockages
===============================

The layers that each level routes on are listed below. The top routes no
signal on M8 or M9, and places its buffers only in its channels and its core,
never over a partition.

+----------------------+--------------------------+------------+----------------------------+
| Level                | Signal nets              | Clock nets | Supply                     |
+======================+==========================+============+============================+
| ``vce_lane``         | M2 to M5                 | M4 and M5  | M1 and M2 rails, M5 straps |
+----------------------+--------------------------+------------+----------------------------+
| ``coquimbo_vce``     | M2 to M7, and over the   | M6 and M7  | M1 and M2 rails, M5 to M9  |
|                      | partitions M6 and M7     |            | straps                     |
|                      | only                     |            |                            |
+----------------------+--------------------------+------------+----------------------------+
| chip, over the block | none                     | none       | Pad layer, and M9 only     |
|                      |                          |            | where it meets the block's |
|                      |                          |            | M9 pins                    |
+----------------------+--------------------------+------------+----------------------------+

The block abstract blocks every layer from M1 to M9 over the whole outline and
leaves only the signal and supply pins to connect to. No chip signal and no
chip supply strap may therefore cross the block below the Pad layer. The block
has no feedthrough, so a chip net between the lane receive DSP and the
equalizer that does not belong to the block is routed around the strip.

5. Clock
========

5.1 Clock pins
--------------

``clk`` enters on M5 at the middle of the north edge (x = 315.996 um). It runs
at 909 ps in ``func`` and at 10 ns (100 MHz) in ``shift``, with 25 ps of setup
and 8 ps of hold uncertainty. ``ring_clk`` enters on M4 at the west edge and
runs at 4.0 ns in ``func`` only, asynchronously to ``clk``. The sign-off
analyses drive both clock pins, like every input, from a BUFx4_ASAP7_75t_R,
and the figures of section 5.2 hold for a clock driven that way.

Inside the block an H-tree on M6 and M7 takes ``clk`` to the four partition
clock pins, each partition builds its own tree from its pin, and the top's own
registers and banks hang on leaf trees matched to the partition flops
(*Coquimbo-VCE specification*, section 7).

5.2 Insertion and port reference
--------------------------------

Run R53 measured the clock of the routed block as follows, with every latency
counted from the block pin (clock report, flat timing and the budget check).

+------------------------------------------+-------------------+-------------------+--------------------+
| Figure                                   | SS                | FF                | Limit              |
+==========================================+===================+===================+====================+
| ``clk`` to the four partition clock pins | 135.1 to 137.0 ps | 86.5 to 87.6 ps   | equal within 15 ps |
+------------------------------------------+-------------------+-------------------+--------------------+
| largest insertion, ``clk`` to any flop   | 409.0 ps          | 268.1 ps          | 595 ps             |
| or SRAM clock pin                        |                   |                   |                    |
+------------------------------------------+-------------------+-------------------+--------------------+
| skew over both levels under 5% OCV       | 89.8 ps (47.3 ps) | 79.2 ps (50.1 ps) | 100 ps             |
| (nominal)                                |                   |                   |                    |
+------------------------------------------+-------------------+-------------------+--------------------+
| port reference of ``clk``, mean arrival  | 361.5 ps          | 213.2 ps          |                    |
| at the top's 3,161 registers             |                   |                   |                    |
+------------------------------------------+-------------------+-------------------+--------------------+
| port reference of ``ring_clk``, mean     | 273.5 ps          | 167.6 ps          |                    |
| arrival at the ring node's 103 registers |                   |                   |                    |
+------------------------------------------+-------------------+-------------------+--------------------+

The insertion and the skew include the ten SRAM clock pins, whose load comes
from the SRAMs' typical-only view, so they are estimates at those pins.

5.3 Timing the ports
--------------------

Every port budget counts from the port reference of its clock, the mean clock
arrival at the top's own registers, and not from the clock pin. The budgets of
every port in both modes, with the driver and load they assume, are given in
*Coquimbo-VCE budget sheet*, section 3, and chip timing must use the same
reference. An input must not change before the reference and must be stable
no later than its input delay after it. A lane input must therefore be stable
by 320 ps after the reference, which is 681.5 ps after the edge at the clock
pin at SS in R53. An output does not change before the reference and is
valid no later than its share inside the block after it. A coefficient
output is therefore valid 544 ps after the reference, or 905.5 ps after the
edge at the clock pin at SS.

For the chip's clock tree, ``clk`` is a sink whose own insertion is the
reference, and the port registers of the neighbours are balanced to it. The
block's reference at FF is 0.59 times that at SS. A chip tree that scales
otherwise between the corners leaves a difference at one of them, which the
chip's timing of these ports must close at both.

The plain constraints of the hand-off (section 9) give every port delay as a
figure from the clock pin, for each mode and corner. Their header names the
reference register and its early, late and mean arrival, and the early arrival
is used for the minimum delays and the late one for the maximum delays.

6. Resets
=========

The block has one reset for each clock domain, as follows. Both are active
low and are taken through a two-flop synchronizer on their own clock.

+----------------+-----------+--------------+------------------------+----------------------------+
| Pin            | Edge      | Domain       | Entry into reset       | Exit from reset            |
+================+===========+==============+========================+============================+
| ``rst_n``      | north, M5 | ``clk``      | at the second ``clk``  | 32 ``clk`` cycles after    |
|                |           |              | edge that samples the  | the second edge that       |
|                |           |              | pin low                | samples the pin high       |
+----------------+-----------+--------------+------------------------+----------------------------+
| ``ring_rst_n`` | west, M4  | ``ring_clk`` | at the second          | ``ring_in`` is taken from  |
|                |           |              | ``ring_clk`` edge that | the third ``ring_clk``     |
|                |           |              | samples the pin low;   | edge that samples the pin  |
|                |           |              | the slot sampled at    | high                       |
|                |           |              | that edge is still     |                            |
|                |           |              | handled, and slots are |                            |
|                |           |              | dropped from the next  |                            |
|                |           |              | edge                   |                            |
+----------------+-----------+--------------+------------------------+----------------------------+

Both pins may be asserted and released at any time, but they act at clock
edges, so their clock must run while they are low. ``rst_n`` must stay low for
at least two ``clk`` cycles, and ``ring_rst_n`` for at least two ``ring_clk``
cycles. The path from each pin to its first synchronizer
stage is bounded as the budget sheet states, with no hold check.

Each domain can be reset alone, and no order is required between the two. A
reset of the core alone disables every lane, cuts a coefficient set in
progress and makes the ring node answer ERROR for this block. A reset of the
ring alone loses the ring request in progress and leaves the core running.
Both are specified in *Coquimbo-VCE ports and registers*, section 7.

At power-up both resets are asserted with both clocks running and can be
released in either order. The block then stays idle, with every lane disabled,
until ``LANE_ENABLE`` is written over the ring. A ring request that the node
absorbs less than 34 ``clk`` cycles after ``rst_n`` rises is answered with
ERROR, and one absorbed more than 34 ``clk`` cycles plus five ``ring_clk``
cycles after it is served. After its own reset the node answers BUSY until it
has seen the acknowledge of the core low.

7. Scan and test mode
=====================

Every flop except those of the reset synchronizers is a scan flop. Chain c
runs from ``scan_in[c]`` through chain c of ``u_lane0`` to ``u_lane3`` and the
top's own segment c to ``scan_out[c]`` (*Coquimbo-VCE ports and registers*,
section 10). The two test inputs set the mode as follows.

+-----------+---------------+-------------+-----------------+--------------------------------+
| Mode      | ``test_mode`` | ``scan_en`` | ``clk``         | Ring logic clocked by          |
+===========+===============+=============+=================+================================+
| ``func``  | 0             | 0           | 909 ps          | ``ring_clk`` at 4.0 ns         |
+-----------+---------------+-------------+-----------------+--------------------------------+
| ``shift`` | 1             | 1           | 10 ns (100 MHz) | ``clk``, through               |
|           |               |             |                 | ``vce_clock_mux``              |
+-----------+---------------+-------------+-----------------+--------------------------------+

``test_mode`` and ``scan_en`` must be held low in operation. ``scan_en`` must
rise at least one ``clk`` cycle before the first shift edge. The clock gates
pass the clock while ``scan_en`` is high, and some links of a chain invert the
data, so test patterns must follow the netlist. Only these two modes are
specified and timed, and the budgets of the scan ports in both are given in
*Coquimbo-VCE budget sheet*, section 3.

The chains were stitched and simulated as follows in run R53.

+------------------------------------------+-----------------+
| Figure                                   | R53             |
+==========================================+=================+
| scan chains                              | 8               |
+------------------------------------------+-----------------+
| flops in one chain                       | 1,870 to 1,875  |
+------------------------------------------+-----------------+
| scan flops on the chains, whole block    | 14,970          |
+------------------------------------------+-----------------+
| shift cycles for one load                | 1,875           |
+------------------------------------------+-----------------+
| flush of every chain (``make check-      | passes          |
| scan``)                                  |                 |
+------------------------------------------+-----------------+

One load takes 18.75 us at 100 MHz.

8. Register ring
================

The registers of the block are reached only over a slotted register ring on
``ring_clk``, at 250 MHz. The block is one node of the chip's ring and adds one
``ring_clk`` register stage to it. Its ring ports are listed below.

+--------------------------------------------+------+-------+--------------------------------------+
| Port                                       | Dir  | Edge  | Function                             |
+============================================+======+=======+======================================+
| ``ring_clk``                               | in   | west  | ring clock, 250 MHz, asynchronous to |
|                                            |      |       | ``clk``                              |
+--------------------------------------------+------+-------+--------------------------------------+
| ``ring_rst_n``                             | in   | west  | ring reset, active low (section 6)   |
+--------------------------------------------+------+-------+--------------------------------------+
| ``ring_in_valid``, ``ring_in_data[47:0]``  | in   | west  | slot from the previous node          |
+--------------------------------------------+------+-------+--------------------------------------+
| ``ring_out_valid``,                        | out  | east  | slot to the next node, from flops    |
| ``ring_out_data[47:0]``                    |      |       |                                      |
+--------------------------------------------+------+-------+--------------------------------------+

``ring_out_data`` is zero in an empty slot. The budgets of the ring ports
count from the ``ring_clk`` reference of section 5.2. The slot format, the
behaviour of the node and the registers are specified in *Coquimbo-VCE ports
and registers*, section 5. A request carries in its hop field the number of
nodes it still has to pass, so software addresses each instance by its
position in the chip's ring. The node holds one request at a time and answers
BUSY to a second one.

9. Hand-off views
=================

``make handoff`` builds the views below in ``build/handoff/`` from the final
databases of both levels and from the extraction and netlists of their
sign-off runs, so it runs after ``make signoff``. The manifest names
release 3.2 (``HANDOFF_RELEASE``). The views of earlier releases are built
from the commits of those releases (*Coquimbo-VCE releases*). C stands for the corners SS, TT and FF, and M for the modes ``func``
and ``shift``.

+--------------------------------+------------------------------+--------------------------------------+
| File                           | Contents                     | Made by                              |
+================================+==============================+======================================+
| ``coquimbo_vce.gds``           | block layout with the four   | copy of the top's final GDS, held to |
|                                | partitions merged and an     | the abstract and the macro           |
|                                | empty cell for each of the   | placements by                        |
|                                | ten SRAMs                    | ``scripts/handoff/gds_check.py``     |
+--------------------------------+------------------------------+--------------------------------------+
| ``coquimbo_vce.lef``           | block abstract: outline,     | ``write_abstract_lef``               |
|                                | signal pins, M9 supply pins, | (``scripts/handoff/lef.tcl``)        |
|                                | blockage of M1 to M9         |                                      |
+--------------------------------+------------------------------+--------------------------------------+
| ``vce_lane.lef``               | partition abstract that the  | copy of the partition's view         |
|                                | top was built on             |                                      |
+--------------------------------+------------------------------+--------------------------------------+
| ``coquimbo_vce.v``,            | routed netlists of both      | ``write_verilog``                    |
| ``vce_lane.v``                 | levels                       | (``scripts/handoff/netlist.tcl``)    |
+--------------------------------+------------------------------+--------------------------------------+
| ``coquimbo_vce_C.spef``,       | extracted parasitics, one    | copies of sign-off's extraction      |
| ``vce_lane_C.spef``            | file for each corner         |                                      |
+--------------------------------+------------------------------+--------------------------------------+
| ``coquimbo_vce_C.lib``,        | block timing model of        | ``write_timing_model`` with the      |
| ``coquimbo_vce_C_early.lib``   | ``func``, late and early     | checks taken again under OCV         |
|                                |                              | (``scripts/handoff/model.tcl``),     |
|                                |                              | less the driver's delay into each    |
|                                |                              | pin (``model_drive.tcl``)            |
+--------------------------------+------------------------------+--------------------------------------+
| ``vce_lane_C.lib``,            | partition timing model of    | as the block model                   |
| ``vce_lane_C_early.lib``       | ``func``, late and early     |                                      |
+--------------------------------+------------------------------+--------------------------------------+
| ``coquimbo_vce_M_C.sdc``,      | plain constraints of each    | ``scripts/handoff/sdc.tcl``, and for |
| ``vce_lane_M_C.sdc``           | level, mode and corner, port | the block                            |
|                                | delays as figures from the   | ``scripts/handoff/block_sdc.tcl``    |
|                                | clock pin                    |                                      |
+--------------------------------+------------------------------+--------------------------------------+
| ``MANIFEST.csv``               | every file with its release, | ``scripts/handoff/manifest.py``      |
|                                | generator, source and        |                                      |
|                                | SHA-256 checksum             |                                      |
+--------------------------------+------------------------------+--------------------------------------+

The block's SDC leaves out the case analysis that the top's SDC puts on the
partition pins ``u_laneN/rd_data[0..2]``, because a session that reads the
block as one model has no such pins. Each of them is tied to 0 inside the
partition, and ``block_sdc.tcl`` leaves a line out only where the partition
netlist ties the pin to the held value. The header of the file names the
pins.

The timing models are of the ``func`` mode. Each is a pair, a late file for
setup and an early file for hold, and must be read as such. Their setup and
hold values are taken with the derates of the SDC and with the budget's
driver (BUFx4_ASAP7_75t_R) on every input, so that each port net sees the
slew that it will see on the chip. The delay of that driver into the model's
pin capacitance is then taken out of each value, because the timer adds it
again where the model is used. An input driven by another cell reads its own
driver's delay into the pin capacitance of the model, and the slew at the
port net's loads is that of the budget's driver. ``make
handoff-readback`` then reads every view again in a session of its own and
compares port slacks as follows. A difference beyond the tolerance is a miss,
and so is a port that one session times and the other does not.

+----------------------------------------------------------------+------------+
| Comparison                                                     | Tolerance  |
+================================================================+============+
| abstracts, models and netlists: pins, directions and arcs      | exact      |
| against each other, and the netlists against those that        |            |
| sign-off timed                                                 |            |
+----------------------------------------------------------------+------------+
| netlist, parasitics and plain SDC of each level against the    | 0.5 ps     |
| source SDC on the database, both modes, every corner           |            |
+----------------------------------------------------------------+------------+
| flat timing of both netlists against the block's netlist timed | 10 ps      |
| with the partition model, ``func``, every corner               |            |
+----------------------------------------------------------------+------------+
| each level's timing model, read as its late and early pair,    | 10 ps      |
| against that level's netlist or flat timing, ``func``, every   |            |
| corner                                                         |            |
+----------------------------------------------------------------+------------+

``make handoff-bad-inputs`` reads the block model of the wrong corner, and a
block SDC that holds ``u_lane0/rd_data[0]`` again, and must see the read-back
fail on each. It also holds ``u_lane2/rd_data[1]`` at 1, against its tie,
and must see ``block_sdc.tcl`` refuse it. ``make check-dropin-bad`` moves one
pin of the abstract and must see the drop-in check fail. The state of the
hand-off on the databases of R53 is given in section 11.

10. SRAM models
===============

The ten SRAMs are the kit's ``fakeram7_128x64`` (128 words of 64 bits, single
port, 16.72 x 21.6 um, pins on the west edge in M4), two in each partition and
two in the top core. The kit gives them as a generated abstract and one
Liberty view at the typical corner, with no layout. This has the following
consequences for integration.

* The typical view is used at every corner, and the constraints of both levels
  derate its cell delays by 10% (0.90 early, 1.10 late) in place of a slow
  and a fast view.
* The power of each SRAM is taken as 1.5 mW at full activity.
* The block GDS holds an empty cell for each SRAM. Chip integration puts the
  memory layout in its place, and the memory must match the outline and pins
  of the kit's abstract.

The figures that rest on the view are therefore estimates, as listed below.

+----------------------------------------------------+----------------------------+
| Figure                                             | Rests on                   |
+====================================================+============================+
| slack of every path that starts or ends at an      | the typical view with the  |
| SRAM, in the sign-off runs, in flat timing and in  | 10% derate                 |
| the timing models                                  |                            |
+----------------------------------------------------+----------------------------+
| insertion and skew at the ten SRAM clock pins      | the clock pin load of the  |
| (section 5.2)                                      | typical view               |
+----------------------------------------------------+----------------------------+
| block and partition power, static drop of both     | 1.5 mW for each SRAM       |
| levels (section 3)                                 |                            |
+----------------------------------------------------+----------------------------+

11. What was not checked
========================

The block and the partition are signed off, but the items below were not run,
not judged in full or stay open. The stream queues are also a row of
``signoff/pending``.

+------------------+--------------------------------------------------------------+
| Item             | State                                                        |
+==================+==============================================================+
| LVS              | The flow's ``make lvs`` fails as installed and was not run.  |
|                  | The sign-off command's own LVS check passes at both levels,  |
|                  | but the kit has no LVS deck. In run R53 it traced the GDS    |
|                  | metal and vias to the cells' pins without extracting a       |
|                  | device, took the SRAMs as their LEF pins and traced the      |
|                  | partitions only to their pins.                               |
+------------------+--------------------------------------------------------------+
| DRC              | Judged in sampled windows only, 141 of the top's 704 windows |
|                  | and 36 of the partition's 126 in run R53. A second draw of   |
|                  | the top's windows (``--seed 5``) on R53, which reads the     |
|                  | window of release 3.0's M7.W.3 marker, found no judged       |
|                  | marker. Sign-off accepts the rule classes that a stock ASAP7 |
|                  | block also breaks. Release 3.0's clock trunk broke M6.W.3    |
|                  | and M7.W.3 outside the windows that its runs read; releases  |
|                  | 3.1 and 3.2 draw it at three minimum widths.                 |
+------------------+--------------------------------------------------------------+
| Short-edge gaps  | Met. ``make check-short-gaps`` measures the length-dependent |
|                  | spacing rules of the ASAP7 design rule manual over the whole |
|                  | GDS: in R53 no gap lies under its limit, 14 of 14 rules of   |
|                  | M1 to M5 in the partition and 22 of 22 in the block. It does |
|                  | not measure rules S.4 and S.5 of M4 to M7, the corner rules  |
|                  | S.6 of M1 to M3, nor rules S.5 to S.8 of M8 and M9.          |
+------------------+--------------------------------------------------------------+
| Hand-off models  | Met. Each model reads within 1.29 ps of flat timing or of    |
|                  | its level's netlist at SS, TT and FF (section 9), on the     |
|                  | partition and the block of R53. The values hold for inputs   |
|                  | driven as the budget assumes (section 9), and the SRAM paths |
|                  | inside them rest on the typical view (section 10).           |
+------------------+--------------------------------------------------------------+
| Partition views  | Met. The flow's partition views, by which the top's sign-off |
|                  | times the partitions, read within 5.17 ps of the partition's |
|                  | netlist at SS, TT and FF, setup and hold (``make             |
|                  | vce_lane-check-views``, R53).                                |
+------------------+--------------------------------------------------------------+
| Flat timing      | Met. Flat timing of R53 meets setup and hold in ``func`` and |
|                  | ``shift`` at SS and FF (setup +6.0 ps at func SS, hold +3.0  |
|                  | ps at func and shift FF).                                    |
+------------------+--------------------------------------------------------------+
| Stream queues    | Open inside the block. No fence that the placers accept was  |
|                  | found for the stream queues, so they are not held in their   |
|                  | channels. In the top's global placement of R50 (release      |
|                  | 3.1), 37 of the 273 registers of ``u_stream0`` and 46 of     |
|                  | those of ``u_stream3`` lay in their channels; they were not  |
|                  | counted again in R53. The block signs off with them where    |
|                  | they are, and the pins are not affected.                     |
+------------------+--------------------------------------------------------------+
| TT timing        | The budget sheet gives the port reference at SS and FF only. |
|                  | The TT constraints of section 9 were built on R53 and read   |
|                  | back, but no TT figure was copied into the budget sheet.     |
+------------------+--------------------------------------------------------------+
| Scan capture and | A capture with ``test_mode`` high and ``scan_en`` low is     |
| patterns         | neither specified nor timed. No ATPG patterns or fault       |
|                  | coverage were made, and the flush of every chain is the only |
|                  | scan test.                                                   |
+------------------+--------------------------------------------------------------+
| Antennas         | Not checked, because the kit has no antenna rules.           |
+------------------+--------------------------------------------------------------+
| Supply           | The drop is static, analysed with ideal supplies at the      |
|                  | block's M9 pins. Dynamic drop and the chip's own drop above  |
|                  | the pins were not analysed, and the power comes from an      |
|                  | activity run without cell delays, so glitch power is left    |
|                  | out.                                                         |
+------------------+--------------------------------------------------------------+
| SRAMs            | Typical view only, no layout, power taken as 1.5 mW each     |
|                  | (section 10).                                                |
+------------------+--------------------------------------------------------------+
| Neighbours       | ``make check-dropin`` holds the abstracts to the frozen pin  |
|                  | tables. The block has not been placed between the lane       |
|                  | receive DSP and the equalizer, nor its M9 pins joined to a   |
|                  | chip grid.                                                   |
+------------------+--------------------------------------------------------------+
| Rebuild          | The figures come from the release run of release 3.2, one    |
|                  | build from an empty build folder: ``make signoff THREADS=12  |
|                  | LANE_THREADS=12`` in a clean clone made the partition's      |
|                  | stages to its finish (R52), and the same command at commit   |
|                  | c3810cf in the same clone (R53), whose stage inputs are      |
|                  | those of 9cc06d5, kept them by their stamps and made the     |
|                  | rest (*Coquimbo-VCE releases*, section 13.2).                |
+------------------+--------------------------------------------------------------+
