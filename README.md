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

*`mdet_part` after routing (run S11), 189.648 x 126.360 um, drawn by
`flow/picture.tcl` from the final DEF.*

<img src="doc/images/mdet_top_routed.png" alt="mdet_top routed" width="240">

*`mdet_top` after routing (run T23b), 228.5 x 1,071.4 um: the column of
eight instances, the ingress band west of it and the egress band east of
it.*

**Status: both levels are signed off.** Both levels were laid out again on
the RTL of commit 379fca1, which reads each Gram beat's slot count against
the markers taken at its instance's pins before it, and holds a marker at
the top while a beat that it would leave two or more counts behind is on
its way: partition S11 and top T23b. Run CS5 ran `make signoff
FLAT_RUN_NAME=CS5 SIGNOFF_FLAGS=--record` on them at commit 379fca1: both
levels end SIGNOFF PASS and every own check passes (run record "Runs S11,
T23 and CS5"). The run was made in a clone of the checkout, where the lock
check had nothing beside it to compare (not applicable); the limits are
unchanged since CS4, whose lock check passed. Run CS6 then ran plain `make signoff`, with no
settings, on the same layouts rebuilt from the same inputs: the partition
and every own check at commit 917d48f, and the top again at commit
5dd5f27, whose bench keeps the sign-off's limit of 12 runs (run record
"Run CS6"). Both levels end SIGNOFF PASS there too, the lock check passes
at both, and every figure equals CS5's. The figures below come from run
CS5 unless a row names another run. No release run (`--release`) was
made of S11 and T23b. The layouts of runs CS1 to CS4 carry RTL before this
mend. Release 1.0 (run REL1, commit 3b1c65f, release note
`doc/release_1_0.rst`) is an earlier top, T16, which failed the static drop.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 904 ps at SS | +37.6 ps slack | CS5, partition sign-off |
| Hold, partition | >= 0 at every corner | +8.5 ps at FF | CS5 |
| Core clock, setup, top | 904 ps at SS | +7.9 ps slack | CS5, top sign-off |
| Hold, top | >= 0 at every corner | +5.2 ps at FF | CS5 |
| Flat timing, both levels | setup and hold met at SS and FF, both modes | setup +7.6 ps at SS, hold +12.5 ps at SS and +5.2 ps at FF | CS5 (`make flat-timing`) |
| Clock skew, top registers against their instances | within 47 ps (top design document) | every register within 47 ps at SS and FF | CS5 (`make check-clock-skew`) |
| RE interval, partition | <= 96 cycles | 84 | CS5, partition bench `workload` |
| Symbol time, top | <= 42,535 cycles | 37,794 | CS5, top bench `workload` |
| Slot, top (13 symbols and one set of corrections) | <= 552,960 cycles | 504,053 (correction 12,731) | CS5, top bench `workload` |
| Latency, partition | <= 180 cycles | 165 | CS5, partition bench `latency` |
| Latency, top, every instance | <= 188, spread 0 | 174 for all eight | CS5, top bench `latency` |
| SLVT share | <= 25% per level | partition 2.6% synthesized, 4.2% placed; top 6.0% placed, 3.9% with its partitions | CS5 (`make check-vt-part check-vt-top`) |
| Partition outline | ~1.5:1, 53% | die 189.648 x 126.360 um (23,964 um2), core 189.648 x 125.280 um | CS5 |
| Cells, partition / top | at most 1.5 times the planned 52,000 / 28,000 (the size check) | 50,206 / 38,319 standard cells after synthesis | CS5 |
| Static IR drop | 0.75% / 2.25% | partition 0.43%; top 1.93% on VDD, 1.84% on VSS | CS5 |
| Power, workload | | 48.6 mW a partition; 418.7 mW the top with its eight | CS5 |
| DRC and router check | none | none in the sampled windows of either level, none from the router's check | CS5 |

## What is closed and what is open

Closed:

- Specification, interface, model and review record in `doc/`.
- RTL of both levels, frozen (specification, section RTL freeze) and changed
  since only for faults shown at the ports: the last change is commit
  379fca1, which reads each Gram beat's slot count against the markers
  taken at its instance's pins and keeps markers from overtaking beats in
  the top's stages (design review record, section Changes after the
  freeze), with one top and two partition bench cases that failed before
  it, and a top case (`overtaken_beat`, commit bad7f67) that fails with the
  top's marker wait taken out. The partition's outline stays 189.648 x
  126.360 um.
- Both benches pass every run, line and branch coverage are above 98% at
  both levels, and the mutant bars are met (run CS5: 29 of 30 and 17 of 20
  in the partition, 27 of 30 and 19 of 20 in the top). Surviving faults are
  listed in the verification document; three of the top's are proved not
  to change a port (`make prove-mutants`).
- Both levels, from synthesis to GDS and timing views, laid out on the
  mended RTL (partition S11, top T23b), and signed off in run CS5 beside
  the own checks.
- The top's static drop: the clock trunk's buffers, which had the worst
  drop in every earlier top (2.35% on VSS in T20), are set in the gaps of
  the M7 strap pairs, next to a via stack of each net (commit 706a442); the
  worst point is 1.93% in CS5, at a clock zone buffer at the east edge.
- The ingress's pin registers are set at their ports and its stages beside
  the pairs they feed (commit 709ef45), which took the top from -47.0 ps to
  +21.9 ps in the flow (T20). The core reset synchronizer is set at its
  pin (commit d850cf6), which took the top on the mended RTL from -23.4 ps
  (T22c) to +22.2 ps in the flow (T22d).
- The top's clock, designed against the partitions' clock (top design
  document), with the own skew check passing at SS and FF.
- Own checks, each seen to reject its bad case, all passing in CS5: scan
  shift through every chain of both levels, the four-state reset check,
  the SLVT share, the floorplan checks of both levels, the clock skew,
  flat timing (which fails on negative or missing slack) with the
  budget and instance tables, and the flat run's bad cases, a planted slow
  net among them.
- `make handoff` writes the views of both levels (hand-off CS5), and
  `doc/integration.rst` gives the integration notes, its tables from
  hand-off CS5.

Open (each with its figure, cause and attempts in `signoff/pending` and
the run records):

- The single rebudget was taken from flat run F9 (layouts S7 and T18) but
  does not stand: the partition closed against it (run S8n), and the top
  laid out again on three such partitions read +5.5, -16.1 and -20.2 ps of
  setup (runs T19, T19b and T19c). The SDC keeps the first budgets, under
  which flat timing of S11 and T23b meets (CS5), with +7.6 ps of setup at
  SS.
- The egress's output registers are not held at their pins. They lie 40 to
  160 um from the result pins and meet their budgets in T23b.
- Four partition mutants survive in CS5 (the verification document lists
  them). One, a correction started within the 63 cycles
  after a core reset, needs a bench case whose lambda write reaches the
  ring register after the first correction would start (about 20 cycles
  after the release) and before the ring side sees the release (two to
  three ring cycles, 18 to 27 core cycles at the bench's 8 ns ring clock);
  none is written. Another, `v_write` of `group_correction` set in place
  of cleared, is a new draw of CS5 that no run reaches, not yet analysed.
- The drop check run alone (`--only ir`) counts the partitions at 0 W
  unless the partition's own whole run, on the same GDS, lies in the same
  build folder; such readings (1.20% to 1.60% in worktrees) do not show the
  top's drop (run record "Runs T21 and CS3").
- No release run (`--release`) was made of S11 or T23b, and no release
  1.1 is declared.
- The slot rules assume that the Gram stream's counts never fall at the
  top's pins (specification, section Flow control); that the top's marker
  wait cannot deadlock under that order was reasoned, not proved.
- The top's `weak_groups` case was seen to fail with the `term_accum`
  fault that it answers while it was a run of its own (commit 917d48f);
  in its present place, the second case of `drops`, it was run only on
  the RTL as it stands.

CI (`bash .ci/run` from an empty build folder with an empty HOME) passed
all 9 of its steps at commit 5dd5f27 (a clone of the checkout, 3,459 s, of
which 3,456 s were the top's function step with its bench and mutation
check, run beside the top's sign-off of CS6), `make signoff-ready` and
both `weak_groups` cases included.

## Building

Everything is rebuilt from the committed files:

    make final-part views-part   # synthesis to GDS and views of mdet_part
    make final-top               # the top, on the partition's views
    make signoff                 # both levels, both sign-off runs, every own check
    signoff run signoff/mdet_part.toml --release   # the release bars, then the same for mdet_top
    make handoff                 # GDS, LEF, Liberty, netlists, SPEF, SDC into build/handoff
    make prove-mutants           # proofs for three surviving faults of the mutation check
    bash .ci/run                 # the continuous-integration checks

The release 1.0 layouts are rebuilt from commit 3b1c65f, and those of run
CS1 (partition S7, top T18) from commit 42d2fc5. Commit 709ef45 builds the
layouts of run CS2 (partition S9, top T20), commit 706a442 those of run
CS3 (partition S9, top T21), commit d850cf6 those of run CS4 (partition
S10b, top T22d), and commit 379fca1 and later those of run CS5 (partition
S11, top T23b), which run CS6 signed off again at commit 5dd5f27. The layouts of CS1 to CS4 are superseded: no ECO script or
metal patch was made for any mend of their RTL, so no such script stays in
the tree.

`make signoff` needs no settings. It first checks that the commands that
its steps call are on PATH and that the platform is there
(`make signoff-ready`, which CI runs), then lays out both levels, runs the
partition's sign-off and then the top's, beside the
own checks, prints one line a step, and fails unless both levels end
SIGNOFF PASS and every own check passes. It also runs
`make flat-timing budget-table instance-table`,
whose tables in `doc/budgets.rst` name the flat run: `FLAT_RUN_NAME` if it
is given (as `make signoff FLAT_RUN_NAME=CS6`), else the checkout's commit
(`git describe`, with `-dirty` where files differ from it). `make handoff`
names its run the same way (`HANDOFF_RUN`). It also runs the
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
