.. ==============================================================================
.. release.rst    Runs R13 to R15 and E05, the release run of both revisions
.. ==============================================================================

=========================================================
Runs R13 to R15 and E05: Release Run of Both Revisions
==========================================================

1. Runs
=======

Release 1.0 is the ``make signoff THREADS=8 RELEASE=1`` of a clean clone
beside the locked limits, with an empty build folder. The target rebuilds the
base revision from synthesis to GDS, runs the whole ``signoff`` run of
``signoff/bmc.toml`` and the own checks, makes the ECO revision by
``make eco``, and runs the whole ``signoff`` run of ``signoff/bmc_eco.toml``
and the ECO's own checks. ``RELEASE=1`` gives both ``signoff`` runs the
release bars, under which no item may stand open and only the design's own
bench counts for the mutants. Run R13 was the first such run, at commit
937e0f2, and run R14 the second, at commit d84ed64. Run E05 is the ECO
revision that R14 made and signed off.

Before R13, the release bars were tried on the databases of R12 and E04 in
R12's clone. The base run (``signoff run signoff/bmc.toml --release``, 6
threads) ended in SIGNOFF PASS after 1,382 s. The ECO run was stopped once
R13 was under way.

2. Run R13 and the scan order
=============================

R13 passed every check of the base but ``record``:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 68, recorded as 80 (within 0.02)
   SIGNOFF FAIL bmc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The excepted endpoints are the pins that each exception of the constraints
covers. The reset exceptions of ``func`` covered 26 pins in R12 and 20 in R13
at the same inputs. The six pins that R13 lacked are antenna diodes on the
``rst_core_n`` net, which the timer counts as endpoints. The diodes follow the routes, and the
routes differed because the scan chains did. The placement and its reports
were equal to R12's, but chain 6 ended on ``u_ring.request_high[8]`` in R13
and on ``u_updater.reciprocal[12]`` in R12.

The scan stage orders each chain by nearest neighbour and breaks a tie in
distance by the order of its list, which it had sorted by instance handle.
The handles are addresses and change from run to run. Commit d84ed64 sorts
the list by instance name. Two scan runs on R13's placement then gave the
same order, and R14's scan stage gave that order too. R13 was stopped in its
ECO stage once R14's sign-off run had counted 80 excepted endpoints.

3. Run R14
==========

R14 ran on 8 cores of its own, while R13 and then CI used the other seven.
It ended with exit status 0 after 7,971 s (2 h 13 min). The base took
about 5,380 s of it: routing 1,484 s, the routed repair four rounds of
1,001 s together (the last two routed no net again), global placement 368 s,
the clock tree 130 s, and the whole ``signoff`` run 22 min. The ECO stage
took about 710 s and its whole ``signoff`` run 25 min.

The verdicts were the following lines, with the lock and the record compared.

.. code-block:: text

   SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults

The table gives the worst slack of each mode in both revisions. Shift and
capture share their worst paths. The hold slack at ss and tt ends at an SRAM
data pin (``u_snap3`` from ``u_capture.sample_word3[13]``) and rests on the
SRAM's typical view. At ff the worst hold path runs from the port
``ring_in_data[30]`` to ``u_ring.in_skid_data[30]``, and the worst at an SRAM
pin is +0.081 ns.

.. list-table:: Worst slack in ns (setup / hold), runs R14 and E05
   :header-rows: 1

   * - Mode and corner
     - ``bmc``, R14
     - ``bmc_eco``, E05
   * - func, ss_100C_1v60
     - +0.835 / +0.245
     - +0.783 / +0.245
   * - func, tt_025C_1v80
     - +3.818 / +0.124
     - +3.328 / +0.124
   * - func, ff_n40C_1v95
     - +4.759 / +0.077
     - +3.814 / +0.077
   * - shift and capture, ss_100C_1v60
     - +7.440 / +0.245
     - +7.440 / +0.245
   * - shift and capture, tt_025C_1v80
     - +8.712 / +0.124
     - +8.712 / +0.124
   * - shift and capture, ff_n40C_1v95
     - +9.186 / +0.077
     - +9.186 / +0.077

The worst setup path of ``func`` is ``u_updater.u_cordic.iteration[0]`` to
``u_updater.u_cordic.y[23]`` in the base, as in R12. In E05 the same path is
the worst at ss, 52 ps slower, and at tt and ff the band inputs bind with
their budget of 5.0 ns (``band2_sample[21]`` at tt). Other figures of the
base: 0.36% static drop on ``VPWR`` (6.43 mV), 124.9 mW on the workload, of
which 88.0 mW is the SRAMs' typical view (an estimate), 0.217 ns of skew at
the port registers, 104 ps of clock slew at tt, 2.09 m of wire, 41,944
placed cells and 47.85% utilization with taps.

Compared with R12, the new scan order changed the routes and the hold
repair. The worst hold at ff rose from +0.021 to +0.077 ns, the skew at the
port registers from 0.197 to 0.217 ns and the largest core clock arrival at
ss from 3.062 to 3.094 ns. Every figure of the record moved by less than 2%
of its value, or of the period for a slack.

After the run, ``signoff run --record`` on the databases of R14 and E05, on 7
and 8 threads side by side, ended in SIGNOFF PASS for both and wrote their
figures to ``signoff.csv``, which the file now holds in place of R12's and
E04's.

4. Own checks
=============

Every own check of both revisions passed. The insertion delay is the same in
the three modes.

.. list-table:: Insertion delay, own check, ss / tt / ff (ns), runs R14 and E05
   :header-rows: 1

   * - Clock
     - ``bmc`` mean
     - ``bmc`` largest
     - ``bmc_eco`` mean
     - ``bmc_eco`` largest
     - Cap
   * - ``clk_core``
     - 2.866 / 1.611 / 1.082
     - 3.094 / 1.757 / 1.179
     - 2.867 / 1.611 / 1.082
     - 3.094 / 1.757 / 1.179
     - 3.5
   * - ``clk_band``
     - 2.363 / 1.303 / 0.869
     - 2.701 / 1.487 / 0.981
     - 2.363 / 1.303 / 0.869
     - 2.701 / 1.487 / 0.981
     - 3.0

In both revisions the scan shift passed through all eight chains (118 band
flops, and 601 to 605 core flops in each of seven), both four-state runs
passed, no SDC limits clock-path slew, and the self-test saw each own check
fail on its bad input. Utilization of the base was 45.02% at the start and
46.87% final without taps, and of the ECO 46.90% final without taps and 47.88% with them.

5. The ECO revision
===================

E05 ran the ECO stage of ``runs/eco.rst`` unchanged on R14's base. The stage
counted its changes as below.

.. list-table:: Changes of run E05 against run R14, the stage's own count
   :header-rows: 1

   * - Change
     - Count
   * - cells added
     - 390, of which 235 antenna diodes and 155 repeaters
   * - cells moved
     - 166, of which 74 antenna diodes and 89 port buffers
   * - cells resized
     - 17
   * - nets routed again
     - 420

Sign-off counted 247 cells added or moved against the bound of 1,000,
and proved the final netlist equal to the base's. The functional repair
found 60 slew violations at ss in its first round and resized 17 cells, and
its second round found none. The ``shift`` and ``capture`` rounds changed
nothing, with the worst hold and removal slack at 0.080 ns.

6. Views
========

``make views`` on 8 threads in R14's clone, after the run, built the
hand-off views of both revisions in 281 s: GDS, abstract LEF, the final
netlist, the pin order, SPEF, the routed SDC and a Liberty timing model at
each of the three corners, and the SDC of each mode. Each model is written in
a session with one corner loaded, and is marked as an estimate in its first
line. The clock-to-output of ``ring_out_valid`` in the base's models was read
as a check of that: 3.740 ns at ss, 2.066 ns at tt and 1.367 ns at ff, at the
smallest load.

The pictures ``route.png`` and ``eco.png`` are the flow's ``final.png`` of R14
and E05, reduced to 640 pixels wide and 128 colours with ImageMagick's
``convert``.

7. Run R15, the repeat
======================

Run R15 is the same ``make signoff THREADS=8 RELEASE=1`` from a clean clone
of commit 519557a, which adds the records and the new ``signoff.csv`` to
d84ed64 and changes no input of a flow stage. It ended with exit status 0
after 6,922 s (1 h 55 min, with CI beside it for its first 11 minutes and
no other run), with SIGNOFF PASS for both revisions under the release bars
and every own check passing. Every text report of the base stages and the
final DEF of both revisions were equal to R14's byte for byte, and every
figure of both sign-off runs was equal to R14's and E05's. The flow
therefore repeats exactly on 8 threads from a clean checkout.

8. Seen and left
================

- Each round of the routed repair reports a slew of 0.73 ns at the output
  port ``coef_data[37]``, at its own limit of 0.73 ns, and finds no pin of
  that name to buffer, since the name is a port. Sign-off holds slew to
  0.75 ns and passed ``electrical``.
- The excepted-endpoint figure counts the antenna diodes on the reset nets,
  so it moves with the routes (section 2). The record holds it exactly.
- The SRAMs have a typical view only, so their paths, the SRAM hold slack and
  the power are estimates. No flat timing with the band combiner or the
  control ring was run.
