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

*`mdet_part` after detailed routing (run R1), 197.4 x 130.7 um, drawn by
`flow/picture.tcl` from the final DEF.*

**Status: not signed off.** The figures below come from commit cd06d60 (runs S2
and T2 and the benches) unless a row names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, worst corner | 904 ps | +29.8 ps slack, routed partition | S2, whole sign-off run |
| Hold, worst corner | >= 0 | +8.8 ps, routed partition | S2 |
| RE interval, partition | <= 96 cycles | 63 | partition bench, `workload` |
| Symbol time, top | <= 42,535 cycles | 39,461 | top bench, `workload` |
| Latency, partition | <= 180 cycles | 130 | partition bench, `latency` |
| Latency, top, every instance | <= 188, spread 0 | 139 for all eight | top bench, `latency` (b967846) |
| SLVT share | <= 25% per level | 3.9% partition, 4.0% top with partitions | `make check-vt-part`, `check-vt-top` |
| Partition outline | ~1.5:1, 53% | 197.4 x 130.7 um, 1.51:1, 53.0% at floorplan | floorplan stage, run P2 |
| Cells, partition / top | 52,000 / 28,000 planned | 56,816 / 36,820 after synthesis | synthesis of e9eeee1 / b967846 |
| Static IR drop | 0.75% / 2.25% | partition passes; top not run | S2 |
| Power, partition workload | | 51.2 mW | S2 |
| Flat timing, both levels | setup and hold met | -351 ps setup at SS (placed top, estimated wires, old merge) | flat run of 989b139 |

## What is closed and what is open

Closed:

- Specification, interface, model and review record in `doc/`.
- Full RTL of both levels; both benches pass every run under `signoff run
  --only design,bench`, with line and branch coverage above 90% and the
  mutant bars met at the partition.
- Constraints for both modes; synthesis with equivalence proved; the
  partition placed, routed, streamed to GDS and characterized, meeting setup
  and hold at every corner in both modes, with LVS, IR drop, power and
  electrical checks passing in its whole sign-off run.
- The top's floorplan and placement, and its clock tree.
- Own checks: scan shift through every chain of the partition, the
  four-state reset check, the SLVT share, the floorplan checks of both
  levels, flat timing and the budget table.

Open (each with its figure in `signoff/pending` or the run records):

- The partition's whole sign-off run (S2) ends SIGNOFF OPEN: 27 checks pass
  and DRC has 34 markers in its sampled windows. The 32 M4 spacing markers
  come from the kit's 256x128 SRAM abstract, whose pins end 24 nm from its
  own supply straps; the 2 V0 markers are mended in the flow (run R3) but
  not yet judged by a whole run.
- The top routed with no violations on its earlier netlist (run T1, after
  the partition's edge fix of run R2). On the current netlist, with
  registered pins and merge readiness, its clock tree balances but global
  routing leaves 6 edges over capacity and setup misses by 101 ps at SS
  (run T2). No whole sign-off run of the top has been made.
- Flat timing and the budget table ran once on the placed top with estimated
  wires; the rebudget they propose is not applied.
- Mutant survivors at both levels (bars met) are listed with the reason
  why no port shows them.
- The RTL is not frozen yet.

## Building

Everything is rebuilt from the committed files:

    make place-part        # synthesis, floorplan, scan, placement of mdet_part
    make route-part final-part views-part
    make place-top         # top floorplan and placement
    bash .ci/run           # the continuous-integration checks

`.ci/run` installs its Python packages and ends with a line
`N passed, N failed`. Build output goes under `build/`.

The project needs the machine's sign-off command, `signoff`, which judges
both levels (`signoff run signoff/mdet_part.toml`), the open tools on the
machine (OpenROAD, Yosys, Verilator, KLayout) and the four tools named in
`tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, partition and top design, model, verification, design review, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the two self-checking testbenches |
| `model/` | bit-true reference model, error-floor study, vector generator |
| `tests/` | generated vectors (`cases/`), the RE buffer's model, bad inputs of own checks |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts per stage and block |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, limits and pending list |
| `runs/` | run table and records |
| `tools/` | the tool-specific scripts and their versions |
