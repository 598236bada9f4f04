Final revision at its first synthesis
=====================================

The final revision adds Golomb-Rice orders with an escape to the order choice and one code bit per band to the
header. Its size was planned at about 8% over the base's 29,162 synthesized cells (near 31,500). We counted it at
its first synthesis, with ``N_ORDERS`` = 10 and the base's synthesis script and settings, and again after the review
of its specification changed the candidate ladder.

Results
-------

Both rows were synthesized on 4 threads from the base's sources with the patches of ``eco/`` applied. The base was
synthesized again the same way on the same day and gave its recorded 29,162 cells. Slack is the synthesis report's,
with ideal clocks and no layout.

===========================  =======  ========  ===========  =========  ==========  ==========
Sources                      Commit   Cells     Growth       Registers  Area (um2)  WNS (ps)
===========================  =======  ========  ===========  =========  ==========  ==========
base                         rtl/     29,162    n/a          10,531     5,092.8     -11.0
final, 28 candidates         6e0878a  31,241    +7.1%        10,895     5,369.9     -14.2
final, 22 candidates         696ef9e  31,030    +6.4%        10,895     5,348.5     +13.3
===========================  =======  ========  ===========  =========  ==========  ==========

Synthesis is flat, so there is no count by module. By the RTL, the 364 extra registers are the length units' second
stage, the fifth bit of the ten previous candidates and the code bits in the coder, and the rest of the growth is
the Golomb-Rice term and the code multiplexer in each of the 40 length units and the Golomb-Rice codeword in the
coder's four lanes. The review ended the ladder at Golomb-Rice
order 11, because exponential-Golomb orders 10 to 15 can never win, and that took 211 cells off.

At the first synthesis the three failing endpoints of the final revision lay in the length units' first stage,
from the first-of-stripe flag with 71 loads. After the review the worst path is in ``haar_xform``, which the final
revision does not change.

Growth against the plan
-----------------------

The final revision grows by 6.4%, against the planned 8%. We did not pad or cut the function to meet the plan,
and the plan's figure for the final revision is corrected to the measured 31,030 cells. The outline was frozen from
the base's routed area times 1.08, so the final revision fills less of it than planned: the floorplan check measured
50.7% on its first routed layout (``make check-floorplan-frozen``, commit 3d7191b), against the 52% that the
outline was sized for.
