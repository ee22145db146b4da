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

*`mdet_top` after routing (run T18, built again by run CS1 from a clean
checkout), 228.5 x 1,071.4 um: the column of eight instances, the ingress
band west of it and the egress band east of it.*

**Status: both levels are signed off.** Run CS1 rebuilt both levels from a
clean checkout at commit 42d2fc5 with an empty build folder and ran
`make signoff FLAT_RUN_NAME=CS1` (82 minutes): the partition (layout of run
S7) and the top (layout of run T18) each end SIGNOFF PASS in their whole
sign-off runs, with the recorded figures matched (`record`), and every own
check passes, flat timing of both levels at SS and FF in both modes among
them. The figures below come from run CS1 at commit 42d2fc5, unless a row
names another run. Release 1.0 (run REL1, commit 3b1c65f, release note
`doc/release_1_0.rst`) is the earlier layout of the top, T16, which failed
the static drop. Of the release runs (`--release`) on CS1's build, the
partition's ended SIGNOFF PASS and the top's was stopped while it planted
its faults, every other check but `record` having passed, so T18 has no
release verdict yet.
Two items of the closure plan stay open (below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 904 ps at SS | +22.7 ps slack | CS1, partition sign-off |
| Hold, partition | >= 0 at every corner | +7.0 ps at FF | CS1 |
| Core clock, setup, top | 904 ps at SS | +9.4 ps slack | CS1, top sign-off |
| Hold, top | >= 0 at every corner | +5.2 ps at FF | CS1 |
| Flat timing, both levels | setup and hold met at SS and FF, both modes | setup +6.4 ps at SS, hold +8.0 ps at SS and +5.2 ps at FF; inside the instances +18.6 and +7.0 ps | CS1 (`make flat-timing`) |
| Clock skew, top registers against their instances | within 47 ps (top design document) | -28.6 to +11.8 ps at SS, -25.0 to +20.1 ps at FF | CS1 (`make check-clock-skew`) |
| RE interval, partition | <= 96 cycles | 84 | CS1, partition bench `workload` |
| Symbol time, top | <= 42,535 cycles | 37,794 | CS1, top bench `workload` |
| Slot, top (13 symbols and one set of corrections) | <= 552,960 cycles | 504,053 (correction 12,731) | CS1, top bench `workload` |
| Latency, partition | <= 180 cycles | 165 | CS1, partition bench `latency` |
| Latency, top, every instance | <= 188, spread 0 | 174 for all eight | CS1, top bench `latency` |
| SLVT share | <= 25% per level | partition 2.6% synthesized, 4.1% placed; top 5.3% placed, 4.2% with its partitions | CS1 (`make check-vt-part check-vt-top`) |
| Partition outline | ~1.5:1, 53% | 189.648 x 126.360 um (23,964 um2) | CS1 |
| Cells, partition / top | at most 1.5 times the planned 52,000 / 28,000 (the size check) | 49,764 / 37,504 standard cells after synthesis | CS1 |
| Static IR drop | 0.75% / 2.25% | partition 0.46%; top 2.10% (VDD) and 2.13% (VSS) | CS1 |
| Power, workload | | 48.3 mW a partition; 415.9 mW the top with its eight | CS1 |
| DRC and router check | none | none in the sampled windows (50 of 247, 497 of 2,484), none from the router's check | CS1 |

## What is closed and what is open

Closed:

- Specification, interface, model and review record in `doc/`.
- RTL freeze of both levels (specification, section RTL freeze): the
  partition at 40b2ce6 with two MAC columns and its outline of
  189.648 x 126.360 um (die 23,964 um2, core 189.648 x 125.280 um), the top
  at b3c20be.
- Full RTL of both levels. Both benches pass every run, line and branch
  coverage are above 98% at both levels, and the mutant bars are met
  (27 of 30 and 18 of 20 in the partition, 27 of 30 and 19 of 20 in the
  top, run REL1). Three surviving faults of the top's draw are proved not
  to change a port (`make prove-mutants`, verification document).
- Both levels, from synthesis to GDS and timing views: the whole sign-off
  runs of the partition (S7) and the top (T18) end SIGNOFF PASS in run CS1,
  from a clean checkout, beside every own check (run record "Runs T18, F9,
  S8, T19 and CS1").
- The top's static drop: the ECO stage moves the clock zone roots that the
  tree builder put east of the last M7 strap pair just inside it (run T18),
  which took the drop from 2.52% (T16) to 2.13%.
- The top's timing. The flow's parasitics come from the open extractor
  with the platform's via resistances, which reads as the sign-off does
  (run record T16 and F8).
- The top's clock, designed against the partitions' clock (top design
  document), with the own skew check passing at SS and FF.
- Own checks, each seen to reject its bad case, all passing in CS1: scan
  shift through every chain of both levels (the top's nine chains, 105,270
  flops), the four-state reset check, the SLVT share, the floorplan checks
  of both levels, the clock skew, flat timing with the budget and instance
  tables, and the flat run's bad cases.
- `make handoff` writes the views of both levels (hand-off CS1), and
  `doc/integration.rst` gives the integration notes.

Open (each with its figure, cause and attempts in `signoff/pending` and
the run records):

- The single rebudget was taken from flat run F9 but does not stand. With
  the valid pins in groups of their own and the payload min budgets raised
  over the rule, the partition closed against it (run S8n, every sign-off
  check but `record`); the top laid out again on three such partitions
  read +5.5, -16.1 and -20.2 ps of setup (runs T19, T19b and T19c), the
  first on a partition whose sign-off refused three unbuffered pins. Flat
  timing of T19 met, and its before-and-after table against F9 is the run
  record "Flat run F10p: the rebudget's trial, before and after". The SDC
  keeps the first budgets, under which flat timing meets (CS1).
- The port registers are not held at their pins. Seven ingress and egress
  areas failed at placement or global routing (T8 trials), because the
  queues and the RE head they feed serve all instance pairs from the
  column's middle; T19b missed setup on one such input path.
- The static drop of the top has 0.12 points of margin (2.13% against
  2.25%), and the sign-off samples DRC in 497 of the top's 2,484 windows.

CI (`bash .ci/run` from an empty build folder with an empty HOME) passed
all 8 of its steps at commit 42d2fc5 (11.7 minutes) and again at 8af3943
(11.7 minutes).

## Building

Everything is rebuilt from the committed files:

    make final-part views-part   # synthesis to GDS and views of mdet_part
    make final-top               # the top, on the partition's views
    make signoff FLAT_RUN_NAME=F # both levels, both sign-off runs, every own check
    signoff run signoff/mdet_part.toml --release   # the release bars, then the same for mdet_top
    make handoff HANDOFF_RUN=R   # GDS, LEF, Liberty, netlists, SPEF, SDC into build/handoff
    make prove-mutants           # proofs for three surviving faults of the mutation check
    bash .ci/run                 # the continuous-integration checks

The release 1.0 layouts are rebuilt from commit 3b1c65f. Commit 42d2fc5
builds the layouts of run CS1 (partition S7, top T18). Commit e8696bf makes
the partition's floorplan lay out the frozen outline instead of deriving it;
the partition it builds is the same, its final DEF, netlist, LEF and timing
views byte for byte.

`make signoff` runs the partition's sign-off and then the top's, beside the
own checks, prints one line a step, and fails unless both levels end
SIGNOFF PASS and every own check passes. It also runs
`make flat-timing budget-table instance-table`,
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
