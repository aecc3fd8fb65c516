# Moers-DMS

Moers-DMS is the TD-SCDMA DwPTS and midamble scanner of a drive-test receiver
chip, in IHP SG13G2 at 120 MHz. For each dwell it searches one subframe for the
32 SYNC-DL codes at every half-chip lag, keeps the eight strongest, captures
the TS0 midamble of a later subframe and solves the joint least-squares 16-tap
responses of up to eight co-channel cells by Gauss-Seidel passes of FFT-based
deconvolution. The host reads the results over a daisy-chained control ring.
The block is flat, with nine SRAMs, three asynchronous clocks with root stop
gates on the core and sample domains, full scan and an L-shaped outline. The
specification is in doc/ (start with doc/plan.rst).

![Placed design, run P1](runs/place.png)

The design is not signed off. It is placed at full size and meets 120 MHz at
placement; clock trees, routing and the whole sign-off run are the next work.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, 3% uncertainty, 5% derates | +0.974 ns worst slack at placement | P1 |
| smp_clk, ring_clk setup | 32.552 ns, 50 ns | +17.7 ns, +22.0 ns at placement | P1 |
| Cells | about 31,000 | 74,675 (70,036 without buffers), LANES 8; open | S2 |
| Starting utilization over the L | 53% | 51.7% (2,720 x 1,720 um less a 480 x 520 um notch) | P1 |
| Estimate, eight cells, four passes | 56,000 cycles | 52,906 cycles | bench workload |
| Stop within (requirement 2) | 6 cycles | 3 | bench stop_restart |
| Restarted sample domain accepts within (requirement 2) | 8 cycles | 4, or 6 after a reset release | bench stop_restart, soft_resets |
| 100 random stops and restarts a domain, under 50,000 core cycles | no lost or duplicated word, no unknown output | pass (48,400 core cycles) | bench stop_restart |
| Port budgets, derates, exceptions, constraint coverage | locked limits | pass (early check on the global placement) | CI |
| Recovery and removal (requirement 1), hold, skew 0.6 ns, insertion 2.7 ns, IR drop 3%, DRC, LVS | | not run yet | |

Figures come from commit b7417c8 and the runs recorded in runs/. The cell count
is the open miss listed in signoff/pending.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches, the sign-off checks that need only
the sources (lock, design, the twelve bench runs and mutants), the flow through
global placement with its checks (unconstrained endpoints, unmatched
constraints, macros, supplies, floorplan and scan targets), an equivalence proof
of that netlist against the RTL, and the early constraint check. Other targets:
`make vectors` regenerates the bench vectors from the model, `make place`,
`make timing-place` and `make picture` build and read the placed design, and
`make signoff` runs the whole sign-off from a clean build to GDS.

The project needs the installed `signoff` command, which is its sign-off, the
IHP SG13G2 PDK under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Yosys and OpenROAD. The tools used for synthesis, layout,
simulation and equivalence, with their versions, are listed in tools/README.rst.

## Known weaknesses

- The cell count is more than twice the requirement (runs/synthesis.rst).
- Five mutants of the sign-off draw survive the bench (the mutant bars pass):
  an odd-slot pruning case and a passes-register change in the estimator whose
  directed tests did not catch the drawn form, a write-enable change in the
  estimator that appears unobservable, the bypass of the core control reset
  synchronizer, which zero-delay simulation cannot show, and a snapshot clear
  in the ring.
- The crossing buffer's read enable and u_mid's address pass through a few
  gates between flops and the macro pins.
- The estimator's passes approach the least-squares fit, but after four passes
  the taps are not yet close to the least-squares taps (doc/design_review.rst).
