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
``make handoff``            a missing fast Liberty, an empty LEF, a Liberty without a   each fails with the name of the view
                            port, the slow view named as the fast one, a LEF of the     and the fault, exit 1
                            wrong size, a SPEF without five nets
``make check-floorplan``    the R3 placement with an SDC that lacks the case analysis   ``FAIL: ... does not hold scan_en at
                            of ``scan_en``                                              0``, exit 1
==========================  ==========================================================  =====================================
