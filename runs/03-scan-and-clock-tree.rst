03: scan chains and the core clock tree
=======================================

We built the back end on the placement of run 01 (2706 x 2081 um core, 9,642 flops) in a scratch
folder, one step at a time, and kept what each attempt taught. Figures are at the slow corner with
placement parasitics and 5% OCV; the clock figures come from ``scripts/clock_report.tcl``.

Scan chains
-----------

Sixteen core chains of 568 or 569 flops and a ring chain of 542 were cut by recursive bisection and
ordered up one half of each region and down the other. The first stitch put the end of chain 4 on
``u_operand.op[3]``, whose Q then drove 1,200 um of wire to the scan_out buffer::

    2    0.230    1.426    1.223    1.223 ^ u_operand.op[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                     -0.761   slack (VIOLATED)

A buffer beside the driving flop now takes every hop over 60 um and every chain end, so the
functional Q nets keep their length. WNS went back to -0.077 ns, as placed. Of 9,625 hops the median
is 15 um and 124 are over 100 um.

Clock tree
----------

The trunk is a chain of ``sg13g2_buf_16`` straight above the clock pin, one for each 225 um band of
sink heights, each feeding one tap buffer for its band. The tree builder works below the taps.

=====================================================  ===========  ==========  =========
Attempt                                                Registers    Insertion   All sinks
=====================================================  ===========  ==========  =========
Tree builder alone, no trunk                           1.49-2.22    2.22        1.38
Trunk, trees only on the listed tap and gate nets      0.92-2.89    2.89        1.97
Trunk held, builder over the whole clock               1.13-2.31    2.31        1.18
Taps balanced by delay buffers                         spread 0.55  2.45        0.55
Taps and register groups balanced, SRAM branches       spread 0.22  2.50        0.46
=====================================================  ===========  ==========  =========

With a list of nets the builder balances each net's tree alone, so the gated branches and the taps
drift apart. With the trunk held it balances within each tap, but the taps differ by the trunk's own
delay and by the size of their trees (tap means from 1.24 to 2.24 ns). We now balance in two rounds
of measured delay buffers: first each tap, then each clock gate with its registers and each leaf of
ungated registers, all to the latest mean. A buffer adds 0.13 ns, and three rounds leave the group
means within 0.14 ns.

The SRAM clocks first hung on the tree's leaves about 0.3 ns ahead of the mean register. The
register-file reads still missed by 0.055 ns, because their capture registers sat 0.28 ns below the
mean, and the SRAM branch left the trunk at a different tap, so OCV acted on 1.7 ns of unshared path::

    Startpoint: u_regfile.g_component[0].u_copy_a.u_macro
    Endpoint: u_regfile.g_component[0].capture_a[1]$_DFF_P_
                                     -0.055   slack (VIOLATED)

Each SRAM now aims 0.3 ns ahead of its own capture registers and branches off their clock path just
above their gate. A second try hung one branch on a delay chain, whose small buffers the 1,000 um
wire slowed, and ``fall_const`` arrived 0.4 ns late (skew 0.86 ns). Every branch now starts with its
own ``sg13g2_buf_16`` at the point where it leaves the tree, and never leaves from a delay chain or
from a net that already drives eight pins. After that, setup met with +0.104 ns and hold met at both
corners with 0.1 ns of margin.
