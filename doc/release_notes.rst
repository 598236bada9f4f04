Krennerite-FBC release notes
============================

Release 1.0
-----------

Release 1.0 hands both revisions of Krennerite-FBC to chip integration. Both were rebuilt from commit 6719a35 on a
clean checkout with an empty build folder, and both passed the whole sign-off and its release bars in that one run
(run record ``runs/release-1.0.rst``).

The release contains:

* the base revision (exponential-Golomb orders), RTL in ``rtl/`` as frozen at commit 2cec4d7
* the final revision (Golomb-Rice orders added), the patches of ``eco/`` applied to the base's sources by ``make
  final-source``
* the benches, constraints, layout scripts and sign-off configurations that rebuild both layouts to GDS
* the abstract and the SS, TT and FF timing models of each revision, committed in ``views/base/`` and
  ``views/final/``, which sign-off holds to the ones built from the released layouts
* the database, GDS, netlist, SPEF and mode constraints of each revision, which ``make views`` and ``make
  views-final`` build from the layouts and which are not committed
* the integration notes (Krennerite-FBC integration notes) and the interface note

Signed off
~~~~~~~~~~

============================  ========================================================================
Configuration                 Result
============================  ========================================================================
``signoff/fbc.toml``          ``SIGNOFF PASS`` with 29 checks, and with the release bars 30 checks
``signoff/fbc_final.toml``    ``SIGNOFF PASS`` with 30 checks, and with the release bars 31 checks
project checks                0 failed on either layout
============================  ========================================================================

The base revision meets 1.1 GHz at SS with +3.2 ps of setup and +9.4 ps of hold slack, the final revision with
+21.5 ps and +10.1 ps. Both code one tile per 16 cycles, with a latency of 41.23 and 42.24 cycles. Power at the
typical corner is 44.7 mW and 45.6 mW, and the static drop 0.88% and 0.92%, both estimates that rest on the
specification's fixed macro power.

Open
~~~~

* The fakeram macros have typical timing views only and no layout. Every path through them is an estimate, and the
  chip's GDS must supply the memories under their names.
* No chip floorplan has read the views. The project's own four-block top routed every pin and timed every port
  within 4 ps of the block's sign-off, without a top clock tree, top wires or shift mode. For an input port the
  block's value is an upper bound of its slack, since sign-off lists one path per endpoint.
* The final revision fills 49.7% of the frozen outline, planned at 52%, because its logic grew 6.4% and not 8%.
* The base revision keeps 3.2 ps of setup margin at SS, and about 1,000 hold buffers in each revision pad ends that
  already met the repair's margin.
* Six mutants survive in each revision, each reasoned unobservable at the ports, and the random-state reset runs
  are on the RTL only.

The README lists every open item.
