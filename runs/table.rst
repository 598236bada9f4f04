Runs
====

Each run that decided something, with its record. Slack is at SS in functional mode, hold at FF. The synthesis rows
give the synthesis estimate at 10 orders, before any layout. The runs from hold-buffers on are recorded in
``hold-buffers.rst`` (hold-buffers, macro-taps), ``final-synth.rst``, ``final-route.rst``, ``top-views.rst``,
``release-1.0.rst`` (release-trial, release-1.0), ``recovery-1.1.rst`` (hold-correlation-1, recovery-trials,
recovery), ``release-1.1.rst`` (release-1.1), ``spares-1.2.rst`` (spares), ``release-1.2.rst`` (release-1.2),
``eco-1.3.rst`` (eco-1.3), ``top-trace-1.3.rst`` (top-trace-1.3), ``release-1.3.rst`` (release-1.3),
``release-2.0.rst`` (release-2.0-a, release-2.0), ``release-2.1.rst`` (release-2.1), ``grade-1200.rst``
(grade-measure, grade-1 to grade-7, grade-signoff) and ``padding-2.2.rst`` (padding-1, padding-2, signoff-2.2).
From padding-1 on, a row with four figures gives the 1.1 GHz base, the 1.1 GHz final revision, the 1.2 GHz base and
the 1.2 GHz final revision. Rows with two figures give the base revision first and the final
revision second. A sign-off row with a count of checks ran only those checks (``--only``), and gives an area only
where the placement check was among them. The hold-buffers run is the base revision's netlist with the pixel port
branch.

==================  =======  ===================  ========  ========  =====  ========  =====  ==========
Run                 Commit   Stage reached        WNS (ps)  TNS (ps)  Hold   Overflow  DRC    Area (um2)
==================  =======  ===================  ========  ========  =====  ========  =====  ==========
synth-orders        9e72754  synthesis            -34.0     -222.7    n/a    n/a       n/a    5,092
place-trial         5c4a6f9  placement            0.0       0.0       n/a    n/a       n/a    6,129
cts-trees           0aa5284  clock tree           -0.9      -0.9      +5.9   n/a       n/a    6,681
route-1             fda8f98  sign-off             +2.7      0.0       +7.9   0         0      6,839
route-2             d2e404d  sign-off pass        +3.2      0.0       +9.4   0         0      6,462
hold-buffers        32d0994  sign-off, 3 checks   +33.1     0.0       +9.4   0         0      n/a
final-synth         696ef9e  synthesis            +13.3     0.0       n/a    n/a       n/a    5,348
final-route-1       3d7191b  sign-off, 8 checks   +8.5      0.0       +8.4   0         0      n/a
macro-taps          7f7871d  sign-off, 3 checks   +3.1      0.0       +4.3   0         0      n/a
final-route         6e32d92  sign-off pass        +21.5     0.0       +10.1  0         0      6,649
release-trial       eaaa226  release pass, both   +3.2,     0.0       +9.4,  0         0      6,462,
                                                  +21.5               +10.1                   6,649
top-views           a37e584  four-block top       n/a       n/a       n/a    n/a       n/a    n/a
release-1.0         6719a35  release pass, both   +3.2,     0.0       +9.4,  0         0      6,462,
                                                  +21.5               +10.1                   6,649
hold-correlation-1  90a5777  hold correlation     n/a       n/a       n/a    n/a       n/a    n/a
recovery-trials     90a5777  sign-off, 5 checks   +29.2,    0.0       +6.1,  0         n/a    6,221,
                             (trial 16)           +31.9               +8.6                    6,498
recovery            cf76de5  sign-off pass, both  +29.3,    0.0       +5.8,  0         0      6,211,
                                                  +31.5               +6.6                    6,490
release-1.1         f297631  release pass, both   +29.3,    0.0       +5.8,  0         0      6,211,
                                                  +31.5               +6.6                    6,490
spares              e2e1401  sign-off, all but    +33.0,    0.0       +6.8,  0         0      6,272,
                             record, both         +22.2               +4.9                    6,577
release-1.2         9c4dae4  release: base and    +33.0,    0.0       +6.8,  0         0      6,272,
                             final ECO pass,      +22.2               +4.9                    6,577
                             final 26 of 30
eco-1.3             ddcad29  sign-off, 13         +33.0,    0.0       +6.8,  0         n/a    n/a
                             checks, both         +22.2               +4.9
top-trace-1.3       a20e049  four-block top       n/a       n/a       n/a    n/a       n/a    n/a
release-1.3         c94fbde  release pass, all    +33.0,    0.0       +6.8,  0         0      6,272,
                             three                +22.2               +4.9                    6,577
grade-measure       dce8e07  sign-off, timing     -5.1,     -27.3,    +6.8,  n/a       n/a    n/a
                             only (1.3 at 833)    -14.6     -189.5    +4.9
grade-1             09edb5f  routed, layout tool  -5.3      -5.3      +7.5   0         n/a    n/a
grade-signoff       84a4fdc  sign-off, 26 of 30,  +21.0,    0.0       +6.9,  0         0      6,329,
                             bench items open     +12.4               +6.3                    6,581
release-2.0-a       b716199  release: base 26 of  +21.0,    0.0       +6.9,  0         0      6,329,
                             31, final stopped    +12.4               +6.3                    6,581
release-2.0         29a47f8  release: 27 of 31    +21.0,    0.0       +6.9,  0         0      6,329,
                             each, bench items    +12.4               +6.3                    6,581
                             fail
release-2.1         35c9e0f  release pass, both   +21.0,    0.0       +6.9,  0         0      6,329,
                             grades' bench items  +12.4               +6.3                    6,581
padding-1           073776e  sign-off, timing     +27.0,    0.0       +5.9,  n/a       n/a    n/a
                             only, four layouts   +31.5,              +6.5,
                                                  +9.6,               +7.3,
                                                  +23.7               +6.4
padding-2           5e15d2f  sign-off, timing     +14.5     0.0       +6.0   n/a       n/a    n/a
                             only, 1.2 GHz base
signoff-2.2         5e15d2f  sign-off pass, all   +27.0,    0.0       +5.9,  0         0      6,307,
                             four                 +31.5,              +6.5,                   6,572,
                                                  +14.5,              +6.0,                   6,323,
                                                  +23.7               +6.4                    6,585
==================  =======  ===================  ========  ========  =====  ========  =====  ==========
