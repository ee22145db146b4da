# Manul-DET

Manul-DET is the uplink MMSE-IRC detector of a 64-antenna massive-MIMO
baseband, in ASAP7 at 1.10592 GHz (904 ps). It detects eight layers on one
100 MHz carrier at 30 kHz spacing (3,276 subcarriers, 46 groups) with a
four-term Neumann series, removes each layer's bias and reports its SINR.
One partition, `mdet_part`, with two 256x128 Gram banks, a 64x256 RE buffer
and two complex MAC columns, is hardened once and placed eight times under
the top, `mdet_top`, which deals the groups to the instances and merges their
results: 24 SRAMs in all.

![mdet_part routed](doc/images/mdet_part_routed.png)

*`mdet_part` after routing (run S6), 189.648 x 126.360 um, drawn by
`flow/picture.tcl` from the final DEF.*

<img src="doc/images/mdet_top_routed.png" alt="mdet_top routed" width="240">

*`mdet_top` after routing (run T14), 228.5 x 1,071.4 um: the column of eight
instances, the ingress band west of it and the egress band east of it.*

**Status: the partition is signed off, the top is not.** The partition's
whole run S6 ends SIGNOFF PASS at two MAC columns. The top's whole run T14
ends SIGNOFF OPEN: 29 checks pass, electrical, the static drop, DRC, routing and
LVS among them, and only timing stays open on its pending row, with setup
at SS 4.3 ps short at one RE port register and hold at FF 11.9 ps short at
197 endpoints. Flat timing of both levels with extracted wires (run F7)
meets setup and hold at SS and FF in both modes, and the top's clock skew
check passes at both corners. The figures below come from run S6, at
commit 2780e20, and from runs T14 and F7, at commit acb2268, on the same
partition layout, unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 904 ps at SS | +22.7 ps slack | S6, whole sign-off |
| Hold, partition | >= 0 at every corner | +7.0 ps at FF | S6 |
| Core clock, setup, top | 904 ps at SS | -4.3 ps slack at 1 of 27,747 endpoints (`re_data[121]` into its port register) | T14, whole sign-off |
| Hold, top | >= 0 at every corner | -11.9 ps at FF, 197 endpoints (630 ps in all), met at SS and TT | T14 |
| Flat timing, both levels | setup and hold met at SS and FF, both modes | setup +12.2 ps at SS (inside the instances), hold +6.7 ps at SS and +5.1 ps at FF | F7, on the layouts of S6 and T14 |
| Clock skew, top registers against their instances | within 47 ps (top design document) | -28.3 to +9.1 ps at SS, -22.9 to +11.6 ps at FF | `make check-clock-skew` on T14 |
| RE interval, partition | <= 96 cycles | 84 | S6, partition bench `workload` |
| Symbol time, top | <= 42,535 cycles | 37,794 | T14, top bench `workload` |
| Slot, top (13 symbols and one set of corrections) | <= 552,960 cycles | 504,053 (correction 12,731) | T14, top bench `workload` |
| Latency, partition | <= 180 cycles | 165 | S6, partition bench `latency` |
| Latency, top, every instance | <= 188, spread 0 | 174 for all eight | T14, top bench `latency` |
| SLVT share | <= 25% per level | partition 2.6% synthesized, 4.1% placed; top 5.2% placed, 4.2% with its partitions | `make check-vt-part check-vt-top` on S6 and T14 |
| Partition outline | ~1.5:1, 53% | 189.648 x 126.360 um (23,964 um2), 56.6% placed | S6 |
| Cells, partition / top | at most 52,000 / 28,000 (ceilings) | 49,764 / 37,504 standard cells after synthesis | S6 / T14 |
| Static IR drop | 0.75% / 2.25% | partition 0.46%; top 2.07% | S6 / T14 |
| Power, workload | | 48.3 mW a partition; 416.5 mW the top with its eight | S6 / T14 |
| DRC and router check | none | partition none in the sampled windows; top none in the sampled windows, none from the router's check | S6 / T14 |

## What is closed and what is open

Closed:

- Specification, interface, model and review record in `doc/`.
- RTL freeze of both levels (specification, section RTL freeze): the
  partition at 40b2ce6 with two MAC columns and its outline of
  189.648 x 126.360 um (die 23,964 um2, core 189.648 x 125.280 um), the top
  at b3c20be.
- Full RTL of both levels. Both benches pass every run, line and branch
  coverage are above 98% at both levels, and the mutant bars are met. Three
  surviving faults of the top's draw are proved not to change a port
  (`make prove-mutants`, verification document).
- The partition, from synthesis to GDS and timing views: every check of its
  whole sign-off run S6 passes and it ends SIGNOFF PASS.
- The top, from synthesis to the merged GDS with the eight partitions, on a
  clock designed against the partitions' clock: a balanced trunk with a tap
  per instance, the registers that exchange data with an instance on its
  tap, zones padded against SS and FF, and each crossing of the column on a
  buffer of its own with wide wires (top design document). In its whole
  sign-off run T14 every check but timing passes.
- Flat timing of both levels with extracted wires meets setup and hold at SS
  and FF in function and shift mode (run F7), with the timing of each of
  the eight instances and the budget table in the budgets document.
- Own checks, each seen to reject its bad case: scan shift through every
  chain of both levels, the four-state reset check, the SLVT share, the
  floorplan checks of both levels, and the clock skew of the top's
  registers against their instances, which passes at SS and FF
  (each run as its `make check-*` target on the layouts of S6 and T14; the
  top's scan shift covers 9 chains and 105,270 flops through the eight
  instances).

Open (each with its figure in `signoff/pending` and the run records):

- Top timing at sign-off: setup at SS misses by 4.3 ps at one RE port
  register, and hold at FF by 11.9 ps at 197 endpoints. The router read
  them at +17.0 and +5.1 ps; the sign-off's extraction reads the long clock
  and port wires heavier. Attempts T11, T14 and T15 are recorded; repairing
  hold to 20 ps in the ECO (T15) cost 25.8 ps of setup.
- The port registers are not held at their pins. Seven ingress and egress
  areas failed at placement or global routing (T8 trials), because the
  queues and the RE head they feed serve all instance pairs from the
  column's middle.
- The single rebudget was not taken. The table of run F7 proposes input
  budgets of 645 to 680 ps at the Gram and RE pins, which would leave the
  partition's side about 230 ps where it takes about 500, while the present
  split meets flat timing.
- Release 1.0 has not been run. `make handoff HANDOFF_RUN=T14` wrote the
  views of both levels from this revision's build in about four minutes,
  and the integration guide's pin and clock tables come from it, but the
  hand-off and the release run from a clean checkout are still to do.
- CI (`bash .ci/run` from an empty build folder, at commit 31309cf) passed
  7 of its 8 steps in about 7 minutes. The top's function step stopped in
  the sign-off command's mutant check, which could not start a bench script
  ("Text file busy"), a race in the command that the design cannot cause;
  the same step run again alone passed, mutants included, in 12.6 minutes.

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
