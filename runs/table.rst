Runs
====

Each run that decided something, with its record. Slack is at SS in functional mode, hold at FF. The synthesis row
gives the synthesis estimate at 10 orders, before any layout.

=============  =======  ==============  ==========  ========  ========  ========  ====  ===========
Run            Commit   Stage reached   WNS (ps)    TNS (ps)  Hold      Overflow  DRC   Area (um2)
=============  =======  ==============  ==========  ========  ========  ========  ====  ===========
synth-orders   9e72754  synthesis       -34.0       -222.7    n/a       n/a       n/a   5,092
place-trial    5c4a6f9  placement       0.0         0.0       n/a       n/a       n/a   6,129
cts-trees      0aa5284  clock tree      -0.9        -0.9      +5.9      n/a       n/a   6,681
route-1        fda8f98  sign-off        +2.7        0.0       +7.9      0         0     6,839
route-2        d2e404d  sign-off pass   +3.2        0.0       +9.4      0         0     6,462
=============  =======  ==============  ==========  ========  ========  ========  ====  ===========
