# Gostyn-BMC

Gostyn-BMC is the background band-mismatch estimator of a four-band digitizer.
It captures snapshots of four overlapping 100 MHz complex bands, transforms
them with a windowed 256-point FFT, correlates the 96 bin pairs in which
neighbouring bands overlap, and at each epoch end steps one complex
coefficient per pair by NLMS, fits a delay per overlap region, and streams the
results to the band combiner. It is one flat sky130hd block, `bmc`, with ten
SRAM macros and about 39,700 standard cells, clocked at 75 MHz (core) and
100 MHz (band). Four levels ship from the same RTL: the base `bmc`
with two butterfly pipes, its port-retargeting ECO `bmc_eco`, the
one-pipe derivative `bmc_one_pipe`, which has eight macros and half the
throughput on 83% of the die area, and the speed grade `bmc_90`, the base
with its core clock at 90 MHz (section "Speed grade at 90 MHz"). Release
1.3 mends two faults of the RTL that the four levels share, and every level
is laid out again and signed off under the release bars (section
"Release 1.3"). Commit eefaa34 mends the antenna ratios of the GDS, which
release 1.3 broke on met2 to met4 where sign-off did not look, and every
level is laid out again (section "Antenna ratios in the GDS").

![Routed block](runs/route-r23.png)

The picture is the routed base revision of run R23 at commit eefaa34: the
four snapshot buffers on the west edge, the two pipes' work banks north and
south of the central logic, the accumulator in the south-east and the
coefficient table in the north-east corner. The vertical band between the north and south work banks
is the channel that carries most nets between the centre and the north edge.

## Antenna ratios in the GDS

The layouts of release 1.3 broke the technology LEF's antenna ratios on
met3 and met4 in the GDS, while the flow's `check_antennas` and sign-off's
antenna check passed. Streamed to GDS, the base's route stage at commit
e208204 (run A01) had 12 partial nets over the limit, among them the net
into `u_lane.addend[30]/D` at 7,277 on met3 against 4,513. The kit's cell
abstract gives the pin of `diode_2` a gate area equal to its diffusion, so
OpenROAD and sign-off counted every diode as gate too, and the more diodes
a net had, the lower its ratio read: 234 on that net, with eleven diodes.
The SRAM abstracts state no antenna values, so nets into the SRAMs were not
judged at all (`runs/antenna-gds.rst`; Gostyn-BMC Block Specification,
section 6.6).

- The flow and sign-off read run-time copies of the cell and SRAM abstracts
  (`flow/antenna_lef.awk`): the diode's pin has no gate area, and every
  input pin without one, each SRAM input among them, has 0.06 µm².
- The routed repair and the ECO stage put beside each gate still over its
  limit as many diodes as its ratio needs, with a fifth more.
- The own check `make check-gds-antenna` measures the ratios on the final
  GDS, with the SRAMs' own metal and gates, layer by layer (li1 to met4).
  On the base's route stage of commit e208204 (run A01) it failed on 12
  partial nets, and its self-test case fails on one inverter with 1 mm of
  met3 on its input.

Runs R23, E13, G20 and P13 are one `make signoff THREADS=8
ONE_PIPE_THREADS=7 RELEASE=1` at commit eefaa34 from an empty build folder,
the derivative's stages to the tree built beforehand by the same commit.
The base and the speed grade passed their whole sign-off runs under the
release bars, and every own check, with the GDS antenna check finding every
partial net within its ratio: 234,513 in R23 and 236,583 in G20. The speed
grade's first whole run failed one record item, the endpoints under the
exceptions (58 against 42), since the net of `rst_core_n` now carries nine
diodes, whose pins count as endpoints of the reset ports' exceptions;
`signoff run --only exceptions --record` wrote the figure, and a second
whole run passed. For that one item the target ended with exit status 2
after 5 h 31 min.
The ECO revision and the derivative passed their whole sign-off runs under
the release bars, and every own check: the GDS antenna check found 235,220
partial nets within the ratio in E13 and 180,544 in P13.

## Release 1.3

Release 1.3 is commit e2b8251, and it holds all four levels. Runs R22, E12,
G19 and P12 are one `make signoff THREADS=8 ONE_PIPE_THREADS=7 RELEASE=1`
from a clean clone of that commit with an empty build folder: the base and
its ECO revision on 8 threads, and the speed grade and then the derivative
beside them on 7, each from the RTL to GDS. It ended with exit status 0
after 4 h 0 min (14,383 s). Every whole `signoff` run, under the release
bars and with the lock and the record compared, ended in SIGNOFF PASS:

    SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bmc_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bmc_one_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the four levels passed in the same run, and `make
views` then built the hand-off views of all four in that clone. The final DEFs
and netlists equal those of runs R20, E10, G16 and P11, and of the figures
of the four sign-off reports only the bench's simulation time differs
(`runs/release-1.3.rst`). The derivative was built from its RTL in one run
for the first time on the mended RTL, since P11 had taken the routed
repair on the routes of an earlier commit. Release 1.2 was commit 3582d4a
(runs R17, E07, G14 and P04), release 1.1 commit 70f646c (run R16) and
release 1.0 commit d84ed64 (runs R14 and R15).

### Changes of release 1.3

Release 1.3 mends two faults of the RTL that every level shares (commit
e5733f2):

- The `STATUS` set count stepped two cycles after the epoch count and bit 1,
  so a read near the end of a set could return a state that no order of set
  completions gives (0x00140701 between 0x00140603 and 0x00150701). The
  sequencer now steps all three fields at the edge that starts the cycle in
  which the set's last pair is accumulated (Gostyn-BMC Interface
  Specification, section 5).
- The core's copy of the band reset was asserted asynchronously into the
  sequencer, whose epoch end and commands feed registers that only the core
  reset clears, so a band reset falling just before a `clk_core` edge could
  tear the epoch count, the stream's epoch number or a command.
  `u_band_reset_core` is now a two-flop synchronizer of `clk_core` that takes
  `rst_band_n` as data at both edges and is cleared by the core reset alone.
  In test mode the sequencer follows `rst_core_n`, and the synchronizer takes
  `rst_core_n` as data (commit a3ff8a1), so `rst_band_n` reaches no core flop
  there (Gostyn-BMC Block Specification, section 5).

The bench's `ring` run reads `STATUS` back to back across every set end of
ten epochs, and its `reset_band` run sweeps the band reset over an epoch end
in steps of a fraction of a core cycle and holds the outcome to the second
`clk_core` edge after the assertion. Both fail on the RTL of commit c3491dc
and pass on the mended RTL, and `reset_core` now also times the rise of
`ring_in_ready` after a release in each mode, which catches a mutant that
every earlier run missed. `make check-reset-paths` times the
resets of the synthesized netlist into `clk_core` registers at ss; it fails
on commit c3491dc, where `rst_band_n` reached the asynchronous pins of
`u_band_reset_core`, and passes on every level now (section 8 of the
Gostyn-BMC Verification Plan). The documents also gained the corrections of
the interface specification that the design already kept: the burst
promise, the derivative's gap between bursts, read latencies, the ring
handshake and the cycles of each reset.

Every level was laid out again on the mended RTL (`runs/reset-sync.rst`).
The first layout, run R18 at commit 9767f44, failed its sign-off on setup
of `rst_band_n` into the synchronizer's first stage in the test modes and on
one npc.2 marker beside an `and2_0`, which commit a3ff8a1 and the padding
of `and2_0` at every level (fd8ccfa) mend. In the second layout the routed
repair of the base and the derivative stopped in OpenROAD's
`repair_antennas` (signal 11) and its router (DRT-1231), so both now place
their own antenna diodes, as the ECO stage did (ba6316e), and route again
the nets of the cells beside a change when the router finds no pin access
(1fffe79).

R19 and E09 then missed the port-register skew of clk_core and one hold
path at ff, and P06's routed repair did not end. The causes lay in the
routed repair (`runs/port-skew.rst`). It had moved each clock pad of one
branch into a single leg, which left the ring's input registers 0.57 ns
early, and its hold stage read the SDC before the extracted parasitics, so
the port budgets counted from a register picked without wires. Commit
25b9eef splits the slow legs of one net behind one pad, reads the
parasitics first and checks each mode once more with the fast corner
alone. In the derivative the router lost the access point of
`u_regs.set_count[11]/RESET_B` in every round, and two registers of
`u_capture` took a new clock buffer in each of two rounds and arrived
0.771 ns after the band clock's mean. Commits f07dbd8, 0c344b9 and a855575
route the nets around that pin again in every round of the derivative and
move or copy a slow leaf buffer to its registers instead of adding a
stage.

Runs R20, E10, G16 and P11 took the routed repair again from the routed
databases of R19, G16 and P06 (commit a3ff8a1 to routing), and all four
passed their whole sign-off runs, not under the release bars. Run P10
(commit 0c344b9) had passed its sign-off too, but its own insertion check
failed one item, since two leaf buffers whose every register had moved to
their copies were left driving nothing. Commit a855575 moves such a buffer
instead of copying it. The release run then rebuilt all four layouts from
the RTL at one commit (section "Release 1.3"), and `signoff/pending` is
empty.

### Spare cells and the metal-only revision

Release 1.3 was also to add spare clusters to the base and a fifth level,
the metal-only revision `bmc_metal`. That work was set aside for the mend
and is not part of the release. Its scripts and patches stay in the tree, outside the build and
CI: the flow places spares, drives outputs from buffers at their pins and
builds `bmc_metal` only with `SPARES=1` (0 by default). Commit c3491dc is
the last at which the build and CI included them, and they run as they
stand there. At later commits only `make metal-src` was run, and every patch
in `eco/` still applies.

- The base with spares carries 135 clusters, placed after global placement
  and fixed before detailed placement, each with two scan flops, drive-2
  gates, a delay cell, a diode and a tie cell (section 8.1 of the Gostyn-BMC
  Block Specification). The floorplan check counts them, measures their
  reach, holds them out of the keep-outs and traces their clocks, resets and
  chains; its self-test case `spares` runs with `SPARES=1`.
- The metal-only revision's change request (section 10 of the Gostyn-BMC
  Interface Specification) is a patch of the RTL, the model, the cases and
  the bench in `eco/`, which `make metal-src` applies to a copy. `make
  metal` maps the patched RTL's changed cones onto spare cells of the routed
  base and routes the changed nets with every other net held.

Runs S01 to S06 (`runs/spares.rst`) built the base with spares, and none
passed the routed repair: the spare flops stretched the clock tree towards
its 3.5 ns cap, and the clusters' own routing through the central band left
9,876 router violations at the start of S06's routed repair, against 1,338
in release 1.2. Trials M00 and M01 (`runs/metal.rst`) mapped the change
onto spare cells of S04's routed base, and M01 passed equivalence and the
`frozen` check; no timing or hold check was run on either.

## Targets and results

The table below gives each target of the Gostyn-BMC Block Specification with
the figure measured on each level in the run of commit eefaa34,
`make signoff THREADS=8 ONE_PIPE_THREADS=7 RELEASE=1` from an empty build
folder (section "Antenna ratios in the GDS"). In that run the base is run
R23, its ECO revision run E13, the derivative run P13 and the speed grade
run G20. The speed grade's targets are the base's but for its core clock
and its outline. The SRAM macros have a typical timing and power view only,
so the figures that rest on it are estimates. They are the hold slacks at an
SRAM pin, the static IR drop, the power and the insertion delays, whose
sinks include the SRAM clock pins. The largest `clk_band` arrival is at such
a pin in every level but the derivative.

| Target | Specification | `bmc` (R23) | `bmc_eco` (E13) | `bmc_one_pipe` (P13) | `bmc_90` (G20) |
|---|---|---|---|---|---|
| Core and band clocks | 13.333 ns and 10.0 ns at ss_100C_1v60 | +0.675 ns worst setup slack in func at ss, +4.160 ns at tt, +4.889 ns at ff | +0.675 ns at ss, +3.458 ns at tt, +3.889 ns at ff | +0.647 ns at ss, +4.047 ns at tt, +4.746 ns at ff | core 11.111 ns: +0.133 ns at ss, +2.434 ns at tt, +3.295 ns at ff |
| Hold | met at every corner | +0.061 ns at ff (a ring input register) and +0.140 ns at tt (an SRAM address pin, estimate), in every mode; at ss +0.300 ns in func (an SRAM data pin, estimate) and +0.267 ns in the test modes (a reset synchronizer's removal check) | +0.061 ns at ff (a ring input register) and +0.140 ns at tt (an SRAM address pin, estimate), in every mode; at ss +0.300 ns in func (an SRAM data pin, estimate) and +0.268 ns in the test modes (a reset synchronizer's removal check) | +0.097 ns at ff (a pipe register), +0.188 ns at tt and +0.379 ns at ss (an SRAM data pin, estimate), in every mode | +0.081 ns at ff, +0.148 ns at tt and +0.285 ns at ss, each at an SRAM data or address pin (estimates), in every mode |
| Scan modes | 25 MHz shift and capture | +7.410 ns setup at ss; recovery and removal met | +7.410 ns setup at ss; recovery and removal met | +7.782 ns setup at ss; recovery and removal met | +7.475 ns setup at ss; recovery and removal met |
| Port budgets | base and derivative: band 4.0 ns in, ring 6.0 ns in and out, coefficients 5.3 ns out; ECO: band 5.0 ns in, coefficients 7.3 ns out | met in func at every corner | met in func at every corner | met in func at every corner | the base's, met in func at every corner |
| Insertion delay | at most 3.5 ns core, 3.0 ns band at ss | clk_core 3.022 ns mean, 3.348 ns largest at ss; clk_band 2.370 and 2.675 ns; every corner and mode (own check) | clk_core 3.022 ns mean, 3.348 ns largest at ss; clk_band 2.370 and 2.675 ns; every corner and mode (own check) | clk_core 2.817 ns mean, 2.994 ns largest at ss; clk_band 2.350 and 2.494 ns; every corner and mode (own check) | clk_core 3.078 ns mean, 3.268 ns largest at ss; clk_band 2.401 and 2.676 ns; every corner and mode (own check) |
| Port-register skew | reported | 0.311 ns | 0.310 ns | 0.177 ns | 0.216 ns |
| Largest output slew | 0.75 ns at ss at 20 fF | 0.496 ns (`coef_data[46]`, `scripts/output_slew.tcl`) | 0.236 ns (`ring_out_data[1]`), the same script run by hand on E13's final database and its own check's parasitics at ss | 0.116 ns (`coef_data[13]`), each output driven from a buffer at its pin | 0.116 ns (`coef_data[41]`), each output driven from a cell at its pin |
| Throughput | base at most 2,200, derivative at most 4,400 core cycles per set | 2,084 cycles per set, RTL bench `workload` | 2,084, the same bench | 3,911 cycles per set, the derivative's `workload` | 2,084 cycles per set at 11.111 ns, the locked bench's `workload` |
| Cells | base about 37,000; derivative about 27,500, at most 55,000 | 35,629 after synthesis, 39,685 and 3,232 diodes routed | 39,848 and 3,474 diodes routed | 26,340 after synthesis, 29,486 and 2,550 diodes routed | 35,990 after synthesis, 40,066 and 3,317 diodes routed |
| ECO size | at most 1,000 cells added or moved | | 248 by the sign-off count (163 added, 85 moved, 5 resized); 405 added, of them 242 diodes, and 222 moved, of them 137 diodes, by the stage's own count | |  |
| Equivalence | ECO netlist equal to the base's | | proved | |  |
| Outline | 1.6:1 at 45% starting utilization | 3,103.16 x 1,947.52 µm die (6.043 mm²), 45.02% starting, 47.92% final with taps | the base's outline, 47.95% final with taps | 2,827.16 x 1,776.16 µm die (5.021 mm²), 44.99% starting, 47.78% final with taps | 3,104.08 x 1,950.24 µm die (6.054 mm²), 44.97% starting, 47.87% final with taps |
| Layers | signals on met1 to met4 | routed on met1 to met4, 2.11 m of wire, 0 router violations | routed on met1 to met4, 2.10 m of wire, 0 router violations | routed on met1 to met4, 1.70 m of wire, 0 router violations | routed on met1 to met4, 2.10 m of wire, 0 router violations |
| DRC, LVS, antennas | clean | pass; the own GDS antenna check passes (234,513 partial nets) | pass; the own GDS antenna check passes (235,220 partial nets) | pass; the own GDS antenna check passes (180,544 partial nets) | pass; the own GDS antenna check passes (236,583 partial nets) |
| Slew and capacitance | 0.75 ns, and the cells' and macros' limits | pass at every corner and mode | pass at every corner and mode | pass at every corner and mode | pass at every corner and mode |
| Clock-pin slew | 150 ps at tt | 102 ps | 102 ps | 85 ps | 113 ps |
| Static IR drop | at most 3% per rail | 0.36% (6.45 mV) | 0.36% (6.45 mV) | 0.35% (6.33 mV) | 0.39% (7.11 mV) |
| Power | reported with the workload's activity | 125.6 mW, of which 88.0 mW is the SRAMs' typical view (estimate) | 125.6 mW, of which 88.0 mW is the SRAMs' typical view (estimate) | 97.5 mW, of which 72.2 mW is the SRAMs' typical view (estimate) | 138.3 mW at 90 MHz, of which 93.4 mW is the SRAMs' typical view (estimate) |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | 99.6% and 99.5%, the same bench | 99.4% of lines, 99.2% of branches | 99.6% of lines, 99.5% of branches |
| Mutants | the specification's bars | 96.7% of 30 over all modules, 85% of 20 in control | 96.7% and 85%, the same draw | 96.7% of 30 over all modules, 85% of 20 in control, its own draw | 93.3% of 30 over all modules, 85% of 20 in control, its own draw |
| Scan chains | full scan | 8 chains: 118 band flops, and 4,212 core flops in 7 chains of 601 to 603, each shifted in simulation (own check) | the base's 8 chains, each shifted in simulation (own check) | 8 chains: 118 band flops, and 3,215 core flops in 7 chains of 458 to 462, each shifted in simulation (own check) | 8 chains: 118 band flops, and 4,266 core flops in 7 chains of 609 to 611, each shifted in simulation (own check) |

## ECO revision

The ECO revision `bmc_eco` ships beside the base. It is made by `make eco`
from the routed base database: the coefficient stream moves from the north
edge to the east edge (0.54 to 0.69 of its height), the coefficient outputs
get 7.3 ns of the period outside and the band inputs 5.0 ns, and the logic,
clock tree, macros and every other pin stay. `signoff/bmc_eco.toml` holds
the revision to the base by its `[frozen]` table and by equivalence with the
base netlist. The runs are recorded in `runs/eco.rst`, `runs/release.rst`
and `runs/release-1.1.rst`.

## One-pipe derivative

`bmc_one_pipe` is the frozen RTL with `PIPES` = 1, for chips that accept
half the throughput in less area. Its ports, pin order, clocks, modes,
register map, constraints and insertion caps are the base's. Its outline is
its own, derived by the base's rule from its first synthesis and fixed as a
goal in `signoff/bmc_one_pipe.toml`, and its floorplan arranges the eight
macros in four columns with the snapshot buffers as a block of two columns
(section 6.5 of the Gostyn-BMC Block Specification). The same flow scripts
build it with `LEVEL=bmc_one_pipe`, under `build/bmc_one_pipe/`. Its design
description `designs/bmc_one_pipe.json` names a copy of `rtl/bmc.sv` whose
default of `PIPES` is 1, which the Makefile writes and checks to differ in
that line alone, since the testbench may not override a parameter. Its runs
are recorded in `runs/one-pipe.rst`.

![Routed one-pipe derivative](runs/one-pipe-route.png)

## Speed grade at 90 MHz

`bmc_90` is the base with its core clock at 90 MHz (11.111 ns) at
ss_100C_1v60, with `GRADE` = 90, and everything else the base's (Gostyn-BMC
Block Specification, section 7). Its level has its own functional SDC
`constraints/bmc_90_func.sdc`, design description `designs/bmc_90.json`
(which names a copy of `rtl/bmc.sv` with the default of `GRADE` set to 90),
configuration `signoff/bmc_90.toml` with the locked limits, and build folder
`build/bmc_90/`, and the same flow scripts build it with `LEVEL=bmc_90`.
It is signed off in release 1.2 (run G14).

![Routed speed grade](runs/speed-grade-route-g14.png)

- Run G01 timed release 1.1's routed base at 11.111 ns: 72 endpoints
  failed, worst −1.321 ns in the delay fit's CORDIC and −1.250 ns in the
  lane's product tree behind a select of 64 multiplexers
  (`runs/speed-grade-map.rst`).
- The RTL changes, chosen by `GRADE`: two cycles for each CORDIC iteration,
  with the delay taken 30 cycles after the start instead of 15, and a copy
  of the multiplicand select for each term of the lane's trees, on the
  lane's gated clock. Every stream word keeps its cycle, and the locked
  bench's eleven runs pass at 11.111 ns with 2,084 cycles a set. With
  `GRADE` at its default the synthesized netlists of `bmc` and
  `bmc_one_pipe` are byte-equal to release 1.1's (record of G01), and in
  the release run the final DEFs of `bmc`, `bmc_eco` and `bmc_one_pipe`
  equal release 1.1's (`runs/release-1.2.rst`).
- The outline follows the base rule from the speed grade's own netlist: a
  die of 3,104.08 x 1,950.24 µm at 44.97% starting utilization (run G02),
  held as a goal in `signoff/bmc_90.toml`.
- Closure (runs G02 to G13, `runs/speed-grade.rst`): the first layout
  failed setup by 0.118 ns in the lane's product tree 0 and DRC at one
  npc.2 marker beside an `and2_0`. The speed grade's own flow cases: the
  `and2_0` padding, a setup margin of 0.25 ns at global route, hold repairs
  that keep it, delay cells kept out of the setup repair there, the select
  copies on the lane's gated clock, a setup repair on the routed wires, one
  antenna pass in each OpenROAD process (a second `repair_antennas` stopped
  with signal 11 in G03 and G07 to G09), and a lighter load on a short net
  that stayed over the slew limit (G10: three pins at 0.7551 ns; G13: an
  `xnor2_4` load became an `xnor2_2`, 0.668 ns, and sign-off passed).
- The release run rebuilt it from the RTL in a clean clone (run G14):
  SIGNOFF PASS under the release bars, setup +0.102 ns at ss, hold
  +0.072 ns at ff, and every own check passed.

## Closed and open

The figures of the section "Targets and results" are from runs R23, E13,
G20 and P13 at commit eefaa34, on the RTL frozen at commit 3abac57 (section
6.3 of the Gostyn-BMC Block Specification) with the parameter `GRADE` added
for the speed grade and the two mends of commits e5733f2 and a3ff8a1. The
later commits change the documents, the records, `runs/signoff.csv`, this
README and the Makefile's rule for the abstracts' copies, which now follows
the content of `flow/antenna_lef.awk` and not its date, as every stage
does.

Closed: the specification, the interface specification and the design
review table, each finding with its test or run, the derivative's findings
D1 to D4 and the speed grade's S1 to S3 among them; the bit-accurate
reference model and its cases; the full-size RTL with two pipes, with one,
and with the speed grade's changes; the bench, whose waits follow the set
period, with coverage and mutants of every build, and the derivative's and
the speed grade's design checks and eleven runs in CI; the constraints of
the three modes of each level; the flow from synthesis to GDS for the three
built levels from one set of scripts, the ECO stage, and the hand-off views
of the four levels; the outlines and floorplans of the derivative and the
speed grade, held by the floorplan check in CI; the clock trees under their
insertion caps; the sign-off of the four levels of release 1.3 from one
clean-checkout `make signoff` under the release bars, with an empty pending
list and every own check passing (R22, E12, G19, P12), as release 1.2's
was (R17, E07, G14, P04); the antenna ratios of the four levels' GDS, SRAM contents included, by the own GDS check, and their whole sign-off runs under the release bars at commit eefaa34 (R23, E13, G20, P13); a self-test that shows each own check failing on
a bad input; the integration notes, with the derivative's figures of run
P11, whose layout P12 repeats, and the main figures of the layouts of commit
eefaa34.

Open:
- the routed repair's splits of long legs and of clock pins count the
  antenna diodes of a net among its loads: in R23's first round
  `clk_core_branch_51_clock_pad_0` was moved to the middle of 22 diode pins
  and one clock buffer input;
- the scripts of the metal-only revision (`flow/metal_antenna.tcl`,
  `flow/metal_finish.tcl`), outside the build, still read the kit's
  abstracts, in which the diode's pin has gate area, and not the copies;
- the route stage and the test-mode hold of the tree stage read the SDC
  before any parasitics, so their port budgets count from a register picked
  without wires; the routed repair and its hold passes, which read the
  extracted parasitics first, repair what they leave (`runs/port-skew.rst`);
- the router of the derivative's routed repair loses the access point of
  `u_regs.set_count[11]/RESET_B` (DRT-1231) while the pin's net keeps its
  routes, for a cause not found; `flow/eco.tcl` lists the pin for that
  level and routes the nets around it again in every round;
- the spare cells and the metal-only revision of section "Spare cells and
  the metal-only revision", outside the build and CI since commit c3491dc;
- mutants 104 and 106 survive the base's bench, and are listed as misses
  with their reasons in section 7 of the Gostyn-BMC Verification Plan (the
  same two in the draw of the mended RTL, whose survivors 12 and 92 are
  argued equivalent there); the
  derivative's own draw leaves mutant 104 (the base's 106) as a miss and five
  survivors argued equivalent there;
- the SRAM macros have a typical view only, so every SRAM path, the SRAM
  hold slack and the power figures are estimates;
- in the base the gaps between the snapshot column and the north and south
  core edges are 28.78 and 31.44 µm against the plan's 60 µm, which the
  frozen outline cannot give (section 6.1 of the Gostyn-BMC Block
  Specification); the derivative keeps 60 µm everywhere;
- the ECO stage places its own antenna diodes, since `repair_antennas` stops
  on its routes, and its floorplan check reads a copy of the database without
  signal wires (`runs/eco.rst`);
- the base drives its outputs from cells away from their pins, so
  `scripts/output_slew.tcl` reads up to 0.483 ns at the ports
  (`coef_data[46]`, R22) against the specification's 0.75 ns. The
  derivative and the speed grade drive every output from a cell at its pin
  and read 0.116 ns at most (P12, G19). The base with spares (`SPARES=1`)
  does so too, but none of its runs reached the routed repair's end;
- Icarus Verilog rejects the sequencer's one-pipe branch, so the
  derivative's four-state run reads its RTL as Yosys elaborates it
  (section 8 of the Gostyn-BMC Verification Plan);
- `duplicates --change --base c3491dc` lists eight pairs that release
  1.3's changes added: seven of lines of the same shape, four of them
  marked boilerplate, in the bench, its SRAM model and two bad-input
  recipes of the self-test, and the centre of a net's late loads, which
  `flow/repair.tcl` computes for long legs and again for clock legs; over the whole tree it lists repeats in the RTL, the bench
  and the flow scripts, among them the check of the spare channel width in
  each level's case of `flow/floorplan.tcl`;
- the speed grade's setup slack at ss is +0.124 ns (G19), the smallest of
  the levels, on the lane's product tree 0;
- OpenROAD's `repair_antennas` stops with signal 11 in
  `RepairAntennas::setDiodeLoc` on routed databases (speed grade G03, G07 to
  G09; ECO stage; base R19, in a fresh process too); the speed grade's
  routed repair runs one pass in each process, and the other levels place
  their own diodes;
- the speed grade's mutant draw on the mended RTL leaves mutants 106 and
  108 (the base's 104 and 106) as misses, and survivors 9 (a CORDIC
  register bit), 12 and 93 argued equivalent (section 7.3 of the Gostyn-BMC
  Verification Plan); the bench is locked, so no run was added;
- the speed grade's hold slack is +0.026 ns at ff (G19), at an SRAM data
  pin, whose figure rests on the typical view.

## Use

The flow is driven by make, one stage a target, each saving a database under
`build/LEVEL/` (`build/bmc/` by default, the ECO revision's under
`build/bmc_eco/`) and redone only when the content of its inputs changes.

    make synth floorplan pdn place   # flow through detailed placement
    make LEVEL=bmc_one_pipe place    # the same for the derivative
    make LEVEL=bmc_90 place          # the same for the 90 MHz speed grade
    make model                       # reference model check and test cases
    make bench                       # the testbench through signoff
    make bench-long                  # the 256-set full-scale epoch
    make bench-one-pipe              # the derivative's design check and bench
    make bench-90                    # the speed grade's design check and bench
    make eco                         # the ECO revision from the routed base
    make check-reset-paths           # resets into clk_core registers, at ss
    make views                       # hand-off views of every level
    make signoff                     # every level's sign-off and own checks
    make signoff RELEASE=1           # the same under the release bars
    make ci                          # what CI runs

The spare cells and the metal-only revision are built only with `SPARES=1`
on the command line, and were last run at commit c3491dc:

    make SPARES=1 place              # the base with spare clusters
    make metal-src                   # the metal-only revision's patched sources
    make metal-model                 # its model check and cases
    make metal-cases                 # its eco/cases.patch from eco/model.patch
    make bench-metal                 # its design check and bench
    make SPARES=1 metal              # its layout on the routed base with spares

`make signoff THREADS=8 ONE_PIPE_THREADS=7 RELEASE=1` from a clean
checkout took 4 h 0 min (release run of release 1.3). The base reached its
GDS in 89 min, of which routing took 38 min and the routed repair with its
hold passes 33 min, and its whole `signoff` run took 36 min. The ECO stage
took 19 min and its `signoff` run 36 min. Beside them on 7 threads the
speed grade reached its GDS in 85 min (routing 44 min, routed repair 22 min
in three rounds) and its `signoff` run took 36 min. The derivative then
reached its GDS in 74 min (routing 40 min), and its `signoff` run took
26 min. DRC takes most of each `signoff` run. `make views THREADS=8` then took
12 min for the four levels. At commit eefaa34, with the antenna repair, the
same target took longer (runs R23 to P13): the base reached its GDS in
2 h 41 min (routing 58 min, routed repair 65 min in four rounds), the speed
grade in 97 min (routing 52 min), and the derivative's routing took 68 min.
The base's whole `signoff` run took 45 min, the ECO stage 28 min and its `signoff` run 40 min, the speed grade's `signoff` run 44 min and the derivative's 27 min. The own GDS antenna check takes 10 to 15 minutes a level.

Tests: CI runs `make ci` (through `.ci/run`), in three parts side by side,
one for each level on 4 threads. The base's part runs the model check, the
four-state run,
`signoff run signoff/bmc.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its floorplan check, the reset-path
check on the synthesized netlist and `signoff run --early` on the placed
database; the derivative's runs `signoff run --only lock,design,bench`, its
flow through global placement with its floorplan check, the reset-path check
and `signoff run --early`; the speed grade's runs the same with its own
four-state run. The self-test of the checks that need no routed database
follows, with the derivative's and the speed grade's floorplan and
four-state cases, the reset-path case and the GDS antenna case among its
nine. The model check writes the generated
cases to `build/model/cases` and compares them with `tests/cases`, which the
other parts' lock checks read at the same time. From a clean clone with an
empty HOME it passed at commit de79ae7 in 20 min 50 s (1,250 s), with three
layouts routing beside it, at commit ba6316e, which holds the last change of
the flow, in 17 min 9 s (1,029 s), and at commit b7f1ca7, which adds the
pending list, in 17 min 13 s (1,033 s). At commit 0c344b9 it passed in
24 min 31 s on 3 threads a part, at low priority beside three layouts and
their sign-off, and at commit 2f389bd, which holds the last change of the
flow and the records of release 1.3, in 21 min 51 s (1,311 s) on an idle
machine. At commit ca881dd, after the release run of release 1.3, it
passed in 19 min 28 s (1,168 s) on an idle machine. At commit eefaa34,
which holds the last change of the flow and the checks, it passed in
27 min 17 s (1,637 s) at the lowest priority beside three layouts and their
sign-off; the later commits change the documents, the records and this
README.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make,
GNU patch and Python 3 with NumPy. It uses sky130A's sky130_fd_sc_hd cells and
sky130_sram_macros from `$PDK_ROOT`. `build/` may be a link to a cache folder;
every result rebuilds from the committed files.

The build and the checks read the environment variables below. `PDK_ROOT`
and `FLOW_HOME` have no default in the Makefile and must be set, and the
others can be given on the make command line.

| Variable | Read by | Value |
|---|---|---|
| `PDK_ROOT` | the Makefile (SRAM views, layout LEF and GDS, the four-state runs' cell models), `flow/setup.tcl`, `flow/synth.tcl` and the scripts that source them, `checks/extract.tcl`, `checks/insertion_delay.tcl`, `checks/scan_shift.py` | `/opt/pdk` on this machine |
| `FLOW_HOME` | the Makefile, for the KLayout layer map `platforms/sky130hd/sky130hd.lyt` and the GDS stream `util/def2stream.py` | `/opt/orfs/flow` on this machine |
| `THREADS` | the Makefile, which passes it to OpenROAD and `signoff -j` and exports it to the flow and check scripts | 8 by default |
| `LEVEL` | the Makefile and `flow/level.tcl`, which build under `build/LEVEL` | `bmc` by default, `bmc_one_pipe` or `bmc_90` |
| `RELEASE` | `make signoff`, where `RELEASE=1` gives every sign-off run the release bars | unset by default |
| `SPARES` | the Makefile, the flow and `checks/selftest.sh`; with `SPARES=1` the base carries the spare clusters and output buffers, `make signoff` builds the metal-only revision, `make ci` runs its part on `METAL_CI_THREADS` and the self-test adds its case `spares` | 0 by default |
| `ONE_PIPE_THREADS` | `make signoff`, for the speed grade's and then the derivative's part beside the base's | 7 by default |
| `CI_THREADS` | `make ci`, for each of the three levels' parts, which run side by side | 4 by default |
| `METAL_CI_THREADS` | `make ci` with `SPARES=1`, for the metal-only revision's part beside the levels' | 3 by default |
| `BUILD`, `ECO`, `ONE_PIPE`, `GRADE_90`, `PARASITICS`, `WORK` | `checks/selftest.sh`, for the build folders and parasitics that it copies and the folder it works in | set by the self-test targets, or folders under `build/` |
| `BMC_MODEL_FAULT` | `model/check_model.py`, which injects the named error to show the check failing | unset by default |

The Makefile sets `PIPES`, `CORNER`, `MODE`, `ROUND`, `DATABASE`, `SPEF`,
`SDC`, `COPY`, `IMAGE`, `FAST` and `FAST_ALONE` for each tool run it starts, so they need
not be set by hand. `scripts/timing_map.tcl`, `scripts/output_slew.tcl` and
`scripts/congestion_image.tcl` are run by hand; each names its variables in
its header.

## Documents

- `doc/spec.rst`: the block specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, protocols and registers, enough to verify from.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the test plan.
- `doc/integration.rst`: integration notes for the levels.
- `runs/`: the table of runs and a record of each run that decided something.
