A top of four blocks timed from the hand-off views
==================================================

The chip carries four Krennerite-FBC blocks, one per codec write port. We built a top of four instances from the
block's views alone and timed every port of every instance against the block's own sign-off, for both revisions.
The top links each instance from the abstract (``fbc.lef``) and one timing model, with no block netlist and no
block parasitics. Both clocks, both resets, ``scan_en`` and ``scan_mode`` are shared. Every data and scan port is a
top port per instance, with the instance number as a suffix (``pix_data_2``, ``scan_out_3``).

How it was timed
----------------

``make top-timing`` writes the top netlist from the abstract's pins and times it with the layout tool's timer, once
at SS with ``fbc_slow.lib`` for setup and once at FF with ``fbc_fast.lib`` for hold, each in its own session. The
kit's technology and cell LEFs are read as the layout flow reads them, and the kit's cell Liberty of the same
corner supplies the driving cell. ``make top-timing-final`` does the same with the final revision's views.

The top's constraints are the specification's port budgets, with 27 ps of setup and 8 ps of hold uncertainty, the
block's ``BUFx4_ASAP7_75t_L`` driving cell on every input, 10 fF on every output and the 5% derate on delays. The
models carry the block's own derate in their check arcs, so the top puts none on them. Each port of each instance then gets the worst slack of the paths through its pin. For an input port
of the block's sign-off we take the worst path end that starts at the port, for an output the path end at it.
``make top-timing`` fails if a port is missing on either side, if a top slack is negative, or if the top reads
more than 4 ps more slack than the block.

The tolerance of 4 ps covers two effects that we measured on the base revision. The models come from the router's
extraction, which differs from sign-off's by up to 1.3 ps on a port path (a flat run of the routed block with the
views' parasitics, against sign-off). The models' tables, read between their index points and at the top's slews,
moved a port path by up to 2.7 ps against that flat run. We kept 4 ps after the models took the derate, because
the two bounds add to 3.9 ps and the largest residual measured is 3.4 ps, on outputs whose arcs did not change.

The figures below come from ``make top-timing`` and ``make top-timing-final`` at commit a37e584, on the views that
``make views`` and ``make views-final`` wrote at that commit, against the sign-off runs in ``build/signoff/full``
(base) and ``build/signoff/final`` (final revision). The earlier figures, from models without the derate, are
from commit ff5e355.

Results
-------

Every one of the 1,536 port checks per revision was compared and none failed. The four instances read the same,
the shared resets included. The table gives the range of the top's slack minus the block's, in ps, by port group.
A negative figure means that the top is more pessimistic.

=====================  =================  =================  =================  =================
Port group             Base, setup SS     Base, hold FF      Final, setup SS    Final, hold FF
=====================  =================  =================  =================  =================
``pix_*``              -3.6 to +2.3       -1.4 to +2.5       -1.4 to +0.6       -0.1 to +0.9
``m_axis_*``           -10.4 to -2.6      -1.6 to +3.4       -4.9 to +0.2       -13.2 to +3.3
``scan_*``             -3.4 to +1.7       -1.3 to +2.8       -4.9 to +0.9       -0.6 to +3.4
``rst_*``              -39.0 to -34.2     not timed          -23.7 to -21.4     not timed
=====================  =================  =================  =================  =================

The smallest top slack is on ``pix_ready`` of the base revision, 0.93 ps against 4.51 ps at sign-off.
``scan_en``, ``scan_mode``, ``scan_in[0]`` and ``scan_in[7]`` have no path in functional mode on either side.
Chains 0 and 7 start at asynchronous-reset flip-flops behind a scan multiplexer that ``scan_en`` holds shut, and
chains 1 to 6 start at scan flip-flops whose scan input check stays.

``make top-timing-bad`` runs the same comparison with a copy of the slow model whose ``pix_valid`` setup tables
are 50 ps shorter. It fails on exactly the four ``pix_valid`` setup checks::

    miss: setup SS u_fbc_0/pix_valid: top 65.60 ps against the block's 14.78 ps, +50.81 ps

Derate inside the models
------------------------

The first models were written without the block's derate, and the top derated their check arcs by 5% and added
a tenth of the block's latest insertion to the uncertainty at each clock pin. That margin is a bound from the
latest register, so it was up to 9 ps pessimistic, and a chip team would have to carry it into its own
constraints. We now write the models with the derate kept in their constraints.

We first compared the arcs of models written with and without it. The timer applies the derate to every check
arc (setup, hold, recovery, pulse width and minimum period) but to no clock-to-output arc and no clock tree arc.
At SS the ``pix_valid`` setup arc grew by 25 to 28 ps over its table, while the ``pix_ready`` clock-to-output
arcs stayed the same to the last digit. The top therefore keeps its 5% on delays, which the clock-to-output arcs
take as a whole, as the block derates their launch tree and data path alike. The default ``set_timing_derate``
touches no check arc, and a run with the check derate of the models set to 1.0 gave the same slacks.

The ranges moved as follows, in ps (top minus block, setup at SS).

=====================  ===================  ===================  ===================  ===================
Port group             Base, before         Base, after          Final, before        Final, after
=====================  ===================  ===================  ===================  ===================
``pix_*``              -3.6 to -0.9         -3.6 to +2.3         -8.9 to -0.7         -1.4 to +0.6
``scan_*``             -3.9 to -1.4         -3.4 to +1.7         -6.3 to -0.1         -4.9 to +0.9
``rst_*``              -39.4 to -32.5       -39.0 to -34.2       -28.7 to -19.8       -23.7 to -21.4
=====================  ===================  ===================  ===================  ===================

At FF hold the final revision's ``pix_*`` range went from -3.9 to +0.8 to -0.1 to +0.9, and the base revision's
from -1.8 to +2.5 to -1.4 to +2.5. The output groups did not move by more than 1.8 ps. The base revision's
``pix_first`` now reads 4.03 ps at the top against 3.16 ps at sign-off, where it read 0.79 ps before.

The reset arcs now subtract the capture tree derated early. With the old bound of one period less the latest
insertion, the resets read up to 48 ps more pessimistic than sign-off. The bound now subtracts 0.95 of the latest
insertion, which brings them back to the range of the earlier models.

Causes of the differences
-------------------------

We found these by timing the top with parts of the constraints left out and by a flat run of the routed block with
the views' own parasitics. Those trial runs were scratch runs, and their scripts were not kept.

* Clock latency inside the arcs. Under ideal clocks the timer subtracts each model's clock tree path from its
  arcs, so the capture clock of the pixel inputs arrived 88.4 ps early and ``pix_first`` read -78.6 ps. The top
  therefore propagates its clocks. With no tree at the top, the edge then reaches the block's pin undelayed.
* Driving cell on the clock pins. The block's sign-off drove its clock ports with the same buffer, which added
  14.4 ps and a 40 ps slew at SS to every port path. Without it the top read 20.7 ps more slack on ``pix_ready``.
  One buffer on the shared clock port would drive four pins, and a buffer instance counts its whole delay where
  the driving cell counts only the part that depends on the load (``pix_ready`` then read -20.3 ps). The top
  drives each clock port with the driving cell and gives the clock net the load of one block's clock pin.
* Derate placement. A model's setup arc is the data path less the capture tree, so a 5% derate on the arc cannot
  add 5% to one and take 5% from the other. With models written without the derate and the top's derate on delay
  arcs alone, the top was up to 30 ps more optimistic on the input ports at SS and 16 ps at FF hold. The models now
  carry the derate in their check arcs, as described above.
* Parasitics. The flat run with the views' parasitics already reads up to 13 ps less than sign-off on
  ``m_axis_tready`` at SS, which fans out to 143 registers. The base revision's ``m_axis`` setup figure comes from
  there. The final revision's 13.2 ps on ``m_axis_tready`` hold has another cause, given in the next section.
* Resets. The models keep the block's one-period bound on the reset pins as setup arcs to both clocks, but not its
  ``-ignore_clock_latency``, so each arc credits the capture tree. The top lowers the bound by 0.95 of the latest
  insertion of each clock, which leaves it 21 to 39 ps more pessimistic than sign-off.

The top has no wire of its own, no clock tree and no crosstalk, so these figures hold only for a top that delivers
the block's clock pin edge as the driving cell did.

Block reference for input ports
-------------------------------

The block's value for an input port is taken from the sign-off report of path ends, which holds only the worst
path to each endpoint, with its startpoint. Where another startpoint is worse at the same endpoint, the port's own
path is not listed, so the value is only an upper bound of the port's slack. An optimistic model could then hide
under an inflated block value. Outputs are not affected, because the endpoint is the port itself.

The final revision's ``m_axis_tready`` hold shows it. Sign-off lists the port at 61.68 ps (to
``u_out_cdc.read_pointer[2]``), but its worst path ends at ``u_out_cdc.read_pointer[1]`` at 49.26 ps, where a
path from the flop's own output (45.26 ps) hides it. Against that path the top's 48.51 ps is 0.75 ps lower, not
13.2 ps. In the four flat runs below this is the only input port whose worst path is hidden.

We tried to give the comparison a true per-port reference: a flat run of the routed block (the ECO stage's
database) in the layout tool's timer, at SS for setup and FF for hold, each corner in its own session, with the
functional constraints after the clock tree and sign-off's own parasitics. It wrote the worst slack of the paths
from every input and the slack at every output. These runs (run top-views-2) read the databases and sign-off runs
of commit 78be416. They were scratch runs, and their script was not committed. Before
changing the comparison we held every path end of these runs against sign-off's report, endpoint by endpoint
where both name the same startpoint (flat minus sign-off, ps):

=============================  ===================  ===================  ===================  ===================
Flat run                       Base, setup SS       Base, hold FF        Final, setup SS      Final, hold FF
=============================  ===================  ===================  ===================  ===================
Output ports                   -0.04 to +0.11       0.00 to +0.12        -0.05 to +0.08       -0.04 to +0.08
Every path end, tool default   -21.3 to +1.6        -34.7 to +0.8        -39.0 to +1.8        -9.6 to +0.9
Every path end, joint off      -0.8 to +1.6         -0.7 to +0.8         -1.0 to +1.8         -0.7 to +0.9
=============================  ===================  ===================  ===================  ===================

The layout tool does not reproduce sign-off on port paths. By default its timer treats inputs of a gate that carry
one signal as switching together, which sign-off does not model. That moved port paths by up to 8.6 ps:

* ``m_axis_tready`` to ``u_out_cdc.read_pointer[2]``, final revision, hold at FF: 53.06 ps against 61.68 ps. This
  is the disagreement that the earlier trace saw at that endpoint, and it is on a port path.
* ``m_axis_tready`` to ``u_axis_out.m_axis_tdata[39]``, base revision, setup at SS: 109.19 ps against 116.16 ps.
  The ``OA332x1`` on the path reads 58.6 ps against 51.8 ps at the same input slew.

With that model turned off, through a command of the layout tool's own that the project's scripts may not hold,
every path end agrees within -1.0 to +1.8 ps. The rest is in the optimistic direction at SS, on ``pix_valid``
(+1.60 ps, base) and ``m_axis_tready`` (+1.66 ps, final). There the layout tool carries each arc's own output
slew, while sign-off carries the worst slew of all arcs of the gate (20.2 ps against 15.2 ps at the output of the
``AO22x1`` scan multiplexer in front of ``u_tile_asm.capture_valid``). A reference that reads up to 1.8 ps more
slack than sign-off would take almost half of the 4 ps tolerance, so we left the comparison as it was.

The comparison is therefore weaker than stated for input ports. The figures in the results above are top minus
the best value that sign-off lists for the port, which is not always the port's own worst path. A true reference
needs the worst path from each input in sign-off's own timer, or a layout tool timer that agrees with it. Neither
was done.

What a top must add
-------------------

The models leave out the block's exceptions given with ``-through`` or ``-to``. Reading the models' arcs, only the
reset pins cross between the clocks: every pixel and scan port is related to ``clk_core`` alone, and every
``m_axis`` port and ``scan_in[7]``/``scan_out[7]`` to ``clk_fabric`` alone. The crossings inside the block, at
the synchronizers and the output FIFO, never reach a port. A top that times these models must add:

* a maximum delay from each reset pin to each clock of one core period (909 ps) less 0.95 of that clock's latest
  insertion in the block, with ``-ignore_clock_latency``. Without it the timer relates the two clocks, whose edges
  come within 1 ps, and ``rst_core_n`` read -64.6 ps against ``clk_fabric``
* no ``set_clock_groups -asynchronous`` between ``clk_core`` and ``clk_fabric`` on these pins. With it, the arcs
  from ``rst_core_n`` to ``clk_fabric`` were no longer timed
* a hold cut from the reset pins, since the block cuts their hold and removal and the models carry no hold arc
* its own 5% derate on delays, which the models' clock-to-output arcs need, and none on the models' check arcs,
  which already hold the block's derate
* ``scan_en`` and ``scan_mode`` held at 0 in functional mode

The lines are in the top's constraints (``scripts/top_four.sdc``).

Not checked
-----------

* Shift mode. The models are functional only, so the scan ports were timed in functional mode alone.
* The top's own wires, pin access through the abstract's obstructions and a real clock tree at the top. The
  abstract was read and its pins linked, nothing more.
* The typical model (``fbc_typical.lib``) was not timed.
* Setup at FF and hold at SS were not compared.
* The flat run that separates parasitics from the models' own error was made on the base revision only.
* The models' clock tree arcs carry no derate. A top that times them with ideal clocks reads the block's tree
  without it.
* The reset bound still rests on the latest insertion and was not checked per register.
* The block value of an input port is an upper bound of its slack, as described above. No per-port reference was
  adopted, and hidden port paths other than those of the four flat runs were not searched for.
