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

![Top level as routed, run R08](runs/coquimbo_vce_routed.png)

The picture shows the routed top (run R08): the four partitions as placed
from their abstract, the top core with the two coefficient banks between
them, and the north and south channels. Supply straps are hidden. The routed
partition alone is in `runs/vce_lane_routed.png`.

## Status

The block is **not signed off**. Both levels are routed to GDS. The partition
`vce_lane` passes a whole `signoff run` (SIGNOFF PASS, run R07). The top
`coquimbo_vce` does not: its last whole run (R08) reads SIGNOFF FAIL: 24 checks pass, slack fails by 3.6 ps, and the static drop, DRC and clock items are open. Every
open item stands in `signoff/pending` with its figure and reason; the main
ones are these.

* The top grid drops 3.75% of the supply at the partitions' centres against
  2%, and needs denser M6 and M7 straps from a new floorplan run.
* DRC finds M4.W.3 markers inside the partitions' banks, under the two-row
  M5-M4 vias of the partition grid, which the partition's own run (sampled
  windows) did not see.
* Four lane input registers sit 45.7 ps ahead of the mean clock arrival
  (limit 45.45 ps), one of their clock pins has 62.5 ps of slew at TT, and
  hold buffers take 9.54% of the top's cell area (limit 8%).
* Setup misses by 3.6 ps at SS on `coef0_ready` into `u_stream0`.
* The locked estimate period of 16,384 cycles holds only at T = 16, while the
  specification's rule chose T = 12 (22,528 cycles).

The RTL is frozen, with the outlines of 137 x 85.05 um (partition) and 632 x
105.05 um (block) and the pin positions of *Coquimbo-VCE partition pins* and
*Coquimbo-VCE block pins* (`doc/`), as *Coquimbo-VCE specification* section
6.4 states. Later RTL changes need a reason from a report, a review finding or
a failing test.

The table below gives the targets of the specification against the measured
results. Figures come from the runs named (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `vce_lane` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R07 |
| Sign-off, `coquimbo_vce` | SIGNOFF PASS | SIGNOFF FAIL: slack; open: ir, drc, clocks, goals | R08 |
| Core clock, setup at SS, `vce_lane` | 909 ps, WNS >= 0 | +32.1 ps | R07 |
| Core clock, setup at SS, top | 909 ps, WNS >= 0 | -3.6 ps (10 endpoints) | R08 |
| Hold at FF, `vce_lane` and top | WNS >= 0 | +9.8 ps, met | R07, R08 |
| Flat timing over both levels | WNS >= 0 | func SS setup -24.9 ps (199 endpoints), hold +10.5 ps; other corners see `make check-flat-timing` | R08 |
| Estimate period (`bench_estimate_cycles`) | 16,384 cycles | 22,528 at T = 12: open | R07, R08 |
| Synthesized cells, `vce_lane` | sign-off size check | 39,942, pass | R07 |
| Synthesized cells, top own logic | sign-off size check | 13,320, pass | R08 |
| Partition utilization (cells over core less banks) | 53% | 53.9% | R07 |
| SLVT share | at most 32% | 25.4% partition, 0% top | R07, R08 |
| Top channels | at most 12 um | 6 to 10 um | R08 |
| Clock insertion, skew over both levels | 595 ps, 100 ps | 421.6 ps, 100.9 ps at SS (miss by 0.9 ps) | R08 |
| Partition pins, spread | within 15 ps | 2.6 ps at SS | R08 |
| Hold buffers | under 8% of cell area | 2.89% partition, 9.54% top | R07, R08 |
| Static IR drop | 1% partition, 2% top | 0.21% partition, 3.75% top (open) | R07, R08 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | R07, R08 |
| Mutants, both levels | 26 of 30, 14 of 20 | pass (top: 2 survivors, see below) | R07, R08 |

`TERMS_PER_PASS` is 12: the first synthesis gave 33,469 cells at T = 12 and
45,105 at T = 16, and T = 12 is the value nearest to the planned 24,000. The
estimate period then follows as 2,048 x 11 = 22,528 cycles, which the
specification accepts but the locked throughput limit of 16,384 does not, so
that figure stays open (runs/r03_lane_terms_per_pass.rst).

Two mutants survive at the top, and neither can be seen at an output. One
keeps an idle column of the last term group clocked (power only, since the
slots it feeds are never written and its next dwell starts with a load). The
other changes the fourth entry of a stream queue in a cycle that the bank's
four credits per lane never allow.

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
| `make check-bad-inputs` | each own check on a bad input, where it must fail |
| `make pictures`, `pin-tables` | layout pictures in `runs/` (needs ImageMagick `convert`) and the pin tables in `doc/` |

The stages are make targets of OpenROAD-flow-scripts, which rebuild by file
date. A fresh checkout, as CI and the release use, therefore rebuilds every
stage; a reused `build/` must be cleaned after an input changes.

## Checks the sign-off command does not make

The project's own scripts measure the targets that `signoff` does not judge:
flat timing of both levels with each partition's parasitics by instance
(`scripts/flat_timing.tcl`), clock insertion and skew at every register and
SRAM clock pin (`scripts/clock_report.tcl`), utilization, channels, SLVT share
and hold-buffer share (`scripts/targets.tcl`) and the scan flush
(`scripts/scan_shift_sim.sh`). The static drop is judged by `signoff` itself at
each level against the split of the specification (1% partition, 2% top), with
each SRAM at 1.5 mW. `make check-bad-inputs` runs each own check on a bad input, where it must
fail; it was not run on the final databases of R07 and R08. No `signoff` check is stood in for: the command served both
levels, and no row of `signoff/pending` starts with `tool:`.


