..
   ===========================================================================
   design_review.rst : review findings on the plan and their outcome
   ===========================================================================

============================
Coquimbo-VCE design review
============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Only faults shown by a failing case were kept. Findings R1 to
R10 come from the first review of the plan, and S1 to S3 from a second review
of the revised plan. C1 to C3 come from the review of release 1.1, which
makes the partition port budgets one set and the partition views time the
partition as its netlist does. E1 to E5 come from the review of release 1.2,
the functional ECO of the register block.

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and the check that covers it. The outcome of each check
on the routed design is given in section 2.5.

+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| ID  | Failing case                       | Severity   | Fix, or reason for none              | Covered by                 |
+=====+====================================+============+======================================+============================+
| R1  | The correlate stage as first       | major      | The tree is registered as four rows  | Worst paths through        |
|     | planned (a flop, the broadcast of  |            | after four adder levels (stage 3),   | ``vce_correlate`` at SS,   |
|     | each sample over about 100 um,     |            | and stage 4 completes it. LVT flops  | and the SLVT share, on the |
|     | select and sign, six full-adder    |            | and clock buffers, RVT recovery, and | first placement of         |
|     | levels) takes about 1,010 ps at SS |            | SLVT only in timing repair.          | ``vce_lane`` at T = 12.    |
|     | in LVT, over the 909 ps period.    |            |                                      |                            |
|     | SLVT select cells would make about |            |                                      |                            |
|     | 52% of the cells SLVT.             |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R2  | 24,000 cells in 3,145 um2 means    | major      | The partition was replanned at about | First synthesis: 4,488 um2 |
|     | 0.131 um2 a cell. Scan flops, full |            | 4,100 um2 of cells in 117 x 72 um.   | at T = 12 without scan.    |
|     | adders and select cells alone come |            | The first synthesis then gave 4,488  | Still to run:              |
|     | to about 3,760 um2, 63% of the     |            | um2 without scan at T = 12, so the   | ``cell_area_um2`` of the   |
|     | core then planned less its SRAMs,  |            | outline is now planned at 138 x 86   | first placement at T = 12  |
|     | or 68% as sign-off counts it.      |            | um and the strip at 636 x 106 um.    | and the project's          |
|     |                                    |            | Utilization is defined as the cells  | utilization check.         |
|     |                                    |            | over the core less the SRAMs, on the |                            |
|     |                                    |            | final database. The outline is fixed |                            |
|     |                                    |            | from the first placement.            |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R3  | A level ``est_ready`` falls only   | major      | ``est_done`` pulses once at each     | A single-lane run and the  |
|     | after the release has reached the  |            | swap, the readout keeps a pending    | sustained four-lane run,   |
|     | partition, so the idle readout     |            | flag for each lane, and              | each checking one set for  |
|     | sees the lane ready again and      |            | ``est_release`` pulses after the     | each estimate.             |
|     | reads and sends one estimate       |            | last response.                       |                            |
|     | twice.                             |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R4  | ``rst_n`` falls, and a lane-enable | major      | The node sees the core reset through | A core reset one ring      |
|     | write reaches the ring node 3 ns   |            | a synchronizer, answers ERROR for    | cycle after a write is     |
|     | later, before the node can see the |            | every request of the block and drops | absorbed, expecting ERROR, |
|     | reset. The core performs the write |            | its request to the core. The core    | the register at its reset  |
|     | as it leaves reset, and the master |            | performs a request only after it has | value, and ERROR for a     |
|     | gets OK for a transfer taken       |            | seen the request line low since its  | second request during the  |
|     | during the reset.                  |            | reset.                               | reset.                     |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R5  | A core reset at beat 10 of a set,  | major      | ``coefL_first`` marks beat 0, and    | A core reset at beat 10 of |
|     | with framing by ``coefL_last``     |            | the equalizer discards a set that is | a set, with the equalizer  |
|     | alone, joins the cut set and the   |            | not closed by ``coefL_last`` before  | model checking that beat 0 |
|     | next into one of 42 beats and      |            | the next ``coefL_first``.            | of the next set is term 0. |
|     | moves every later coefficient by   |            |                                      |                            |
|     | 40 terms. A lane disable does the  |            |                                      |                            |
|     | same.                              |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R6  | T is taken nearest to 24,000 cells | major      | T is chosen only among 12, 13, 15,   | First synthesis (flat,     |
|     | among 12 to 20. At 22,700 cells    |            | 16 and 19, and the estimate period   | LVT, SS, no scan,          |
|     | for T = 16 this picks 17, a column |            | follows T as 2,048 G cycles. The     | 2026-12-22): 33,469 cells  |
|     | more for no gain, and at 25,300 it |            | first synthesis set T = 12, with 11  | at T = 12, 35,669 at 13,   |
|     | picks 15, with 9 groups and 18,432 |            | groups and 22,528 cycles. The        | 39,569 at 15, 45,105 at 16 |
|     | cycles against 16,384.             |            | sign-off limit is still 16,384       | and 51,125 at 19, so       |
|     |                                    |            | cycles, so the throughput target is  | T = 12. Still to run:      |
|     |                                    |            | open until the limit follows T.      | ``estimate_cycles`` of the |
|     |                                    |            |                                      | sustained run at T = 12,   |
|     |                                    |            |                                      | expected at 22,528.        |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R7  | A square term has E = 524,288 in   | minor      | The coefficient is floor((floor(512  | A directed run with C =    |
|     | every dwell, so C = 1,024 gives    |            | C / E) + 1) / 2), so a tie rounds    | 1,024 and C = -3,072 on    |
|     | exactly half a step. Rounding half |            | upward.                              | term 50, compared with the |
|     | to even, half up and half away     |            |                                      | model.                     |
|     | from zero disagree, and a          |            |                                      |                            |
|     | bit-exact bench fails on about 9%  |            |                                      |                            |
|     | of estimates, depending on the     |            |                                      |                            |
|     | seed.                              |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R8  | E is at least 32,768 for every     | minor      | The branch and the counter are       | The assertion in every     |
|     | finished term, so the planned      |            | removed, and the divider asserts     | bench run, and the         |
|     | zero-energy branch and its counter |            | 2^15 <= E < 2^22 at every start.     | coverage of the divider.   |
|     | can never act, and their mutants   |            |                                      |                            |
|     | survive.                           |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R9  | A registered ``scan_en`` in the    | minor      | ``clk``, ``scan_en`` and the scan    | The scan shift simulation  |
|     | partition either sits on a chain   |            | ports are not registered in the      | through all 8 chains, with |
|     | or makes the partitions shift one  |            | partition, and ``vce_lane`` has no   | ``scan_en`` rising one     |
|     | edge after the top. ``test_mode``  |            | ``test_mode`` port.                  | cycle before the first     |
|     | has no load in ``vce_lane``, which |            |                                      | shift edge.                |
|     | the structure check of sign-off    |            |                                      |                            |
|     | reports as an unread input.        |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| R10 | A 25 fF SRAM clock pin added to a  | minor      | Each SRAM clock pin has a buffer of  | Clock-pin slew at TT and   |
|     | BUFx4 leaf with 12 fF of flops     |            | its own, taken from the tree point   | the partition skew report, |
|     | raises its SS delay from 67 to 105 |            | that puts the pin at the mean        | after the tree is built.   |
|     | ps and its typical slew from 28 to |            | arrival of the flops.                |                            |
|     | 88 ps, over the 60 ps clock slew   |            |                                      |                            |
|     | limit.                             |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| S1  | A lane is disabled at read 60 of   | major      | Settled in the specification         | The bench's lane-enable    |
|     | 128. Neither the partition rules   |            | (*Coquimbo-VCE ports and registers*, | run.                       |
|     | nor the top rules said who owns    |            | section 6). ``cfg_enable`` never     |                            |
|     | the readout bank then, so the top  |            | changes bank ownership. The top      |                            |
|     | could stop reading and never       |            | discards and releases a pending or   |                            |
|     | release it, and the lane would     |            | late estimate at once, reads an      |                            |
|     | drop its estimates until the next  |            | estimate in progress to the end,     |                            |
|     | core reset.                        |            | releases it and discards its         |                            |
|     |                                    |            | coefficients, and discards a set not |                            |
|     |                                    |            | yet being sent.                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| S2  | A reset synchronizer that asserts  | major      | Fixed in the plan. Every reset goes  | The bench's core-reset and |
|     | asynchronously drives a            |            | through a plain two-flop             | ring-request-against-reset |
|     | synchronous reset, so its output   |            | synchronizer, so both its edges are  | runs, and the crossing     |
|     | can change inside the setup window |            | synchronous, and the core reset      | check of sign-off.         |
|     | of running flops. Part of the ring |            | lasts 32 core cycles after its       |                            |
|     | logic then takes the reset a cycle |            | release, so that the ring node       |                            |
|     | later than the rest, and a         |            | always sees it (*Coquimbo-VCE ports  |                            |
|     | response can be lost.              |            | and registers*, section 7).          |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| S3  | With port budgets taken from the   | minor,     | The port budgets count from the mean | The port timing checks of  |
|     | clock pin, 400 ps of clock         | holds in a | clock arrival at the port registers  | sign-off at SS and FF, the |
|     | insertion breaks hold on all 1,036 | smaller    | (``at_mean_arrival``), so the        | hold path of section 2.4,  |
|     | lane inputs.                       | form       | insertion itself is not in the port  | and the hold-buffer share  |
|     |                                    |            | checks. The 5% OCV on the clock path |                            |
|     |                                    |            | of the reference register and of the |                            |
|     |                                    |            | lane input register still is, which  |                            |
|     |                                    |            | costs about 40 to 50 ps of hold on   |                            |
|     |                                    |            | each lane input at SS with the       |                            |
|     |                                    |            | tree's 400 ps. Hold buffers fix it,  |                            |
|     |                                    |            | repaired on the routed database.     |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+

Findings G1 to G5 come from a review of the grown outline and of the routed
runs R07 and R08.

+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| ID  | Failing case                       | Severity   | Fix, or reason for none              | Covered by                 |
+=====+====================================+============+======================================+============================+
| G1  | Skew without OCV: 1.05 x 396.0 -   | major      | The clock report gives the skew over | ``make check-clocks`` at   |
|     | 0.95 x 295.1 = 135.5 ps between    |            | both levels under 5% OCV, the latest | SS and FF                  |
|     | the earliest ``u_rx_retime1``      |            | late arrival less the earliest early |                            |
|     | register and the                   |            | arrival with common-path credit,     |                            |
|     | ``u_coef_bank.u_bank0`` clock pin, |            | beside the nominal figure, and the   |                            |
|     | about 129 ps after common-path     |            | clock budget carries the OCV spread  |                            |
|     | credit, against 100 ps.            |            | (specification, section 7.2).        |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| G2  | The planned 25 ps cut of the lane  | major      | The lane input registers get no      | Hold-buffer share of       |
|     | input lead moves the reference     |            | clock lead. Hold on the lane inputs  | ``make check-targets``,    |
|     | register by only about 8.5 ps, so  |            | is repaired on the routed database   | the hold path of section   |
|     | each of the 1,036 lane input hold  |            | with the extracted parasitics, and   | 2.4                        |
|     | checks loses about 16 ps and the   |            | the margin before routing is set to  |                            |
|     | hold-buffer share rises.           |            | the estimate's measured pessimism.   |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| G3  | The top run and flat timing take   | major      | Flat timing takes the reference of   | ``make check-flat-timing`` |
|     | the mean over different register   |            | the top run, the mean over the top's | and the budget sheet       |
|     | sets (21.3 ps apart), and the      |            | own registers, and prints it for     |                            |
|     | budget sheet hands integration a   |            | each corner; the budget sheet gives  |                            |
|     | third figure, 400 ps.              |            | the same figures.                    |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| G4  | The clock-pin slew of 62.5 ps is   | minor      | Leaf clusters of 16 sinks within     | Clock slew of sign-off's   |
|     | set by the leaf buffer and its     |            | 30 um in place of 20 within 40 um.   | timing check at TT         |
|     | net, which the planned change to   |            |                                      |                            |
|     | the delay chain does not touch.    |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| G5  | The outline was derived against    | minor      | The derivation in the specification, | ``make check-targets``     |
|     | the die: the core less the banks   |            | section 8.5, counts the core, and    | (partition utilization)    |
|     | is 10,454.7 um2, and 53.9% leaves  |            | gives the headroom.                  |                            |
|     | about 115 um2 before the           |            |                                      |                            |
|     | utilization tolerance.             |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| C1  | The partition's shift session      | major      | The partition's shift session of the | ``make check-budgets``,    |
|     | stops the clock at every clock     |            | budget check moves the constant of   | which reads a figure on    |
|     | gate whose test enable is held, so |            | ``scan_en`` from the port to the     | both sides of every group  |
|     | ``scan_in``, ``scan_out``,         |            | scan flops' SE pins, so the gates    | in ``shift`` and fails on  |
|     | ``rx_sample`` and ``rx_symbol``    |            | pass the clock. ``scan_en`` is held  | a group that reads         |
|     | read untimed inside in ``shift``.  |            | by case analysis in both sign-off    | untimed                    |
|     | The worst outside hold, -28.4 ps   |            | modes, so its budget binds in the    |                            |
|     | on ``scan_in`` at shift FF, has no |            | flow only.                           |                            |
|     | partition figure to meet.          |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| C2  | Nominal clock-to-output arcs alone | major      | The views re-measure every           | ``make                     |
|     | would triple the views' setup      |            | clock-to-output table at each index  | vce_lane-check-views`` at  |
|     | optimism. The read-back shows hold |            | load with the partition's parasitics | SS, TT and FF, setup and   |
|     | 17.8, 14.1 and 11.3 ps optimistic  |            | and derates at 1.0, as the hand-off  | hold, inputs and outputs   |
|     | at SS, TT and FF, and the tables   |            | models do, and take their check      |                            |
|     | were measured on reduced port      |            | values from the derated paths with   |                            |
|     | nets, about 30 ps short at SS.     |            | the budget's driver on every input.  |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+
| C3  | A third readout credit would       | minor      | The readout keeps two credits. The   | The sustained run (22,528  |
|     | overwrite an unread operand entry  |            | credit loop of about 7 cycles is     | cycles per estimate) and   |
|     | through the one-bit write pointer, |            | stated against the 12-cycle division | the read latency that the  |
|     | and issuing one cycle earlier      |            | in the specification, section 8.3.   | testbench reports for      |
|     | gains nothing, because the next    |            |                                      | every lane                 |
|     | division starts at t+12.           |            |                                      |                            |
+-----+------------------------------------+------------+--------------------------------------+----------------------------+

Findings E1 to E5 come from the review of release 1.2, the first functional
ECO, which makes ``DROP_COUNT`` clear when read and saturate and changes
``VCE_ID``. The rules of the port specification, section 5.4, were worked
through the register block and the ring node of release 1.1 and hold. The
read value is registered at the perform edge, one perform for each handshake
gives one clear for each read, an absorbed request is performed before a ring
reset can change the held address, and a core reset wins over a perform. The
estimate of about 100 logic cells for four lanes was confirmed, and the
change leaves the scan chains, the shift timing and the register names that
equivalence compares untouched.

Release 2.0 takes the change into the RTL, and the unit proof and its bad
cases run on ``rtl/vce_regs.v``. The ECO configuration that E2 and E5 name
is that of commit 9384d08, from which release 1.2 is rebuilt.

+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| ID  | Failing case                       | Severity   | Fix, or reason for none            | Covered by                         |
+=====+====================================+============+====================================+====================================+
| E1  | A read performed at edge m+8 and   | major      | The same-edge rule (a read and a   | ``make check-proof-regs`` (proof   |
|     | one performed at m+9 give the same |            | drop on one edge leave 1) is       | and cover),                        |
|     | ring traffic, and both leave the   |            | proved on ``vce_regs``, with a     | ``make check-proof-regs-bad`` (a   |
|     | drop for the next read. The ring   |            | cover of that case. The bench      | clear that gives 0 must fail), and |
|     | crossing moves the performed edge  |            | moves the read from edge m+5 to    | the sum check of the bench run     |
|     | by up to three core edges. A clear |            | m+13 over successive drops and     | ``+test=drop_clear``               |
|     | built as AND(~clear, next) gives 0 |            | checks that the values read add up |                                    |
|     | when a read and a drop meet at     |            | to the drops (*Coquimbo-VCE        |                                    |
|     | m+9, loses that drop, and still    |            | specification*, section 9.6).      |                                    |
|     | passes a bench that checks single  |            |                                    |                                    |
|     | reads.                             |            |                                    |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| E2  | The final database of release 1.1  | major      | An all-layer ECO removes fill and  | The ``[frozen]`` check and the     |
|     | is filled with fill and decap      |            | decap cells only in a window       | goals of                           |
|     | cells and has no spare cells. The  |            | beside ``vce_regs`` and names them | ``signoff/coquimbo_vce_eco.toml``  |
|     | free sites of a metal-only ECO do  |            | in ``except``. Every logic cell    |                                    |
|     | not exist, and a ``base_layers``   |            | keeps its place, and so do the     |                                    |
|     | keep fails on the first added      |            | clock tree, pins and outline. The  |                                    |
|     | cell.                              |            | goals count logic cells, at most   |                                    |
|     |                                    |            | 130 added, none removed or moved,  |                                    |
|     |                                    |            | and at most 600 nets rerouted      |                                    |
|     |                                    |            | (*Coquimbo-VCE specification*,     |                                    |
|     |                                    |            | section 9.3).                      |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| E3  | A saturation proof from reset      | minor      | The count starts from any value in | ``make check-proof-regs`` on the   |
|     | cannot fail on a wrapping counter  |            | the proof.                         | register block, and                |
|     | within a bounded depth, because    |            |                                    | ``make check-proof-regs-bad``,     |
|     | the wrap first shows at cycle      |            |                                    | which must fail in two steps on a  |
|     | 65,537. Its bad case would time    |            |                                    | wrapping counter                   |
|     | out instead of failing.            |            |                                    |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| E4  | A non-zero count needs a held lane | minor      | One long run that holds all four   | The bench run ``+test=drop_clear`` |
|     | to drop its fourth estimate, about |            | lanes carries clear-on-read on     |                                    |
|     | 90,000 cycles in, beyond the       |            | every lane, the write, the read    |                                    |
|     | watchdogs of the existing runs. A  |            | sweep and the ring reset with a    |                                    |
|     | core reset returns the counts to 0 |            | read in flight. The core-reset     |                                    |
|     | whatever the read did, and an      |            | case is judged by its response     |                                    |
|     | existing run expects the same      |            | status, and the existing           |                                    |
|     | count from two reads.              |            | expectations change in the bench   |                                    |
|     |                                    |            | patch.                             |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| E5  | The decode reads the address that  | minor      | The specification states the       | The crossings, exceptions and      |
|     | the ring node holds on             |            | crossing and its qualification by  | record checks of                   |
|     | ``ring_clk``, so the inputs of the |            | the synchronized request, as for   | ``signoff/coquimbo_vce_eco.toml``  |
|     | 64 count flops become ring-to-core |            | the read data register, and the    |                                    |
|     | crossings under the bounded delay. |            | ECO's configuration records its    |                                    |
|     | The excepted endpoints grow by     |            | figures under its own name         |                                    |
|     | about 64 against the 230 recorded  |            | (*Coquimbo-VCE specification*,     |                                    |
|     | for release 1.1.                   |            | section 9.5).                      |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+

Findings F1 to F6 come from the review of release 2.0, a new base on all
layers with release 1.2's function in the RTL, spare cell groups at both
levels and a revision field that a metal-only change can set
(*Coquimbo-VCE specification*, section 10). No fault was found in the move
of ``DROP_COUNT`` into the RTL, the value 0x56434520, the partition's
utilization, the SLVT share, skew, hold buffers, channel widths or the
static drop.

+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| ID  | Failing case                       | Severity   | Fix, or reason for none            | Covered by                         |
+=====+====================================+============+====================================+====================================+
| F1  | The spares near the register block | serious    | Eleven core groups of 14 gates     | The near-block count of ``make     |
|     | are too few for a change the size  |            | each, four-input NAND and NOR      | check-spares`` (at least 140 gates |
|     | of release 1.2: 116 cells with     |            | among them, and one scan flop      | with both four-input forms and 8   |
|     | complex gates, about 140 in        |            | each, within 40 um of the          | flops within 50 um), and ``make    |
|     | two-input form, against 78 gates   |            | centroids of the register block    | check-spares-bad`` with one core   |
|     | in the six top-core groups first   |            | and the ring node (section 10.2).  | group removed                      |
|     | planned, 24 of them NAND2.         |            |                                    |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| F2  | A used plain spare flop can never  | serious    | Every spare flop is SDFHx1 with D, | The cell rule of ``make            |
|     | join a scan chain, since a metal   |            | SI, SE and CLK tied to its group's | check-spares``, the spare flop     |
|     | change cannot make it a scan flop, |            | TIELO. A used one takes a spare    | rule of ``make check-scan`` (a     |
|     | so the first release that uses one |            | gate for its reset.                | flop off the chains passes only    |
|     | breaks full scan unseen by the     |            |                                    | when tied by its group), and the   |
|     | shift simulation.                  |            |                                    | scan flush of release 2.1          |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| F3  | An ``except`` that names the       | serious    | Release 2.1 is judged with         | The ``[frozen]`` check of release  |
|     | spares a metal-only release uses   |            | ``keep`` of ``base_layers``,       | 2.1                                |
|     | also excuses them from             |            | ``placement``, ``pins``,           |                                    |
|     | ``base_layers``, so a spare        |            | ``pin_order`` and ``outline`` and  |                                    |
|     | upsized or moved by one site would |            | no ``except``. Equivalence covers  |                                    |
|     | pass as metal-only.                |            | the function. The spares are FIRM  |                                    |
|     |                                    |            | from their creation.               |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| F4  | The first counts miss the 25 um    | minor      | Groups follow from the rule on the | The coverage rule of ``make        |
|     | rule: a 4 x 3 grid over the        |            | real outlines: a 5 x 4 lattice     | check-spares`` on the placed and   |
|     | partition leaves a corner about 29 |            | over the partition, lines along    | final databases of both levels,    |
|     | um from its group, and 10 groups   |            | the top's channels with a pitch    | and ``make check-spares-placed``   |
|     | along a 552 um channel leave a     |            | from the radius, and more groups   | in CI                              |
|     | retiming flop about 28 um from a   |            | wherever a cell is still uncovered |                                    |
|     | spare.                             |            | at placement.                      |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| F5  | A ``dont_touch`` spare flop stops  | minor      | Spare gates, group ties and their  | ``make check-revision`` on the     |
|     | the tree builder (ODB-0370), the   |            | nets are ``dont_touch`` from their | final top database and netlist,    |
|     | tie-fanout repair replaces and     |            | creation, and spare flops stay     | each bit moved in turn, ``make     |
|     | renames tie cells, and a revision  |            | free. The revision cells are       | check-revision-bad`` (a split and  |
|     | check on a netlist copy would pass |            | ``_R`` masters, which the          | a renamed pair), and the           |
|     | whatever the layout did to the tie |            | tie-fanout repair does not take,   | ``dont_touch`` rule of ``make      |
|     | pairs.                             |            | and ``dont_touch`` from the        | check-spares``                     |
|     |                                    |            | floorplan on.                      |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| F6  | Under the new split, 0x01 and 0x02 | minor      | The split applies from 0x20 on.    | The ``VCE_ID`` row and section 5.5 |
|     | read as base 0 with metal          |            | Lower values are whole release     | of the port specification, and the |
|     | revisions 1 and 2, although        |            | numbers.                           | bench's read of ``VCE_ID`` at the  |
|     | release 1.2 was an all-layer       |            |                                    | end of every run                   |
|     | change.                            |            |                                    |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+

Findings H1 to H6 come from the review of release 2.1, the first metal
revision of release 2.0: the ``DROP_LOST`` flag and ``VCE_ID`` 0x56434521,
made in the metal and via layers of the release 2.0 top with its spare cells
(*Coquimbo-VCE specification*, section 6.4). No fault was found in the flag's
rules against the same-edge, saturation and reset rules of the drop counter,
or in the timing, clock and floorplan scripts, which already time a used
spare flop as a sink and hold it to the chains. Release 3.0 is laid out on
all layers from RTL that holds the flag, so F3 and H1 to H6 concern the
metal-only change of release 2.1 alone, and their checks run at its commit,
ff3e941.

+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| ID  | Failing case                       | Severity   | Fix, or reason for none            | Covered by                         |
+=====+====================================+============+====================================+====================================+
| H1  | Too few four-input spares. Four    | serious    | The final netlist of release 2.0   | The bill in the stage report and   |
|     | 16-input all-ones terms mapped     |            | is searched first for nets that    | the run record, and the spare      |
|     | from the count flops' QN outputs   |            | carry the needed functions, and a  | check on the ECO'd top naming      |
|     | take 16 NOR4 and 4 NAND4, against  |            | bill of the patch by master is     | every used cell                    |
|     | 11 of each near the register       |            | checked against the free spares    |                                    |
|     | block.                             |            | near the register block before any |                                    |
|     |                                    |            | cell is used.                      |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| H2  | Read data bits 16, 17, 22, 25, 26, | serious    | Where release 2.0 merged them, bit | ``equiv`` against the patched      |
|     | 28 and 30 have one next state in   |            | 16 gets a spare flop of its own    | RTL's synthesis, and the unit      |
|     | release 2.0, so one flop may hold  |            | with clock, scan and reset, and    | proof of the whole read word with  |
|     | them all. A flag put into that     |            | the ring node's bit-16 input moves | the flag set                       |
|     | flop's data input would return     |            | onto it. Its output net keeps a    |                                    |
|     | bits 17 to 30 as ones.             |            | name that the read data's crossing |                                    |
|     |                                    |            | entry matches.                     |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| H3  | The base comparison has no         | serious    | Digests of the final top netlist   | ``make eco-base-check``, and       |
|     | reference. No digest of the        |            | and DEF, with the build folder's   | ``make eco-base-check-bad`` on a   |
|     | release 2.0 netlist, DEF or hand-  |            | path set aside, and the sha256     | base with one cell moved           |
|     | off is kept, so release 2.1 could  |            | list of the release 2.0 hand-off   |                                    |
|     | not show that it stands on the     |            | are kept with their generator. The |                                    |
|     | handed-off base.                   |            | ECO stage compares its base with   |                                    |
|     |                                    |            | them and stops on a difference.    |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| H4  | The group tie is a TIELO, so a     | minor      | An unused input of a used spare    | ``equiv`` and the spare check's    |
|     | NAND4 used with three inputs or an |            | goes to the tie only where 0       | list                               |
|     | OAI21 without B gives a constant.  |            | leaves the function intact, and    |                                    |
|     |                                    |            | otherwise to one of the gate's own |                                    |
|     |                                    |            | signals.                           |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| H5  | Spare gates, tie nets and revision | minor      | The stage releases ``dont_touch``  | The sign-off grid check and the    |
|     | pairs are ``dont_touch``, and      |            | on the cells and nets that it      | spare check on the ECO'd top       |
|     | commands that skip such cells      |            | rewires and sets it again once     |                                    |
|     | leave them unconnected.            |            | they are routed.                   |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+
| H6  | The router's ECO pass also moves   | minor      | Each used flop's clock leaf is     | ``make check-budgets`` and ``make  |
|     | neighbouring wires and clock       |            | chosen by measured arrival and     | check-clocks`` on the ECO'd top    |
|     | trunks, and a metal-only change    |            | slew. Budgets, skew and partition  |                                    |
|     | cannot add delay buffers, while    |            | pin latencies are read after the   |                                    |
|     | the readout outside hold is +2.2   |            | first routed trial, and the        |                                    |
|     | ps, top hold +2.9 ps and skew 84.8 |            | changed nets are routed with every |                                    |
|     | ps.                                |            | other net held if they moved.      |                                    |
+-----+------------------------------------+------------+------------------------------------+------------------------------------+

2. Notes
========

2.1 R1
------

Stage 3 keeps the broadcast, the select and four adder levels, and stage 4 the
last two levels, the count of negated products and the accumulate adder.
Keeping the sign corrections out of the tree also avoids the seventh adder
level that they would add, which would take even a tree of SLVT cells to about
965 ps.

2.2 R2
------

The cell area was recomputed from the kit's cells, 0.365 um2 for a scan flop,
0.204 um2 for a full adder and about 0.13 um2 for a select cell. The first
synthesis then showed the partition larger still, at 4,488 um2 without scan at
T = 12 against the 4,100 um2 planned at T = 16 with scan, because the flow's
synthesis spends about three cells on a full adder. The planned area of 5,855
um2 as placed, the outline of 138 x 86 um and the 55.4% that the sign-off
command reads for a partition at 53% are derived in *Coquimbo-VCE
specification*, section 8.5.

2.3 R6
------

The allowed values are the smallest T for each number of term groups. The
second failing case came about in a stronger form. The first synthesis counted
45,105 cells at T = 16, and every allowed value lies above 24,000, so the rule
picks T = 12 and an estimate period of 22,528 cycles. The specification's
limit on the period, as the sign-off limits hold it, is still 16,384 cycles,
the value at T = 16. The throughput target is therefore an open item until the
limit follows T (*Coquimbo-VCE specification*, section 3.2).

2.4 S3
------

The retiming registers are clocked about 400 ps (planned) after the block
clock pin. Counted from the pin, lane data that may change right after the pin
edge would reach them about 400 ps before their own edge and fail hold by
about as much on every one of the 1,036 inputs. Counted from the mean arrival
at those registers, as sign-off counts it, the same budget contains no
insertion. The chip integrator therefore times the lane data against the
block's internal clock arrival, which *Coquimbo-VCE budget sheet* gives for
each port group.

2.5 Outcome of the checks
-------------------------

The checks of section 1 ran on the routed design of runs R09 (partition) and
R10 (top), as follows. Runs R07 and R08 are the earlier ones. The checks of
findings E1 to E5 ran on trial R19, the ECO on the release 1.1 top (R18)
made in a development build folder, and again in the release run of 1.2
(R20 to R22), where every figure below came out the same and the bench's
``drop_clear`` log equals R19's line for line. The checks of findings F1
to F6 ran in the first release run of 2.0 (R29 partition, R30 top), whose
``make signoff`` failed on the partition port budgets alone
(runs/r29_r30_release_2_0.rst), and again in the release run of 2.0 (R32
partition, R33 top), whose ``make signoff`` passed, with the same figures
(runs/r32_r33_release_2_0.rst). The checks of findings H1 to H6 ran on the
trials R34 to R37 of release 2.1 on copies of R33, in a development build
folder (runs/r34_r37_metal_eco_trials.rst), and again in the release run of
2.1 (R38 partition, R39 top, R40 ECO'd top, runs/r38_r40_release_2_1.rst),
where R40 equals R37 and every figure below came out the same.

+-----+----------------------------------------------------------------------+---------------+
| ID  | Result                                                               | Run           |
+=====+======================================================================+===============+
| R1  | Worst partition setup path u_multiples to a u_correlate row register | R09           |
|     | at +32.1 ps (SS); 25.4% of the partition's cells are SLVT.           |               |
+-----+----------------------------------------------------------------------+---------------+
| R2  | The routed partition holds 5,633 um2 of cells, 53.9% of its core     | R09           |
|     | less the banks.                                                      |               |
+-----+----------------------------------------------------------------------+---------------+
| R3  | Every bench run passes, each checking one set for each estimate.     | bench         |
+-----+----------------------------------------------------------------------+---------------+
| R4  | The core_reset and ring runs pass.                                   | bench         |
+-----+----------------------------------------------------------------------+---------------+
| R5  | The core_reset run passes.                                           | bench         |
+-----+----------------------------------------------------------------------+---------------+
| R6  | The sustained run measures 22,528 cycles, as expected at T = 12,     | R09, R10      |
|     | which the locked limit now states.                                   |               |
+-----+----------------------------------------------------------------------+---------------+
| R7  | The ties run passes.                                                 | bench         |
+-----+----------------------------------------------------------------------+---------------+
| R8  | The assertion holds in every run; coverage reaches 100% of the       | R09, R10      |
|     | divider's lines and branches.                                        |               |
+-----+----------------------------------------------------------------------+---------------+
| R9  | The scan shift simulation flushes all 8 chains of the partition and  | R09, R10      |
|     | of the top (``make check-scan``).                                    |               |
+-----+----------------------------------------------------------------------+---------------+
| R10 | Partition clock-pin slew at TT is 33.8 ps and its register skew      | R09, R10      |
|     | 31 ps. Sign-off's clock check passes at the top with leaf clusters   |               |
|     | of 16 sinks.                                                         |               |
+-----+----------------------------------------------------------------------+---------------+
| S1  | The drop_enable run passes.                                          | bench         |
+-----+----------------------------------------------------------------------+---------------+
| S2  | The core_reset and ring runs pass, and the crossing check passes at  | R09, R10      |
|     | both levels.                                                         |               |
+-----+----------------------------------------------------------------------+---------------+
| S3  | The port checks pass at SS and FF at both levels. The lane inputs    | R10           |
|     | take one hold buffer each; hold buffers are 5.07% of the top's cell  |               |
|     | area (2,325 and 9.5% in R08) and 3.1% of the block's.                |               |
+-----+----------------------------------------------------------------------+---------------+
| G1  | Skew over both levels under OCV: 98.9 ps at SS and 81.6 ps at FF     | R10           |
|     | (nominal 53.1 and 53.2 ps), against 142.1 and 101.8 ps on R08.       |               |
+-----+----------------------------------------------------------------------+---------------+
| G2  | No lead on the lane input registers; one hold buffer of about 41 ps  | R10           |
|     | on each lane input at FF, 5.07% of the top's cell area.              |               |
+-----+----------------------------------------------------------------------+---------------+
| G3  | Flat timing prints the reference of the top run for each corner      | R10           |
|     | (350.7 ps at SS, 207.8 ps at FF, over the top's 2,948 registers),    |               |
|     | and reads the same setup slack as the top run (+2.7 ps at SS).       |               |
+-----+----------------------------------------------------------------------+---------------+
| G4  | Sign-off's clock check passes at TT, including clock-pin slew.       | R10           |
+-----+----------------------------------------------------------------------+---------------+
| G5  | 53.9% of the core less the banks; the specification, section 8.5,    | R09           |
|     | gives the 115 um2 left before 55%.                                   |               |
+-----+----------------------------------------------------------------------+---------------+
| C1  | The partition's shift session reads a figure on both sides of every  | R13, R14;     |
|     | group (scan_in inside hold 10.6 ps); ``scan_en`` reads held.         | R17, R18      |
|     | ``make check-budgets`` passes in the release 1.1 run.                | (release)     |
+-----+----------------------------------------------------------------------+---------------+
| C2  | The views read back within 5.9 ps on the inputs; the outputs read    | R13; R16;     |
|     | hold up to 31.9 ps (SS) and setup up to 13.6 ps (FF) optimistic      | R17           |
|     | while each view held one table of a kind. Each view now holds the    | (release)     |
|     | late and the early output arcs side by side under complementary      |               |
|     | conditions on the clock pin, and every view reads back within        |               |
|     | 5.9 ps at SS, TT and FF, setup and hold, inputs and outputs          |               |
|     | (``make vce_lane-check-views``). Closed.                             |               |
+-----+----------------------------------------------------------------------+---------------+
| C3  | The sustained run gives 22,528 cycles per estimate, and every lane   | bench         |
|     | reads in 5 cycles (``make check-read-latency``).                     |               |
+-----+----------------------------------------------------------------------+---------------+
| E1  | The unit proof passes by k-induction, with its cover of a read       | R19, R22      |
|     | meeting a drop reached, and fails at step 1 on a clear that gives 0  |               |
|     | (``make check-proof-regs-bad``). In the bench's ``drop_clear`` run,  |               |
|     | reads aimed at m+5 to m+9 returned 0 and at m+10 to m+13 returned    |               |
|     | 1, and the reads of each lane add up to its 3 drops with the one     |               |
|     | value lost to the ring reset.                                        |               |
+-----+----------------------------------------------------------------------+---------------+
| E2  | The ECO configuration's ``frozen`` check passes: 116 logic cells     | R19, R22      |
|     | added, none removed, moved or resized, 269 nets rerouted, against    |               |
|     | goals of 130, 0, 0 and 600. The fill of the window is no change to   |               |
|     | the check, so ``except`` names nothing.                              |               |
+-----+----------------------------------------------------------------------+---------------+
| E3  | The unit proof starts every register of the register block from any  | R19, R22      |
|     | value and fails at step 1 on a wrapping counter.                     |               |
+-----+----------------------------------------------------------------------+---------------+
| E4  | ``drop_clear`` (149,404 cycles) holds all four lanes and passes;     | R19, R22      |
|     | drop_enable's second read now expects 0. Coverage 100% of lines and  |               |
|     | branches, mutants 30 of 30 and 18 of 20.                             |               |
+-----+----------------------------------------------------------------------+---------------+
| E5  | The crossing check passes with the address reaching the count        | R19, R22      |
|     | inputs under the qualified entry, and the excepted endpoints went    |               |
|     | from 230 to 358 (the 64 count inputs under the bound and under the   |               |
|     | hold false path of the ring crossing), recorded under                |               |
|     | ``coquimbo_vce_eco``.                                                |               |
+-----+----------------------------------------------------------------------+---------------+
| F1  | 154 spare gates (11 NAND4 and 11 NOR4 among them) and 11 spare flops | R30, R33      |
|     | lie in 11 complete core groups within 50 um of the centroids of      |               |
|     | ``u_regs`` and ``u_ring_node`` (``make check-spares``). Without one  |               |
|     | core group 140 gates remain, and the check fails on the missing      |               |
|     | group; taken against ``u_rx_retime0`` it fails on the near count     |               |
|     | (``make check-spares-bad``).                                         |               |
+-----+----------------------------------------------------------------------+---------------+
| F2  | All 23 and 51 spare flops are SDFHx1 (cell rule of ``make            | R29, R30,     |
|     | check-spares``), and the scan check passes with each spare flop off  | R32, R33,     |
|     | the chains and tied by its group; it fails on a spare flop on the    | R37, R40      |
|     | clock (``make check-bad-inputs``). On the ECO'd top the scan flush   |               |
|     | passes with the five used flops on the chains (14,970 scan flops,    |               |
|     | chains of 1,870 to 1,875).                                           |               |
+-----+----------------------------------------------------------------------+---------------+
| F3  | The ``[frozen]`` check with ``base_layers``, ``placement``,          | R37, R40      |
|     | ``pins``, ``pin_order`` and ``outline`` kept, M8 and M9 held and no  |               |
|     | ``except`` passes its 7 items on the ECO'd top. Its figures count    |               |
|     | the revision pair of bit 0 as one cell added and one removed, which  |               |
|     | stands in ``signoff/pending`` as a ``tool:`` row, and ``make         |               |
|     | eco-check-cells`` reads 0 changes. The spares are placed FIRM in     |               |
|     | ``flow/common/spares.tcl``; no check reads their status.             |               |
+-----+----------------------------------------------------------------------+---------------+
| F4  | Every logic cell lies within 25 um of a complete group: worst 22.03  | R29, R30,     |
|     | um in the partition and 23.76 um at the top, on the placed and the   | R32, R33, CI  |
|     | final databases, and on the placed partition in CI (``make           |               |
|     | check-spares-placed``).                                              |               |
+-----+----------------------------------------------------------------------+---------------+
| F5  | The four pairs stand abutted under their own names, ``dont_touch``,  | R30, R33      |
|     | TIELO on the bit's net and TIEHI open; the final netlist reads       |               |
|     | 0x56434520 and each moved copy its bit set (``make check-revision``).|               |
|     | A split pair, a renamed cell and a read against revision 1 fail      |               |
|     | (``make check-revision-bad``). 757 spare gates and ties and 51 tie   |               |
|     | nets are ``dont_touch`` and the 51 flops free.                       |               |
+-----+----------------------------------------------------------------------+---------------+
| F6  | The port specification's ``VCE_ID`` row and section 5.5 give the     | bench, R30,   |
|     | split; the bench reads 0x56434520 at the end of every run, and the   | R33           |
|     | final netlist reads it too (``make check-revision``).                |               |
+-----+----------------------------------------------------------------------+---------------+
| H1  | Each lane's increment enable is an existing net, so the saturated    | R37, R40      |
|     | drop needs no all-ones term. The bill takes 15 NAND2, 8 NOR2, 1 INV, |               |
|     | 1 AOI22, 1 NOR4 and 5 flops of 154 gates and 11 flops near the       |               |
|     | register block, and the spare check on the ECO'd top names all 31    |               |
|     | used cells (``make eco-check-spares``).                              |               |
+-----+----------------------------------------------------------------------+---------------+
| H2  | R33 holds bits 16, 17, 22, 25, 26, 28 and 30 in                      | R36, R37,     |
|     | ``u_regs.ring_read_data[28]``. Bit 16 has a spare flop of its own,   | R40, CI       |
|     | and ``equiv``, ``rtl`` and ``crossings`` pass on the ECO'd top. The  |               |
|     | unit proof asserts the whole read word with the flag set (``make     |               |
|     | check-proof-eco``), and fails on the flag read on bit 17 (``make     |               |
|     | check-proof-eco-bad``).                                              |               |
+-----+----------------------------------------------------------------------+---------------+
| H3  | ``eco/base_2_0.digests`` holds R33's netlist and DEF digests and the | R33, R31, R39 |
|     | 35 hand-off digests. ``make eco-base-check`` passes on R33, on trial |               |
|     | R31's top and on R39, the base rebuilt in the release 2.1 run, and   |               |
|     | fails on a base with one cell moved (``make eco-base-check-bad``).   |               |
+-----+----------------------------------------------------------------------+---------------+
| H4  | No unused input of a used spare is on its tie. The AOI22 takes the   | R37, R40      |
|     | read of 0x00 on both B inputs and the NOR4 all four lane terms, and  |               |
|     | ``equiv`` passes.                                                    |               |
+-----+----------------------------------------------------------------------+---------------+
| H5  | The stage set ``dont_touch`` again on 28 cells and 7 nets. The spare | R37, R40      |
|     | check reads 757 gates and ties and 51 tie nets ``dont_touch`` and    |               |
|     | the flops free, and the revision check reads both cells of bit 0     |               |
|     | ``dont_touch``. The sign-off grid check passes.                      |               |
+-----+----------------------------------------------------------------------+---------------+
| H6  | Each used flop's leaf lies within 5 ps of the counters' median       | R37, R40      |
|     | arrival (384.9 to 391.8 ps against 389.5 ps). Skew over both levels  |               |
|     | reads 84.8 ps at SS and 78.5 ps at FF and insertion 410.6 ps and     |               |
|     | 268.4 ps, as in release 2.0 (``make check-clocks``). The budget      |               |
|     | check passes with the readout's outside hold at +2.2 ps and the      |               |
|     | partition pin latency at 135.5 to 136.5 ps at SS, as in release 2.0, |               |
|     | and the router's pass moved port slacks by 0.7 ps at most, so no net |               |
|     | was routed with the others held (``make check-budgets``).            |               |
+-----+----------------------------------------------------------------------+---------------+


The partition was grown from the plan's 24,000 cells to 39,942 synthesized
(T = 12), on an outline of 137 x 85.05 um against the planned 138 x 86 um.
Findings G1 to G5 come from the review of that outline and of the runs R07
and R08.
