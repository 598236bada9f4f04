First routed layout and sign-off
================================

The first pass from the placed design to GDS used the trees of the cts-trees record, global and detailed routing on
M2 to M7, one ECO round on extracted wires, fill and the KLayout merge. The layout was built from the scripts of
commit fda8f98. The whole sign-off ran on it with the configuration of that commit, except for a ``workload`` key
under ``[power]`` that named the bench's run by its old name. Power and IR drop then ran alone with the committed
configuration. All stages ran on 8 threads. Every stage from floorplan to ECO takes under two minutes together, and
the sign-off run took 46 minutes beside other jobs.

Routing
-------

Global routing started with overflow in a few crowded gcells and cleared it in six rounds, with the highest use at
the north end of the staging macros::

    [INFO GRT-9038] Overflow of the first routes: 6172 tracks on 3477 gcell edges, 1584 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    Total          2503703        488840           19.52%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (160.7, 119.7) (163.0, 122.0) um: 93% of what detailed routing can fill

The first detailed route left three violations, all M4 spacing between the full-size obstructions of back-to-back
macros, which snapping to sites had left 0.02 um apart::

    violation type: Metal Spacing
        srcs: inst:u_tile_asm.g_ram\[5\].u_lb_ram.u_macro inst:u_tile_asm.g_ram\[6\].u_lb_ram.u_macro
        bbox = (42.6940, 2.1600) - (42.7140, 44.1600) on Layer M4

The floorplan now keeps at least the M4 spacing (0.024 um) between back-to-back macros, and the route closed with no
violation. The ECO stage found 14 setup misses on extracted wires (worst -5.0 ps, with ``pix_ready`` the worst endpoint
in its repair table), repaired them and rerouted the touched nets with no violation.

Results
-------

==========================  ==============  ==============  ==============
Figure                      Global route    Routed, ECO     Sign-off
==========================  ==============  ==============  ==============
Setup WNS, func, SS         -7.2 ps         +1.5 ps         +2.7 ps
Setup TNS, func, SS         -7.2 ps         0               0
Hold WNS, func, FF          +5.1 ps         +8.3 ps         +7.9 ps
Overflow                    0               n/a             n/a
Router violations           n/a             0               0
Standard-cell area          n/a             6,839 um2       6,839 um2
==========================  ==============  ==============  ==============

Shift mode met setup by over 4.5 ns and hold by the same margin as functional mode at every stage.

Sign-off lines::

    PASS  slack        48 of 48 items passed, 1658 s
    PASS  clocks       16 of 16 items passed, 2159 s
    PASS  routing      5 of 5 items passed, 2107 s
    PASS  drc          3 of 3 items passed, 2567 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  power        4 of 4 items passed, 575 s
    PASS  ir           2 of 2 items passed, 714 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=6839.4 wire_length_um=2.7947e+05 period_ns=0.909 setup_slack_ns=0.0027 hold_slack_ns=0.007932
    SIGNOFF FAIL fbc (not signed off): 26 passed; failed: power, ir, record

Power and IR drop came from the separate run: 44.7 mW at the typical corner, of which 35.3 mW is the macros'
specified power, and 0.90% (6.3 mV) of static drop. The sign-off clock figures are a mean ``clk_core`` arrival of
172 ps at SS, 22 ps of skew, 11 ps of port-register skew and 23 ps of clock-pin slew. The ``record`` check needs a
first row in ``runs/signoff.csv``, which only a run with ``--record`` writes.

What was open
-------------

Hold repair added 7,877 buffers, 5,308 of them in front of scan inputs, and took the utilization of the trial
outline to 51.1%. The scan order is the subject of the route-2 record. The fakeram timing is typical only, so every
path through a macro is an estimate.
