# Coquimbo-VCE

Coquimbo-VCE is the four-lane Volterra channel estimator of a 1.6T PAM4
optical DSP. Each lane partition (`vce_lane`, placed four times) correlates 16
received samples per cycle against 128 linear and second-order kernel terms
and keeps the sums in two ping-pong SRAM banks. The top (`coquimbo_vce`)
retimes the lane buses, divides each correlation by its term energy in one
shared radix-4 SRT normalizer, and streams 16-bit coefficients to the
nonlinear equalizer, one valid/ready stream per lane. Registers are reached
over a slotted ring on its own clock. The block is implemented in ASAP7 with
OpenROAD-flow-scripts at 1.1 GHz as a strip between the lane receive DSP
(north) and the equalizer (south).

![Top level as routed, run R53](runs/coquimbo_vce_routed.png)

The picture shows the routed top of the release 3.2 run (R53): the four
partitions as placed from their abstract, the top core with the two
coefficient banks between them, the north and south channels (the south one
holds the stream queues and the response repeaters), and the top's signals
and clock trunk over the partitions on M6 and M7. Supply straps are hidden.
The routed partition alone (R53) is in `runs/vce_lane_routed.png`, the top's
static drop map of R53 in `runs/coquimbo_vce_drop_vdd.png`, and the top's
cells with its 54 spare groups highlighted in `runs/coquimbo_vce_spares.png`
(`make pictures`, `make drop-map`). `runs/coquimbo_vce_eco_window.png` and
`runs/coquimbo_vce_eco_drop_vdd.png` belong to release 2.1 (trial R37).

## Status

Release 3.2 (commit 9cc06d5) is signed off and is the hand-off. It is
release 3.1 with the supply grid's M3 via landings drawn 40 nm tall, so
that no gap that `make check-short-gaps` measures lies under its rule in
the ASAP7 design rule manual: release 3.1 missed rule M3.S.2 (an M3 edge of
36 nm or less 25 nm from a longer one) beside the 34 nm landings of the
grid's M2-M5 via stacks, with 6,430 gaps of 21.0 nm in the partition and
26,409 in the block. A POST_PDN hook of both levels draws the landings
(`flow/common/grid_landings.tcl`), and each level's ECO stage draws a
landing 37 nm tall where an M3 shape of another net lies within 25 nm of
its top or bottom edge (`flow/common/landing_trim.tcl`; specification,
section 6.3). The RTL, the constraints, `VCE_ID` (0x56434530), the outlines
and the pins are those of release 3.1.

Its release run is one build from an empty build folder
(runs/r52_r53_release_3_2.rst): R52, `make signoff THREADS=12
LANE_THREADS=12` in a clean clone, made the partition's stages to its
finish, and R53, the same command in the same clone at commit c3810cf,
whose stage inputs are those of 9cc06d5, kept them by their stamps and made
the partition's ECO stage and views and the top. Both levels read SIGNOFF
PASS in R53's run, the partition with 28 checks (setup +47.4 ps, hold
+9.4 ps) and the top with 29 (setup +6.0 ps, hold +3.0 ps). Every own
check passed with its bad inputs, among them `check-short-gaps`, which met
all 14 rules measured in the partition and all 22 in the block, and the
release steps (*Coquimbo-VCE releases*, section 13.3) passed:
`signoff run --release` reads SIGNOFF PASS at both levels (29 and 30
checks), the 35 hand-off files read back within 1.29 ps, and the budget
check meets every group.

`signoff/pending` holds `channel_fences` and the two `tool:` rows of
release 2.1.

## Releases

Every release is rebuilt from its own commit (`doc/release.rst`). Releases
1.0 to 2.1 can break the one-set rule of the port specification (section
4.2) when the equalizer holds `coefL_ready` low, as section 1 of the port
specification states.

| Release | Commit | `VCE_ID` | Made as | State | Record |
|---|---|---|---|---|---|
| 1.0 | d188fd3 | 0x56434501 | all layers | signed off | `runs/release_run3.rst` |
| 1.1 | df6e0e2 | 0x56434501 | all layers, partition contract | signed off | `runs/r16_r18_release_1_1.rst` |
| 1.2 | 9384d08 | 0x56434502 | functional ECO on 1.1 | signed off | `runs/r20_r22_release_1_2.rst` |
| 2.0 | 837ef5b | 0x56434520 | all layers, spare cells, revision field | signed off | `runs/r32_r33_release_2_0.rst` |
| 2.1 | ff3e941 | 0x56434521 | metal-only ECO on 2.0 | not signed off: two `tool:` rows | `runs/r38_r40_release_2_1.rst` |
| 3.0 | d70e969 | 0x56434530 | all layers, readout repair | signed off; breaks M6.W.3 and M7.W.3 on the clock trunk | `runs/r45_r47_release_3_0.rst` (first runs: `runs/r41_r44_release_3_0.rst`) |
| 3.1 | d71a934 | 0x56434530 | all layers, clock trunk at three minimum widths | not signed off: misses M3.S.2 (own check) | `runs/r48_r51_release_3_1.rst` |
| 3.2 | 9cc06d5 | 0x56434530 | all layers, grid M3 landings 40 nm tall | signed off, the hand-off | `runs/r52_r53_release_3_2.rst` |

The files of the release 2.1 metal-only ECO stay in the tree, and no make
target, CI step or sign-off run of releases 3.0 to 3.2 includes them: `eco/` (the
patches and the digests of the release 2.0 top), `flow/coquimbo_vce_eco.mk`,
`flow/coquimbo_vce/metal_eco.tcl`, `scripts/eco/`, `scripts/eco_checks.mk`,
`scripts/eco_source_checks.mk`, `proofs/eco_proofs.mk`,
`signoff/coquimbo_vce_eco.toml`, `designs/coquimbo_vce_eco.json` and the bad
inputs `tests/cases/bad_base_moved_cell.py`, `bad_eco_spare_list.awk` and
`bad_eco_spare_tied.tcl`. The patches apply to release 2.0's RTL, and all of
these files run at commit ff3e941, where the make targets of the table in section 10.3 of
*Coquimbo-VCE releases* call them. The two `tool:` rows of `signoff/pending`
belong to that configuration.

The outlines of 137 x 85.05 um (partition) and 632 x 105.05 um (block) and the
pin positions of *Coquimbo-VCE partition pins* and *Coquimbo-VCE block pins*
(`doc/`) are frozen since release 1.0. *Coquimbo-VCE specification*, section
6.4, lists every RTL change after the freeze with its reason.

## Targets

The targets of the specification against the release 3.2 run (commit
9cc06d5, runs R52 and R53), the hand-off, and against the release 3.1 run
(commit d71a934, runs R49 and R50). The figures of earlier releases are in
their records.

| Target | Limit | Release 3.2 (R52, R53), the hand-off | Release 3.1 (R49, R50) |
|---|---|---|---|
| Sign-off, `vce_lane` | SIGNOFF PASS | SIGNOFF PASS, 28 checks (R53); `--release` 29 checks | SIGNOFF PASS, 28 checks (in R50's run); `--release` 29 checks |
| Sign-off, `coquimbo_vce` | SIGNOFF PASS | SIGNOFF PASS, 29 checks (R53); `--release` 30 checks | SIGNOFF PASS, 29 checks (R50); `--release` 30 checks |
| Core clock, setup at SS | 909 ps, WNS >= 0 | +47.4 ps partition, +6.0 ps top | +51.0 ps partition, +6.0 ps top |
| Hold, SS and FF | WNS >= 0 | +9.4 ps partition, +3.0 ps top | +9.8 ps partition, +3.0 ps top |
| Flat timing over both levels, func and shift at SS and FF | WNS >= 0 | met: setup +6.0 ps (func SS), hold +3.0 ps (func and shift FF) | met: setup +6.0 ps (func SS), hold +3.0 ps (shift FF) |
| Partition port budgets, both sides of every group, SS and FF, func and shift, four placements | slack >= 0 | met (`make check-budgets`); top's side of the readout hold +3.8 ps | met (`make check-budgets`); top's side of the readout hold +2.7 ps |
| Partition views against the partition netlist, SS, TT and FF, setup and hold | within 10 ps | within 5.17 ps | within 5.15 ps |
| Read latency, every lane | 7 cycles | 5 cycles (on the RTL, `make check-read-latency`) | 5 cycles (on the RTL, `make check-read-latency`) |
| Estimate period (`bench_estimate_cycles`) | 22,528 cycles | 22,528 | 22,528 |
| Outline (`die_area_um2`) | 137 x 85.05 um, 632 x 105.05 um | 11,652 and 66,392 um2, unchanged | 11,652 and 66,392 um2, unchanged |
| Partition utilization (cells over core less banks) | 53% +- 2 | 54.6% (54.3% without spares) | 54.6% (54.3% without spares) |
| SLVT share | at most 32% | 24.9% partition, 0% top | 24.9% partition, 0% top |
| Top channels | at most 12 um | 6 to 10 um | 6 to 10 um |
| Clock insertion | 595 ps | 409.0 ps at SS, 268.1 ps at FF | 409.8 ps at SS, 269.3 ps at FF |
| Skew over both levels, under 5% OCV | 100 ps | 89.8 ps at SS, 79.2 ps at FF | 86.4 ps at SS, 82.0 ps at FF |
| Partition pins, spread | within 15 ps | pin latency 135.1 to 137.0 ps at SS (`make check-budgets`) | pin latency 136.0 to 137.7 ps at SS (`make check-budgets`) |
| Clock-pin slew at TT | 60 ps | met (sign-off's clocks check) | met (sign-off's clocks check) |
| Hold buffers | under 8% of cell area | 3.58% partition, 4.89% top | 3.58% partition, 4.92% top |
| Static IR drop | 1% partition, 2% top | 0.18%; top 1.67% VDD, 1.77% VSS | 0.18%; top 1.67% VDD, 1.77% VSS |
| DRC | no marker | none in the sampled windows, nor in a second draw of the top's (`--seed 5`) | none in the sampled windows, nor in a second draw of the top's (`--seed 5`) |
| Gaps at short edges (ASAP7 design rule manual, sections 3.12 to 3.18; `make check-short-gaps`) | no gap under its rule | no gap under its rule: 14 of 14 rules in the partition (M1 to M5), 22 of 22 in the block | miss: M3.S.2, 6,430 gaps of 21.0 nm in the partition and 26,409 in the block, against 25 nm; 13 of 14 and 21 of 22 rules met |
| Supply vias against the width rules | every via | pass at both levels | pass at both levels |
| Drop-in: block and partition LEF against the frozen pin tables | unchanged | pass (44 and 16 frozen pin groups, outlines as frozen) | pass (44 and 16 frozen pin groups, outlines as frozen) |
| Coverage, both levels | 90% of lines and branches | 100% and 100% partition; 99.7% and 99.6% top | 100% and 100% partition; 99.7% and 99.6% top |
| Mutants, both levels | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20 at the top | 30 of 30 and 18 of 20 at the top |
| Scan flush of every chain | all 8 chains | pass at both levels (14,970 flops, chains of 1,870 to 1,875) | pass at both levels (14,970 flops, chains of 1,870 to 1,875) |
| Spare cells (specification, section 10) | under 3% of cell area; every logic cell within 25 um of a group; 140 gates and 8 flops near the register block | 0.53% partition and 2.74% top; within 22.03 and 23.33 um; 154 gates and 11 flops (`make check-spares`) | 0.53% partition and 2.74% top; within 22.03 and 23.44 um; 154 gates and 11 flops (`make check-spares`) |

`TERMS_PER_PASS` is 12, and the estimate period follows as 2,048 x 11 =
22,528 cycles, which the locked limit now states (runs/r03_lane_terms_per_pass.rst).

Two mutants survive at the top, and the bench cannot see either at a port.
Mutant 97 keeps an idle column of the last term group clocked (power only,
since the slots it feeds are never written and its next dwell starts with a
load); the bench may not probe inside the design, so the idle-column rule is
checked instead by `proofs/vce_lane_idle.sv`, a proof of the column enables
against the dwell schedule and a simulation that fails on that mutant's
fault (`make check-proofs`). Mutant 99 changes the fourth entry of a stream
queue in a cycle that the bank's four credits per lane never allow, which
`proofs/vce_stream_credit.sv` proves for every output of the queue.

A second draw of the top's mutants, `signoff run signoff/coquimbo_vce.toml
--only mutants --seed 2`, passes both bars with three survivors, and none of
them can be seen at a port either. This was reasoned from the RTL and is not
proved at the ports. Mutant 22 holds `cfg_enable` of lane 0 high while the
core is in reset. The partition samples that value in one cycle only, the
one before its own reset acts, when the retiming registers are already in
reset and give it no valid word, and the enable falls at the first edge
after the core leaves reset, two edges before the partition does. Mutant 93
lets the stream queue of lane 0 take words of a cut set. The coefficient
bank starts every set at beat 0 once a lane is enabled again, and a word is
in flight from the bank to the queue for three cycles, while two writes of
`LANE_ENABLE` over the ring lie many more cycles apart. Mutant 104 clocks the
sample multiples of lane 2 for every valid word while the lane is disabled,
which costs power only, because a disabled lane writes no bank and ends no
estimate, and every dwell after the enable starts with a load. Each fault is
caught by a proof instead. `proofs/vce_enable_reset.sv` proves on the top,
with every instance but the reset block and the registers cut out, that
each `cfg_enable` is 0 after every edge in core reset and follows
`LANE_ENABLE` one edge later otherwise. The stream queue proof holds words
of a cut set back until the next beat 0, and the idle column proof holds the
multiples' enable to a valid word of an enabled lane. `make check-proofs-bad`
runs each of the three proofs on the fault of its mutant
(`tests/cases/bad_top_enable_reset.sed`, `bad_stream_cut.sed` and
`bad_lane_control_accept.sed`), where it must fail. The three stay
survivors of the seed 2 draw in sign-off.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 and Python 3.
`scripts/install_deps.sh` installs the Debian packages it uses and checks the
rest. Point `build/` at a cache folder if you like (`ln -s /var/cache/... build`).

## Test

The test command, which `.ci/run` calls, is

    make ci

It runs, in parallel: `signoff run --only lock,design,bench,coverage,mutants`
at both levels; the unit proof of `DROP_COUNT` and `DROP_LOST` on the
register block with its bad inputs (`make check-proof-regs
check-proof-regs-bad`); the four-state Icarus check of the control outputs
(`scripts/xcheck.sh`) and the same check without reset, where it must fail
(`make xcheck xcheck-bad`); the read latency of every lane (`make
check-read-latency check-read-latency-bad`); the gap check on its cases,
where it must fail on a bad one (`make check-short-gaps-bad`); and the
partition flow through
global placement, followed by `signoff run --early` on the placed partition,
the floorplan and scan check (`scripts/check_floorplan.tcl`, also run on a
copy with one pin moved and on a copy with a spare flop on the clock, where
it must fail), the spare cell rules on the placed partition (`make
check-spares-placed`), the partition views of the placed partition, the top's
synthesis and `signoff run --early` on the top netlist. It ends with a line
`ci: N passed, N failed`. A CI run took 10.6 minutes on this machine (7 of
7 steps passed, in a fresh clone of commit d16cbcb with an empty HOME, with
no other run on the machine), most of it in the partition flow.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the SRAM model |
| `tb/` | top-level testbench, the read latency monitor and the four-state check bench; `tb/models/` the tie cells for the project's own simulations and proofs |
| `proofs/` | formal proofs (SymbiYosys) of the stream queue, the idle columns, the partition enables and `DROP_COUNT` |
| `tests/cases/` | generated vectors and expected sets, and the bad inputs of the own checks |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level, modes `func` and `shift` |
| `flow/` | ORFS configurations and hooks of each level, common scan scripts |
| `scripts/` | CI, floorplan check, placed timing, own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits, `pending` |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, port and register specification, review table, budget sheet |
| `runs/` | table of runs and their records, layout picture |

## Make targets

| Target | Does |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | `lock,design,bench` at both levels |
| `make cases` | regenerates `tests/cases/` from the model |
| `make vce_lane-synth`, `-floorplan`, `-global-place`, `-place`, `-cts`, `-route`, `-final`, `-abstract` | partition flow stages and views |
| `make vce_lane-eco` | the partition's ECO stage on its routed database (flow variant `eco`) |
| `make coquimbo_vce-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`, `-eco` | top flow stages and its ECO stage (two repair passes, the second on the routed result of the first) |
| `make signoff` | both levels from the sources to GDS, views, a whole `signoff run` of `vce_lane` and `coquimbo_vce`, the own checks below with their bad inputs, the drop map, pictures and pin tables |
| `make signoff-verdicts` | the verdict of each level's last run in `build/signoff/`, from its report; fails unless `vce_lane` and `coquimbo_vce` both read SIGNOFF PASS (`make signoff` runs it, since the command exits 0 on OPEN as well) |
| `make check-flat-timing`, `check-clocks` | flat timing across both levels, and clock insertion and skew at every flop and SRAM pin, at SS and FF, from the sign-off runs' netlists and parasitics |
| `make check-targets`, `check-scan` | utilization, channels, SLVT and hold-buffer share; the scan shift simulation of every chain at both levels |
| `make check-spares`, `check-spares-placed` | the spare cell rules (`scripts/spare_check.tcl`) on the final databases of both levels, and on the placed partition |
| `make check-revision`, `check-revision-bad` | the revision tie pairs on the top's final database (names, masters, abutted, `dont_touch`, one output on the bit's net and the other open) and `VCE_ID` 0x56434530 read from its final netlist, then from four copies each with one bit's net moved to the other cell; and the check on a split pair, a renamed cell and a read against metal revision 1, where each must fail |
| `make check-spares-bad` | the spare rules on a copy of each level without one group (a core group at the top, whose count near the register block must drop), against a unit far from the register block, and without a database, where each must fail |
| `make check-grid-vias`, `check-grid-vias-bad` | every supply stripe and via of both levels against the layer width rules, and the check on a bad via |
| `make check-short-gaps`, `check-short-gaps-bad` | the length-dependent spacing rules of the ASAP7 design rule manual over each level's whole final GDS (`scripts/short_edge_gaps.py`: M1 to M3 S.2 to S.5, M8 and M9 S.2 to S.4, M4 to M7 S.3; the partition on M1 to M5), and a case with a 20 nm tip-to-side and a 24 nm adjacent-track gap, where it must fail on those two rules alone, and a missing GDS |
| `make check-proofs`, `check-proofs-bad` | the formal proofs of the stream queue, of the idle-column enables and of the partition enables through a core reset (SymbiYosys, 4 min 22 s with the bad inputs in the release 1.2 steps), and each on a bad input |
| `make check-bad-inputs` | each own timing, clock, target and scan check on a bad input, where it must fail |
| `make handoff`, `handoff-readback`, `handoff-bad-inputs` | the hand-off views of the block in `build/handoff/`, with release 3.2 in the manifest, their read-back against flat timing, and the read-back and the block SDC filter on bad inputs |
| `make check-proof-regs`, `check-proof-regs-bad` | the unit proof of `DROP_COUNT` and `DROP_LOST` on `rtl/vce_regs.v` (clear on read, a drop on the read's edge, saturation, the flag's set and clear, writes), and the proof on a wrapping count, a clear that gives 0 and eight faults of the flag |
| `make xcheck`, `xcheck-bad` | the four-state check of the control outputs after reset, and the check without reset, where it must fail |
| `make check-budgets` | both sides of every partition port group against the partition SDC's budgets, at SS and FF, in `func` and `shift`, over the four placements, and the partition clock pin latencies; writes the budget sheet's measured column (`doc/budgets_measured.rst`) |
| `make check-read-latency`, `check-read-latency-bad` | the testbench with a read latency monitor on the RTL: every lane read within 7 cycles, and the check with a limit of 4 |
| `make vce_lane-check-views`, `vce_lane-check-views-bad` | each partition view read back against the partition netlist at SS, TT and FF, setup and hold, inputs and outputs, and the fast view read at SS, where it must fail |
| `make handoff-budgets` | the measured column of the budget sheet (`build/handoff/budgets_measured.rst`): clock latency to the partition pins, port references, and the worst slack of each port group on both sides of the partition boundary |
| `make check-dropin`, `check-dropin-bad` | the block and partition LEF against the frozen pin tables, and on a copy with one pin moved |
| `make stamps-status-LEVEL`, `check-stamps` | which flow stages a run would keep or redo, and the cases of the stage stamps |
| `make pictures`, `pin-tables` | layout pictures in `runs/` (needs ImageMagick `convert`) and the pin tables in `doc/` |
| `make drop-map` | the top's static drop map of VDD (`runs/coquimbo_vce_drop_vdd.png`) from the voltage file of its sign-off run |

The stages are make targets of OpenROAD-flow-scripts, which rebuild by file
date. Each level target first compares a stamp of every input of every stage
(sources, hook scripts, settings, thread count and, for the top, the
partition views) with the stamp of the stage's last run
(`scripts/stage_stamps.py`), keeps the stages whose inputs are unchanged and
clears a changed stage with every stage after it. A new checkout beside a
kept `build/` therefore redoes only what changed, and a clean checkout
rebuilds everything. Results made before the stamps existed are taken over
once with `make stamps-adopt-LEVEL`.

## Checks the sign-off command does not make

The project's own scripts measure the targets that `signoff` does not judge:
flat timing of both levels with each partition's parasitics by instance,
against the port reference of the top run (`scripts/flat_timing.tcl`);
clock insertion and skew at every register and SRAM clock pin, nominal and
under 5% OCV with common-path credit, for each partition placement
(`scripts/clock_report.tcl`); utilization, channels, SLVT and hold-buffer
share (`scripts/targets.tcl`); the scan flush (`scripts/scan_shift_sim.sh`);
the supply vias against the layer width rules (`scripts/grid_vias.tcl`);
the gaps at short metal edges over the whole GDS of each level
(`scripts/short_edge_gaps.py`), which the flow's KLayout deck, as written,
leaves out on M1 to M3 when a long edge bounds the gap, and which sign-off
reads only in sampled windows;
both sides of every partition port budget (`scripts/handoff/budgets.tcl`);
the spare cell groups, their coverage of every logic cell, the count near
the register block and ring node, their area, cells and `dont_touch`
(`scripts/spare_check.tcl`);
the read latency of every lane (`scripts/read_latency.sh`); and the
partition views against the partition netlist (`vce_lane-check-views`).
The static drop is judged by `signoff` itself at each level against the
split of the specification (1% partition, 2% top), with each SRAM at 1.5 mW.
Each own check has a bad input on which it is seen to fail. The two rows of
`signoff/pending` that start with `tool:` belong to release 2.1's
configuration `coquimbo_vce_eco`, which releases 3.0 to 3.2 do not run: the
frozen figures `cells_added` and `cells_removed` count the revision pair of
bit 0 as changed cells, and at commit ff3e941 `make eco-check-cells` stands
in for them. The top's sign-off reads one Liberty
file a corner for the partition; each such view holds the late and the early
output arcs side by side under complementary conditions on the clock pin
(`scripts/handoff/merge_views.py`), since the timer keeps only one arc of a
kind between two pins without them. Flat timing, which reads the partition
netlists, stays the check of record for paths that cross the partition
boundary.
