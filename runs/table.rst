Runs
====

Each run that decided something, with its record. Slack is at SS in functional mode, hold at FF.

=============  =======  ==============  ==========  ========  ========  ========  ====  ===========
Run            Commit   Stage reached   WNS (ps)    TNS (ps)  Hold      Overflow  DRC   Area (um2)
=============  =======  ==============  ==========  ========  ========  ========  ====  ===========
synth-orders   9e72754  synthesis       -12.7       -46.8     n/a       n/a       n/a   5,092
place-trial    5c4a6f9  placement       0.0         0.0       n/a       n/a       n/a   6,129
=============  =======  ==============  ==========  ========  ========  ========  ====  ===========
