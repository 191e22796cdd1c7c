04: global-route layer adjustments
==================================

On the clock-tree database of run 03 we judged the layer adjustments at global route before any
detailed route. Usage is about 20% of the tracks overall, yet the usual IHP values overflowed. The
congestion report put every overflowing edge in the two fetch channels between the instruction and
constant stores, horizontal, and mostly at their mouths (tightest gcells at x = 1944 to 1973 um, the
east mouth). Each channel is 63 um high and some 400 SRAM pins leave through it.

=====  ======  ======  ======  ======  ========  ======================================
Try    Metal2  Metal3  Metal4  Metal5  Overflow  Where
=====  ======  ======  ======  ======  ========  ======================================
a      0.65    0.50    0.15    0.15    832       fetch channels, Metal3 593, Metal5 111
b      0.65    0.30    0.15    0.10    223       fetch channels
c      0.65    0.30    0.15    0.10    675       as b, channels at 0: worse
d      0.50    0.15    0.15    0.05    95        fetch channels
f      0.50    0.10    0.15    0.00    14        east mouth
g      0.30    0.05    0.15    0.00    0         none
=====  ======  ======  ======  ======  ========  ======================================

``flow/route.tcl`` keeps g. Metal3 and Metal5 run horizontally through the channels and keep nearly
all their tracks, and Metal2 keeps a cut so that the detailed router does not crowd it. The router
still reports the channel mouth at 122% of what detailed routing can fill, on 0.5% of the die. With g
the detailed route ended at 0 violations in 11 s, and antenna repair left no violation.

A cut of the adjustment inside the channels alone (try c) made the route worse, so we did not pursue
it. The real cure is a wider fetch channel, which belongs to the floorplan.
