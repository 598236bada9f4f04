Four-block top on release 1.3
=============================

Release 1.3 ties one gate input inside ``band_stats`` and leaves the output port paths of the base revision as
they were in release 1.2. We ran ``make top-timing`` on the base revision's release 1.3 views and on its sign-off
run with the timing group (``signoff run --only timing,equiv,rtl,frozen,structure,crossings``, verdict PARTIAL,
all 13 checks that ran passed), and traced the one miss that release 1.2 left open.

Miss
----

The miss of release 1.2 is still there, with the same figures in every instance::

    miss: hold FF u_fbc_0/m_axis_tdata[79]: top 132.78 ps against the block's 128.22 ps, +4.56 ps

One other port came within 1 ps of the 4 ps tolerance, ``m_axis_tdata[63]`` hold at FF (119.78 against 115.96
ps, +3.82 ps). Every other port read at most +2.86 ps.

Cause
-----

The sign-off path starts at the ``clk_fabric`` port, which the driving cell ``BUFx4_ASAP7_75t_L`` drives through
a wire of about 1 kOhm and 12 fF to the root buffer. It runs through two clock buffers to the ``SDFHx1`` register
``u_axis_out.m_axis_tdata[79]``, whose ``QN`` drives a 1.2 kOhm net across the east strip, then an ``INVx1`` and
the port buffer ``output3049``. A flat run of the routed block in OpenROAD, with sign-off's libraries, SPEF and
constraints, gave the sign-off slack to the last digit (128.225 ps). We then changed one thing at a time:

* the model's constraints, without the driving cell and with the top's 21.17 ps slew on ``clk_fabric``, which is
  how the model writer sees the port
* the views' SPEF in place of sign-off's
* the layout tool's timer, with the views' database and libraries, in place of OpenROAD
* the model's table in place of that flat run, at the top's slew and load

=================================================  ==================  ==================
Term (hold at FF, top less sign-off, ps)           ``tdata[79]``       all 130 outputs
=================================================  ==================  ==================
Clock port wire                                    +1.92               +1.91 to +1.92
Views' extraction against sign-off's               +2.68               +0.15 to +2.68
Model writer's timer against sign-off's            +0.00               -0.00 to +0.03
Table interpolation                                -0.04               -0.12 to -0.04
Total                                              +4.56               up to +4.56
=================================================  ==================  ==================

The two large terms:

* Parasitics. The views' SPEF came from the layout tool's own extraction, sign-off's from OpenROAD's. On the
  ``QN`` net the layout tool extracted 9.36 fF against 8.66 fF, which slowed the register by 1.7 ps and the port
  buffer by 0.3 ps. The longer the output net, the larger the term, so ``tdata[79]`` and ``tdata[63]`` lead.
* Clock port wire. At sign-off the driving cell drives the port wire as an RC net: 12.27 ps to the pin, no wire
  delay after it, and 29.2 ps of slew at the root buffer. At the top the same cell drives the model's pin
  capacitance (12.27 fF) as one load, 8.44 ps, and the model adds the wire's delay from an ideal edge at the pin,
  4.72 ps, with 36.9 ps of slew at the root buffer. The top clocks the register 1.92 ps later. This holds for every
  register of both clocks: 1.62 ps (``clk_core``) and 1.89 ps (``clk_fabric``) at SS, 1.83 and 2.12 ps at FF with
  the new models.

The models' table index for load is the total load at the pin, the model's own 0.24 fF pin capacitance included,
so the top's 10.24 fF is the block's 10 fF. A flat run at 20 ps and 11.28 fF gave the table's 140.62 ps (derated
133.59 ps) within 0.01 ps.

Fix
---

The views now take OpenROAD's extraction with the kit's rules and the via resistances of its correlation file,
which is how sign-off extracts the layout (``flow/extract.tcl``, ``views.mk``). The SPEF equals sign-off's below
the header date. The tolerance stays at 4 ps: the clock port wire is a model error of at most 2.1 ps, and the
largest residual after the fix is 3.34 ps, on ``pix_valid`` setup, where the model writer's timer carries each
arc's own slew and sign-off the worst slew of the scan multiplexer's output (1.44 ps).

We rebuilt the three models in our own build folder with ``make build/views/fbc_fast.lib build/views/fbc_slow.lib
build/views/fbc_typical.lib VIEWS_THREADS=1`` (16 s a corner) and ran ``make top-timing`` on the same layout and
sign-off run.

===============  ====================  ====================  ====================  ====================
Port group       Setup SS, before      Setup SS, after       Hold FF, before       Hold FF, after
===============  ====================  ====================  ====================  ====================
``pix_*``        -4.53 to +0.33        -1.53 to +3.34        -0.45 to +2.05        -1.71 to +1.83
``m_axis_*``     -7.62 to -1.98        -2.02 to +2.14        -1.02 to +4.56        -2.00 to +2.08
``scan_*``       -1.86 to +0.86        +2.04 to +2.12        -1.00 to +0.50        -1.85 to -1.79
``rst_*``        -45.37 to -29.98      -43.09 to -25.52      not timed             not timed
Misses           4                     0
===============  ====================  ====================  ====================  ====================

With the same parasitics on both sides, every group is now centred on the clock port term: the top clocks later,
so inputs read more setup and less hold slack, and outputs the reverse. ``make top-timing-bad`` still refuses the
short ``pix_valid`` arc, on exactly the four instances.

Models renewed
--------------

``make views views-update`` and ``make views-final views-update-final`` then renewed the committed models of both
revisions from the release 1.3 layouts (commit a20e049). ``make top-timing`` against the base's sign-off run above,
and ``make top-timing-final`` against the final revision's run of the same checks on ``signoff/fbc_final_eco.toml``
(verdict PARTIAL, 13 checks that ran passed), each compared 1,472 port checks with 0 misses. The release record
gives the figures of the release run.

Not done
--------

* The final revision was not traced term by term; its comparison has no miss.
* The clock port term was not fixed. A model cannot show a driver into a resistive wire, and a root buffer beside
  each clock pin would change the tree of a frozen layout. Writing the models with the driving cell on the clock
  pins would put a cell into every arc that a chip's own tree does not have.
* A model writer with sign-off's slew handling was not tried.
