Own checks and how each was seen to fail
========================================

Each of the project's own scripts was run once on a bad input when it was
written, to see that it fails. The bad inputs were built in scratch folders
outside the project and are not kept.

==========================  ==========================================================  =====================================
Check                       Bad input                                                   Result
==========================  ==========================================================  =====================================
``make scan-sim``           chain 3 with one flop skipped (SCD of flop 300 taken from   ``SCAN FAIL chain 3: expected length
                            two places up); SCD tied to its own Q; a missing, a         1555, the stream comes out after 1554
                            truncated and a broken netlist                              shifts``, exit 2; each other case fails
``make clock-report``       R1 layout with the real limits; a clock buffer output       R1 fails insertion (3.074 ns) and
                            disconnected; a placed layout without wires; malformed      skew; the others fail with a named
                            arrival lists                                               cause, exit 1
``make xcheck``             RTL copy without the reset of ``dwell_cells``; RTL copy     ``XCHECK FAIL``, 3,016 and 4,286
                            without the scan output tie; no SRAM models                 failures; elaboration error, exit 2
``make stop-record``        RTL copy with a sample stop 4 cycles later; a truncated     ``STOP RECORD FAIL`` on the limit, the
                            log; a stop line edited to 7 cycles; a probe edge edited    counts, the figure mismatch or the
                                                                                        probe edge, exit 1
``make handoff``, abstract  copies of the R3 hand-off with the notch's outline written  ``FAIL moers_dms.lef has 0 outline
                            as one rectangle; the stock abstract, which blocks the      polygons on OVERLAP, not one``, and a
                            notch; one pin moved by 10 um; the width set to 2,700 um;   named fault in each other case, exit
                            the VDD pin left out                                        2 from make
``make handoff-check``      the release 1.0 abstract read against the R4 DEF, whose     26 lines ``FAIL moers_dms.lef pin
                            26 sample pins stand 0.3 um inside the notch edges; a       fe_i[0] does not touch the notch
                            copy of the pin table that names the south edge for         west side edge that the pin table
                            ``ring_clk``; a copy without the row of ``ctl_in_frame``;   names``, one for ``ring_clk`` and
                            no pin table                                                one for ``ctl_in_frame``, exit 1;
                                                                                        no table stops the script
``make handoff``, netlists  a netlist without ``dwell_error`` and with 9 bits of        ``FAIL moers_dms.v lacks port
                            ``scan_in``; the logical netlist given as the physical one  dwell_error`` and the width of
                                                                                        ``scan_in``; VDD and VSS missing
``make handoff``, Liberty   the slow model with ``dwell_done`` related to               no late or early arc between
                            ``ring_clk``; the fast model with 20 ps added to every      ``dwell_done`` and ``core_clk``;
                            check value of ``fe_valid``; the slow model renamed as the  ``fe_valid`` off by 20.0 ps; all 124
                            fast one; the fast model missing                            values off by 33 ps to 2.6 ns;
                                                                                        missing
``make handoff``, SPEF      the fast SPEF with a unit of 1 pF; the slow SPEF from the   unit 1 against the scale 0.88; 118 of
                            router's own extraction; the slow SPEF without five nets    124 values off by 11 to 74 ps;
                                                                                        ``lacks the net of`` each
``make clock-report``       the fast SPEF without its C_UNIT line; parasitics for the   ``no C_UNIT in the header``;
                            slow corner only; the R3 placement without wires            ``parasitics for ['slow']``, exit 1;
                                                                                        no SPEF is written, exit 2 from make
``make check-floorplan``    the R3 placement with an SDC that lacks the case analysis   ``FAIL: ... does not hold scan_en at
                            of ``scan_en``                                              0``, exit 1
``make check-floorplan``    the R4 placement, whose 26 sample pins stand 0.3 um inside  ``FAIL: pin fe_i[0] is on the
                            the notch edges                                             elsewhere edge, not the notch edge``,
                                                                                        one line for each of the 26, exit 1
``make stop-record``, with  the log of a passing run with ``--stop-limit 2``; RTL       ``STOP RECORD FAIL`` in each case,
the gate monitors           copies whose root gates take their enable one flop later,   on the limit, on the bench's figure
                            whose core gate passes one edge in 64 while stopped, or     against the monitor's (3 against 4),
                            whose gate has no latch; logs with the summary missing, a   or on the monitor's errors; the bench
                            line garbled or an event dropped                            itself passed the three RTL copies
``flow/exceptions.tcl``     the functional constraints without the case analysis of     13,996 failures, ``covers ... SCD,
                            ``scan_en``                                                 whose scan enable is not held at
                                                                                        0``, exit 1
delivered constraints       the functional constraints with ring_clk's reference on     setup 34.6 ps and hold 123.6 ps off
against the sign-off        an SRAM clock pin; the committed shift constraints, which   the sign-off, exit 1; ``still needs
                            source the helper                                           the helper``, exit 1
``flow/pin_table.py``       a budget of ``fe_*`` changed to 12.0 ns; a shift delay of   exit 1 with the cause named in each
                            ``scan_in`` changed to 7.0 ns; an unknown SDC command; a    case
                            missing SDC; a pin 49 um off its edge; a DEF without pins
``make check-floorplan``    the G1 placement with the test enable of the local clock    ``FAIL: 1 local clock gates ... take
                            gate ``u_agc.u_cg_block`` moved from scan_en to a new       their test enable from elsewhere
                            sg13g2_tielo cell, and again to scan_mode; the stop gate    than scan_en`` in the first two
                            ``u_smp_gate`` moved to scan_en; a trial placement whose    cases, ``does not take scan_mode``
                            gates stayed where the placer put them                      in the third, ``111 local clock
                                                                                        gates lie over 50 um from their
                                                                                        registers`` in the last, exit 1
``make check-floorplan``    the R5 placement with ``u_est.u_cg_residual_write`` moved   ``FAIL: 1 local clock gates lie over
                            1,000 um east; the R5 floorplan without the open row of     50 um``; ``FAIL: utilization 48.0%
                            the starting utilization in signoff/pending; the same with  is not within 1.5 of 53.0%``; ``the
                            the target set to 48%, where the listed row then names a    open row ... lists a target that is
                            target that is met                                          met``, exit 1 each
``flow/scan_swap.tcl``      the G1 floorplan with one local clock gate's test enable    FLW-0905 naming the source (port
                            on scan_mode, on a tie to 1 and on its own enable net; a    scan_mode, a tie to 1, the enable's
                            stop gate on scan_en; one local gate tied low               driver), FLW-0904 for the stop
                                                                                        gate, each stopping the step; the
                                                                                        tied gate is moved onto scan_en
``make scan-sim``           the routed G1 netlist with the test enable of the local     ``SCAN FAIL chain 7: 4163 of 4163
                            clock gate ``u_corr.u_cg_window`` tied to 0                 bits wrong``, 3 of 10 chains fail,
                                                                                        exit 1
``make fill-timing``        R6 at 7.692 ns; R6 at 8.333 ns; the 8.333 sessions with     ``FAIL floating func slow: setup
                            the capacitance rows removed and floating hold at the fast  -0.0371 ns``; ``FAIL floating func
                            corner set to -0.0100 ns; the same with grounded setup at   slow: 1 capacitance violations`` and
                            the slow corner set to -0.0500 ns                           two with grounded fill; ``FAIL
                                                                                        floating func fast: hold -0.0100
                                                                                        ns``, each a non-zero exit; the last
                                                                                        passes with ``NOTE grounded func
                                                                                        slow``, as it must
``make fill-timing``        a floating session with an added 1.0 ns slew limit; the     1,393 slew violations read, as many
                            floating SPEF cut after 1,000 of 66,658 nets; a SPEF with   as the timer counts, and ``FAIL``;
                            its header alone; the 8.333 sessions judged at 7.692 ns;    ``routed net _001138_ has no
                            one session file deleted                                    parasitics``; STA-1670 at read_spef;
                                                                                        ``core_clk period 8.333 ns, expected
                                                                                        7.692 ns``; ``missing``, each a non-
                                                                                        zero exit
``make clock-report-fill``  R6 with the insertion limit set to 2.1 ns; the floating     ``grounded: FAIL slow: core_clk
                            clock summary deleted                                       insertion 2.194 ns is over 2.1 ns``
                                                                                        and the same for floating (2.125 ns),
                                                                                        exit 2; ``clock_summary.csv:
                                                                                        missing``, exit 1
``make grade-paths``        a path list with its header alone, as a run whose slack     ``FAIL ...: no endpoints, so the
                            threshold lay below the worst slack gives it                threshold of its run lay below the
                                                                                        worst slack``, exit 1
``make sync-slack``         a copy of the routed DEF with the synchronizers' first      ``FAIL no synchronizer first stage``,
                            stages renamed                                              exit 1
``make unit-seeds``         the unit benches with ``tb_ring`` as it was, its reset      0 of 4 ``tb_ring`` seeds pass, exit 2
                            asserted from time zero
``make sim-grade``          the bench at 7.692 ns with ``workload`` listed as a miss,   ``FAIL ... is a listed miss but did
                            and stop_restart listed with a cause it does not show       not fail on its cause alone`` for
                                                                                        both, exit 1
``make stop-record``        with ``STOP_LENGTH_MISS``, the log of the 8.333 ns run;     ``the run's length was listed as a
                            the 7.692 ns log without the listing; the 7.692 ns log      miss but the bench did not fail on
                            with its mismatch line changed                              it alone``; ``51912 core cycles,
                                                                                        limit below 50000``; the first and
                                                                                        an unparsed line, each ``STOP
                                                                                        RECORD FAIL``
``make liberty-compare``    copies of the grade's slow model cut after 3,000 lines,     ``FAIL`` naming the file in the
                            without one ``;``, missing, without the early clock to      first three cases; ``only in
                            output group of ``dwell_done``, and with ``rst_n``'s setup  moers_dms_slow.lib, no known cause``
                            to ``core_clk`` 20 ps later; a grade session log that       for each of its four tables; ``up to
                            shows 8.333 ns; the 120 MHz fast log missing                20.0 ps ..., no known cause``; ``shows
                                                                                        no core_clk at 7.692 ns`` and ``at
                                                                                        8.333 ns``, exit 1 or 2 from make
``make handoff-grade``      an empty hand-off folder                                    ``FAIL .../moers_dms_slow.lib is
                                                                                        missing``, exit 2 from make
``make powerup``            the AGC block counter without its asynchronous reset        agc_hold fails on 21 of 32 seeds, so
                            (``make powerup-fault``); the generator on a bench copy     the fault target passes; ``chip
                            whose boot reset lasts 250 ns, and on an RTL copy whose     reset of the boot: expected the text
                            synchronizer module is renamed; a run with a 3 s time-out;  once`` and ``no instance of
                            ``--planted`` on the unchanged RTL                          dms_reset_sync``, exit 1; ``V NONE
                                                                                        timeout``, counted as a failure, exit
                                                                                        1; ``FAIL the planted fault was not
                                                                                        caught``, exit 1
``powerup-release-fault``   a patch that changes only a comment of the synchronizer     ``FAIL the planted fault was not
                            (``make powerup-release-fault``)                            caught by a mismatch alone``, exit 2
                                                                                        from make
``make powerup-mutant``     a patch that changes only a comment of the sorter unit      ``FAIL the planted fault was not
                                                                                        caught by a mismatch alone``, exit 2
                                                                                        from make
``make reset-mask``         the RTL of release 1.4 with the entry reset; the RTL with   ``FAIL row 2: u_dwell.dwell_done
                            the dwell port's mask but the core still reading            (flop) depends on
                            ``u_agc.gain``; a table row that matches nothing; a         u_dwell.fsm_done_tgl`` and 11 more on
                            synchronizer row whose destination is not a first stage; a  the dwell port; ``FAIL no row for
                            malformed mask term; a solver that answers unknown          u_dwell.gain``; a named ``FAIL`` in
                                                                                        each other case, 22 for the unknown
                                                                                        answers, exit 1
``make reset-mask-fault``   a patch that changes only a comment of the dwell port       ``FAIL the planted fault passed the
                                                                                        check``, exit 2 from make
``tb_ring``, reset order    the bound of two core_clk edges between ``core_open``       ``FAIL ... core soft reset asserted
                            falling and the core soft reset raised to 40                21 core_clk edges after core_open
                                                                                        fell``, exit 1
``delivered-sdc-check``     R9 with no listed miss; R9 with ``func:slow:setup`` listed  ``FAIL setup slack differs from the
                            as well, which lies within 5 ps; R9 with                    sign-off run by more than 0.005
                            ``func:fast:hold`` listed in place of the setup             ns``; ``FAIL setup slack is a listed
                                                                                        miss but lies within 0.005 ns``; both
                                                                                        lines for the hold, exit 2 from make
==========================  ==========================================================  =====================================
