Sizing trial: N_ORDERS from 6 to 10
===================================

We synthesized the full RTL at the slow corner once for every accepted value of ``N_ORDERS`` and carried each
netlist through the layout flow to detailed placement, to set the sizing parameter from the placed cell count. The
RTL was that of commit 9e72754, with the parameter set from the make command line.

========  ===============  ====  ==================  ============  ===========
N_ORDERS  Synthesis cells  SLVT  Cell area (um2)     Placed cells  Placed SLVT
========  ===============  ====  ==================  ============  ===========
6         27,255           2.4%  4,848               31,758        2.2%
7         27,643           2.3%  4,901               31,798        3.2%
8         28,082           2.1%  4,959               32,257        1.4%
9         28,491           2.9%  5,019               32,646        2.1%
10        29,159           2.8%  5,092               33,357        2.0%
========  ===============  ====  ==================  ============  ===========

Each order adds about 470 cells, not the 1,000 that the plan expected, and even 10 orders place at about 33,000
cells against the planned 50,000. The cell area is close to the plan's estimate of 6,500 um2 once scan and repair are
in (6,129 um2 placed at 10 orders), but the average cell is larger than planned (0.18 um2 against 0.13), since flip-
flops are more than a third of the cells: 10,440 registers, most of them in the three tile slots, the transform stages
and the line-buffer read path.

We set ``N_ORDERS`` to 10, the accepted value nearest the planned size, and corrected the planned size to the
measured one. No logic was added to reach the plan's count.
