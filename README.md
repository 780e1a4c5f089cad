# Gostyn-BMC

Gostyn-BMC is the background band-mismatch estimator of a four-band digitizer.
It captures snapshots of four overlapping 100 MHz complex bands, transforms
them with a windowed 256-point FFT, correlates the 96 bin pairs in which
neighbouring bands overlap, and at each epoch end steps one complex
coefficient per pair by NLMS, fits a delay per overlap region, and streams the
results to the band combiner. It is one flat sky130hd block, `bmc`, with ten
SRAM macros and about 39,600 standard cells, clocked at 75 MHz (core) and
100 MHz (band). Three levels ship from the same RTL: the base `bmc`
with two butterfly pipes, its port-retargeting ECO `bmc_eco`, and the
one-pipe derivative `bmc_one_pipe`, which has eight macros and half the
throughput on 83% of the die area. A fourth level, the 90 MHz speed grade
`bmc_90` of the base, is in progress for release 1.2 and is not signed off
yet (section "Speed grade at 90 MHz").

![Routed block](runs/route.png)

The picture is the routed base revision of run R14: the four snapshot buffers
on the west edge, the two pipes' work banks north and south of the central
logic, the accumulator in the south-east and the coefficient table in the
north-east corner. The vertical band between the north and south work banks
is the channel that carries most nets between the centre and the north edge.

## Release 1.1

Release 1.1 is commit 70f646c, and it holds all three levels. Run R16,
`make signoff THREADS=8 RELEASE=1` from a clean clone of that commit with an
empty build folder, built the base and its ECO revision on 8 threads and the
one-pipe derivative beside them on 7, each from the RTL to GDS, and ended
with exit status 0 after 2 h 11 min (7,833 s). Every whole `signoff` run, under the
release bars and with the lock and the record compared, ended in SIGNOFF
PASS:

    SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bmc_one_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the three levels passed in the same run. `make views` then
built the hand-off views of all three in that clone. The final DEFs of `bmc`
and `bmc_eco` equal those of release 1.0 (run R15), and of the 98 figures of
the base's sign-off report only the bench's simulation time differs, so both
revisions are released again as 1.1 with the figures of 1.0. Later commits
add the records of the run, this README and the documents, and change no
input of a flow stage. Release 1.0 was commit d84ed64 (runs R14 and R15).

## Targets and results

The table below gives each target of the Gostyn-BMC Block Specification with
the figure measured on each level in release run R16, in which the ECO
revision is run E06 and the derivative run P03, unless the row names another
run. Figures that involve the SRAMs are estimates, because the macros have a
typical timing and power view only.

| Target | Specification | `bmc` (R16) | `bmc_eco` (E06) | `bmc_one_pipe` (P03) |
|---|---|---|---|---|
| Core and band clocks | 13.333 ns and 10.0 ns at ss_100C_1v60 | +0.835 ns worst setup slack in func at ss, +3.818 ns at tt, +4.759 ns at ff | +0.783 ns at ss, +3.328 ns at tt, +3.814 ns at ff | +0.319 ns at ss, +3.583 ns at tt, +4.617 ns at ff |
| Hold | met at every corner | +0.077 ns at ff (a ring input register), +0.124 ns at tt and +0.245 ns at ss (an SRAM data pin, estimate), in every mode | +0.077 ns at ff, +0.124 ns at tt and +0.245 ns at ss, as the base | +0.099 ns at ff, +0.193 ns at tt, +0.425 ns at ss, in every mode |
| Scan modes | 25 MHz shift and capture | +7.440 ns setup at ss; recovery and removal met | +7.440 ns setup at ss; recovery and removal met | +7.408 ns setup at ss; recovery and removal met |
| Port budgets | base and derivative: band 4.0 ns in, ring 6.0 ns in and out, coefficients 5.3 ns out; ECO: band 5.0 ns in, coefficients 7.3 ns out | met in func at every corner | met in func at every corner | met in func at every corner |
| Insertion delay | at most 3.5 ns core, 3.0 ns band at ss | clk_core 2.866 ns mean, 3.094 ns largest at ss; clk_band 2.363 and 2.701 ns; every corner and mode (own check) | clk_core 2.867 ns mean, 3.094 ns largest at ss; clk_band 2.363 and 2.701 ns; every corner and mode (own check) | clk_core 3.008 ns mean, 3.174 ns largest at ss; clk_band 2.455 and 2.624 ns; every corner and mode (own check) |
| Port-register skew | reported | 0.217 ns | 0.217 ns | 0.256 ns |
| Largest output slew | 0.75 ns at ss at 20 fF | 0.519 ns (`coef_data[46]`, `scripts/output_slew.tcl`) | 0.238 ns (`ring_out_data[3]`), the same script on R15's ECO database, whose final DEF E06 equals | 0.117 ns (`coef_data[43]`), each output driven from a buffer at its pin |
| Throughput | base at most 2,200, derivative at most 4,400 core cycles per set | 2,084 cycles per set, RTL bench `workload` | 2,084, the same bench | 3,911 cycles per set, the derivative's `workload` |
| Cells | base about 37,000; derivative about 27,500, at most 55,000 | 35,666 after synthesis, 39,564 and 2,380 diodes routed | 39,719 and 2,615 diodes routed | 26,396 after synthesis, 29,721 and 1,803 diodes routed |
| ECO size | at most 1,000 cells added or moved | | 247 by the sign-off count (390 added, 166 moved, 17 resized by the stage's own count) | |
| Equivalence | ECO netlist equal to the base's | | proved | |
| Outline | 1.6:1 at 45% starting utilization | 3,103.16 x 1,947.52 µm die (6.043 mm²), 45.02% starting, 47.85% final with taps | the base's outline, 47.88% final with taps | 2,827.16 x 1,776.16 µm die (5.021 mm²), 44.99% starting, 47.78% final with taps |
| Layers | signals on met1 to met4 | routed on met1 to met4, 2.09 m of wire, 0 router violations | routed on met1 to met4, 2.08 m of wire, 0 router violations | routed on met1 to met4, 1.71 m of wire, 0 router violations |
| DRC, LVS, antennas | clean | pass | pass | pass |
| Slew and capacitance | 0.75 ns, and the cells' and macros' limits | pass at every corner and mode | pass at every corner and mode | pass at every corner and mode |
| Clock-pin slew | 150 ps at tt | 104 ps | 104 ps | 96 ps |
| Static IR drop | at most 3% per rail | 0.36% (6.43 mV) | 0.36% (6.43 mV) | 0.35% (6.38 mV) |
| Power | reported with the workload's activity | 124.9 mW, of which 88.0 mW is the SRAMs' typical view (estimate) | 124.9 mW, of which 88.0 mW is the SRAMs' typical view (estimate) | 98.3 mW, of which 72.2 mW is the SRAMs' typical view (estimate) |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | 99.6% and 98.9%, the same bench | 99.4% of lines, 98.7% of branches |
| Mutants | the specification's bars | 93.3% of 30 over all modules, 85% of 20 in control | 93.3% and 85%, the same draw | 90.0% of 30 over all modules, 85% of 20 in control, its own draw |
| Scan chains | full scan | 8 chains: 118 band flops, and 4,214 core flops in 7 chains of 601 to 605, each shifted in simulation (own check) | the base's 8 chains, each shifted in simulation (own check) | 8 chains: 118 band flops, and 3,217 core flops in 7 chains of 459 to 463, each shifted in simulation (own check) |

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

## Speed grade at 90 MHz (release 1.2, open)

`bmc_90` is the base with its core clock at 90 MHz (11.111 ns) at
ss_100C_1v60, with `GRADE` = 90, and everything else the base's (Gostyn-BMC
Block Specification, section 7). Its level has its own functional SDC
`constraints/bmc_90_func.sdc`, design description `designs/bmc_90.json`
(which names a copy of `rtl/bmc.sv` with the default of `GRADE` set to 90),
configuration `signoff/bmc_90.toml` with the locked limits, and build folder
`build/bmc_90/`, and the same flow scripts build it with `LEVEL=bmc_90`.

- Run G01 timed release 1.1's routed base at 11.111 ns: 72 endpoints
  failed, worst −1.321 ns in the delay fit's CORDIC and −1.250 ns in the
  lane's product tree behind a select of 64 multiplexers
  (`runs/speed-grade-map.rst`).
- The RTL changes, chosen by `GRADE`: two cycles for each CORDIC iteration,
  with the delay taken 30 cycles after the start instead of 15, and a copy
  of the multiplicand select for each term of the lane's trees, on the
  lane's gated clock. Every stream word keeps its cycle, and the locked
  bench's eleven runs pass at 11.111 ns with 2,084 cycles a set (bench run
  `signoff-90-bench`). With `GRADE` at its default the synthesized netlists
  of `bmc` and `bmc_one_pipe` are byte-equal to release 1.1's (record of G01 and the
  commit of the lane's clock change), and the base's placed database,
  rebuilt with the scripts of commit c188eda, equals R15's. The base was
  not rebuilt with the later script changes, which hold the speed grade's
  settings in cases of their own.
- The outline follows the base rule from the speed grade's own netlist: a
  die of 3,104.08 x 1,950.24 µm at 44.97% starting utilization (run G02),
  held as a goal in `signoff/bmc_90.toml`.
- Run G02, the first layout, ended in SIGNOFF FAIL on `slack` (−0.118 ns at
  four endpoints of the lane's product tree 0) and `drc` (one npc.2 marker
  where an `and2_0` abutted a `buf_1`), with 27 checks passed and every own
  check passed. Runs G03 to G10 (`runs/speed-grade.rst`) added the `and2_0`
  padding, a setup margin of 0.25 ns at global route, hold repairs that
  keep the setup margin, delay cells kept out of the setup repair at
  global route, a setup repair on the routed wires, and the select copies
  on the gated clock. The routed repair of G03 and G07 to G09 stopped with
  signal 11 in OpenROAD's `repair_antennas`, at its second call in one
  process, and G10 runs one antenna pass in each process.
- Run G10's sign-off passed `slack` (+0.062 ns at ss in `func`, hold
  +0.072 ns at ff at an SRAM pin, an estimate), `drc`, `lvs` and every
  layout and timing check but `electrical`: three pins of one short net in
  the lane read 0.7551 ns of slew against 0.75 ns. The checks that read the
  design's files stopped on a top-level copy that the run had been started
  without; in a run of their own design, bench, coverage and gatesim passed.
  Every own check of G10 passed. Two more routed-repair rounds (G11) left
  the net as it was, since the stage splits only legs of 150 µm or more and
  does not size the driver of a short routed net.
- Not done yet: a repair for that net and SIGNOFF PASS for `bmc_90`, its
  power and IR figures on a passing layout (137.9 mW and 0.39% on G02, an
  estimate), its views, and the release run of release 1.2. The speed
  grade's rows in `runs/signoff.csv` are G02's and are to be recorded again
  from the passing run.

## Closed and open

The figures above are from the release run R16 at commit 70f646c, on the
RTL frozen at commit 3abac57 (section 6.3 of the Gostyn-BMC Block
Specification). Those of `bmc` and `bmc_eco` equal the figures of release
1.0 (runs R14, E05 and R15). The RTL has since gained the parameter `GRADE`
for the speed grade; at its default the synthesized netlists of `bmc` and
`bmc_one_pipe` are byte-equal to release 1.1's (run G01). The speed grade's
figures are from the runs named with them.

Closed: the specification, the interface specification and the design
review table, each finding with its test or run, the derivative's findings
D1 to D4 among them; the bit-accurate reference model and its cases; the
full-size RTL with two pipes and with one; the bench, whose waits follow the
set period, with coverage and mutants of both builds, and the derivative's
design check and eleven runs in CI; the constraints of the three modes of
each level; the flow from synthesis to GDS for both levels from one set of
scripts, the ECO stage, and the hand-off views of the three levels; the
derivative's outline and floorplan, held by the floorplan check in CI; the
clock trees under their insertion caps; the sign-off of the three levels
from one clean-checkout `make signoff` under the release bars, with an empty
pending list (R16); a self-test that shows each own check failing on a bad
input; the integration notes.

Open:
- mutants 104 and 106 survive the base's bench, and are listed as misses
  with their reasons in section 7 of the Gostyn-BMC Verification Plan; the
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
- in the released base the routed repair still reads `coef_data[37]` at
  0.73 ns, its own limit (sign-off's is 0.75 ns), because the port's driver
  is far from its pin, so it runs until a round changes nothing; at the
  ports `scripts/output_slew.tcl` reads 0.519 ns at most (`coef_data[46]`,
  R16). The derivative drives every output from a buffer at its pin, and
  reads 0.117 ns at most (P03), but the base was left as released;
- Icarus Verilog rejects the sequencer's one-pipe branch, so the
  derivative's four-state run reads its RTL as Yosys elaborates it
  (section 8 of the Gostyn-BMC Verification Plan);
- `duplicates --change` reports no repeat added since release 1.1; over the
  whole tree it lists repeats in the frozen RTL, the locked bench and the
  flow scripts, among them the check of the spare channel width in each
  level's case of `flow/floorplan.tcl`, left so that the stage inputs stay
  as released;
- the speed grade `bmc_90` is not signed off: its best layout (G10) meets
  setup, hold, DRC and LVS and fails the slew limit at three pins by
  5.1 ps (section "Speed grade at 90 MHz" and `runs/speed-grade.rst`);
  release 1.2 has not been run;
- the speed grade's mutant draw leaves mutants 106 and 108 (the base's 104
  and 106) as misses, and four survivors argued equivalent, one of them
  (10, a CORDIC register bit) new (section 7.3 of the Gostyn-BMC
  Verification Plan); the bench is locked for this release, so no run was
  added;
- the hold slack of the speed grade's first layout was +0.043 ns at ff, at
  an SRAM data pin, whose figure rests on the typical view.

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
    make views                       # hand-off views of every level
    make signoff                     # every level's sign-off and own checks
    make signoff RELEASE=1           # the same under the release bars
    make ci                          # what CI runs

`make signoff RELEASE=1` from a clean checkout took 2 h 11 min on 15
threads (R16). The base reached its GDS in 61 min, of which routing took
24 min and the routed repair 16 min, and its whole `signoff` run took 22 min.
The ECO stage took 11 min and its `signoff` run 22 min. The derivative, beside them on 7 threads,
reached its GDS in 51 min, and its `signoff` run took 19 min.

Tests: CI runs `make ci` (through `.ci/run`), in three parts side by side on
5 threads each. The base's part runs the model check, the four-state run,
`signoff run signoff/bmc.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its floorplan check and
`signoff run --early` on the placed database; the derivative's runs
`signoff run --only lock,design,bench`, its flow through global placement
with its floorplan check and `signoff run --early`; the speed grade's runs
the same with its own four-state run. The self-test of the checks that need
no routed database follows, with the derivative's and the speed grade's
floorplan and four-state cases among its seven. From a clean clone of
commit dc4b78f with an empty HOME it passed in 11 min 27 s (687 s); from one
of commit 08ae848 it had passed in 695 s while a run of the speed grade's
routed repair (G09, 7 threads, at lower priority) shared the machine.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make
and Python 3 with NumPy. It uses sky130A's sky130_fd_sc_hd cells and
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
| `ONE_PIPE_THREADS` | `make signoff`, for the speed grade's and then the derivative's part beside the base's | 7 by default |
| `CI_THREADS` | `make ci`, for each of the three levels' parts, which run side by side | 5 by default |
| `BUILD`, `ECO`, `ONE_PIPE`, `GRADE_90`, `PARASITICS`, `WORK` | `checks/selftest.sh`, for the build folders and parasitics that it copies and the folder it works in | set by the self-test targets, or folders under `build/` |
| `BMC_MODEL_FAULT` | `model/check_model.py`, which injects the named error to show the check failing | unset by default |

The Makefile sets `PIPES`, `CORNER`, `MODE`, `ROUND`, `DATABASE`, `SPEF`,
`SDC`, `COPY`, `IMAGE` and `FAST` for each tool run it starts, so they need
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
