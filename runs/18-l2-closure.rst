18: closure of vshader_l2 with the ring fix
============================================

The derivative took the fix of review G1 (l2/ring.patch) and was rebuilt and signed off against its
locked limits, which now hold the frozen outline as a goal (die area at most 4.21e6 um²). Five builds
were needed before the whole sign-off and the project's own checks passed together. Each of the
first four failed on one check or lost hold margin, and its fix went into the next.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 44

   * - Build
     - Commit
     - Change
     - Result
   * - 1
     - b31a869
     - ring side refuses requests during a core reset and marks queued ones (G1)
     - sign-off ``crossings`` failed: the ``ring_rst_n`` pin reached 90 pins, among them the request FIFO's clock-gate enables, in functional mode
   * - 2
     - a21ac84
     - reset synchronizers' test-mode bypass as a kit mux
     - SIGNOFF PASS (setup +0.179, hold +0.107 ns); the hand-off check of ``make l2-checks`` failed in shift mode on one unconstrained endpoint
   * - 3
     - dbffc4b
     - node follows no core reset in test mode
     - SIGNOFF PASS, hold +0.052 ns at an SRAM data pin
   * - 4
     - 64e5e3c
     - hold repaired again on extracted wires at the SRAM input pins
     - SIGNOFF PASS, hold +0.109 ns; the hand-off check failed on the flow's hold figure
   * - 5
     - b350dc0
     - constraints read again after extraction, scan chain entries repaired as well
     - **SIGNOFF PASS**, own checks pass

Build 1. Synthesis built the ring reset's test-mode bypass (``test_mode ? pin : released``) with a
consensus term, ``released & pin``, once the node's refusal term joined the logic that the reset
gates. Case analysis on ``test_mode`` cannot cut that term, so the pin reached the FIFO's gate enables
structurally::

    fail reset/rst_n: ring_rst_n reaches u_ring.u_request_wr.g_entry[0].u_gate.u_cell.GATE, which is
    no flip-flop, ... and 87 more

The bypass of every reset synchronizer became a kit ``sg13g2_mux2_1`` instance, which synthesis keeps
as it stands. ``crossings`` then passed, 8 of 8.

Build 2. Its functional setup, +0.179 ns, was 28 ps below run 16's on the same kind of path, the
512-word read of a register-file SRAM into its capture register, with the SRAM clock 0.117 ns ahead
in both. The SRAM's branch left the tree one level higher (1.24 against 1.45 ns), so the common
clock path and its pessimism credit were 20 ps smaller, and the two inverters after ``A_DOUT`` took
17 ps more. Build 5 reads +0.210 ns, above run 16. In test mode the core takes its reset from the pin, so the pin reached the D input of the
node's new synchronizer while shifting. Only the reset's 7.5 ns maximum delay timed it, and the
stand-alone check of the shift-mode hand-off constraints found it unconstrained::

    FAIL constrained    Warning: There is 1 unconstrained endpoint.
      u_ring.u_core_reset_view.stage$_DFF_P_/D

The synchronizer's input is now ``rst_n | test_mode``, so in test mode the node follows no core
reset and serves requests as the releases do (doc/interface.rst).

Build 3. The worst fast hold path ran into an SRAM data pin::

    Startpoint: u_datapath.result[24]$_DFF_P_
    Endpoint: u_regfile.g_component[0].u_copy_b.u_macro   (B_DIN[24])
    ... 1.1804 data arrival time, 1.1282 data required time, 0.0522 slack (MET)

The route stage repairs hold on the global routes, with a 0.15 ns margin and 0.15 ns more at the
SRAM clock pins. A report at that point gave this pin 0.28 ns. Its 380 fF net, driven by one
``sg13g2_inv_8``, came out 0.21 ns faster once extracted, so 0.05 ns was left. flow/l2/hold.tcl now
runs at the end of the derivative's route stage through a hook that only flow/l2/settings.tcl sets.
It repairs hold once more on the extracted wires, at the SRAM input pins and the first flop of each
scan chain alone, through a 0.12 ns hold uncertainty on their clock pins. It then places and routes
only the new buffers, and extracts again. A 0.12 ns margin on every endpoint instead would have
taken 1,338 buffers.

Build 4. The first version of that stage left the hand-off check at ``hold flow 0.106 ns against the flow's
0.120 ns, -14 ps``. The worst hold path then started at ``scan_in[5]``. The ports' delays follow the
mean clock arrival at the time the constraints are read, and the route stage reads them before the
tree's wires are extracted. Read again after extraction, the paths out of ``scan_in`` lose about
0.07 ns, which is what the stand-alone session and sign-off see. The stage now reads the constraints
again before it repairs, and the flow, the hand-off views and sign-off agree: 0.123, 0.124 and 0.124
ns. The final stage inserted 4 buffers, with the router and antennas clean.

Sign-off
--------

::

    signoff run signoff/vshader_l2.toml --record --out build/signoff/vshader_l2 -j 8
    SIGNOFF PASS vshader_l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals    die_area_um2: 4.2096e+06 (at most 4.21e+06)

The run took 15 minutes. ``record`` wrote the 18 figures into runs/signoff.csv, and
runs/reports/18-l2-signoff.txt keeps the verdicts.

=====================================  ========================  ========================
Figure                                 Run 16                    Run 18
=====================================  ========================  ========================
Setup slack, func, slow                +0.207 ns                 +0.210 ns (typical
                                                                 +2.329, fast +2.901)
Setup slack, shift, slow               +0.475 ns                 +0.191 ns
Hold slack, fast / typical / slow      +0.112 / +0.221 / +0.328  +0.124 / +0.215 / +0.313
Insertion, skew (``clock-report``)     2.316 ns, 0.557 ns        2.179 ns, 0.532 ns
Die area (goal at most 4.21e6 um²)     not a goal                4.2096e6 um²
Workload power, typical                51.9 mW                   51.2 mW
Static IR drop, worst rail             0.133% (1.59 mV)          0.064% (0.77 mV)
Cells                                  40,913 synthesized,       40,989 synthesized,
                                       54,264 placed             54,200 placed
Utilization, routed                    63.4%                     63.4%
DRC, LVS, router, antennas             0, clean, 0, 0            0, clean, 0, 0
Bench                                  16 of 16, RTL and         16 of 16, RTL and
                                       netlist                   netlist
Coverage, lines / branches             99.49% / 99.38%           99.50% / 99.39%
Mutants, all / control                 30 of 30, 20 of 20        30 of 30, 20 of 20
Routed netlist                         c700e19a                  e310a855
=====================================  ========================  ========================

Functional setup and hold are at least those of run 16. Shift-mode setup fell from +0.475 to
+0.191 ns. Its worst path starts at the ``rst_n`` pin, which the reset's 7.5 ns maximum delay times
in test mode. It runs through 1.8 ns of buffers to the core reset's bypass mux, which stands with the
synchronizers 1.4 mm north of the pin, and on through the ring handler's response logic to a response
FIFO entry (``u_ring.u_response_wr.g_entry[0].entry_data[17]``). The flow times the functional
constraints alone, so it neither repairs nor ranks test-mode paths. Their margin moves with
placement: build 2 read +1.024 ns on a path of the same kind, and
builds 3 to 5 +0.191 ns. The path is met,
and the flops that it ends on take their scan input while shifting.

The static drop halved without a change to the grid. Run 17 traced the drop of run 16 to the launch
branches of all four store SRAMs leaving the clock tree at one point. In this build they leave it at
three: both constant stores at ``clknet_leaf_0_clock_tap_5_net``, the instruction stores at
``clock_tap_5_net`` and ``clock_trunk_5_net``. The worst points are now a launch buffer (VDD, 0.715
mV) and a tap delay buffer (VSS, 0.766 mV), as in ``vshader``.

Own checks
----------

``make l2-checks`` passed on the same database. It ran the flow check (setup 0.196 and hold 0.123 ns,
router clean), the floorplan check (1.3000:1, 63.4% routed), equivalence, the clock report (insertion
2.179 ns, skew 0.532 ns, SRAM clocks 0.235 to 0.423 ns ahead of the mean), and the scan flush of all
seventeen chains (447 or 448 flops on each ``clk`` chain, 552 on the ``ring_clk`` chain, ten more
than before the fix). It also ran the reset check, the net report (stall register 207 endpoints,
+1.737 ns setup and +0.188 ns hold; constant broadcast 1,344 endpoints, +2.216 and +0.131 ns), the
hand-off views and their stand-alone check in both modes, the feed points and the unit tests. The stall run was
bit-exact on the RTL and the routed netlist at 0.4598, 0.2181 and 0.3980 vertex instructions per
cycle, as in run 16. ``make l2-idle`` measured 7.7 mW at idle with no clock gate open, and 51.3 mW on the workload, 0.29% above
sign-off's 51.2 mW.

Not run on this build: the kit's extra DRC rules and density (``decks.extra_rules = false``). The
``rtl`` check leaves 171 compare points in the lane multipliers to random cycles.
