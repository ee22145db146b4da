T8 trials: ingress and egress areas beside the pins (not taken)
===============================================================

Run T7 missed setup at SS at 60 endpoints, 46 of them Gram and RE port
registers that the placer had drawn up to 362 um north of their pins, towards
the queues they feed near the column's middle. The aim of these trials was to
hold every port register at its pin, in an ingress area below the column and
an egress area above it, each sized from the cell area and the routing demand
of the registers and first stages that stand beside the pins. Seven layouts
were judged at placement, clock tree or global route on the T8 clock design,
each in a folder of its own. None reached detailed routing, and none is in
the flow. Their scripts and the congestion reports were kept outside the
repository and are not committed.

==  ==============================================  =====================================================
#   Area and what it held                           Result
==  ==============================================  =====================================================
1   Every front-end register held, pins spread      placement setup -717 ps, the stages 400 um from the
    over 228 um of the south edge                   pins they serve
2   Area 110 um wide below the column               placement setup -572 ps
3   Port registers alone held, queues and RE head   clock tree stage -177 ps on pin-to-queue paths of
    left free                                       about 600 um
4   Regions over both spine bands                   legalization failed (DPL-0036), 36,413 sites short
5   Front end and ring node held, area 60 um wide,  global route failed (GRT-1285), 4,679 nets across
    bands 19.44 um                                  2,051 tracks
6   Regions dropped before legalization, west band  global route failed, 4,243 nets across 3,663
    49.68 um                                        tracks
7   Registers at 25% of an area 134 um wide         global route failed (GRT-0116), overflow 57,407 in
                                                    both areas
==  ==============================================  =====================================================

The cause is the same in every trial. The port registers feed queues and the
RE head, and the head serves the stages of all four instance pairs along the
whole column. Held at the pins, the registers pull the queues and head south
with them (trials 1 and 2), or the wires from the registers to the queues
grow to 600 um (trial 3). Held together with their first stages, the cells
fit but the wires between the area and the stages up the column have to
cross the band's south end, where the tracks of a 19 to 50 um band are
several times too few (trials 5 to 7). A wider band costs the same tracks in
every channel and was refused by the legalizer where regions covered it
(trial 4).

The bands went back to the T7 sizes (19.44 um, margins of 10.8 and
11.88 um), with the port registers free. The item stays open in the
specification's pending list with these trials as its attempts. A register
stage in the spine, between the queues and the instances, which moves the
queue away from the middle and would let an area hold the front end, is the
next candidate. It changes the top's RTL and its latency (49 spare cycles).
