# Manul-DET

Manul-DET is the uplink MMSE-IRC detector of a 64-antenna massive-MIMO
baseband, in ASAP7 at 1.10592 GHz (904 ps). It detects eight layers on one
100 MHz carrier at 30 kHz spacing (3,276 subcarriers, 46 groups) with a
four-term Neumann series, removes each layer's bias and reports its SINR.
One partition, `mdet_part`, with two 256x128 Gram banks, a 64x256 RE buffer
and three complex MAC columns, is hardened once and placed eight times under
the top, `mdet_top`, which deals the groups to the instances and merges their
results: 24 SRAMs in all.

![mdet_part routed](doc/images/mdet_part_routed.png)

*`mdet_part` after routing (run R4), 196.1 x 130.7 um, drawn by
`flow/picture.tcl` from the final DEF.*

<img src="doc/images/mdet_top_routed.png" alt="mdet_top routed" width="240">

*`mdet_top` after routing (run T4), 235.0 x 1,105.9 um: the column of eight
instances, the ingress band west of it and the egress band east of it.*

**Status: the partition is signed off, the top is not.** The partition's
whole run S4 ends SIGNOFF PASS. The top's whole run T6 ends SIGNOFF FAIL on
IR drop, DRC and the router's check at the instances' edge pins, and the
RTL-to-layout proof, with setup at SS and one equivalence item open. The
figures below come from commit 9f00ef8 (runs S4, T6 and F2) unless a row
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 904 ps at SS | +30.8 ps slack | S4, whole sign-off |
| Hold, partition | >= 0 at FF | +9.1 ps | S4 |
| Core clock, setup, top | 904 ps at SS | -91.3 ps slack, 147 of 27,699 endpoints | T6, whole sign-off |
| Hold, top | >= 0 at FF | +11.1 ps, met in both modes | T6 |
| Flat timing, both levels | setup and hold met | -95.5 ps setup at SS (741 ends), hold +9.3 ps | F2, on the layouts of S4 and T6 |
| RE interval, partition | <= 96 cycles | 63 | S4, partition bench `workload` |
| Symbol time, top | <= 42,535 cycles | 39,463 | T6, top bench `workload` |
| Latency, partition | <= 180 cycles | 130 | S4, partition bench `latency` |
| Latency, top, every instance | <= 188, spread 0 | 139 for all eight | T6, top bench `latency` |
| SLVT share | <= 25% per level | partition 2.7% synthesized, 7.1% placed; top with partitions 6.7% placed | `make check-vt-part check-vt-top` on R4 and T4 |
| Partition outline | ~1.5:1, 53% | 196.128 x 130.680 um, 1.50:1, 52.98% at the floorplan, 54.2% placed | R4, `make check-floorplan-part` |
| Cells, partition / top | 52,000 / 28,000 planned | 55,795 / 36,820 after synthesis | R4 / T4 |
| Static IR drop | 0.75% / 2.25% | partition passes; top 3.76% (VDD) and 4.67% (VSS), read for both levels together | S4 / T6 |
| Power, workload | | 51.1 mW a partition, 437 mW the top with its eight | S4 / T6 |
| DRC and router check, top | none | 82 V4 spacing markers (sampled), 7,554 end-of-line markers, all at the instances' edge pins | T6 |

## What is closed and what is open

Closed:

- Specification, interface, model and review record in `doc/`.
- The partition's RTL is frozen (specification, section RTL freeze), with
  its outline of 196.128 x 130.680 um.
- Full RTL of both levels; both benches pass every run, with line and
  branch coverage above 90% at both levels (the coverage check runs in CI)
  and the mutant bars met.
- The partition, from synthesis to GDS and timing views: every check of
  its whole sign-off run passes (run S4) and it ends SIGNOFF PASS.
- The top, from synthesis to the merged GDS with the eight partitions: scan
  through all instances and then the top's flops, clock trunk and trees,
  global and detailed routing with no violations by its own router, hold
  met in both modes after an ECO stage (run T4), and its whole sign-off run
  (T6), in which the benches, gate-level runs, coverage, mutants,
  crossings, LVS, power and electrical checks pass.
- Flat timing of both levels with extracted wires, and the port budget
  table with the budgets before and after the proposed rebudget (runs F1
  and F2).
- Own checks, all passing and each seen to reject its bad case: scan shift
  through every chain of the partition and of the top with its eight
  instances, the four-state reset check, the SLVT share, the floorplan
  checks of both levels (utilization, outline, channels, pins on tracks).

Open (each with its figure in `signoff/pending` and the run records):

- Top setup at SS: -91.3 ps at 147 endpoints, on the paths from the
  ingress stages into the partitions' inputs and at the Gram and RE pins
  behind their hold buffers. Per-instance copies of the ingress registers
  were tried and not taken (run T5).
- Top IR drop: 3.76% (VDD) and 4.67% (VSS), read for both levels together,
  against the top's 2.25% and the requirements' 3% in all. The top's grid
  is too sparse: a denser grid read 1.95% and 2.46% in a trial but cost
  setup (run T6, grid trial), and is not in the flow.
- Top DRC and router check at the instances' edge pins: the partition's
  abstract shows its own metal near the pins as obstructions and no cuts,
  so the top's wires and V4 cuts end too close to it.
- The top's RTL-to-layout proof leaves 7 registers undecided (run T6). The
  flow now stitches the top's flops after u_part7, so the equivalence check
  proves u_part0's scan inputs as synthesized. The RTL-to-layout proof has
  not been run again on that layout.
- Flat timing misses setup at SS by up to 95.5 ps (run F2), on the same
  spine paths and through the reset pin's scan bypass into the instances.
  The rebudget that the table proposes was not taken, because no split of
  the cycle closes the 13 input groups with negative flat slack.
- The top's RTL is not frozen.
- The specification's planned cell counts are twice its own estimates
  (`lock_cells` in `signoff/pending`).

## Building

Everything is rebuilt from the committed files:

    make final-part views-part   # synthesis to GDS and views of mdet_part
    make final-top               # the top, on the partition's views
    make signoff                 # both levels, both sign-off runs, every own check
    bash .ci/run                 # the continuous-integration checks

`make signoff` also runs `make flat-timing budget-table` and the own checks
(`check-scan-part`, `check-scan-top`, `check-vt-*`, `check-reset-*`,
`check-floorplan-part`, `check-top-floorplan`). `.ci/run` installs its
packages and ends with a line `N passed, N failed`. Build output goes under
`build/`.

The project needs the machine's sign-off command, `signoff`, which judges
each level (`signoff run signoff/mdet_part.toml`,
`signoff run signoff/mdet_top.toml`); only its SIGNOFF PASS counts as signed
off. It also needs the open tools on the machine (OpenROAD, Yosys,
Verilator, KLayout) and the four tools named in `tools/README.rst`, which
also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, partition and top design, model, verification, design review, own checks, budgets |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the two self-checking testbenches |
| `model/` | bit-true reference model, error-floor study, vector generator |
| `tests/` | generated vectors (`cases/`), the RE buffer's model, bad inputs of own checks |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts per stage and block |
| `scripts/` | own checks, flat timing and the budget table |
| `signoff/` | sign-off configuration, limits and pending list |
| `runs/` | run table, run records and `signoff.csv` |
| `tools/` | the tool-specific scripts and their versions |
