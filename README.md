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

*`mdet_part` after routing (run S9), 189.648 x 126.360 um, drawn by
`flow/picture.tcl` from the final DEF.*

<img src="doc/images/mdet_top_routed.png" alt="mdet_top routed" width="240">

*`mdet_top` after routing (run T20), 228.5 x 1,071.4 um: the column of
eight instances, the ingress band west of it and the egress band east of
it.*

**Status: the partition is signed off; the top is not, on its static
drop.** Both levels were laid out again on the RTL of commit c3b9a3e, which
mends four flow-control and lambda faults (partition S9, top T20, flow of
commit 709ef45), and run CS2 ran `make signoff FLAT_RUN_NAME=CS2
SIGNOFF_FLAGS=--record` on them. The partition ends SIGNOFF PASS. The top
passes 28 checks, timing (setup +21.8 ps, hold +5.1 ps), DRC, LVS,
routing, the benches, coverage and mutants among them, and fails the static
drop alone: 2.35% on VSS against 2.25%, at a clock trunk buffer inside the ingress
stage that the new placement spreads around it (pending row
`mdet_top:ir`). Every own check passes, flat timing of both levels at SS
and FF in both modes among them. The figures below come from run CS2 at
commit 709ef45, unless a row names another run. The layouts of run CS1
(commit 42d2fc5), both signed off, carry the RTL before the mend. Release
1.0 (run REL1, commit 3b1c65f, release note `doc/release_1_0.rst`) is an
earlier top, T16, which failed the static drop.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 904 ps at SS | +22.7 ps slack | CS2, partition sign-off |
| Hold, partition | >= 0 at every corner | +9.1 ps at FF | CS2 |
| Core clock, setup, top | 904 ps at SS | +21.8 ps slack | CS2, top sign-off |
| Hold, top | >= 0 at every corner | +5.1 ps at FF | CS2 |
| Flat timing, both levels | setup and hold met at SS and FF, both modes | setup +17.4 ps at SS, hold +16.5 ps at SS and +5.1 ps at FF | CS2 (`make flat-timing`) |
| Clock skew, top registers against their instances | within 47 ps (top design document) | -33.8 to -0.1 ps at SS, -17.8 to +11.6 ps at FF | CS2 (`make check-clock-skew`) |
| RE interval, partition | <= 96 cycles | 84 | CS2, partition bench `workload` |
| Symbol time, top | <= 42,535 cycles | 37,794 | CS2, top bench `workload` |
| Slot, top (13 symbols and one set of corrections) | <= 552,960 cycles | 504,053 (correction 12,731) | CS2, top bench `workload` |
| Latency, partition | <= 180 cycles | 165 | CS2, partition bench `latency` |
| Latency, top, every instance | <= 188, spread 0 | 174 for all eight | CS2, top bench `latency` |
| SLVT share | <= 25% per level | partition 2.6% synthesized, 4.7% placed; top 4.9% placed, 4.7% with its partitions | CS2 (`make check-vt-part check-vt-top`) |
| Partition outline | ~1.5:1, 53% | die 189.648 x 126.360 um (23,964 um2), core 189.648 x 125.280 um | CS2 |
| Cells, partition / top | at most 1.5 times the planned 52,000 / 28,000 (the size check) | 49,901 / 37,207 standard cells after synthesis | CS2 |
| Static IR drop | 0.75% / 2.25% | partition 0.57%; top 2.35% on VSS (over), VDD within | CS2 |
| Power, workload | | 48.4 mW a partition; 417.1 mW the top with its eight | CS2 |
| DRC and router check | none | none in the sampled windows of either level, none from the router's check | CS2 |

## What is closed and what is open

Closed:

- Specification, interface, model and review record in `doc/`.
- RTL of both levels, frozen (specification, section RTL freeze) and changed
  since only for faults shown at the ports: the last change is commit
  c3b9a3e, which mends four flow-control and lambda faults (design review
  record, section Changes after the freeze), each with a top bench case
  that failed before the mend. The partition's outline stays
  189.648 x 126.360 um.
- Both benches pass every run, line and branch coverage are above 98% at
  both levels, and the mutant bars are met (run CS2: 28 of 30 and 17 of 20
  in the partition, 26 of 30 and 19 of 20 in the top). Surviving faults are listed with
  their reasons in the verification document; three of the top's are proved
  not to change a port (`make prove-mutants`).
- Both levels, from synthesis to GDS and timing views, laid out again on
  the mended RTL (partition S9, top T20). The partition is signed off in
  run CS2, beside every own check (run record "Runs S9, T20 and CS2").
- The ingress's pin registers are set at their ports and its stages beside
  the pairs they feed (commit 709ef45), which took the top from -47.0 ps to
  +21.9 ps in the flow.
- The top's clock, designed against the partitions' clock (top design
  document), with the own skew check passing at SS and FF.
- Own checks, each seen to reject its bad case, all passing in CS2: scan
  shift through every chain of both levels, the four-state reset check,
  the SLVT share, the floorplan checks of both levels, the clock skew,
  flat timing (which now fails on negative or missing slack) with the
  budget and instance tables, and the flat run's bad cases, a planted slow
  net among them.
- `make handoff` writes the views of both levels (hand-off CS2), and
  `doc/integration.rst` gives the integration notes, its tables from
  hand-off CS2.

Open (each with its figure, cause and attempts in `signoff/pending` and
the run records):

- The top of T20 fails the static drop: 2.35% on VSS against 2.25%, at
  `clock_crossing_4`, the clock trunk's buffer into the west band, which
  now lies inside ingress stage 3's spread registers. A wider spread (T20s)
  read 1.55% in the drop check run alone but missed setup by 6.0 ps in the
  flow, and was not taken.

- The single rebudget was taken from flat run F9 (layouts S7 and T18) but
  does not stand: the partition closed against it (run S8n), and the top
  laid out again on three such partitions read +5.5, -16.1 and -20.2 ps of
  setup (runs T19, T19b and T19c). The SDC keeps the first budgets, under
  which flat timing of S9 and T20 meets (CS2).
- The egress's output registers are not held at their pins. They lie 40 to
  160 um from the result pins and meet their budgets in T20.
- Three new partition mutants survive (the verification document lists
  them); one, a correction started within the 63 cycles after a core reset,
  needs a bench case that writes lambda in the last cycles of a core reset.
- Run CS2 ran in a worktree of commit 709ef45 whose build folder already
  held the layouts; the lock check was not applicable there and passes in
  the checkout (`signoff lock`). No release run (`--release`) was made of
  S9 or T20, and no release 1.1 is declared.

CI (`bash .ci/run` from an empty build folder with an empty HOME) passed
all 8 of its steps at commit 709ef45 (about 40 minutes, beside run CS2).

## Building

Everything is rebuilt from the committed files:

    make final-part views-part   # synthesis to GDS and views of mdet_part
    make final-top               # the top, on the partition's views
    make signoff FLAT_RUN_NAME=F # both levels, both sign-off runs, every own check
    signoff run signoff/mdet_part.toml --release   # the release bars, then the same for mdet_top
    make handoff HANDOFF_RUN=R   # GDS, LEF, Liberty, netlists, SPEF, SDC into build/handoff
    make prove-mutants           # proofs for three surviving faults of the mutation check
    bash .ci/run                 # the continuous-integration checks

The release 1.0 layouts are rebuilt from commit 3b1c65f, and those of run
CS1 (partition S7, top T18) from commit 42d2fc5. Commit 709ef45 builds the
layouts of run CS2 (partition S9, top T20). The layouts of CS1 are
superseded: no ECO script or metal patch was made for the mend, so no such
script stays in the tree.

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
