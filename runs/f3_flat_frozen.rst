F3: flat timing on the top of run T7
====================================

``make flat-timing budget-table`` ran on the final top of run T7 (frozen
RTL, valid and ready pins from their own flops, hold left to the ECO stage)
with the partition of R4. The four sessions took 11 minutes on three
threads, and every driven net was annotated.

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup WNS    Setup TNS    Setup ends  Hold WNS
=====  ======  ===========  ===========  ==========  ==========
func   SS      -95.5 (F2)   -12,758      741         +9.9
func   SS      -139.2 (F3)  -10,857      313         -18.8
func   FF      +134.8       0            0           -4.6
shift  SS      +3,223.2     0            0           -18.8
shift  FF      +4,046.7     0            0           -4.6
=====  ======  ===========  ===========  ==========  ==========

The spine paths into the partitions no longer lead. Over every instance pin
except ``rst_n`` the worst setup slack is -3.2 ps (``re_data[193]`` into
``u_part0``), against -95.5 ps in F2, and ``det_ready`` meets with 25 ps to
spare. The worst path left runs from the ``rst_n`` pin through ten repeaters
on the top and the partition's OA222 reset bypass into the group
correction's state flops (-139.2 ps into ``u_part0``, -100.3 ps into
``u_part7``)::

    rst_n (in)                               6.4
    u_part0/input437/Y (BUFx3)             590.2
    u_part0/_075991_/Y (OA222x2)           646.3
    u_part0/u_group_correction.state[1]/D 1011.9   slack -139.2

In function mode ``scan_mode`` is 0 and the bypass passes only the
synchronized reset, but the OA222's consensus term keeps a timing arc from
the pin, which case analysis cannot remove. The top's own run times the
same pin against the partition's view and meets it.

The new hold misses (14 ends at SS, 3 at FF, all at RE port registers) come
from the input budget's reference. Both levels count port budgets from the
mean clock arrival at the registers, and in the flat run that mean takes in
the partitions' registers, which the tree clocks about 150 ps before the
top's at SS (648.7 against 808.4 ps for ``re_data[164]``). The top's own
run, with the same SDC, meets hold at every port.

Inside every instance setup is +26.4 ps at SS and hold +9.3 ps at FF, as in
F1 and F2.

The budget table now comes from this run. Its proposal asks input budgets
of 600 ps (Gram), 680 ps (RE) and 330 ps (``det_ready``), which would leave
the partition short by up to 335 ps on its own side of the input paths,
while the present split meets the flat timing on all spine paths but one
RE pin at -3.2 ps. The proposal was not written into the partition's SDC.
