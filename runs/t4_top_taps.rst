T4: trunk taps balanced again on global routes
==============================================

On the final top of run T3 the flops under the two trunk taps arrive at
(late arrivals, one corner a session, extracted wires):

=======  ====================  ====================
Corner   West tap flops        East tap flops
=======  ====================  ====================
SS       778 / 809 / 838 ps    704 / 720 / 728 ps
FF       417 / 450 / 479 ps    390 / 400 / 426 ps
=======  ====================  ====================

The clock tree stage balanced the taps on placement estimates, where the
means agreed within 8 ps, with eight BUFx4f ahead of the east tap. Port
budgets count from the mean arrival, so the west pin registers of the Gram
and RE inputs were late at FF and needed hold buffers that cost setup at SS.
On global routes the gap was already 79 ps at SS, close to the extracted
89 ps.

The global-route stage now measures the gap on its own routes and adds
delay buffers ahead of the earlier tap, with an incremental route after
each. The trial, from the clock tree of T3 on, in a folder of its own, added
four buffers::

    balanced on global routes with 4 more delay buffers, late arrivals at SS (ps)
    tap                sinks       count      min     mean      max
    clock_trunk_west   flops        5981    881.6    931.2   1002.9
    clock_trunk_east   flops        5952    897.2    926.8    948.2

==================================  ==========  ==========
Figure                              T3          T4 trial
==================================  ==========  ==========
Hold at SS before repair, GR        -113.7 ps   -46.5 ps
Routed, extracted, setup SS         -54.3 ps    -80.2 ps
Routed, extracted, hold FF          -56.6 ps    -46.7 ps
Final func setup at SS, WNS         -152.6 ps   -95.6 ps
Final func setup at SS, TNS         -15,279 ps  -2,275 ps
Final hold at FF                    +11.9 ps    +11.4 ps
Edges into the GR reserve           1           5 (all with free tracks)
Router violations, route and ECO    0 and 0     0 and 0
==================================  ==========  ==========

The worst paths of the trial are now those from the ingress stages into the
partitions (-95.6 ps, u_ingress_spine.g_stage[0].u_re_stage.out_data[280]
into u_part0), and the input pins come next at about -50 ps. The trial's
trunk nets still had the names of their buffers, which the written netlist
cannot hold; they are renamed in the flow, and the trial was not signed off.
