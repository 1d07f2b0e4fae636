=============
Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. A second review of the plan
added five more cases. Each row gives the failing case, its severity, what
the plan now does and the test or run that covers it. Runs are runs of the
top-level testbench (named by their +test plusarg), and cases are cases of
the reference model in tests/cases/.

First review
============

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
R1    high      1,024 bins for 8,192 phases, and every        Phases 0 to 1,023 only. Search and detect       case phase_edges (p = 0 and 1,023 on
                hypothesis searched before detect, so users   alternate per hypothesis, the hypothesis is     different hypotheses), run double_drop; case
                were lost                                     stored with the user, and coherent segments     workload
                                                              span one symbol
R2    high      Despread and cancel in separate passes cost   One pass per user: cancel the previous user     run workload: figure pass_cycles, and six
                two passes per user                           and despread a new one, with a second NCO,      users in two groups take 3 passes
                                                              code generator and a 33-entry store
R3    high      Plain cross product runs away on alternating  Decision-directed cross product                 case alternating_data, run cases
                data with phase drift
R4    high      Clock gates closed in reset, so gated         Gate enable is the unit enable OR the reset     make xcheck (four-state run from X); runs
                registers never reset                                                                         core_reset and reset_min
R5    medium    The read wrap sends time back 8,192 chips     Wrap step at sample 0 in both NCOs, measured    case wrap_frequency, run cases
                and inverts half the symbols                  as in C4
R6    medium    Half-chip delay leaves half the user after    Two taps, p and p + 1, in despreading and       case half_chip, run cases (residual against
                single-tap cancellation                       regeneration                                    the model)
R7    medium    Toggle crossings with one reset alone         Synchronizers without reset, receivers follow   run reset_command,reset_table; crossing unit
                repeat, invent or lose commands               them while either reset is seen and for two     test (tests/unit/cdc)
                                                              cycles after
R8    medium    A reset tears a handshake: stale              Holding register without reset, senders hold    runs reset_config and
                configuration, or zero data with OKAY         acknowledge and data, abandoned handshakes      reset_command,reset_table; crossing unit
                                                              keep the old shadow and give ERROR              test
R9    medium    Toggled interrupt events lost when two        Sticky pending bits, level crossing,            run double_drop; crossing unit test
                arrive in consecutive core cycles             acknowledge clears
R10   low       Lane outline did not fit the column at 55%    Each level at 55% of its own core, lane         floorplan check in CI
                                                              outline from the core height and LANES          (scripts/check_floorplan.py)
R11   low       Eight lanes did not fit a fixed column width  Same as R10                                     floorplan check in CI
R12   low       Crossbar hops budgeted at 2 mm, in fact 3.2   Budget 3.3 mm, treated as critical top-level    placed timing report of bank-to-lane and
                mm                                            paths                                           lane-to-bank paths (run 001 records)
====  ========  ============================================  ==============================================  ============================================

Second review
=============

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
C1    high      A user 0.3 bin above hypothesis 1 is          A stronger peak within one chip of a DETECTED   case hypothesis_replace, run cases; case
                appended at hypothesis 0 and locks falsely    entry of the iteration replaces its phase,      workload (p = 389)
                at 180 degrees                                amplitude and hypothesis, compared at full
                                                              precision. Reports and passes start after the
                                                              last hypothesis
C2    high      A user 0.6 chip after phase 300 is stored at  p is the lower phase of the peak and its        case late_tap, run cases; case phase_edges
                301, so the part at 300 is never cancelled    stronger neighbour; bin 1,024 is searched so
                                                              that p = 1,023 keeps its pair
C3    medium    The cancel NCO takes a wrong frequency from   The store keeps each symbol's frequency word    case slow_carrier (p = 300, 1/16,384 cycle
                the stored phases of the wrap symbol          and the phase applied at sample 0, and the      per chip), run cases
                                                              cancel NCO replays both
C4    medium    The wrap step of 8,192 F multiplies the       The step is measured from the summed symbol-    case wrap_loop_error, run core_reset (the
                loop's frequency error by 8,192 chips         to-symbol angles since symbol 0 and             model still counts early symbol errors
                                                              extrapolates only p chips. Pairs across the     there, listed in the case)
                                                              wrap do not update the loop
C5    medium    A dropped symbol can take tlast with it and   One FIFO entry per lane is reserved for its     case tready_backpressure, run backpressure
                join two packets                              last symbol, and a pass starts only with LANES
                                                              entries free
====  ========  ============================================  ==============================================  ============================================

Revisions after RTL freeze
==========================

The post-freeze revisions (five lane chains, and the kit-update ECO) were
reviewed in the same way.

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
S1    high      The plan registered every lane input at its   scan_en and test_mode are only buffered at      make scanflush: both routed levels, started
                pin, scan_en and test_mode included. At the   the lane's pins. scan_in and scan_out are       in func mode, every chain checked from the
                change from func to shift the registered      registered by each chain's first and last       bit of its first shift edge; the fault
                enable is still 0 at the first edge, so 15    flip-flop                                       scan_en one edge late is caught at both
                of 16 chains lose their pattern                                                               levels
S2    medium    Rebuilding the clock tree below a lost        Each banned clock buffer is replaced in         leaf-arrival comparison of the ECO and
                clkbuf_16 re-parents its sinks, and a scan    place, every sink stays on its frozen leaf      frozen databases at both corners; hold at
                hop at +0.128 ns hold fails once its two      net, and each leaf's arrival stays within a     the fast corner in the ECO sign-off
                flops move more than that apart               stated tolerance of its frozen value
S3    low       The hclk chain cannot end near scan_out[15]   Chain 15 is exempt from the end-near-pin        floorplan and scan check in CI, which holds
                on the south edge, since its flops sit at     rule. Its ports have the fabric clock's 9.4     the 15 core chains to it
                the north edge                                ns budget
S4    low       An ECO legalization that moved one SRAM by a  Macro placement (SRAMs and lanes) is kept by    macro placement check of the ECO against the
                site passed sign-off and the budget count     a check of the ECO database against the         frozen database, seen to fail on a moved
                                                              frozen one                                      SRAM
====  ========  ============================================  ==============================================  ============================================

Review of the 115 MHz speed grade
=================================

The plan for the 115 MHz grade (plan, Speed grade 115 MHz) was reviewed
against the requirements, the released design's RTL and its run records,
for faults against the budgets when the core clock goes from 9.52 to 8.70
ns on the updated kit.

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
G1    high      A despread stage moves theta_i to the NCO     A despread stage only if the loop pays it       cases wrap_theta_chip23 and
                from edge 26 to 27. A user at p = 233 wraps   back before the CORDIC starts. The grade's      wrap_theta_chip24 at 8.70 ns in both grades'
                at w = 7,959 = 256 x 31 + 23, where the wrap  lane keeps the 105 MHz RTL (its despread met    benches, which fail on a theta one cycle
                rule takes theta_30, and would get theta_29:  at 8.70 ns in the trial), so theta_i still      late and on a chip-23 or chip-24 boundary
                233 chips of symbol 31 derotated 22.5         reaches the NCO at edge 26                      moved (tests/cases/README.rst)
                degrees wrong a quarter bin off (also p =
                489, 745, 1,001)
G2    high      Three loop stages and a despread stage make   No cycle added from the symbol register to      case handover_every_symbol and the older
                the handover phase for chip 20 ready at       the CORDIC start and to the handover phase.     cases with a residual frequency at 8.70 ns;
                edge 25, after the NCO takes it at edge 24,   The grade's lane is the 105 MHz lane, whose     the lane's assertion handover_in_time, which
                so from symbol 2 on every user with a         phase is written at edge 19                     fired at every handover after symbol 0 with
                frequency word is derotated with a stale                                                      the phase one cycle late
                phase
G3    low       The grade's added registers lengthen every    Same 16 top and 5 lane chains on the same       floorplan and scan check on the grade (10%
                chain, so a 1.0 test program of 1,613 shifts  ports under the same 10% rule; the grade's      rule), scan flush of the grade's routed
                loses bits                                    lengths are in the integration notes            netlists with their lengths
====  ========  ============================================  ==============================================  ============================================

Reading of the first full pass
==============================

A reading of the first full pass (sign-off runs 006 and 007) found these
faults in what had been built.

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
F1    medium    Six of the 15 core chains held a 3,005-flop   Five chains a lane of about 1,202, and each     floorplan and scan check in CI (longest core
                lane chain and nine held 685 flops, so each   of the 15 core chains carries one lane chain    chain within 10% of the mean, fails on a
                pattern took 3,005 shifts where 1,613 would   and about 411 top flops                         joined chain); scan flush of both routed
                do                                                                                            netlists
F2    medium    scan_out[7] was driven in func mode by a      Each core chain begins and ends on the flop     floorplan and scan check in CI (chain ends
                register in the user table across the die,    nearest its own scan pins, which sit in pairs   within 1,000 um of their pins, fails on a
                and flat timing missed by 0.050 ns            in the channel beside the frame banks           moved end); flat timing
F3    high      The plan and the lane's interface said every  Same as S1                                      Same as S1
                lane input is registered, scan_en and
                test_mode included
F4    medium    Flat timing counted the top's port budgets    The budget counts from the register that the    make flat-timing, ss and ff, func and shift
                from a mean over the lanes' flops too, while  top's own timing takes as its reference, and
                the top's sign-off counts from its own        the flat run uses that same register
                registers
F5    low       make signoff had not run in one call since    One make signoff from a clean checkout at the   record of the frozen database in runs/
                its flat-timing step was added                frozen database's commit
F6    low       The delivery did not say that metal fill is   The block is delivered without metal fill,      plan, "Floorplan"; README
                missing                                       which the chip's fill step adds, so density
                                                              was not checked at block level
F7    medium    The first frozen top failed func mode's port  Each top scan_out is the AND of its chain's     sign-off clocks check (port skew at every
                skew at ss: four chain ends, port registers   last flop and test_mode, so no chain end is a   corner, both modes); scan flush of the
                through scan_out, sat 0.864 ns after the      port register in func mode                      routed top
                mean on a clock branch that the router took
                round the frame banks
====  ========  ============================================  ==============================================  ============================================

Found by the gate-level four-state check
========================================

The four-state bench run on the routed netlists (``make xcheck-gates``,
written after the clean sign-off of release 1.1) found one fault that the
RTL run had hidden. Revision B fixes it. The databases of releases 1.0 and
1.1 keep it as an erratum.

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
X1    high      The AHB slave keeps its reset-wait state and  Closed for markab_desp_revb and                 xcheck-gates passes on both revisions
                the transfer it holds through reset, so a     markab_desp_115_revb by revision B, whose       (key xcheck_gates_revb) and fails on the
                power-up or scan state in it is answered      reset defines the state from a record of the    three released tops (listed in
                after reset: an ERROR response on an idle     starts at the last reset edges. Open for the    signoff/pending); the probe with
                bus, or a register, command or core access    released databases, with the firmware           --expect-idle passes on both revisions;
                                                              workaround in the integration notes             make ahb-unit and ahb-unit-released-fails
====  ========  ============================================  ==============================================  ============================================

Review of revision B
====================

The plan's section "Revision B: the AHB slave's reset" was reviewed against
the requirements, the released slave's RTL, the interface and integration
notes and the sign-off command's description of its frozen and equivalence
checks. The plan was changed as stated.

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
B1    medium    hresetn rises inside the setup window of      A record of the starts at the last two reset    ahb-unit: the synchronized reset forced
                edge E1 and the synchronized reset ends       edges, with the start itself, holds a           one edge late with a transfer at the first
                after E3, not E2. A transfer taken at E1      transfer from any of the last three reset       edge after hresetn rises, and a transfer
                would be dropped by a record of two reset     edges. Only the synchronized reset is read      at each of the last three reset edges
                edges
B2    medium    [frozen] without wires lets the router move   Every other net is held as special wiring       [frozen] with every layer in each
                neighbouring nets and clock trunks, which     while the patch's nets are routed, and their    revision's configuration; leaf arrival
                shifts leaf arrivals and grows the mask       wiring is spliced in                            against the base (checks-revb); the mask
                change                                                                                        change report of run 016
B3    low       The top's mutant score stands at the release  The testbench takes transfers at each reset     mutants in each revision's sign-off and
                bar, and a mutant drawn in the new logic      edge after hresetn rises, and the mutant        release runs, and the draw of each fixed
                could survive the locked bench                draw of each fixed RTL ran before sign-off      RTL in run 016
B4    low       A claim that every register is defined        The claim covers the state register, the        ahb-unit: bounded proof from a free and
                cannot be proved, since the write and read    held-transfer registers and the outputs         from an unknown start state, on both
                data registers have no reset                                                                  RTLs
B5    low       The revisions' own checks left out flat       The revisions run the grade's own checks,       checks-revb of both revisions in make
                timing, the banned-cell census and the        with leaf arrival against the base              signoff
                floorplan and scan check
====  ========  ============================================  ==============================================  ============================================

Review of revision C
====================

The plan's section "Revision C: a revision field and spare cells" was
read against the requirements, the released register file and AHB
slave, revision B's ECO scripts and run record, the top's placement regions
and the sign-off command's description of its structure, constraint,
frozen and equivalence checks. The plan was changed as stated.

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
C1    high      The ID reaches hrdata with no register on     The patch is rooted at every changed register   make revc: the roots of the comparison
                the way, so a patch rooted at changed         and output, found by comparing the base's       (hrdata[4] and [8] at 105 MHz) and the
                registers alone is empty and the top still    routed netlist with the resynthesized one,      outputs that the tie cells reach; the
                reads 0x4D44_0001                             and at every output that a tie cell reaches     testbench's ID reads on each revision C
                                                                                                              configuration; equivalence with the RTL
C2    high      A spare flip-flop with its clock tied is an   Each spare flip-flop's clock joins the leaf     whole sign-off of each revision C
                unclocked register, which the constraint      net of the nearest register; the flops are      database; leaf arrival against the base
                check refuses                                 added sinks in [frozen] and leaf arrival        with spare_* as added sinks; spare-pins
C3    medium    A spare group outside a placement region      A spare inside a region joins the region's      spare-coverage on each final DEF, and its
                cannot serve a cell inside it, whose          group; the plan places every spare wholly       planted gap; the router's placement check
                region gives its sites to members alone       inside a region or wholly outside
C4    medium    Spares under held wires leave pins that the   Every net routed again is under except in       [frozen] of each revision C database;
                router cannot reach, and a rerouted lane      [frozen], written from the change list; lane    revc-views-compare (LEF equal, Liberty
                port net moves a timing arc                   spares keep off the port register rows and      arc by arc); top sign-off on the new lane
                                                              the wires of the port paths, and no spare       views
                                                              flip-flop joins a port register's clock
C5    medium    Synthesis folds the revision field's          The module carries keep_hierarchy, so           tie-check after each synthesis, and
                constants into the read multiplexer and the   synthesis keeps its borders, and the tie        tie-check-fault on a copy with bit 3
                tie cells drive nothing                       check reads each bit's net to its gate and      folded; the metal-only stage's test
                                                              its hrdata output
====  ========  ============================================  ==============================================  ============================================

Run 018 built all four revision C databases and ran the tests above as far
as its record says: both lanes passed sign-off, and the tops' sign-off runs
and several of the own checks named here are open (README, "Open items and
weaknesses").

Defects found after release, mended in revision D
=================================================

These were found by cases run against the released design, outside the
testbench, and are mended in revision D (plan, "Revision D: the stop rule
and the lock threshold's reset copy").

====  ========  ============================================  ==============================================  ============================================
#     severity  failing case                                  fix                                             covered by
====  ========  ============================================  ==============================================  ============================================
D1    high      A stop that meets the first samples of a      Ingest keeps an empty flag, withdraws tready    the testbench's stop_rule on both RTLs (it
                frame, or comes after an early tlast, loses   while stopped and empty, and the sequencer      fails on revision B's); sign-off's bench,
                samples; one after a finished discard leaves  closes ingest in any cycle while stopped,       mutants and equivalence on both revision D
                ingest open for good                          once empty with tready low at the edge          tops
D2    medium    After a core reset the core's copy of         The reset copy is 384, as LOOP resets           the testbench's lock_reset; the crossing
                lock_threshold is 256, so a frame whose                                                       unit test's reset vector, which fails on
                copy a reset interrupts judges lock against                                                   the released RTL (cdc-unit-released-fails)
                256
D3    medium    SRAM address and mask pins were held to       Sign-off holds them to the views' 0.5 ns; the   sign-off's electrical check on both
                1.5 ns of slew on a false reason: the views'  ECO buffers every pin over 0.35 ns on the       revision D tops; the released tops' misses
                tables end at 0.04 ns                         base's extracted wires                          listed with their figures
====  ========  ============================================  ==============================================  ============================================

Run 019 built both revision D tops and ran these tests; both pass sign-off.
