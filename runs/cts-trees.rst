Clock trees
===========

The first trees were built on the placed design of the trial outline, with both modes loaded and setup judged at
SS, hold at FF. Three versions of ``flow/cts.tcl`` ran before commit 0aa5284, which holds the third. The figures
come from the tree builder's log and the stage reports in ``build/flow`` (estimated wires). The committed column is
from the run of the whole flow at 0aa5284 that the route-1 record continues, after the floorplan change made there.

First tree
----------

The clock gates kept their ``ICGx1`` from synthesis and each macro clock pin was hung on the leaf net of the nearest
ungated register. The tree came to six levels and 194 to 208 ps at SS, and two line-buffer macros that shared a leaf
net across the core were clocked 100 ps after the registers::

    [INFO CTS-0901]  Latency 194.3 - 208.3 ps, skew 13.9 ps, largest slew at a register 28.1 ps
    306.46 network latency u_tile_asm.g_ram[0].u_lb_ram.u_macro/clk
    7_tree: func clk_core hold WNS -141.0 ps, TNS -44094.1 ps, 968 failing endpoints
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 6772 buffers

The path to ``pix_ready`` showed why the tree was deep: a branch behind an ``ICGx1`` that clocks a large group of
registers needed two more buffer levels, and the rest of the tree was padded to match.

Fixes
-----

- The clock gates may be resized during the tree (``ICG*`` leaves the don't-use list from this stage on). The tree
  then has four to five levels.
- Each macro gets its own ``BUFx6f`` beside its clock pin, fed from the input net of the nearest leaf buffer of the
  ungated tree. A macro is then clocked with its registers instead of 100 ps after them.
- The hold margin of the tree stage went from 8 ps to 5 ps, and the buffer cap of hold repair to 30%.

Results
-------

==========================================  ==================  ==================
Figure                                      First tree          Committed tree
==========================================  ==================  ==================
``clk_core`` latency at SS (tree builder)   194 to 208 ps       170 to 186 ps
Latest macro clock pin at SS                306 ps              within the tree
Setup WNS after the tree, before repair     -15.8 ps            -26.6 ps
Hold WNS after the tree, before repair      -141.0 ps           -133.9 ps
Hold endpoints failing, before repair       968                 1,067
Hold TNS, before repair                     -44.1 ns            -16.4 ns
Setup WNS after repair                      -16.6 ps            -0.9 ps
Hold WNS after repair                       -29.7 ps            +5.9 ps
==========================================  ==================  ==================

Before repair the committed tree misses setup at seven endpoints, which repair closes to -0.9 ps, and hold by a
third of the first tree's total. The remaining hold failures are the pixel inputs, whose minimum input delay of 0 meets an insertion of
about 130 ps at FF, and the scan links between registers on different branches. Hold repair still adds about 6,000
buffers at this stage. That count was not reduced in this pass.
