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

![Top level as routed, run R12](runs/coquimbo_vce_routed.png)

The picture shows the routed top (run R12): the four partitions as placed
from their abstract, the top core with the two coefficient banks between
them, the north and south channels, and the top's signals and clock trunk
over the partitions on M6 and M7. Supply straps are hidden. The routed
partition alone is in `runs/vce_lane_routed.png`, and the top's static drop
map in `runs/coquimbo_vce_drop_vdd.png`.

## Status

The block is signed off. Both levels read SIGNOFF PASS from the machine's
`signoff` command in one `make signoff THREADS=8` from a clean checkout of
commit d188fd3 (release run 3, a new clone beside the kept build folder,
whose stage stamps kept every flow stage): the partition `vce_lane` with the
stages of run R09 and the top `coquimbo_vce` with those of run R12. Every
own check of that run passed: flat timing across both levels in `func` and
`shift` at SS and FF, the clock report at SS and FF, the targets, the scan
flush and each check's bad inputs. `signoff run --release` then read
SIGNOFF PASS at both levels (runs/release_run3.rst).

The hand-off views of `make handoff` were built on the same databases and
read back: netlists, parasitics and plain SDCs within 0.01 ps of the
databases, and the block and partition timing models within 1.3 ps of flat
timing and of the partition's netlist at SS, TT and FF, where the tolerance
is 10 ps. The drop-in check and every bad input of the hand-off pass.

Two items stay open in `signoff/pending`:

* the stream queues and retiming registers are not held in their channels,
  because no fence that the placers accept was found in four attempts
  (runs/r10_top_closure.rst);
* the flow's own partition views, by which the top's sign-off times the
  partitions, read the partition's outputs up to 11.3 ps (setup, SS) and
  17.8 ps (hold) more optimistic than its netlist in the hand-off's
  partition session. Flat timing, which reads the partitions' netlists
  instead, meets setup and hold (runs/release_run3.rst).

The budget sheet's measured column (section 5) shows budget splits that the
top overruns at the partition boundary while the whole paths meet. No run
from an empty build folder was made.
Release 1.0 is described in `doc/release.rst`.

The RTL is frozen, with the outlines of 137 x 85.05 um (partition) and 632 x
105.05 um (block) and the pin positions of *Coquimbo-VCE partition pins* and
*Coquimbo-VCE block pins* (`doc/`), as *Coquimbo-VCE specification* section
6.4 states. Later RTL changes need a reason from a report, a review finding or
a failing test.

The table below gives the targets of the specification against release
run 3 (commit d188fd3): the partition's figures are those of its R09
stages and the top's those of R12, both judged again by that run. Each
figure names its run, and the records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `vce_lane` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R09 |
| Sign-off, `coquimbo_vce` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R12 |
| Core clock, setup at SS | 909 ps, WNS >= 0 | +32.1 ps partition, +8.6 ps top | R09, R12 |
| Hold, SS and FF | WNS >= 0 | +7.5 ps partition, +1.5 ps top (both at FF) | R09, R12 |
| Flat timing over both levels, func and shift at SS and FF | WNS >= 0 | met in all four: setup +2.5 ps (func SS), hold +1.4 ps (shift FF) | R12 |
| Estimate period (`bench_estimate_cycles`) | 22,528 cycles | 22,528 at T = 12 | R09, R12 |
| Outline (`die_area_um2`) | 137 x 85.05 um, 632 x 105.05 um | 11,652 and 66,392 um2 | R09, R12 |
| Partition utilization (cells over core less banks) | 53% +- 2 | 53.9% (about 115 um2 left before 55%) | R09 |
| SLVT share | at most 32% | 25.4% partition, 0% top | R09, R12 |
| Top channels | at most 12 um | 6 to 10 um | R12 |
| Clock insertion | 595 ps | 408.4 ps at SS, 266.0 ps at FF | R12 |
| Skew over both levels, under 5% OCV | 100 ps | 98.9 ps at SS, 80.5 ps at FF (nominal 52.8, 53.1) | R12 |
| Partition pins, spread | within 15 ps | 1.0 ps at SS (145.3 to 146.3 ps) | R12 |
| Clock-pin slew at TT | 60 ps | met (sign-off clocks) | R09, R12 |
| Hold buffers | under 8% of cell area | 2.89% partition, 5.12% top | R09, R12 |
| Static IR drop | 1% partition, 2% top | 0.21% partition; top 1.65% VDD, 1.75% VSS | R09, R12 |
| DRC | no marker | none in the sampled windows at either level | R09, R12 |
| Supply vias against the width rules | every via | pass at both levels (`make check-grid-vias`) | R09, R12 |
| Drop-in: block and partition LEF against the frozen pin tables | unchanged | pass, 44 of 44 and 16 of 16 pin groups (`make check-dropin`) | R09, R12 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | R09, R12 |
| Mutants, both levels | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20 at the top (survivors below) | R12 |
| Scan flush of every chain | all 8 chains | pass at both levels (`make check-scan`) | R09, R12 |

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
at both levels; the four-state Icarus check of the control outputs
(`scripts/xcheck.sh`); and the partition flow through global placement,
followed by `signoff run --early` on the placed partition, the floorplan and
scan check (`scripts/check_floorplan.tcl`, also run on a copy with one pin
moved, where it must fail), the partition views, the top's synthesis and
`signoff run --early` on the top netlist. It ends with a line
`ci: N passed, N failed`. A CI run took about 15 minutes on this machine.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the SRAM model |
| `tb/` | top-level testbench and the four-state check bench |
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
| `make signoff` | both levels from the sources to GDS, views, a whole `signoff run` at each level, the own checks below, pictures and pin tables |
| `make check-flat-timing`, `check-clocks` | flat timing across both levels, and clock insertion and skew at every flop and SRAM pin, at SS and FF, from the sign-off runs' netlists and parasitics |
| `make check-targets`, `check-scan` | utilization, channels, SLVT and hold-buffer share; the scan shift simulation of every chain at both levels |
| `make check-grid-vias`, `check-grid-vias-bad` | every supply stripe and via of both levels against the layer width rules, and the check on a bad via |
| `make check-proofs`, `check-proofs-bad` | the formal proofs of the stream queue and of the idle-column enables (SymbiYosys, about 15 minutes), and each on a bad input |
| `make check-bad-inputs` | each own timing, clock, target and scan check on a bad input, where it must fail |
| `make handoff`, `handoff-readback`, `handoff-bad-inputs` | the hand-off views in `build/handoff/` from the final databases, their read-back against flat timing, and the read-back on a bad input |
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
and the supply vias against the layer width rules (`scripts/grid_vias.tcl`).
The static drop is judged by `signoff` itself at each level against the
split of the specification (1% partition, 2% top), with each SRAM at 1.5 mW.
Each own check has a bad input on which it is seen to fail. No `signoff`
check is stood in for: the command served both levels, and no row of
`signoff/pending` starts with `tool:`.
