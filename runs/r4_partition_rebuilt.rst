R4 and S3: the partition rebuilt, with its SRAMs as black boxes
================================================================

R4 is the first layout of the partition netlist of RTL commit 40b7bb4 (the
constant-offset writes), which synthesis maps to 55,795 cells against
56,816 for the netlist of R2. The floorplan stage sized the outline from it
at 196.128 x 130.680 um (484 rows, 52.98% at the floorplan), 1.3 um
narrower than before. The router starts at M2, as tried in run R3. The
whole flow, from the floorplan to the views, took 4 min 31 s on four
threads.

The GDS no longer draws the two SRAM models from their abstracts. The kit
ships no layout for them, and the drawn pin and strap shapes of the
256x128 bank sat 24 nm apart on M4, which was the cause of all 32 M4.S.2
markers of run S2. The cells are now left empty, and the sign-off decks
take them by their LEF pins::

    PASS  lvs          7 of 7 items passed
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
    PASS  drc          3 of 3 items passed
          note: the deck ran on 56 of the die's 280 windows; --seed draws others

S3 was the whole sign-off run of R4 (``signoff run signoff/mdet_part.toml
--record``, RTL of commit b7b4dc4, 41 minutes on seven cores). Every check
passed except drc, and drc failed only because the pending list still held
the two rows for the M4.S.2 and V0.M1.AUX.3 markers, under which nothing
failed any more::

    FAIL  drc          3 of 5 items passed
          fail pending/rule/M4.S.2: nothing fails under the pending row mdet_part:drc:rule/M4.S.2: remove the row
          fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row mdet_part:drc:rule/V0.M1.AUX.3: remove the row
    SIGNOFF FAIL mdet_part (not signed off): 27 passed; failed: drc

The rows are gone from the list. The equivalence of the RTL with the
synthesized netlist rests, for 863 of its 38,370 compare points (the high
products of the MAC multipliers), on 20,000 random cycles rather than a
proof, as the command notes.

==========================  ==========  ==========
Figure                      S2          S3
==========================  ==========  ==========
Cells after synthesis       56,816      55,795
Die                         25,799 um2  25,630 um2
Setup slack, worst corner   +29.8 ps    +30.8 ps
Hold slack, worst corner    +8.8 ps     +9.1 ps
Power, workload             51.2 mW     51.1 mW
Cell area                   10,094 um2  9,973 um2
Wire length                 403,539 um  407,480 um
DRC markers (sampled)       34          0
Checks passed               27          27 (drc failed on stale rows)
==========================  ==========  ==========
