Runs T18, F9, S8, T19 and CS1: the top's drop signed off, and the rebudget tried
================================================================================

Whole sign-off of T18 in the project's build
--------------------------------------------

The layouts were rebuilt from commit 6d69817 in the project's build folder:
``make final-part views-part`` found the partition of run S7 up to date, and
``make synth-top final-top`` restarted the top at its arrival and ECO stages,
whose script had changed (commit c6fcecc). The final DEF was identical, byte
for byte, to the one of the trial worktree of the last record (REL1), and
the flow's final report read setup +6.4 ps at SS and hold +5.2 ps at FF.

``signoff run signoff/mdet_part.toml -j 10`` then judged the partition's GDS
in this build: SIGNOFF PASS, 30 checks passed, in 692 s. After it,
``signoff run signoff/mdet_top.toml -j 10 --record`` took 2,727 s and ended::

    FAIL  ir           2 of 3 items passed, 2098 s
            fail pending/*: nothing fails under the pending row mdet_top:ir: remove the row
    PASS  drc          3 of 3 items passed, 2314 s
    PASS  routing      6 of 6 items passed, 2712 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 5 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=9200.7 wire_length_um=1.4749e+06 power_mw=415.86
             period_ns=0.904 setup_slack_ns=0.009431 hold_slack_ns=0.005183 ...
    SIGNOFF FAIL mdet_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

The drop itself passed, at 2.10% on VDD (14.7 mV, at
``clkbuf_3_5_0_clock_zone_0_east_out``) and 2.13% on VSS (14.9 mV, at
``clock_crossing_1``) against 2.25%, from the run's ``report.json``. The
sign-off's drop and timing checks run alone (``--only ir,slack``) on the
same layout in the trial worktree had read 1.60%; the whole run's figure is
the one that counts, and the difference between the two was not traced. The
one failed item is the pending row that no longer covers a miss. The row
``mdet_top:ir`` was therefore removed from ``signoff/pending``, and the
figures that this run wrote (T18: setup +9.4 ps, hold +5.2 ps, power
415.86 mW) replaced those of REL1 in ``runs/signoff.csv``. With the row
gone, nothing in this run fails; no whole run was made again to show the
verdict line.

Flat run F9: the first flat run of the rebalanced top
-----------------------------------------------------

``make flat-timing`` on T18 with S7 (``build/flat_f9``) met setup and hold
at SS and FF in both modes::

    func  SS  setup wns       6.4 tns          0.0 ends      0   hold wns      8.0 tns        0.0 ends      0
    func  FF  setup wns     167.8 tns          0.0 ends      0   hold wns      5.2 tns        0.0 ends      0
    shift SS  setup wns    3464.6 tns          0.0 ends      0   hold wns      8.0 tns        0.0 ends      0
    shift FF  setup wns    4176.3 tns          0.0 ends      0   hold wns      5.2 tns        0.0 ends      0

Its budget table, with the stream groups as they stood, proposed 605 ps
(Gram) and 690 ps (RE) for the input budgets, against 220 ps. Taken as they
were, those would have left the partition -218 and -308 ps at its worst pins.
Read pin by pin, the two sides' worst pins differ: on the partition's side
``gram_valid`` and ``re_valid`` take about 480 ps at SS, since each enables
every register of its port slice, while a payload pin takes about 360 ps; on
the top's side the payloads are the latest (666 ps against 343 ps for
``re_valid``). The valid pins were therefore given groups of their own
(partition budgets document, section Port groups). With that split the
proposals left the partition +17.6 ps on the Gram payload and -172 ps on the
RE payload, at paths of the form pin, input buffer, two inverters of about
90 ps each, and the port slice's AO gate into ``out_data`` or ``skid_data``:
the inverters were slack the repair had never needed to take back.

The margins of F9 under the first budgets, grouped so, were written with
``--write-groups`` to ``runs/f9_budget_groups.tsv``, for the "before" of a
rebudget's table.

The partition against the new budgets: runs S8a to S8n
-------------------------------------------------------

Each run is the partition from synthesis (the SDC is an input of
synthesis), in a trial worktree, 3 to 6 minutes. Slacks are the flow's final
report at SS. The max budgets were F9's proposals throughout (RE payload
690 ps until S8m, 670 ps in S8n).

=====  ==============================================  ==========  ==============================================
Run    Change                                          Setup ps    Cause read from the worst paths
=====  ==============================================  ==========  ==============================================
S8a    proposals of F9, payload min budgets -5 ps      -88.7       RE payload: hold buffers in front of the port
                                                                   register (about 100 ps at SS) against the
                                                                   early arrival; the port registers are clocked
                                                                   47 ps before the mean at SS and 31 ps after it
                                                                   at FF
S8b    RE min 20 ps; in shift mode the stream inputs   -67.2       as S8a, three hold buffers (98 ps at SS) on
       keep their function-mode min budgets                        ``re_sym[0]``, whose extracted hold slack with
                                                                   them is 47.6 ps at FF
S8c    RE min 30 ps                                    -61.9       the same; the hold buffers sit on the D pin,
                                                                   shared with the register-to-register hold
                                                                   path from ``skid_data`` to ``out_data``,
                                                                   clocked 22 ps apart at FF
S8c'   trial ECO stage: hold buffers on failing        -22.2       the ECO's hold repair, on estimated wires for
       setup paths taken out, then repair                          the touched nets, found -31.8 ps on the Gram
                                                                   payload and put 1,156 buffers back
S8d    Gram min 20 ps, the same ECO                    -34.4       RE payload, two hold buffers at the pin put
                                                                   back by the ECO's hold repair
S8e    ECO: hold buffers taken out only with 20 ps of  -34.6       the same hold repair put them back
       hold in hand, before the repair
S8f    ECO in three rounds: repair and reroute, then   -80.7       20 ps of guard was less than a hold buffer's
       removal on extracted parasitics with no repair              delay at SS; hold fell to -6.4 ps at SS and
       after it, then shift mode's hold repair                     the shift repair padded again
S8g    RE min 60 ps, flow as committed (no ECO)        +16.6       closed, but the floorplan derived the outline
                                                                   from the new cell area, 189.216 um wide
                                                                   instead of the frozen 189.648 um, and the
                                                                   top's floorplan refused its changed supply
                                                                   points
S8h    the floorplan lays out the frozen outline       -24.9       Gram payload and ``re_ready``: hold buffers
                                                                   at the D pins and the output again
S8i    ECO in three rounds with 45 ps of hold guard,   +0.1        closed at the ECO's first round, on the
       final stage from the ECO                                    extracted parasitics
S8j    ECO setup margin 10 ps                          +2.4        closed; sign-off: setup +2.38 ps, hold
                                                                   +7.9 ps, but ``electrical`` failed:
                                                                   ``re_data[4]``, ``[18]`` and ``[21]`` meet
                                                                   logic with no buffer, since the repair at
                                                                   global routing had taken their buffers out
S8k    the ECO's setup repair keeps all buffers        +2.4        the same layout as S8j: the port buffers had
                                                                   gone before the ECO
S8l    ECO gives a buffer back to each port whose net  +1.2        closed; ten ports took a buffer
       meets anything but one buffer                               (``re_data`` bits, ``scan_en``, ``scan_mode``)
S8m    ECO gives a buffer back to each port whose net  +1.2        closed, the same ten ports; sign-off: setup
       meets no buffer at all                                      -0.6 ps (``slack`` failed), ``electrical``
                                                                   passed
S8n    RE payload max budget 670 ps (3.6 ps over its   +12.1       closed; sign-off (``-j 8``, 870 s): 28 checks
       need)                                                       passed, only ``record`` failed, on figures
                                                                   that had moved (setup, wire length)
=====  ==============================================  ==========  ==============================================

The top on the new partitions: runs T19, T19b and T19c
------------------------------------------------------

``make synth-top final-top`` from the floorplan on each partition's views
(26 minutes), in the trial worktrees:

=====  =========  =========  ========  ===========================================================
Run    Partition  Setup ps   Hold ps   Worst path at SS
=====  =========  =========  ========  ===========================================================
T19    S8j        +5.5       +5.0 FF   met
T19b   S8m        -16.1      +5.0 FF   ``re_data[71]`` into ``u_ingress_spine.u_re_port.pin_data[71]``,
                                       six buffers and 320 ps of wire from the pin (the spine
                                       bands' open item)
T19c   S8n        -20.2      +5.2 FF   ``g_stage[0].u_gram_stage.out_data[129]`` into
                                       ``g_stage[1].u_gram_stage.out_data[107]``, through two hold
                                       buffers at the D pin
=====  =========  =========  ========  ===========================================================

The two hold buffers of T19c (24 ps at FF) serve the path from the same
stage's ``skid_data[107]`` into ``out_data[107]``, whose clocks arrive 66 ps
apart at FF (410.7 and 476.9 ps): without them that path's hold slack is
1.2 ps, under the 5 ps margin. They sit on the D pin, which the long Gram
path shares, so the hold need of one branch costs the other its setup. The
same pattern, inside the partition's port slices, was what the partition's
min budgets had to be raised for (S8a to S8c).

Flat timing of T19 with S8j (``build/flat_f10p``) met at SS and FF in both
modes, setup +2.0 ps and hold +9.1 and +5.0 ps, and the budget table with
the before file of F9 (run record "Flat run F10p: the rebudget's trial,
before and after", written by the budget table's script) showed every group
met at every instance, with the
partition's margins all positive and the top's negative at some pins (for
example ``re_valid`` at ``u_part7``, -76.6 ps, and the RE payload's hold at
``u_part2``, -57.8 ps), where the partition's side was faster than its
budget.

Decision
--------

Of three tops on partitions that closed against the rebudget, one met
timing on a partition that its sign-off refused, and two missed on paths of
their own. A fourth top with the same flow would be a draw from the same
noise, so none was made. The committed SDC, sign-off configuration and flow
keep the first budgets and the layouts of S7 and T18, which meet flat
timing, and the row ``rebudget`` in ``signoff/pending`` names the attempts.
The trial's files (SDC, sign-off entries, partition ECO in three rounds,
frozen outline) are not committed; their settings are the ones above. The
budget table's script keeps the split groups and the before-and-after
section, so that a later rebudget is tabled before and after.

Found on the way, and listed as weaknesses of the flow:

* The partition's floorplan derived its outline from the synthesized area,
  so a change of synthesis after the freeze (here the SDC) could move the
  outline by a site step (S8g: 189.216 um against the frozen 189.648 um).
  The top's floorplan then refused the changed supply points, which stopped
  the build. Since commit e8696bf the floorplan lays out the frozen outline
  and reports the derived one beside it; rebuilt so, the partition's final
  DEF, netlist, LEF and timing views are byte-identical to those of CS1.
* The repair at global routing may take a port's buffer out when the path
  is critical (S8j), which the sign-off's ``electrical`` check refuses.
* Hold buffers placed on estimated parasitics at the D pin of a slice's
  output register, shared by a short register-to-register branch and a long
  input branch, cost the long branch its setup at both levels.

Run CS1: both levels signed off from a clean checkout
-----------------------------------------------------

A fresh clone at commit 42d2fc5 (the first budgets, the layouts of S7 and
T18), with an empty build folder, ran ``make signoff FLAT_RUN_NAME=CS1``,
without ``--record``, so that the ``record`` check compared every figure
with ``runs/signoff.csv``. It took 4,906 s and printed::

    pass budget-table 0 s
    pass check-clock-skew 20 s
    pass check-floorplan-part 6 s
    pass check-reset-part 1 s
    pass check-reset-top 1 s
    pass check-scan-part 261 s
    pass check-scan-top 2129 s
    pass check-top-floorplan 3 s
    pass check-vt-part 2 s
    pass check-vt-top 2 s
    pass flat-bad 13 s
    pass flat-timing 341 s
    pass instance-table 0 s
    pass layout 1138 s
    SIGNOFF PASS mdet_part (exit 0) 745 s
    SIGNOFF PASS mdet_top (exit 0) 3023 s
    make signoff: both levels SIGNOFF PASS and every own check passed

The sign-offs ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=9200.7 wire_length_um=1.4749e+06 power_mw=415.86 period_ns=0.904
             setup_slack_ns=0.009431 hold_slack_ns=0.005183 ...
    SIGNOFF PASS mdet_top: 31 passed; not applicable: frozen, antenna, rebuilt

The drops, from the runs' ``report.json``: partition 0.46% (VDD) and 0.45%
(VSS); top 2.10% (VDD, at ``clkbuf_3_5_0_clock_zone_0_east_out``) and
2.13% (VSS, at ``clock_crossing_1``), against 0.75% and 2.25%. DRC ran in
the sign-off's sampled windows, 50 of the partition's 247 and 497 of the
top's 2,484. The flat run met setup +6.4 ps at SS and hold +8.0 ps at SS and
+5.2 ps at FF in both modes, the same as F9; its tables are those of the
partition budgets document. The clock skew check read -28.6 to +11.8 ps at
SS and -25.0 to +20.1 ps at FF against 47 ps. ``make handoff
HANDOFF_RUN=CS1`` then wrote the hand-off from the same build, and the
integration guide's tables were rewritten from it.

CI (``bash .ci/run``, empty build folder and empty ``HOME``) passed 8 of 8
steps at 42d2fc5 in 703 s, and at 8af3943, with the floorplan that holds the
frozen outline, in 699 s.

Release runs of CS1
~~~~~~~~~~~~~~~~~~~

In the same clone and build, ``signoff run signoff/mdet_part.toml --release
-j 5 --out build/signoff_release/mdet_part`` and the same for the top ran
side by side. The partition's took 1951 s, planted its five faults of its
own checks (``faults``, 5 of 5 caught) and ended SIGNOFF PASS (30 passed).
The top's was stopped after 6,731 s, unfinished, so that the session
could land: every check but two had passed (``ir``, ``slack``, ``mutants``,
``routing``, ``drc``, ``levels`` and ``goals`` among them), while
``faults``, which plants the release's faults, was still running and
``record`` had not started. The top therefore has no release verdict for
these layouts, and no release 1.1 is declared.
