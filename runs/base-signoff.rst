.. ==============================================================================
.. base-signoff.rst    Run R12, sign-off of the base revision
.. ==============================================================================

==================================================
Run R12: Sign-off of the Base Revision
==================================================

1. Run
======

Run R12 is ``make signoff`` on 8 threads from a clean clone of commit
202d1c6, beside the locked limits, with an empty build folder. It rebuilt
``bmc`` from synthesis to GDS, ran the whole ``signoff`` run and then every
own check, and ended with exit status 0 after 5,684 s (1 h 35 min). Routing
took 2,044 s, the routed repair three rounds of 702 s together, global
placement 392 s and the whole ``signoff`` run 25 min.

Compared with run R10 the flow has the clock tree of run R11 (see the record
of that run), the global route with met4 not held back (the global-route
layer study), the macro-pin antenna buffer of the routed repair and its slew
held to 0.73 ns. The RTL is the frozen one of commit 3abac57.

2. Sign-off
===========

The tool's verdict was the following line. The lock was compared, and every
check was judged.

    SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst slack of each mode is given below. Shift and capture share their
worst paths. Hold at ff ends at an SRAM data pin, so it rests on the SRAM's
typical view and is an estimate.

.. list-table:: Worst slack, run R12
   :header-rows: 1

   * - Mode
     - Setup at ss (ns)
     - Worst setup path
     - Hold at ss / tt / ff (ns)
     - Worst hold path
   * - ``func``
     - +0.826
     - ``u_updater.u_cordic.iteration[0]`` to ``u_updater.u_cordic.y[23]``
     - +0.092 / +0.035 / +0.021
     - ``u_capture.sample_word3[15]`` to ``u_snap3`` ``din0``
   * - ``shift``, ``capture``
     - +7.450
     - ``u_sequencer.frame_ack[0]`` to ``u_capture.u_ack0_sync.stage1``
     - +0.092 / +0.035 / +0.021
     - as ``func``

Other figures of the run: 0.36% static drop on ``VPWR`` (6.43 mV), 124.9 mW
on the workload, of which 88.0 mW is the SRAMs' typical view and 13.1 mW the
clock network (an estimate), 0.197 ns of skew at the port registers, 0.403 ns
of clock skew, 106 ps of clock slew, 2.09 m of wire, 41,854 placed cells and
47.85% utilization with taps.

3. Own checks
=============

Every own check passed. The insertion delay is the same in the three modes.

.. list-table:: Insertion delay, own check, run R12
   :header-rows: 1

   * - Clock
     - ss mean / largest (ns)
     - tt mean / largest (ns)
     - ff mean / largest (ns)
     - Cap (ns)
   * - ``clk_core``
     - 2.849 / 3.062
     - 1.602 / 1.737
     - 1.077 / 1.168
     - 3.5
   * - ``clk_band``
     - 2.371 / 2.701
     - 1.307 / 1.487
     - 0.872 / 0.981
     - 3.0

The scan shift passed through all eight chains (118 band flops, and 601 to
605 core flops in each of seven), both four-state runs passed, utilization
was 45.02% at the start and 46.86% final without taps, no SDC limits
clock-path slew, and the self-test saw each own check fail on its bad input.
The clock network has 898 driving cells, 17.8 mW at tt_025C_1v80 in OpenSTA's
``report_power``.

4. Not checked
==============

The SRAMs have a typical view only, so their paths, the hold slack above and
the power are estimates. No flat timing with the band combiner or the control
ring was run. The ECO revision was not built in this run.
