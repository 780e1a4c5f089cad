.. ==============================================================================
.. one-pipe.rst    Runs P01 and P02, the one-pipe derivative to GDS
.. ==============================================================================

=========================================================
Runs P01 and P02: One-Pipe Derivative from RTL to GDS
=========================================================

1. Run P01
==========

Run P01 built the derivative ``bmc_one_pipe`` from synthesis to GDS with
``make LEVEL=bmc_one_pipe THREADS=8`` in the working tree, with the flow
scripts of commit 981f5ff, and then ran
``make LEVEL=bmc_one_pipe signoff-level``. It was the derivative's first
layout, made from the frozen RTL with ``PIPES`` = 1 and the base's scripts,
which read ``LEVEL``.

Synthesis gave 26,404 cells with the eight macros. The floorplan derived the
outline of section 6.5 of the Gostyn-BMC Block Specification, a die of
2,827.16 x 1,776.16 µm at 44.99% starting utilization, with every channel
between 66.46 and 120.06 µm and the capture gap at 301.06 µm. The floorplan
check passed on the placed database.

.. code-block:: text

   starting utilization          44.99 %
   channel snap                 120.06 um
   capture gap                  301.06 um
   inner din0 from west        1019.23 to 1199.43 um
   inner din0 to band pin      1566.96 um

The stages took 50 minutes on 8 threads, of which global placement took
255 s and routing 1,718 s. Placement put the pipe, the lane and the updater
between the work banks and east of the inner snapshot column, as the
picture below shows. The band-domain capture registers sit in the north gap
and the capture gap. Global routing ended with no overflow and 2.20 m of
wire, and used 14.6% of met1 and 15.1% of met2.

.. image:: one-pipe-place.png

The met2 congestion map of the same global route (``scripts/congestion_image.tcl``
with the routing stage's adjustments of 0.30, 0.30, 0.10 and 0 on met1 to met4)
shows the demand in the cluster of the pipe and the lane, and none over the
capacity of a channel. The channel between the inner snapshot column and
the work banks, and the one between the work banks and the coefficient
table, stay below the cluster's demand.

.. image:: one-pipe-global-route-met2.png

The clock trunks ran from the pins to the centres of their leaves, 830 µm
for the core clock and 370 µm for the band clock. After the tree the core
clock reached 3.048 ns mean and 3.180 ns at most at ss with placement
parasitics, 0.13 ns later than the base at the same stage, and the band
clock 2.621 and 2.763 ns.

Each output port's buffer was moved to its pin before repair at placement
(84 ports), and the scan stage put the eight scan-output buffers at their
pins. After routing, the largest output slew at ss at the constraints'
20 fF was 0.117 ns (``coef_data[43]``, ``scripts/output_slew.tcl`` on the
final database and the own checks' parasitics). The same script read
0.519 ns at ``coef_data[46]`` on the base database of run R15.

The routed repair stopped after its third round, which found nothing to
repair. The second routed 8 nets again and the first 88.

.. code-block:: text

   round 1: 42 slew and 0 capacitance violations at ss_100C_1v60
   round 2: 2 slew and 0 capacitance violations at ss_100C_1v60
   round 3: 0 slew and 0 capacitance violations at ss_100C_1v60

.. image:: one-pipe-route.png

The whole ``signoff`` run passed every check but ``record``, for which
``runs/signoff.csv`` had no row of the derivative yet. The own checks passed
but for one item of the insertion-delay check, which counted 16 SRAM clock
pins against a fixed 20, the base's count. The check now expects two on each
macro that the database holds (commit 16bf74a). The figures are below.

.. list-table:: Sign-off figures of run P01
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``
     - +0.319 ns at ss, +3.583 ns at tt, +4.617 ns at ff
   * - Hold slack, ``func``
     - +0.425 ns at ss, +0.193 ns at tt, +0.099 ns at ff
   * - Setup slack, ``shift`` and ``capture`` at ss
     - +7.408 ns
   * - Core clock at ss (own check)
     - 3.008 ns mean, 3.174 ns largest
   * - Band clock at ss (own check)
     - 2.455 ns mean, 2.624 ns largest
   * - Port-register skew
     - 0.256 ns
   * - Clock-pin slew at tt
     - 95.7 ps
   * - Cells
     - 29,721 and 1,803 antenna diodes, 310,370 µm²
   * - Final utilization with taps
     - 47.78%
   * - Wire
     - 1.71 m, no router violation
   * - Static IR drop
     - 0.35% (6.38 mV)
   * - Power
     - 98.3 mW, of which 72.2 mW is the SRAMs' typical view (estimate)

The worst setup path at ss runs from ``u_updater.u_cordic.iteration[0]``
through the CORDIC's barrel shift (two ``mux4_2`` of 1.38 ns each) to
``u_updater.u_cordic.x[23]``. It is the base's updater logic. The record
rows of the derivative come from a ``signoff run --record`` on P01's
database.

2. Run P02
==========

Run P02 ran the derivative's part of ``make signoff`` (``make
LEVEL=bmc_one_pipe THREADS=7 signoff-level``) in a clean clone of commit
f86bf20 with an empty build folder, on the 7 threads that the derivative
takes beside the base in a release run. P01 had run on 8. The DEF of each
stage's database was compared with P01's, header lines aside.

.. list-table:: P02 against P01
   :header-rows: 1

   * - Stage
     - DEF of P02 against P01
   * - placement
     - equal
   * - clock tree and test-mode hold repair
     - equal
   * - routing (1,952 s, against 1,718 s in P01)
     - equal, with the same router violation counts in every iteration

P02 was stopped in its routed repair once the routed databases were found
equal, since the release run builds the derivative again on 7 threads, and
the record that P01's database gave holds for it.
