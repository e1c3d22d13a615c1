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

![Top level as routed, run R33](runs/coquimbo_vce_routed.png)

The picture shows the routed top of the release 2.0 run (R33): the four
partitions as placed from their abstract, the top core with the two
coefficient banks between them, the north and south channels (the south one
holds the stream queues and the response repeaters), and the top's signals
and clock trunk over the partitions on M6 and M7. Supply straps are hidden.
The routed partition alone (R32) is in `runs/vce_lane_routed.png`, the top's
static drop map of R33 in `runs/coquimbo_vce_drop_vdd.png`, and the top's
cells with its 51 spare groups highlighted in `runs/coquimbo_vce_spares.png`
(`make pictures`; the partition and spares pictures came out byte for byte
equal to those of R29 and R30). The window of the release 2.1 metal-only
ECO, with its 31 used spares highlighted, is in
`runs/coquimbo_vce_eco_window.png`, and the ECO'd top's drop map in
`runs/coquimbo_vce_eco_drop_vdd.png`, both of trial R37, which the release 2.1 run (R40) wrote again byte for
byte (`make eco-picture`, and `make drop-map` on the ECO'd top's voltages).

## Status

Release 2.0 is signed off and is the hand-off. Release 1.2 is the hand-off
before it.

Release 2.1, the first metal revision of release 2.0, has had its release
run but is not signed off: `coquimbo_vce_eco` reads SIGNOFF OPEN on two
rows of `signoff/pending` that start with `tool:`, and `signoff run
--release` fails on them. It adds the `DROP_LOST` flag in bit 16 of each
`DROP_COUNT` and reads `VCE_ID` 0x56434521, made in the metal and via
layers of the release 2.0 top with 31 of its spare cells (5 flops) and the
revision pair of bit 0, by `flow/coquimbo_vce/metal_eco.tcl` on the top
that the base comparison has shown to be release 2.0's (`make
eco-base-check`, `eco/base_2_0.digests`). Its release run was one `make
signoff THREADS=8` from an empty build folder in a clean clone of commit
ff3e941 that was not moved during the run (runs R38 to R40, 4 h 24 min,
exit 0, runs/r38_r40_release_2_1.rst):

* The base rebuilt as release 2.0: the top's final netlist and DEF match
  the digests of R33, and the partition's views and LEF equal R32's byte
  for byte. `vce_lane` and `coquimbo_vce` read SIGNOFF PASS (28 and 29
  checks), and `signoff run --release` SIGNOFF PASS (29 and 30).
* `coquimbo_vce_eco` reads SIGNOFF OPEN with 29 checks passed, `frozen`
  among them with `base_layers`, `placement`, `pins`, `pin_order`,
  `outline`, M8 and M9 kept and no `except`, and `equiv` and `rtl` against
  the patched RTL. Under `--release` it reads SIGNOFF FAIL with 30 checks
  passed and `goals` failed. Sign-off's frozen figures count the revision
  pair of bit 0 as one cell added and one removed, while its `placement`
  and `base_layers` items read 0 changes; the two cells are the only ones
  whose netlist entry changes between no connection and one. `make
  eco-check-cells`, which compares every cell's name, master and place in
  the two DEFs, stands in for those two goals and reads 0 added, removed,
  moved and resized. Until the command's count changes, release 2.1 cannot
  be signed off.
* Every own check passed, on R38 and R39 as in release 2.0 and on the
  ECO'd top R40: flat timing (setup +6.1 ps, hold +2.8 ps), clocks (84.8 ps
  of skew at SS), the budgets in all four placements, read latency, the
  scan flush of all 14,970 flops, supply vias, drop-in, targets, the
  revision (0x56434521), the cells against release 2.0 and the spares (31
  used as listed; 128 gates and 6 flops still free near the register
  block), each with its bad inputs. The exit status of 0 came from the
  command's exit status, which is 0 on OPEN as well; `make signoff` now
  also reads each verdict (`make signoff-verdicts`), which fails on this
  run's `coquimbo_vce_eco`.
* The hand-off of release 2.1 (35 files, release 2.1 in its manifest)
  reads back in all 22 sessions, its bad inputs fail as they must, its
  block LEF equals release 2.0's, and the budget sheet's measured column is
  that of R38 and R40 (`doc/budgets_measured.rst`).

The trials of the stage, R34 to R37 on copies of R33, are in
runs/r34_r37_metal_eco_trials.rst; R40 equals R37.

Release 2.0 takes release 1.2's function into the RTL (`DROP_COUNT` clears
when read and saturates, *Coquimbo-VCE specification*, section 6.4), gives
`VCE_ID` the value 0x56434520 with a metal revision field from four tie cell
pairs (`rtl/vce_revision.v`), and adds spare cell groups to both levels
after global placement (`flow/common/spares.tcl`, specification section
10), so that release 2.1 can be a metal-only change. Its release run was
one `make signoff THREADS=8` from an empty build folder in a clean clone of
commit 837ef5b that was not moved during the run (runs R32 and R33, 3 h 40
min, exit 0, runs/r32_r33_release_2_0.rst):

* `vce_lane` read SIGNOFF PASS with 28 checks and `coquimbo_vce` with 29,
  and every own check of the run passed, the spare rules, the revision
  field and the partition port budgets among them. `signoff run --release`
  then read SIGNOFF PASS for both (29 and 30 checks).
* Spares: 23 groups in the partition (0.53% of its cell area, every logic
  cell within 22.0 um of a group) and 51 at the top (2.61%, within 23.8
  um), with 154 spare gates and 11 spare flops near the register block. The
  revision field reads 0x56434520 in the final netlist, and each moved bit
  reads set.
* The hand-off of release 2.0 (35 files, release 2.0 in its manifest) reads
  back in all 22 sessions, with its bad inputs failing as they must, and the
  budget sheet's measured column is that of R32 and R33.

The first release run of 2.0 (R29 and R30, commit 544d53e,
runs/r29_r30_release_2_0.rst) missed one own check: the budget check read
an outside hold of -2.6 ps at SS on the readout outputs of `u_lane1`, the
top's side of the partition's min budget, because the top's ECO stage
repaired hold against the partition views only. The top's ECO stage now
also takes the top's side of every partition output budget at both corners
and puts a delay buffer in front of each output that falls short of 6 ps
(`flow/coquimbo_vce/eco_budgets.tcl`). In R33 it buffered 27 outputs of
`u_lane1`, and the budget check reads +2.2 ps.

Release 1.2 was signed off by one `make signoff THREADS=10` from an empty
build folder, in a clean clone of commit 9384d08 that was not moved during
the run (runs R20 to R22, 4 h 36 min), and `signoff run --release` read
SIGNOFF PASS for `vce_lane`, `coquimbo_vce` and `coquimbo_vce_eco`
(runs/r20_r22_release_1_2.rst). It was the first functional change, made
as an ECO on the released top of release 1.1: `VCE_ID` became 0x56434502
and `DROP_COUNT` cleared when read and saturated at 0xFFFF (specification,
section 9). The ECO's patches, stage and configuration are those of commit
9384d08, and `doc/release.rst` says how each release is rebuilt from its own
commit. The ECO added 116 logic cells, removed, moved and resized none, and
rerouted 269 nets, with 80.8 ps of setup slack at SS and 46.7 ps of hold
through the new cells.

Release 1.1 is the hand-off before it, signed off by its own release run
(runs R17 and R18, runs/r16_r18_release_1_1.rst). `make` still builds it,
and `make handoff HANDOFF_TOP_DATABASE=release` builds its views.

Release 1.1 makes the partition a block with a contract:

* a response repeater register on every lane for the readout outputs, placed
  in the south channel below its partition; the read takes 5 cycles of the 7
  allowed on every lane (`make check-read-latency`);
* partition port budgets by group, derived from the measured use of both
  sides, with negative minimum delays where the top's leg is short, and a
  budget check of both sides at SS and FF, in `func` and `shift`, over the
  four placements (`make check-budgets`);
* partition views that hold the late and the early output arcs of each
  corner, read back against the partition netlist within 5.9 ps at SS, TT
  and FF, setup and hold (`make vce_lane-check-views`);
* the top's clock leaves matched to the partition's register insertion
  behind its clock pin, which the partition's abstract stage measures; the
  skew over both levels under OCV is 94.5 ps at SS and 85.9 ps at FF.

The hand-off was rebuilt on the release databases (`make handoff`). Its
read-back failed the constraints item of the block model sessions at SS, TT
and FF, because the block's hand-off SDC carried the top's case analysis on
the partition pins `u_laneN/rd_data[0..2]`, which do not exist where the
block is one model. The block's hand-off SDC now leaves those lines out
(`scripts/handoff/block_sdc.tcl`), since the partition netlist ties the pins
to 0. Rebuilt on the same databases, the hand-off reads back in every
session, with the block model's timing within 1.36 ps and every port slack
unchanged (runs/r17_r18_handoff_sdc.rst). Drop-in and the bad inputs pass.
The budget sheet passed in the release steps and was not made again.

At release 1.1 one row stood in `signoff/pending`, the project's own, and
it still stands:
`channel_fences`, the stream queues and retiming registers, which no fence
that the placers accept holds in their channels (runs/r10_top_closure.rst).

The RTL was frozen at release 1.0, with the outlines of 137 x 85.05 um
(partition) and 632 x 105.05 um (block) and the pin positions of
*Coquimbo-VCE partition pins* and *Coquimbo-VCE block pins* (`doc/`). The
response repeater is the one change since, and *Coquimbo-VCE specification*
section 6.4 gives its reason. Outlines and pins are unchanged.

The table below gives the targets of the specification against release run 3
of release 1.0 (commit d188fd3, runs R09 and R12), against the release 1.1
run (commit df6e0e2, runs R17 and R18), against the release 1.2 run
(commit 9384d08, runs R20 to R22, where R22 is the ECO'd top), against
the release 2.0 run (commit 837ef5b, runs R32 and R33) and against the
release 2.1 run (commit ff3e941, runs R38 to R40, where R38 and R39 are
release 2.0's partition and top rebuilt and R40 the ECO'd top; release 2.1
is not signed off). The records are in `runs/`.

| Target | Limit | Release 1.0 (R09, R12) | Release 1.1 (R17, R18) | Release 1.2 (R20 to R22) | Release 2.0 (R32, R33) | Release 2.1 (R38 to R40) |
|---|---|---|---|---|---|---|
| Sign-off, `vce_lane` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks (R20) | SIGNOFF PASS, 28 checks (R32); `--release` 29 checks | SIGNOFF PASS, 28 checks (R38); `--release` 29 checks |
| Sign-off, `coquimbo_vce` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks (R21); `coquimbo_vce_eco`: SIGNOFF PASS, 30 checks (R22) | SIGNOFF PASS, 29 checks (R33); `--release` 30 checks | SIGNOFF PASS, 29 checks (R39); `--release` 30 checks; `coquimbo_vce_eco`: SIGNOFF OPEN, 29 checks passed, on two `tool:` rows (R40); `--release` FAIL on the same rows, 30 checks passed |
| Core clock, setup at SS | 909 ps, WNS >= 0 | +32.1 ps partition, +8.6 ps top | +45.3 ps partition, +13.2 ps top | +45.3 ps partition, +13.2 ps top; +80.8 ps through the new cells | +51.0 ps partition, +5.6 ps top | +51.0 ps partition, +6.1 ps top |
| Hold, SS and FF | WNS >= 0 | +7.5 ps partition, +1.5 ps top | +9.8 ps partition, +1.1 ps top | +9.8 ps partition, +1.2 ps top | +9.8 ps partition, +2.9 ps top | +9.8 ps partition, +2.8 ps top |
| Flat timing over both levels, func and shift at SS and FF | WNS >= 0 | met: setup +2.5 ps, hold +1.4 ps | met: setup +13.2 ps (func SS), hold +1.1 ps (shift FF) | met: setup +13.2 ps (func SS), hold +1.2 ps (func and shift FF) | met: setup +5.6 ps (func SS), hold +2.9 ps (func FF) | met: setup +6.1 ps (func SS), hold +2.8 ps (shift FF) |
| Partition port budgets, both sides of every group, SS and FF, func and shift, four placements | slack >= 0 | not checked (half a period each side) | met (`make check-budgets`) | met (`make check-budgets`) | met (`make check-budgets`); top's side of the readout hold +2.2 ps (-2.6 ps in the first 2.0 run, R30) | met (`make check-budgets`); top's side of the readout hold +2.2 ps |
| Partition views against the partition netlist, SS, TT and FF, setup and hold | within 10 ps | not checked | within 5.9 ps | within 5.9 ps | within 5.15 ps | within 5.15 ps (release 2.0's views) |
| Read latency, every lane | 7 cycles | 4 cycles | 5 cycles | 5 cycles, released and patched copy | 5 cycles | 5 cycles (patched copy) |
| Estimate period (`bench_estimate_cycles`) | 22,528 cycles | 22,528 at T = 12 | 22,528 | 22,528 | 22,528 | 22,528 |
| Outline (`die_area_um2`) | 137 x 85.05 um, 632 x 105.05 um | 11,652 and 66,392 um2 | 11,652 and 66,392 um2 | 11,652 and 66,392 um2, unchanged (`frozen`) | 11,652 and 66,392 um2, unchanged | 11,652 and 66,392 um2, unchanged (`frozen`) |
| Partition utilization (cells over core less banks) | 53% +- 2 | 53.9% | 54.2% | 54.2% | 54.6% (54.3% without spares) | 54.6% (partition of release 2.0) |
| SLVT share | at most 32% | 25.4% partition, 0% top | 25.2% partition, 0% top | 25.2% partition, 0% top | 24.9% partition, 0% top | 24.9% partition, 0% top |
| Top channels | at most 12 um | 6 to 10 um | 6 to 10 um | 6 to 10 um | 6 to 10 um | 6 to 10 um |
| Clock insertion | 595 ps | 408.4 ps at SS, 266.0 ps at FF | 422.3 ps at SS, 279.0 ps at FF | 422.3 ps at SS, 279.0 ps at FF | 410.6 ps at SS, 268.4 ps at FF | 410.6 ps at SS, 268.4 ps at FF |
| Skew over both levels, under 5% OCV | 100 ps | 98.9 ps at SS, 80.5 ps at FF | 94.5 ps at SS, 85.9 ps at FF | 94.5 ps at SS, 85.9 ps at FF | 84.8 ps at SS, 78.5 ps at FF | 84.8 ps at SS, 78.5 ps at FF |
| Partition pins, spread | within 15 ps | 1.0 ps at SS | 2.0 ps at SS (147.5 to 149.5 ps) | pin latency 137.8 to 139.9 ps at SS (`make check-budgets`) | pin latency 135.5 to 136.5 ps at SS (`make check-budgets`) | pin latency 135.5 to 136.5 ps at SS (`make check-budgets`) |
| Clock-pin slew at TT | 60 ps | met | 49.6 ps partition, 44.0 ps top | met (sign-off's clocks check) | met (sign-off's clocks check) | met (sign-off's clocks check) |
| Hold buffers | under 8% of cell area | 2.89% partition, 5.12% top | 3.52% partition, 5.30% top | 3.52% partition, 5.27% top | 3.58% partition, 4.92% top | 3.58% partition, 4.92% top |
| Static IR drop | 1% partition, 2% top | 0.21%; top 1.65% VDD, 1.75% VSS | 0.19%; top 1.67% VDD, 1.77% VSS | 0.19%; top 1.67% VDD, 1.77% VSS | 0.18%; top 1.67% VDD, 1.77% VSS | 0.18%; top 1.67% VDD, 1.77% VSS |
| DRC | no marker | none in the sampled windows | none in the sampled windows | none in the sampled windows | none in the sampled windows | none in the sampled windows |
| Supply vias against the width rules | every via | pass at both levels (`make check-grid-vias`) | pass at both levels (`make check-grid-vias`) | pass at both levels, on the ECO'd top | pass at both levels | pass at both levels, on the ECO'd top |
| Drop-in: block and partition LEF against the frozen pin tables | unchanged | pass (`make check-dropin`) | pass (`make check-dropin`) | pass on the ECO'd block (`make check-dropin`) | pass | pass on the ECO'd block; block LEF equal to release 2.0's (`make eco-check-lef`) |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% (patched copy) | 100% and 100% | 100% and 100% partition; 99.7% and 99.6% top (patched copy) |
| Mutants, both levels | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20 at the top | 30 of 30 and 18 of 20 at the top | 30 of 30 and 18 of 20 (patched copy) | 30 of 30 and 18 of 20 at the top | 30 of 30 and 18 of 20 at the top (patched copy) |
| Scan flush of every chain | all 8 chains | pass at both levels | pass at both levels | pass at both levels, on the ECO'd top | pass at both levels | pass at both levels, on the ECO'd top (14,970 flops, chains of 1,870 to 1,875) |
| Spare cells (specification, section 10) | under 3% of cell area; every logic cell within 25 um of a group; 140 gates and 8 flops near the register block | none | none | none | 0.53% partition and 2.61% top; within 22.0 and 23.8 um; 154 gates and 11 flops (`make check-spares`) | 31 used (5 flops); 128 gates and 6 flops still free near the register block (`make eco-check-spares`) |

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
at both levels and on release 2.1's patched copy (`coquimbo_vce_eco`); the
unit proof of `DROP_COUNT` on the register block with its bad inputs (`make
check-proof-regs check-proof-regs-bad`), and that of `DROP_LOST` on the
patched copy (`make check-proof-eco check-proof-eco-bad`); the
four-state Icarus check of the control outputs (`scripts/xcheck.sh`) and
the same check without reset, where it must fail (`make xcheck xcheck-bad`);
the read latency of every lane
(`make check-read-latency check-read-latency-bad`); and the partition flow
through global placement,
followed by `signoff run --early` on the placed partition, the floorplan and
scan check (`scripts/check_floorplan.tcl`, also run on a copy with one pin
moved and on a copy with a spare flop on the clock, where it must fail), the
spare cell rules on the placed partition (`make check-spares-placed`), the
partition views of the placed partition,
the top's synthesis and
`signoff run --early` on the top netlist. It ends with a line
`ci: N passed, N failed`. A CI run took 11.3 minutes on this machine (8 of
8 steps passed, in a fresh clone of commit ed0f065 with an empty HOME), most
of it in the partition flow.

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
| `make coquimbo_vce-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`, `-eco` | top flow stages and its ECO stage |
| `make signoff` | both levels from the sources to GDS, views, the release 2.1 ECO on release 2.0's top, a whole `signoff run` of `vce_lane`, `coquimbo_vce` and `coquimbo_vce_eco`, the own checks below with their bad inputs on both tops, the checks of the patched copy, the drop map, pictures and pin tables |
| `make signoff-verdicts` | the verdict of each configuration's last run in `build/signoff/`, from its report; fails unless `vce_lane`, `coquimbo_vce` and `coquimbo_vce_eco` all read SIGNOFF PASS (`make signoff` runs it, since the command exits 0 on OPEN as well) |
| `make check-flat-timing`, `check-clocks` | flat timing across both levels, and clock insertion and skew at every flop and SRAM pin, at SS and FF, from the sign-off runs' netlists and parasitics |
| `make check-targets`, `check-scan` | utilization, channels, SLVT and hold-buffer share; the scan shift simulation of every chain at both levels |
| `make check-spares`, `check-spares-placed` | the spare cell rules (`scripts/spare_check.tcl`) on the final databases of both levels, and on the placed partition |
| `make check-revision`, `check-revision-bad` | the revision tie pairs on the top's final database (names, masters, abutted, `dont_touch`, one output on the bit's net and the other open) and `VCE_ID` read from its final netlist, then from four copies each with one bit's net moved to the other cell; and the check on a split pair, a renamed cell and a read against metal revision 1, where each must fail |
| `make check-spares-bad` | the spare rules on a copy of each level without one group (a core group at the top, whose count near the register block must drop), against a unit far from the register block, and without a database, where each must fail |
| `make check-grid-vias`, `check-grid-vias-bad` | every supply stripe and via of both levels against the layer width rules, and the check on a bad via |
| `make check-proofs`, `check-proofs-bad` | the formal proofs of the stream queue, of the idle-column enables and of the partition enables through a core reset (SymbiYosys, 4 min 22 s with the bad inputs in the release 1.2 steps), and each on a bad input |
| `make check-bad-inputs` | each own timing, clock, target and scan check on a bad input, where it must fail |
| `make handoff`, `handoff-readback`, `handoff-bad-inputs` | the hand-off views of the block in `build/handoff/`, with release 2.0 in the manifest, their read-back against flat timing, and the read-back and the block SDC filter on bad inputs |
| `make check-proof-regs`, `check-proof-regs-bad` | the unit proof of `DROP_COUNT` on `rtl/vce_regs.v` (clear on read, a drop on the read's edge, saturation, writes), and the proof on a wrapping count and on a clear that gives 0 |
| `make xcheck`, `xcheck-bad` | the four-state check of the control outputs after reset, and the check without reset, where it must fail |
| `make check-budgets` | both sides of every partition port group against the partition SDC's budgets, at SS and FF, in `func` and `shift`, over the four placements, and the partition clock pin latencies; writes the budget sheet's measured column (`doc/budgets_measured.rst`) |
| `make check-read-latency`, `check-read-latency-bad` | the testbench with a read latency monitor on the RTL: every lane read within 7 cycles, and the check with a limit of 4 |
| `make vce_lane-check-views`, `vce_lane-check-views-bad` | each partition view read back against the partition netlist at SS, TT and FF, setup and hold, inputs and outputs, and the fast view read at SS, where it must fail |
| `make handoff-budgets` | the measured column of the budget sheet (`build/handoff/budgets_measured.rst`): clock latency to the partition pins, port references, and the worst slack of each port group on both sides of the partition boundary |
| `make check-dropin`, `check-dropin-bad` | the block and partition LEF against the frozen pin tables, and on a copy with one pin moved |
| `make stamps-status-LEVEL`, `check-stamps` | which flow stages a run would keep or redo, and the cases of the stage stamps |
| `make eco-source`, `eco-synth` | the patched copy of release 2.1 in `build/eco/source` (release 2.0's RTL, bench, model, cases and proofs with `eco/*.patch` applied) and its synthesis, the reference of `equiv` for the ECO'd top |
| `make eco-base-check`, `eco-base-check-bad` | the final top netlist and DEF against the release 2.0 digests in `eco/base_2_0.digests`, and the check on a base with one cell moved |
| `make eco-layout` | the release 2.1 metal-only ECO (`flow/coquimbo_vce/metal_eco.tcl`) on release 2.0's top, after the base comparison, through the flow's report and GDS stages (flow variant `metal_1`) |
| `make eco-check-cells`, `eco-check-spares`, `eco-check-revision` and their `-bad` forms | every cell's name, master and place against release 2.0; every spare on the stage's list and connected as listed, or tied and open; the revision pairs and `VCE_ID` at metal revision 1 |
| `make check-proof-eco`, `eco-xcheck`, `eco-check-read-latency` and their `-bad` forms | the unit proof of `DROP_COUNT` and `DROP_LOST`, the four-state check and the read latency on the patched copy |
| `make eco-handoff`, `eco-handoff-readback`, `eco-check-lef`, `eco-picture` | the hand-off of release 2.1 in `build/eco/handoff`, its read-back, its block LEF against release 2.0's, and the picture of the ECO's window |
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
both sides of every partition port budget (`scripts/handoff/budgets.tcl`);
the spare cell groups, their coverage of every logic cell, the count near
the register block and ring node, their area, cells and `dont_touch`
(`scripts/spare_check.tcl`);
the read latency of every lane (`scripts/read_latency.sh`); and the
partition views against the partition netlist (`vce_lane-check-views`).
The static drop is judged by `signoff` itself at each level against the
split of the specification (1% partition, 2% top), with each SRAM at 1.5 mW.
Each own check has a bad input on which it is seen to fail. Two rows of
`signoff/pending` start with `tool:`, both in the release 2.1 configuration
`coquimbo_vce_eco`: the frozen figures `cells_added` and `cells_removed`
count the revision pair of bit 0 as changed cells, and `make
eco-check-cells`, which compares every cell's name, master and place in the
two tops' DEFs, stands in for them (`scripts/eco/cell_compare.py`). The top's sign-off reads one Liberty
file a corner for the partition; each such view holds the late and the early
output arcs side by side under complementary conditions on the clock pin
(`scripts/handoff/merge_views.py`), since the timer keeps only one arc of a
kind between two pins without them. Flat timing, which reads the partition
netlists, stays the check of record for paths that cross the partition
boundary.
