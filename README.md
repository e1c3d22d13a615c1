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

![Top level after detailed placement, run R05](runs/coquimbo_vce_placed.png)

The picture shows the top after detailed placement (run R05): the four
partitions as placed from their abstract, the two coefficient banks in the
top core, and the north and south channels. Supply straps are hidden.

## Status

The design is **not signed off**. Both levels are placed on the designed
floorplan and meet setup at SS in `func`; the clock trees, routing, GDS and
the whole `signoff run` have not been run yet. Every open item is listed in
`signoff/pending`. The figures below come from commit `368464b` and the runs
named in the table (records in `runs/`).

The table below gives the targets of the specification against the measured
results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, `vce_lane` placed | 909 ps, WNS >= 0 | +110.3 ps (ideal clock) | R03 |
| Core clock, setup at SS, top placed | 909 ps, WNS >= 0 | +6.6 ps (ideal clock) | R05 |
| Bench, both levels (`lock,design,bench`) | pass | pass, 7 runs | bench, commit `c60f44b` |
| Mutants, top | 26 of 30, 14 of 20 | pass with 4 survivors on the T = 16 RTL and an earlier bench | mutants run before T changed |
| Estimate period (`bench_estimate_cycles`) | 16,384 cycles | 22,528 at T = 12: open | bench workload |
| Synthesized cells, `vce_lane` | at most 48,000 (x1.5) | 33,469 at T = 12 | R01 |
| Synthesized cells, top own logic | at most 28,000 (x1.5) | 13,320 | R05 |
| Partition utilization (cells over core less banks) | 53% on the final database | 50.6% at placement | R03 |
| SLVT share | at most 32% | 27.1% partition, 0% top | R03, R05 |
| Top channels | at most 12 um | 6 to 10 um, 8 um between partitions | R05 |
| Clock insertion, skew | 595 ps, 100 ps | not measured, no tree yet | |
| Hold buffers | under 8% of cell area | not measured, no hold repair yet | |
| Static IR drop | 1% partition, 2% top | not measured | |

`TERMS_PER_PASS` is 12: the first synthesis gave 33,469 cells at T = 12 and
45,105 at T = 16, and T = 12 is the value nearest to the planned 24,000. The
estimate period then follows as 2,048 x 11 = 22,528 cycles, which the
specification accepts but the locked throughput limit of 16,384 does not, so
that figure stays open (runs/r03_lane_terms_per_pass.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 and Python 3.
`scripts/install_deps.sh` installs the Debian packages it uses and checks the
rest. Point `build/` at a cache folder if you like (`ln -s /var/cache/... build`).

## Test

The test command, which `.ci/run` calls, is

    make ci

It runs, in parallel: `signoff run --only lock,design,bench,mutants` at both
levels; the four-state Icarus check of the control outputs
(`scripts/xcheck.sh`); and the partition flow through global placement,
followed by `signoff run --early` on the placed partition, the floorplan and
scan check (`scripts/check_floorplan.tcl`, also run on a copy with one pin
moved, where it must fail), the partition views, the top's synthesis and
`signoff run --early` on the top netlist. It ends with a line
`ci: N passed, N failed`. A CI run took about 24 minutes on this machine.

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
| `make coquimbo_vce-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final` | top flow stages |

The clock tree, routing and final stages and the hand-off views are scripted
but have not yet run to completion on this design; a `make signoff` target
that rebuilds both levels to GDS and runs every check comes with them.
