Design review
=============

The plan was reviewed before design work, by reading the requirements and the plan and working concrete cases
through them. A second set of cases came later from a reading of the plan alone. Every case that held is listed
below with the fix that went into the specification, and the bench run, assertion or flow check that covers it. The
bench runs are named by their ``+test`` argument.

First review
------------

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
R1    At W = 512 the reader started a band while line 7 was still  high      The reader starts a band only after its last     runs ``widths`` (W = 8,
      being written into macro 3, so 32 reads met writes on a                sample is written, then one tile every 16        16, 24, 512) and
      single-port macro.                                                     cycles; the set is free 7 cycles before the      ``workload``; assertion
                                                                             writer returns.                                  in ``tile_asm``
R2    With raw tiles at full rate, tile n+1's header was written   high      The header is the first word of the packer's     run ``workload`` (raw and
      to staging before tile n's fifth payload word.                         own stream, ahead of a three-word queue.         coded tiles, bit exact,
                                                                                                                              latency figure)
R3    48% for the base and 52% for the final revision cannot both  high      Utilization counts standard cells and taps       floorplan check script on
      hold if the macros count as used area.                                 over the core area not covered by macros.        the placed layout
R4    ``rst_core_n`` alone dropped ``m_axis_tvalid`` between       high      Each pin resets its own domain at once and the   runs ``reset_core``,
      fabric edges and left the packet without ``tlast``.                    other through a synchronizer; ``axis_out``       ``reset_fabric``,
                                                                             completes an open packet with padding beats.     ``reset_both``
R5    Pin channels of 6 um and the staging macros left rows        medium    Narrow channels carry wires only, under hard     sign-off's early tap check
      without taps and a staging macro's pins facing the other.              blockages; the staging macros stand back to      and the floorplan check
                                                                             back, the eastern one mirrored.                  script
R6    ``m_axis_tlast`` and the previous orders had no reset, so    medium    Both take the reset; a stripe's first tile       four-state reset check;
      the first tile after reset could differ from the model.                uses the start order 3.                          runs ``reset_both``,
                                                                                                                              ``config``
R7    A 512-wide stripe followed by a 384-wide one stalls the      medium    None in the structure, since the sets turn over  run ``narrowing``
      writer for about 256 cycles.                                           by band; the interface note states the bound
                                                                             2 (W1 - W2).
R8    The fakeram Liberty's own clock power added to the macro     medium    The flow and sign-off read a copy of each        the Liberty copy script;
      power that the specification gives.                                    fakeram Liberty without internal power.          sign-off power report
R9    The coder read orders that the next tile had already         low       The coder latches its own copy of the ten        run ``orders``
      replaced.                                                              orders with the header.
R10   With fallback disabled a tile can pass 1,024 bits, past the  low       Placement by the offset modulo 128; the header   run ``fallback`` (with
      10-bit offset.                                                         size field has 11 bits. With ten orders no       fallback disabled, up to
                                                                             tile found passes 789 bits.                      789 bits)
R11   The size limit of 100,000 cells lets synthesis run to        low       None: the limit is a ceiling against a runaway   run records of the cell
      150,000 cells before it fails.                                         synthesis; the size target is met with           count per ``N_ORDERS``
                                                                             ``N_ORDERS``.
====  ===========================================================  ========  ===============================================  ===========================

Second review
-------------

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
S1    Clearing the crossing FIFO's pointers asynchronously on      high      Each side clears its pointer on its own clock    run ``reset_core`` (no
      ``rst_core_n`` could show a false non-empty state to the               edge, only while it sees the other side in       false beat with
      fabric side, which would send a stale beat.                            reset; the fabric side reads nothing while a     ``m_axis_tready`` at 1)
                                                                             core reset is seen.
S2    Reloading the previous orders at a stripe boundary corrupts  high      No reload: a tile that starts a stripe carries   runs ``workload`` and
      either the old stripe's last tile or the new one's first.              a flag, and ``band_stats`` uses the start order  ``config`` (stripes back to
                                                                             3 for it.                                        back)
S3    A fabric-only reset cleared ``pix_ready`` through an         medium    ``pix_ready`` falls through its D input one      run ``reset_fabric``
      asynchronous clear, late in the cycle and outside timing.              cycle before the synchronized reset clears the   (``pix_ready`` only moves
                                                                             other core registers.                            on ``clk_core`` edges)
S4    After a fabric-only reset the codec goes on mid-stripe with  medium    Sample beats are discarded up to the next        run ``reset_fabric``
      no agreed restart point.                                               ``pix_first``; the configuration survives a
                                                                             fabric-only reset.
====  ===========================================================  ========  ===============================================  ===========================

Review of the final revision
----------------------------

The final revision's sections of the interface note and the specification were reviewed against the requirements.
The codes, the ladder, the windows and the costs were recomputed for every u from 0 to 4092, and the candidates that
can win were found by an exact search over the counts of coefficient values in each band. The size bounds, the
pipeline and the start and reset cases were worked through step by step. The six cases below held, and the other
cases showed no fault.

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
F1    The previous candidates only reached 0 to 22, so window      medium    The ladder ends at Golomb-Rice order 11: 22      model self-test (ladder,
      base 18 and candidate 27 were never evaluated, base 16 and             candidates, b = min(max(p - 5, 0), 12), and no   windows, dropped orders);
      exponential-Golomb orders 10 to 15 never won, and 8 of the             exponential-Golomb order above 9. A window       coverage and mutants of the
      28 exponent units never changed an output.                             spans six orders.                                final sign-off
F2    The sections gave base 18 as the only unused one. In bands   low       The interface note lists candidates 19 and 21    model self-test (round
      with u at most 2046, exponential-Golomb order 9 and                    as never chosen in every band but the HH bands   trips counted by band);
      Golomb-Rice order 11 never win either.                                 2, 5 and 8, which use them.                      coverage of the final
                                                                                                                              sign-off
F3    Band 9 of the last code cycle at Golomb-Rice k = 5 and       medium    The specification now says that the coder's      final bench runs
      u = 40 (7 bits): its second stage at c46 read the next                 first stage registers each lane's k and code     ``orders``, ``mixed``,
      tile's order from the copy taken at c45 and gave 6 bits.               bit with the value. The RTL already did, and a   ``workload``; mutants of
                                                                             copy that reads the copy register fails every    the final sign-off
                                                                             bench run.
F4    The interface note gave S <= 1,472 bits and the              low       S <= 1,280 bits (10 payload beats, 11-beat       model worst-case search
      specification 1,280, so a bench could accept a coded packet            packets) is given once, as the bound that        (1,094 bits); final bench
      of 11 or 12 payload beats.                                             verification checks. The 11-bit size field and   runs ``fallback``,
                                                                             the 13-word reserve stay as margin.              ``fallback_final``
F5    The start window began at order 1, so a flat first tile      low       Start and reset candidate 5 (exponential-Golomb  model self-test (flat
      (all samples 512) coded to 142 bits in 2 payload beats,                order 2), whose window is 0 to 9. The tile       tiles, window ends, start);
      against 75 bits in the base revision.                                  codes to 80 bits.                                final bench runs
                                                                                                                              ``config``, ``reset_core``,
                                                                                                                              ``reset_both``
F6    The sections fixed N = 10 (clamp 18, seven orders) without   low       The final revision fixes N = 10. ``N_ORDERS``    model self-test (windows);
      saying whether ``N_ORDERS`` stays a parameter.                         stays a parameter of the base revision, and the  elaboration of the final
                                                                             final sources refuse any other value.            sources in synthesis
====  ===========================================================  ========  ===============================================  ===========================
