P1: trial netlist placed
========================

The first synthesis of the full partition at three MAC columns (54,552 cells)
was taken through floorplan, scan swap, global placement, scan stitch and
timing-driven placement. The outline came out at 193.104 x 128.520 um
(476 rows) from 13,139 um2 of cells, scan flops and macros at 53%.

Setup at SS after placement missed by 121 ps over 1,800 endpoints::

    Startpoint: u_group_correction.column_step[2]$_DFFE_PP_
    Endpoint: u_group_correction.u_multiplier.low_product[27]$_DFF_P_
    ^ _063757_/Y (OR3x4_ASAP7_75t_SL)    fanout 36   130.9
    ^ _087134_/CON (FAx1_ASAP7_75t_L)                 513.4
    ^ u_group_correction.u_multiplier.low_product[27]$_DFF_P_/D  955.5
    -120.9   slack (VIOLATED)

Every failing group had the same shape: a counter or index register selects
one element out of eight, and the selected word enters the first half
product of a split multiplier in the same cycle. Synthesis had shown the same
paths (-193 ps with ideal clocks).

The fix was in the RTL (run P2): each select gets its own register stage ahead
of the multiplier, with the schedule moved so that every term is still
written before its first read.

==========================  =========
Figure                      P1
==========================  =========
Cells after synthesis       54,552
WNS, placed                 -120.9 ps
TNS, placed                 -43,939 ps
Utilization, cells+macros   54.41%
==========================  =========

Hold, the clock tree and routing were not run.
