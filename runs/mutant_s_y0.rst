Surviving mutant of the received-spectrum arm
=============================================

The sign-off's draw left one survivor in the estimator's sequencer that the
locked bench does not see::

  rtl/dms_est.sv:1368: bit 0 of a constant inverted in 'S_Y0: begin', in the logic of u_est.run_last

The sequencer's states are numbered in the order of ``state_t``, so ``S_IDLE``
is 0 and ``S_Y0`` is 1. With bit 0 inverted, the label of the ``S_Y0`` arm
reads 0, the code of ``S_IDLE``.

What the mutant changes
-----------------------

If the whole arm moved, ``S_Y0`` would fall into the ``default`` arm and go
back to idle with ``est_busy`` high. A copy of the RTL with the label changed
to ``5'd0`` does exactly that, and the unit bench fails every case with ``no
est_done``, as the locked bench would. The survivor is therefore the change
in the multiplexer of ``run_last`` alone, as the sign-off names it. Only three
arms load ``run_last`` besides ``S_Y0`` (``S_C0``, ``S_MERGE`` and ``S_NEXT``),
each with 6, and none of them has the code 0, so the selects stay one-hot:

* In ``S_Y0`` the load of 6 at tick 131 is lost, and ``run_last`` keeps its
  value.
* In ``S_IDLE`` the estimator loads 6 when tick is 131 at an edge of the
  estimate gate. Out of reset that edge comes only with ``est_start`` or
  ``scan_en``, and the load gives the value that the next transform sets
  anyway.

The reset sets ``run_last`` to 0, and the first code spectrum of an estimate
loads 6, which stays until the next reset. So the lost load matters only in
an estimate with no cell that follows a reset with no estimate of a cell in
between. There the received spectrum's transform runs stage 7 and stage 0
after its six stages, until ``run_stage`` wraps round to 0. The received
spectrum is written into ``u_resid`` during stage 6, so the responses and the
pruned mask are unchanged, but ``est_done`` comes 152 cycles later, two
stages of 76 cycles. A probe bound to the transform's starts showed it:

=======================  =============================  ============
RTL                      stages of the received run     ``empty``
=======================  =============================  ============
unchanged                1 to 6                         1,077 cycles
mutant                   1 to 6, 7, 0                   1,229 cycles
=======================  =============================  ============

At the block's ports the mutant cannot be seen. The dwell sequencer
(``dms_dwell``, state ``MERGE``) goes to the report when no cell is found or
the cell limit is 0, and it starts the estimator only with one cell or
more. The mutant is not equivalent at the estimator's own ports, though, so
it is killed in the estimator's unit bench.

Check
-----

``tests/unit/est/tb_est.sv`` keeps the cycles of ``empty`` from its first run,
which comes after other estimates. After the resets in the fill of the first
inverse it resets the estimator once more and runs ``empty`` as the first
estimate after that reset. The run must give the vectors and exactly the same
number of cycles.

The mutant was built as a copy of ``rtl/dms_est.sv`` in ``build/mutant_s_y0/``
(not kept). The copy moves the load from one arm to the other and keeps its
condition, which is what the changed select does:

.. code-block:: text

   1354a1355,1357
   >           if (tick == 10'd131) begin
   >             run_last <= 3'd6;
   >           end
   1378d1380
   <             run_last     <= 3'd6;

The bench ran from a copy of its file list that names this file, in the
simulator and in Verilator 5.046::

  make unit-bench UNIT_BENCH=build/mutant_s_y0/tb_est.f
  make unit-verilator UNIT_VERILATOR_BENCHES=build/mutant_s_y0/tb_est.f

Results
-------

The mutant with the new bench failed in both simulators with

.. code-block:: text

   FIGURE estimate_cycles 1229 (empty, 0 cells, 4 passes)
   PASS empty
   FAIL empty after a reset took 1229 cycles, 1077 after other estimates
   TEST FAILED

==============================  ===========================  ===========================
Run                             bench before                 bench with the check
==============================  ===========================  ===========================
RTL, simulator                  TEST PASSED                  TEST PASSED
RTL, Verilator                  TEST PASSED                  TEST PASSED
mutant, simulator               TEST PASSED                  TEST FAILED, 1,229 cycles
mutant, Verilator               TEST PASSED                  TEST FAILED, 1,229 cycles
whole arm moved, simulator      not run                      TEST FAILED, no ``est_done``
==============================  ===========================  ===========================

``make unit`` and ``make unit-verilator`` pass with the new check.

The sign-off's mutant check was not run again, and its draw does not run the
unit bench, so the locked bench still lets this mutant through. The copy
stands in for the sign-off's own mutation by our reading of its line, which
only the failure of the whole-arm copy supports.
