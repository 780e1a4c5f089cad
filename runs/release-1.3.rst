.. ==============================================================================
.. release-1.3.rst    Runs R22, E12, G19 and P12, the release run of four levels
.. ==============================================================================

====================================================================
Runs R22, E12, G19 and P12: Release Run of Four Levels
====================================================================

1. Run
======

Release 1.3 is the ``make signoff THREADS=8 ONE_PIPE_THREADS=7 RELEASE=1``
of a clean clone of commit e2b8251 beside the locked limits, with an empty
build folder. The target built the base ``bmc`` on 8 threads (run R22) and
then its ECO revision ``bmc_eco`` (run E12). Beside them, on 7 threads, it
built the speed grade ``bmc_90`` (run G19) and then the derivative
``bmc_one_pipe`` (run P12). Each level went from the RTL to GDS, and each
whole ``signoff`` run had the release bars, under which no item may stand
open, with the lock and the record compared. Each level's own checks
followed its sign-off. The run started at 04:24 and ended at 08:24 with
exit status 0 after 14,383 s (4 h 0 min).

Commit e2b8251 differs from the commits of runs R20, E10, G16 and P11 only
in the routed repair of the derivative (a855575) and in text. Every final
DEF and netlist of the release run is byte-equal to that of the earlier
run, and of the figures in the four sign-off reports only the bench's
simulation time differs.

.. list-table:: Final databases of the release run against the earlier runs
   :header-rows: 1

   * - Level
     - Run
     - Earlier run
     - Final DEF and netlist
     - Sign-off figures that differ
   * - ``bmc``
     - R22
     - R20 (routes of R19), R21 (clean clone of c817b2e)
     - equal to both
     - RTL simulation time, 21.87 s against 16.77 s
   * - ``bmc_eco``
     - E12
     - E10 on R20
     - equal
     - RTL simulation time, 18.68 s against 20.50 s
   * - ``bmc_90``
     - G19
     - G16, G18 (clean clone of c817b2e)
     - equal to G18's, which equals G16's
     - RTL simulation time, 20.19 s against 21.58 s (G18)
   * - ``bmc_one_pipe``
     - P12
     - P11 (routes of P06)
     - equal
     - RTL simulation time, 29.83 s against 30.80 s

P12 is the first layout of the derivative on the mended RTL that was
built from the RTL in one run. P11 took the routed repair of commit
a855575 on the routes of run P06, which commit a3ff8a1 had built, so the
release run shows that the scripts at one commit build it.

2. The base and its ECO revision, runs R22 and E12
==================================================

The base reached its GDS after 89 minutes. Its stages took 5,362 s, of
which routing took 2,276 s and the routed repair with its hold passes
1,956 s. The repair ended clean in its fourth round. Its sign-off ended at
06:30, after 36 minutes, of which DRC took most:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1324 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, and the self-test showed each of its nine cases
failing on its bad input (148 s). The ECO stage then made the revision in
1,144 s of stage time, with its GDS at 07:02, and its sign-off ended at 07:38:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off counted 166 added and 82 moved cells, 3 resized and 399 nets
routed again. Every own check of the revision passed, and its self-test
showed both of its cases failing on their bad inputs.

3. The speed grade and the derivative, runs G19 and P12
=======================================================

The speed grade reached its GDS after 85 minutes (routing 2,665 s, routed
repair with hold passes 1,296 s, clean in three rounds), and its sign-off
ended at 06:25 in SIGNOFF PASS with 30 checks passed. The derivative's part
started at 06:36, once the speed grade's own checks had ended. It reached
its GDS at 07:50 (routing 2,397 s, routed repair with hold passes 1,387 s,
clean in three rounds), and its sign-off ended at 08:16 in SIGNOFF PASS
with 30 checks passed. Every own check of both levels passed.

.. code-block:: text

   SIGNOFF PASS bmc_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmc_one_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults

4. Result
=========

The four levels of release 1.3 are signed off under the release bars, and
every own check passed. The figures of each level follow. Hold figures at
an SRAM pin and the power rest on the SRAMs' typical view and are
estimates.

.. list-table:: Levels of release 1.3
   :header-rows: 1

   * - Level
     - Run
     - Setup at ss
     - Hold at ff
     - Port-register skew at ss
     - ``clk_core`` insertion at ss, mean and largest (own check)
     - Placed cells with diodes
   * - ``bmc``
     - R22
     - +0.699 ns
     - +0.062 ns
     - 0.313 ns
     - 3.019 and 3.348 ns
     - 42,130
   * - ``bmc_eco``
     - E12
     - +0.699 ns
     - +0.062 ns
     - 0.313 ns
     - 3.020 and 3.348 ns
     - 42,538
   * - ``bmc_90``
     - G19
     - +0.124 ns (core clock 11.111 ns)
     - +0.026 ns (an SRAM data pin, estimate)
     - 0.211 ns
     - 3.078 and 3.283 ns
     - 42,385
   * - ``bmc_one_pipe``
     - P12
     - +0.694 ns
     - +0.093 ns
     - 0.385 ns
     - 2.808 and 3.213 ns
     - 31,050

The scan chains of the base and its revision hold 118, 603, 603, 601,
601, 601, 601 and 602 flops, those of the speed grade 118, 610, 611 and
five of 609, and those of the derivative 118, 462, 459, 459, 458, 459, 459
and 459, each shifted in simulation. The largest output slew at ss was
0.483 ns (``coef_data[46]``) in the base, 0.116 ns in the speed grade
(``coef_data[5]``) and in the derivative (``coef_data[13]``). The ECO
revision's own checks do not include it, and ``scripts/output_slew.tcl``,
run by hand on E12's final database with its own check's parasitics at ss
after the release run, read 0.236 ns at ``ring_out_data[1]``.

``make views THREADS=8`` then built the hand-off views of the four levels
in the same clone in 740 s, with exit status 0. Each corner's parasitics,
timing and SDC came from an OpenROAD session of that corner alone, and each
timing model from another. The base's rising clock-to-output at
``coef_data[0]`` reads 4.623, 2.508 and 1.648 ns at ss, tt and ff at the
tables' smallest slew and load.

Not run in this release run: the spare cells and the metal-only revision,
which the build leaves out without ``SPARES=1``, and CI, which was run on
its own.
