# Gostyn-BMC

Gostyn-BMC is the background band-mismatch estimator of a four-band digitizer.
It captures snapshots of four overlapping 100 MHz complex bands, transforms
them with a windowed 256-point FFT, correlates the 96 bin pairs in which
neighbouring bands overlap, and at each epoch end steps one complex
coefficient per pair by NLMS, fits a delay per overlap region, and streams the
results to the band combiner. It is one flat sky130hd block, `bmc`, with ten
SRAM macros and about 39,600 standard cells, clocked at 75 MHz (core) and
100 MHz (band).

![Routed block](runs/route.png)

The picture is the routed base revision of run R14: the four snapshot buffers
on the west edge, the two pipes' work banks north and south of the central
logic, the accumulator in the south-east and the coefficient table in the
north-east corner. The vertical band between the north and south work banks
is the channel that carries most nets between the centre and the north edge.

## Release 1.0

Release 1.0 is commit d84ed64. Run R14, `make signoff THREADS=8 RELEASE=1`
from a clean clone of that commit, built both revisions from the RTL to GDS,
the ECO revision included, and ended with exit status 0 after 2 h 13 min. Both
whole `signoff` runs, under the release bars and with the lock and the record
compared, ended in SIGNOFF PASS:

    SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed in the same run. `make views` then
built the hand-off views of both revisions in that clone. Later commits add
the records of the run, the figures that `signoff run --record` wrote from
the databases of R14 and E05 to `runs/signoff.csv`, this README and the
integration notes, and change no input of a flow stage. Run R15, the same
target from a clean clone of commit 519557a, ended in the same verdicts with
every figure equal to R14's and E05's and the final DEF of both revisions
equal to R14's.

## Targets and results

The table below gives each target of the Gostyn-BMC Block Specification with
the figure measured on each revision. Base figures are from run R14 and ECO
figures from run E05, the ECO stage and sign-off inside the same
`make signoff`, unless the row names another run. Figures that involve the
SRAMs are estimates, because the macros have a typical timing and power view
only.

| Target | Specification | `bmc` (R14) | `bmc_eco` (E05) |
|---|---|---|---|
| Core and band clocks | 13.333 ns and 10.0 ns at ss_100C_1v60 | +0.835 ns worst setup slack in func at ss, +3.818 ns at tt, +4.759 ns at ff | +0.783 ns at ss, +3.328 ns at tt, +3.814 ns at ff |
| Hold | met at every corner | +0.077 ns at ff (a ring input register), +0.124 ns at tt and +0.245 ns at ss (an SRAM data pin, estimate), in every mode | +0.077 ns at ff, +0.124 ns at tt and +0.245 ns at ss, as the base |
| Scan modes | 25 MHz shift and capture | +7.440 ns setup at ss; recovery and removal met | +7.440 ns setup at ss; recovery and removal met |
| Port budgets | base: band 4.0 ns in, ring 6.0 ns in and out, coefficients 5.3 ns out; ECO: band 5.0 ns in, coefficients 7.3 ns out | met in func at every corner | met in func at every corner |
| Insertion delay | at most 3.5 ns core, 3.0 ns band at ss | clk_core 2.866 ns mean, 3.094 ns largest at ss; clk_band 2.363 and 2.701 ns; every corner and mode (own check) | clk_core 2.867 ns mean, 3.094 ns largest at ss; clk_band 2.363 and 2.701 ns; every corner and mode (own check) |
| Port-register skew | reported | 0.217 ns | 0.217 ns |
| Throughput | at most 2,200 core cycles per set | 2,084 cycles per set, RTL bench `workload` | 2,084, the same bench |
| Cells | about 37,000 | 35,666 after synthesis, 39,564 and 2,380 diodes routed | 39,719 and 2,615 diodes routed |
| ECO size | at most 1,000 cells added or moved | | 247 by the sign-off count (390 added, 166 moved, 17 resized by the stage's own count) |
| Equivalence | ECO netlist equal to the base's | | proved |
| Outline | 1.6:1 at 45% starting utilization | 3,103.16 x 1,947.52 µm die (6.043 mm²), 45.02% starting, 47.85% final with taps | the base's outline, 47.88% final with taps |
| Layers | signals on met1 to met4 | routed on met1 to met4, 2.09 m of wire, 0 router violations | routed on met1 to met4, 2.08 m of wire, 0 router violations |
| DRC, LVS, antennas | clean | pass | pass |
| Slew and capacitance | 0.75 ns, and the cells' and macros' limits | pass at every corner and mode | pass at every corner and mode |
| Clock-pin slew | 150 ps at tt | 104 ps | 104 ps |
| Static IR drop | at most 3% per rail | 0.36% (6.43 mV) | 0.36% (6.43 mV) |
| Power | reported with the workload's activity | 124.9 mW, of which 88.0 mW is the SRAMs' typical view (estimate) | 124.9 mW, of which 88.0 mW is the SRAMs' typical view (estimate) |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | 99.6% and 98.9%, the same bench |
| Mutants | the specification's bars | 93.3% of 30 over all modules, 85% of 20 in control | 93.3% and 85%, the same draw |
| Scan chains | full scan | 8 chains: 118 band flops, and 4,214 core flops in 7 chains of 601 to 605, each shifted in simulation (own check) | the base's 8 chains, each shifted in simulation (own check) |

## ECO revision

Both revisions ship. The ECO revision `bmc_eco` is made by `make eco` from
the routed base database: the coefficient stream moves from the north edge
to the east edge (0.54 to 0.69 of its height), the coefficient outputs get
7.3 ns of the period outside and the band inputs 5.0 ns, and the logic, clock
tree, macros and every other pin stay. `signoff/bmc_eco.toml` holds the
revision to the base by its `[frozen]` table and by equivalence with the
base netlist. The runs are recorded in `runs/eco.rst` and `runs/release.rst`.

## Closed and open

The figures above are from run R14 at commit d84ed64, on the RTL frozen at
commit 3abac57 (section 6.3 of the Gostyn-BMC Block Specification).

Closed: the specification, the interface specification and the design
review table, each finding with its test or run; the bit-accurate reference
model and its cases; the full-size RTL with two pipes; the bench, with
coverage, mutants and the one-pipe workload in CI; the constraints of the
three modes of both revisions; the flow from synthesis to GDS, the ECO stage
and the hand-off views of both revisions; the clock trees under their
insertion caps; the sign-off of both revisions from one clean-checkout
`make signoff` under the release bars, with an empty pending list (R14); a
self-test that shows each own check failing on a bad input; the integration
notes.

Open:
- mutants 104 and 106 survive the bench, and are listed as misses with their
  reasons in section 7 of the Gostyn-BMC Verification Plan;
- the SRAM macros have a typical view only, so every SRAM path, the SRAM
  hold slack and the power figure are estimates;
- the gaps between the snapshot column and the north and south core edges
  are 28.78 and 31.44 µm against the plan's 60 µm, which the frozen outline
  cannot give (section 6.1 of the Gostyn-BMC Block Specification);
- the ECO stage places its own antenna diodes, since `repair_antennas` stops
  on its routes, and its floorplan check reads a copy of the database without
  signal wires (`runs/eco.rst`);
- the routed repair finds no pin to buffer where a slew miss is at an output
  port, and left `coef_data[37]` at 0.73 ns, its own limit (sign-off's is
  0.75 ns).

## Use

The flow is driven by make, one stage a target, each saving a database under
`build/bmc/` (the ECO revision's under `build/bmc_eco/`) and redone only when
the content of its inputs changes.

    make synth floorplan pdn place   # flow through detailed placement
    make model                       # reference model check and test cases
    make bench                       # the testbench through signoff
    make bench-long                  # the 256-set full-scale epoch
    make bench-one-pipe              # the workload run on the one-pipe build
    make eco                         # the ECO revision from the routed base
    make views                       # hand-off views of both revisions
    make signoff                     # both revisions' sign-off and own checks
    make signoff RELEASE=1           # the same under the release bars
    make ci                          # what CI runs

`make signoff` from a clean checkout took 2 h 13 min on 8 threads (R14). The
base took 1 h 30 min of it, of which routing is 25 min, the routed repair
17 min and the whole `signoff` run 22 min, and the ECO revision 43 min.

Tests: CI runs `make ci` (through `.ci/run`): the model check, the four-state
run, `signoff run signoff/bmc.toml --only lock,design,bench,coverage,mutants`,
the workload run on the one-pipe build, the flow
through global placement with its floorplan check, `signoff run --early`
on the placed database, and the self-test of the checks that need no routed
database. From a clean clone of commit d84ed64 with an empty HOME it took
11 min 41 s on 7 cores, beside a flow run.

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
| `LEVEL` | the Makefile and `flow/level.tcl`, which build under `build/LEVEL` | `bmc` by default, or `bmc_one_pipe` |
| `RELEASE` | `make signoff`, where `RELEASE=1` gives both sign-off runs the release bars | unset by default |
| `BUILD`, `ECO`, `PARASITICS`, `WORK` | `checks/selftest.sh`, for the build folders and parasitics that it copies and the folder it works in | set by the self-test targets, or folders under `build/` |
| `BMC_MODEL_FAULT` | `model/check_model.py`, which injects the named error to show the check failing | unset by default |

The Makefile sets `PIPES`, `CORNER`, `MODE`, `ROUND`, `DATABASE`, `SPEF`,
`REVISION`, `COPY`, `IMAGE` and `FAST` for each tool run it starts, so they
need not be set by hand.

## Documents

- `doc/spec.rst`: the block specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, protocols and registers, enough to verify from.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the test plan.
- `doc/integration.rst`: integration notes for both revisions.
- `runs/`: the table of runs and a record of each run that decided something.
