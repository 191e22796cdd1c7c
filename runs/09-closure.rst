09: closure with margin
=======================

Run 09 is the floorplan of run 08 with three more changes, built from commit 46af2be and put
through the whole sign-off command in both modes at all three corners. It is the database of
release 1.0.

SRAM clock steps
----------------

With the new floorplan the slow-corner setup fell from +0.119 to +0.109 ns. The worst paths were
still the register-file reads, SRAM clock to capture register::

    u_regfile.g_component[3].u_copy_a.u_macro/A_DOUT[25]   6.953 ns access
    u_regfile.g_component[3].capture_a[25]$_DFF_P_/D       0.1086 slack (MET)

The clock-tree stage aims each SRAM clock 0.30 ns ahead of the mean of its capture registers and
reaches the aim with delay buffers of about 0.13 ns each. Its log showed four register-file SRAMs 46
to 60 ps after their aim (copy A of z at 1.914 ns against 1.854), which is what those reads lost.
The stage now tries one delay buffer fewer, then sizes the branch's launch and pin buffers (buf_4 to
buf_16 and buf_2 to buf_16) and keeps the combination that lands nearest the aim without passing
it. Every SRAM clock then lands 0 to 27 ps ahead of its aim, except one instruction-store half at
54 ps ahead.

SRAM input hold
---------------

With the trimmed tree, fast-corner hold at copy B's address pins was +0.062 ns after extraction,
against +0.15 ns aimed at on the global routes. A 0.20 ns margin everywhere brought it to +0.087 ns,
but added about 3,200 delay cells over the whole die. The route stage now raises the hold
uncertainty of the 20 SRAM clock pins by 0.10 ns during its hold repair and takes it off again, so
only those ends aim further out.

=============================  =============  =============  ==================
Change, sign-off timing        Slow setup     Fast hold      Delay cells
=============================  =============  =============  ==================
run 07                         +0.119 ns      +0.065 ns      --
floorplan of run 08            +0.109 ns      +0.085 ns      not counted
and the SRAM clock trim        +0.186 ns      +0.062 ns      not counted
and hold margin 0.20           +0.180 ns      +0.087 ns      3,697
or 0.10 at the SRAM inputs     +0.177 ns      +0.093 ns      481
=============================  =============  =============  ==================

Flow figures and extraction
---------------------------

The flow's own check extracted with nominal capacitance and the database's 2 ohms a via cut, and gave
0.105 and 0.058 ns on run 07, where the hand-off SPEF and sign-off gave about 0.120 and 0.065 ns.
The flow check, the clock and net reports and the route stage's report now restore the technology
LEF's 20 ohms and scale capacitance by 1.12 at the slow corner and 0.88 at the fast one, as the
hand-off SPEF does. On this database the flow check gives +0.141 ns setup and +0.094 ns hold, and the
hand-off files timed alone give +0.143 and +0.094 ns. Sign-off reads +0.177 ns setup, because its
own extraction differs on a lane path (``e5_product_low``) that the flow's rates worst.

Sign-off
--------

The first run on this database failed LVS, with 307,312 shapes of the database missing from the
GDS: make had kept the GDS of the previous route, because the DEF had a rule without a recipe. The
stages now name all their outputs as grouped targets. The next run passed every check but
``record``, since power had moved from 78.3 to 76.1 mW, and the record was renewed with
``--record``.

.. code-block:: text

   PASS  slack        39 of 39     PASS  lvs          12 of 12     PASS  mutants      2 of 2
   PASS  clocks       16 of 16     PASS  drc          3 of 3       PASS  coverage     3 of 3
   PASS  electrical   19 of 19     PASS  ir           2 of 2       PASS  gatesim      24 of 24
   PASS  routing      6 of 6       PASS  power        4 of 4       PASS  goals        2 of 2

======================================  ==============  ==============
Figure                                  Run 07          Run 09
======================================  ==============  ==============
Setup slack, func, slow                 +0.119 ns       +0.177 ns
Setup slack, shift, slow                +0.180 ns       +0.888 ns
Hold slack, func, fast / slow           +0.065 / 0.254  +0.093 / 0.316
Insertion delay, all sinks (own)        2.34 ns         2.33 ns
Skew, all core sinks (own)              0.50 ns         0.48 ns
Clock skew at port registers            0.27 ns         0.23 ns
Placed cells                            73,179          72,977
Utilization after routing               63.7%           63.5%
Power, workload, typical                78.3 mW         76.1 mW
Static IR drop                          0.065%          0.066%
Wire length                             4.71 m          4.77 m
Mutants, all / control (both benches)   28/30, 19/20    30/30, 20/20
======================================  ==============  ==============

Not run: the kit's extra DRC rules (``decks.extra_rules = false``, as at a release over 10,000
cells) and the density rules. In the ``rtl`` check 291 of 32,905 compare points, the lanes' multiplier products, again rest on 20,000 random cycles.
