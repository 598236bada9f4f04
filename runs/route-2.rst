Scan chains regrouped by clock leaf
===================================

Cause
-----

In the route-1 layout hold repair added 7,877 buffers, about a fifth of all cells. Walking from each hold buffer to
the pin that it feeds showed where they went::

    SI SDFH 5308
    A INV 1724
    A BUF 552
    D SDFH 194
    D DFFASRHQN 50
    macro 39

The chains were stitched after global placement in location order, before any tree existed. Two neighbours on a
chain therefore sat on different leaf nets about half of the time, and their scan link, a bare QN to SI wire, missed
hold at FF by the skew between the leaves.

Fix
---

The clock tree stage now regroups each chain once the tree stands (``flow/scan_order.tcl``). A chain keeps its
registers, its first and its last register, and the registers between follow each other leaf net by leaf net, in
the order of each group's first member on the old chain. Buffers left without loads are removed. The new order is
written to ``7_scan_chains.txt``, which the final floorplan check and the scan shift simulation read. The stitched
order of ``scan_chains.txt`` stays as the placed design's.

The change was tried in a separate flow folder at commit 5b056a3. The layout in ``build/flow`` that the whole
sign-off read was built from the same scripts (commit d2e404d only reworded a comment of the floorplan), and the
sign-off ran at d2e404d with ``make signoff SIGNOFF_RECORD=--record``. The flow took under two minutes from
floorplan to ECO, the GDS merge 50 s, and the sign-off run 62 minutes beside other jobs.

Results
-------

==============================================  ===============  ===============
Figure                                          route-1          route-2
==============================================  ===============  ===============
Hold endpoints failing after the tree           1,067            474
Hold TNS after the tree                         -16.4 ns         -14.5 ns
Hold buffers added, tree to ECO                 7,895            3,199
Standard cells after the ECO                    39,674           34,839
Standard-cell area after the ECO                6,839 um2        6,462 um2
Utilization (floorplan check)                   51.1%            48.3%
Global route usage                              19.5%            19.8%
Setup WNS at global route                       -7.2 ps          -4.6 ps
Setup misses on extracted wires before the ECO  14 (-5.0 ps)     29 (-4.2 ps)
Router violations after the ECO                 0                0
==============================================  ===============  ===============

The scan shift simulation passed on every chain of the regrouped layout::

    SCAN chain 0: length 1482, 0 scan_out mismatches, 0 register mismatches
    SCAN chain 7: length 157, 0 scan_out mismatches, 0 register mismatches

Sign-off
--------

The whole sign-off passed, both modes at every corner, and wrote the first figures of ``runs/signoff.csv``::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6462 wire_length_um=2.828e+05 power_mw=44.666 period_ns=0.909 setup_slack_ns=0.003159 hold_slack_ns=0.009426
    SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  =========  =========  =========
Slack (ps)                SS         TT         FF
========================  =========  =========  =========
Setup, func               +3.2       +72.9      +108.4
Hold, func                +29.6      +16.6      +9.4
Setup, shift              +657.0     +734.8     +777.1
Hold, shift               +29.6      +16.6      +9.4
========================  =========  =========  =========

Sign-off read a mean ``clk_core`` arrival of 173 ps at SS (111 ps at FF), 23 ps of clock skew, 12 ps of
port-register skew and 23 ps of clock-pin slew at the typical corner. Power is 44.7 mW, of which 35.3 mW is the
macros' specified power, and the static drop is 0.88% (6.2 mV). The project's own checks after it passed: the clock
report, the floorplan check of the routed layout, the scan shift simulation, the four-state reset check and the SLVT
share (3.1%).

The clock report gives the late, derated arrival at SS as 177 to 200 ps on ``clk_core`` (mean 187 ps) and 88 to
91 ps on ``clk_fabric``, with the 45 pixel port registers within 6.1 ps of the mean and the 130 stream port
registers within 1.5 ps. The line-buffer macros are clocked from 69 ps before to 16 ps after the mean, as their
feed nets lie at different levels of the tree.

What is open
------------

- Setup at SS has 3.2 ps of margin, at the pixel capture registers (``capture_first`` and ``capture_data``, all
  within 5 ps). Their inputs carry the buffers that hold at FF needs against a minimum input delay of 0, and those
  buffers are much slower at SS, so the pixel inputs are held between the two corners. Sign-off's report lines::

      slack  max  setup  0  0.003159  u_tile_asm.capture_first$_DFF_P_/D  pix_first
      slack  max  setup  0  0.003200  u_tile_asm.capture_data[32]$_DFF_P_/D  pix_data[32]
      slack  min  hold   0  0.009426  u_tile_buf.g_slot[2].slot_coef[22]$_DFF_P_/SI  u_tile_buf.g_slot[2].slot_coef[66]$_DFF_P_/QN
- Hold repair still adds about 3,200 buffers, mostly for the pixel inputs, whose minimum input delay of 0 meets
  about 120 ps of insertion at FF, and for the macro inputs.
- The fakeram timing is typical only, so every path through a macro is an estimate, and the macros have no layout
  in the GDS (DRC and LVS take them as their LEF pins).
