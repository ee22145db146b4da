R3: the partition's DRC markers
===============================

Run S2 left two rules open in the deck's 56 sampled windows: 32 markers of
M4.S.2 (40 nm horizontal spacing on M4) and 2 of V0.M1.AUX.3 (a V0 cut must
be exactly as wide as the M1 around it).

The V0 markers sat on an OR2x2 at (77.66, 55.76) and an OAI21x1 at
(115.75, 11.48). With M1 open to it, the router had dropped two VIA12s
joined by a vertical M1 jog straight across each cell's short pin stub, so
M1 became wider than the V0 under it. The router now starts at M2, and the
rebuilt layout has no router M1 wires and no V0 markers.

The M4 markers all lie on bank 1's pin edge (x = 46.73 to 46.76 um), not
bank 0's. Both banks sit with their pins on the M4 tracks. The cause is in
the kit's ``fakeram_256x128`` abstract: its signal pins end 24 nm from its
M4 supply straps, and with pins every 0.288 um and straps every 0.384 um a
pin and a strap share a track every 1.152 um. The GDS draws the macro from
that abstract, and the marker set was identical after the rebuild, so no
placement or routing setting reaches it. The RE buffer macro leaves 60 nm
and is clean. Whether to draw the banks differently or use another memory
is open.

=================================  =========  =========
Figure                             S2         R3
=================================  =========  =========
M4.S.2 markers, sampled windows    32         32
V0.M1.AUX.3 markers                2          0
Setup, worst (ps)                  +29.8      +30.7
Hold, worst (ps)                   +8.8       +9.0
Router violations                  0          0
=================================  =========  =========

R3 was judged by ``--only drc,routing,slack`` on its own copy of the
configuration; its views and the other checks were not rerun, and
build/mdet_part still holds the layout of S2.
