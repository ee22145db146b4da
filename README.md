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

*`mdet_top` after routing (run T7), 235.0 x 1,105.9 um: the column of eight
instances, the ingress band west of it and the egress band east of it.*

**Status: the partition is signed off, the top is not.** The partition's
whole run S4 ends SIGNOFF PASS. The top's whole run T7, on its frozen RTL,
ends SIGNOFF OPEN: 28 checks pass, DRC, the router's check, IR drop and the
RTL-to-layout proof among them, and only timing stays open on its pending
row. Setup at SS misses by 40.2 ps at 60 endpoints, most of them Gram and
RE input ports, and hold by up to 21.0 ps at the registers that capture the
partitions' results. The figures below come from commit 11dbb7c (runs S4,
T7 and F3) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 904 ps at SS | +30.8 ps slack | S4, whole sign-off |
| Hold, partition | >= 0 at FF | +9.1 ps | S4 |
| Core clock, setup, top | 904 ps at SS | -40.2 ps slack, 60 of 27,747 endpoints: 46 input ports, 13 RE pins of the instances (-12.3 ps), u_part0's det_ready (-32.3 ps) | T7, whole sign-off |
| Hold, top | >= 0 at every corner | -21.0 ps at FF, -19.5 ps at TT, -13.4 ps at SS, partition results into the egress capture registers | T7 |
| Flat timing, both levels | setup and hold met | -139.2 ps setup at SS through the reset bypass, -3.2 ps on every other pin; hold -18.8 ps at RE port registers | F3, on the layouts of S4 and T7 |
| RE interval, partition | <= 96 cycles | 63 | S4, partition bench `workload` |
| Symbol time, top | <= 42,535 cycles | 39,463 | T7, top bench `workload` |
| Latency, partition | <= 180 cycles | 130 | S4, partition bench `latency` |
| Latency, top, every instance | <= 188, spread 0 | 139 for all eight | T7, top bench `latency` |
| SLVT share | <= 25% per level | partition 2.7% synthesized, 7.1% placed; top 4.7% placed, 6.8% with its partitions | `make check-vt-part check-vt-top` on R4 and T7 |
| Partition outline | ~1.5:1, 53% | 196.128 x 130.680 um, 1.50:1, 52.98% at the floorplan, 54.2% placed | R4, `make check-floorplan-part` |
| Cells, partition / top | 52,000 / 28,000 planned | 55,795 / 37,439 after synthesis | R4 / T7 |
| Static IR drop | 0.75% / 2.25% | partition passes; top 1.55% | S4 / T7 |
| Power, workload | | 51.1 mW a partition, 436.6 mW the top with its eight | S4 / T7 |
| DRC and router check, top | none | none in the sampled windows, none from the router's check | T7 |

## What is closed and what is open

Closed:

- Specification, interface, model and review record in `doc/`.
- RTL freeze of both levels (specification, section RTL freeze): the
  partition at b149689 with its outline of 196.128 x 130.680 um, the top at
  b3c20be.
- Full RTL of both levels; both benches pass every run, with line and
  branch coverage above 90% at both levels (the coverage check runs in CI)
  and the mutant bars met.
- The partition, from synthesis to GDS and timing views: every check of
  its whole sign-off run passes (run S4) and it ends SIGNOFF PASS. Its
  abstract gives the edge pins their own metal and shows every cut near the
  edges.
- The top, from synthesis to the merged GDS with the eight partitions: scan
  through all instances and then the top's flops, clock trunk and trees,
  global and detailed routing with no violations by its own router, hold
  repaired in an ECO stage of three rounds, and its whole sign-off run (T7),
  in which every check but timing passes: benches, gate-level runs,
  coverage, mutants, both equivalence proofs, crossings, LVS, DRC in the
  sampled windows, the router's check, IR drop, power and the electrical
  checks.
- Flat timing of both levels with extracted wires, and the port budget
  table with the budgets before and after the proposed rebudget (runs F1 to
  F3).
- Own checks, all passing on the final databases and each seen to reject
  its bad case: scan shift through every chain of the partition and of the
  top with its eight instances (9 chains, 111,886 flops), the four-state
  reset check, the SLVT share, the floorplan checks of both levels
  (utilization, outline, channels, pins on tracks).

Open (each with its figure in `signoff/pending` and the run records):

- Top setup at SS: -40.2 ps at 60 endpoints, 46 of them Gram and RE input
  ports, the rest spine paths into the instances within 32.3 ps. The placer
  draws some port registers up to 360 um from their pins towards the queues
  they feed, and holding them near the pins crowded the west band until
  routing failed (run T7, trials).
- Top hold at FF, TT and SS: -21.0 ps, on the partitions' result pins into
  the egress capture registers. The router's timer reads these 27 ps better
  than the sign-off, because it takes the early derate on the capture clock,
  which here leaves the partitions' clock at the root. Repairing the east
  tree's registers against a larger hold uncertainty closed hold to
  -0.8 ps in a trial but took 14,796 buffers and left setup at -33.5 ps, so
  it is not in the flow (run T7, trials).
- Flat timing misses setup at SS by 139.2 ps through the partition's reset
  bypass, whose OA222 consensus term case analysis cannot remove, and hold
  at 14 RE port registers (run F3). The rebudget that the table proposes
  was not taken: the partition's side of the input paths would miss it by
  up to 335 ps, while the present split meets flat timing on the spine.
- The specification's planned cell counts are twice its own estimates
  (`lock_cells` in `signoff/pending`).

## Building

Everything is rebuilt from the committed files:

    make final-part views-part   # synthesis to GDS and views of mdet_part
    make final-top               # the top, on the partition's views
    make signoff FLAT_RUN_NAME=F # both levels, both sign-off runs, every own check
    make handoff HANDOFF_RUN=R   # GDS, LEF, Liberty, netlists, SPEF, SDC into build/handoff
    make prove-mutants           # proofs for three surviving faults of the mutation check
    bash .ci/run                 # the continuous-integration checks

`make signoff` also runs `make flat-timing budget-table instance-table`,
whose tables in `doc/budgets.rst` name the flat run `FLAT_RUN_NAME`, and the
own checks (`check-scan-part`, `check-scan-top`, `check-vt-*`,
`check-reset-*`, `check-floorplan-part`, `check-top-floorplan`).
`make handoff` writes the views that the chip takes from the final databases
of both levels, with a `MANIFEST`, and `make integration-tables` then
rewrites the pin and clock tables of `doc/integration.rst` from them.
`.ci/run` installs its packages and ends with a line `N passed, N failed`.
Build output goes under `build/`.

The project needs the machine's sign-off command, `signoff`, which judges
each level (`signoff run signoff/mdet_part.toml`,
`signoff run signoff/mdet_top.toml`); only its SIGNOFF PASS counts as signed
off. It also needs the open tools on the machine (OpenROAD, Yosys with its
slang frontend, SymbiYosys with yices and z3, Verilator, KLayout) and the
four tools named in `tools/README.rst`, which also says which tool runs each
step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, partition and top design, model, verification, design review, own checks, budgets, integration guide |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the two self-checking testbenches |
| `model/` | bit-true reference model, error-floor study, vector generator |
| `tests/` | generated vectors (`cases/`), the RE buffer's model, bad inputs of own checks, proofs of surviving faults (`formal/`) |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts per stage and block |
| `scripts/` | own checks, flat timing and the budget table |
| `signoff/` | sign-off configuration, limits and pending list |
| `runs/` | run table, run records and `signoff.csv` |
| `tools/` | the tool-specific scripts and their versions |
