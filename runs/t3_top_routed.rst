T3: the top routed to GDS, and hold moved to an ECO stage
=========================================================

The top of RTL commit b967846 (36,820 cells) was taken from the floorplan to
the merged GDS on the views of run R4. Three changes got it through global
routing:

- The egress band's density cap (40% on the first 8.64 um east of the
  column) now holds during global placement only. Left in place, the
  detailed placer took it as a hard blockage over the fixed edge rows and
  the placement check failed (DPL-0033 on 4,012 edge cells).
- A trial with caps on both bands (40% beside the column, 80% on the rest)
  kept one edge over and lost 100 ps of setup at global routing (-207.6
  against -101.4 ps at SS), and was dropped.
- The stage's gate now reads the router's own count of edges over the
  reduced capacity that still have free tracks. The last global route ends
  with one M5 edge one track into the 5% reserve, at (16.0, 115.7) um beside
  the column's west edge::

      [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The first complete run then showed how the hold repair at global routing
hurt. The global routes put the west tree's flops 80 ps behind the east
tree's on average (931 against 852 ps at SS), where the placement estimates
had them within 8 ps, and hold repair on those routes hung chains of up to
18 buffers on the Gram and RE input pins. Extracted, those pins had 157 ps
of hold slack at FF and a setup slack of -342.6 ps at SS. Hold repair now
runs only in a new ECO stage on the routed, extracted top, in both modes,
followed by an incremental route of what it touched (4,650 nets).

=================================  ===========  ===========
SS setup / FF hold, ps             Hold at GR   Hold at ECO
=================================  ===========  ===========
After global-route repair          -103.8 / -   -103.8 / -
Routed, extracted                  -342.6 / +11.1  -54.3 / -56.6
After the ECO, final (func)        not run      -152.6 / +11.9
Final, shift mode                  not run      +3,488 / +11.9
Router violations                  0            0 and 0
=================================  ===========  ===========

The remaining setup misses at SS are the Gram and RE input pins, where the
ECO's hold buffers for FF (up to 14 per pin) eat the setup margin, and the
paths from the ingress stages into the partitions' Gram and RE inputs
(-42.4 ps at u_part5). The first come from the trees' corner spread: at SS
the west tree's flops average 89 ps behind the east's, at FF 50 ps, because
the eight delay buffers that balanced the taps on placement estimates are
cell delay and the west tree's extra delay is mostly wire. Run T4 takes
that up.

The final top has 2,279,678 instances with fill and is merged with the
eight partitions' GDS.

A whole sign-off run of this layout was started and stopped after 20
minutes, once two faults had shown::

    ERROR rtl          error run: ... final.v:180763: ERROR: Cannot add cell `\clock_trunk_east'
                       because a signal with the same name was already created
    FAIL  gatesim      fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error:
                       gram_store.sv:106: Assertion failed in mdet_top_tb.dut.u_u_part0.u_gram_store

The trunk buffers and their nets shared names, which stopped every check
that reads the final netlist (rtl, structure, crossings, equiv, the
final-netlist simulations). The gate-level runs of the top start every
register at random, and the partition's RTL, which stands for the
instances there, checked its beat-holding flags at time 0, before any
reset. Both are mended (trunk nets end in ``_out``; the RTL assertions
start at the first reset). Until it stopped, the run had passed lock, size,
design, bench (15 of 15), coverage and placement.
