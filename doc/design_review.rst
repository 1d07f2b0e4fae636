=============
Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. A second review of the plan
added five more cases. Each row gives the failing case, its severity, what
the plan now does and the test or run that covers it. Runs named
``+test=NAME`` are runs of the top-level testbench, and ``case NAME`` is a
case of the reference model in ``tests/cases/``.

First review
============

===  ========  ===============================================  ===============================================  ==============================================
#    severity  failing case                                     fix                                              covered by
===  ========  ===============================================  ===============================================  ==============================================
R1   high      1,024 bins for 8,192 phases, and every            Phases 0 to 1,023 only. Search and detect        case ``edge_phases`` (p = 0 and 1,023 on
               hypothesis searched before detect, so users       alternate per hypothesis, the hypothesis is      different hypotheses), run ``+test=edges``
               were lost                                         stored with the user, coherent segments of
                                                                 one symbol
R2   high      Despread and cancel in separate passes cost       One pass per user: cancel the previous user      testbench figure ``pass_cycles`` in
               two passes per user                               and despread a new one, with a second NCO,       ``+test=workload``, passes = groups + 1
                                                                 code generator and a 33-entry store
R3   high      Plain cross product runs away on alternating      Decision-directed cross product                  case ``alternating``, run ``+test=loop``
               data with phase drift
R4   high      Clock gates closed in reset, so gated             Gate enable is the unit enable OR the reset      four-state run from X (``make xcheck``) and
               registers never reset                                                                              ``+test=resets``
R5   medium    The read wrap sends time back 8,192 chips and     Wrap step at sample 0 in both NCOs (now          case ``wrap_frequency``, run ``+test=wrap``
               inverts half the symbols                          measured, see C4)
R6   medium    Half-chip delay leaves half the user after        Two taps, p and p + 1, in despreading and        case ``half_chip``, run ``+test=loop``
               single-tap cancellation                           regeneration
R7   medium    Toggle crossings with one reset alone repeat,     Synchronizers without reset, receivers follow    ``+test=cdc_resets``
               invent or lose commands                           them while either reset is seen and for two
                                                                 cycles after
R8   medium    A reset tears a handshake: stale configuration    Holding register without reset, senders hold     ``+test=cdc_resets``
               or zero data with OKAY                            acknowledge and data, abandoned handshakes
                                                                 keep the old shadow and give ERROR
R9   medium    Toggled interrupt events lost when two arrive     Sticky pending bits, level crossing,             ``+test=backpressure``
               in consecutive core cycles                        acknowledge clears
R10  low       Lane outline did not fit the column at 55%        Each level at 55% of its own core, lane          floorplan check in CI
                                                                 outline from the core height and LANES
R11  low       Eight lanes did not fit a fixed column width      Same as R10                                      floorplan check in CI
R12  low       Crossbar hops budgeted at 2 mm, in fact 3.2 mm    Budget 3.3 mm, treated as critical paths         placed timing report of bank-to-lane and
                                                                                                                  lane-to-bank paths
===  ========  ===============================================  ===============================================  ==============================================

Second review
=============

===  ========  ===============================================  ===============================================  ==============================================
#    severity  failing case                                     fix                                              covered by
===  ========  ===============================================  ===============================================  ==============================================
C1   high      A user 0.3 bin above hypothesis 1 is appended     A stronger peak within one chip of a DETECTED    case ``best_hypothesis``
               at hypothesis 0 and locks falsely at 180          entry of the iteration replaces its phase,
               degrees                                           amplitude and hypothesis. Reports and passes
                                                                 start after the last hypothesis
C2   high      A user 0.6 chip after phase 300 is stored at      ``p`` is the lower phase of the peak and its     case ``late_pair``
               301, so the part at 300 is never cancelled        stronger neighbour
C3   medium    The cancel NCO takes a wrong frequency from       The store keeps each symbol's frequency word     case ``cancel_wrap``
               the stored phases of the wrap symbol              and the phase applied at sample 0, and the
                                                                 cancel NCO replays both
C4   medium    The wrap step of 8,192 F multiplies the loop's    The step is measured from symbol 0 and the       case ``wrap_error``
               frequency error by 8,192 chips                    latest symbol, and extrapolates only p chips.
                                                                 Pairs across the wrap do not update the loop
C5   medium    A dropped symbol can take tlast with it and       One FIFO entry per lane is reserved for its      ``+test=backpressure``
               join two packets                                  last symbol, and a pass starts only with
                                                                 LANES entries free
===  ========  ===============================================  ===============================================  ==============================================
