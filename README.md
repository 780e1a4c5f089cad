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

The picture is the routed block of run R12: the four snapshot buffers on the
west edge, the two pipes' work banks north and south of the central logic,
the accumulator in the south-east and the coefficient table in the north-east
corner. The vertical band between the north and south work banks is the
channel that carries most nets between the centre and the north edge.

## Targets and results

The base revision `bmc` is signed off: run R12, `make signoff` from a clean
clone of commit 202d1c6 on 8 threads, ended in SIGNOFF PASS with every own
check passing. Each figure below names the run that made it, and the runs are
recorded under `runs/`. Figures that involve the SRAMs are estimates, because
the macros have a typical timing and power view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core and band clocks | 13.333 ns and 10.0 ns at ss_100C_1v60 | +0.826 ns worst setup slack in func at ss, +3.828 ns at tt, +4.765 ns at ff | R12 |
| Hold | met at every corner | +0.021 ns at ff (an SRAM pin, estimate), +0.035 ns at tt, +0.092 ns at ss, in every mode | R12 |
| Scan modes | 25 MHz shift and capture | +7.450 ns setup at ss; recovery and removal met | R12 |
| Insertion delay | at most 3.5 ns core, 3.0 ns band at ss | clk_core 2.849 ns mean, 3.062 ns largest at ss; clk_band 2.371 and 2.701 ns; every corner and mode | R12, own check |
| Port-register skew | reported | 0.197 ns | R12 |
| Throughput | at most 2,200 core cycles per set | 2,084 cycles per set, RTL bench | R12 bench `workload` |
| Cells | about 37,000 | 35,666 after synthesis, 39,568 and 2,296 diodes routed | R02, R12 |
| Outline | 1.6:1 at 45% starting utilization | 3,103.16 x 1,947.52 µm die (6.043 mm²), 45.02% starting, 47.85% final | R12 |
| Layers | signals on met1 to met4 | routed on met1 to met4, 2.09 m of wire, 0 router violations | R12 |
| DRC, LVS, antennas | clean | pass | R12 |
| Slew and capacitance | 0.75 ns, and the cells' and macros' limits | pass at every corner and mode | R12 |
| Clock-pin slew | 150 ps at tt | pass, 106 ps | R12 |
| Static IR drop | at most 3% per rail | 0.36% (6.43 mV) | R12 |
| Power | reported with the workload's activity | 124.9 mW, of which 88.0 mW is the SRAMs' typical view (estimate) | R12 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | R12 |
| Mutants | the specification's bars | 93.3% of 30 over all modules, 85% of 20 in control | R12 |
| Scan chains | full scan | 8 chains: 118 band flops, and 4,214 core flops in 7 chains of 601 to 605, each shifted in simulation | R12, own check |

## ECO revision

Both revisions ship and both are signed off. The ECO revision `bmc_eco` is
made by `make eco` from the routed base database: the coefficient stream
moves from the north edge to the east edge (0.54 to 0.69 of its height), the
coefficient outputs get 7.3 ns of the period outside and the band inputs
5.0 ns, and the logic, clock tree, macros and every other pin stay. Run E04
made it on the base of R12 in 722 s on 8 threads, with 247 cells added or
moved by the sign-off count against a bound of 1,000. Its whole `signoff` run
of `signoff/bmc_eco.toml` ended in SIGNOFF PASS with 31 checks (lock and record
included, the final netlist proved equal to the base's), setup +0.781 ns at ss
and hold +0.021 ns at ff (an SRAM pin, estimate), and every own check of the
ECO passed, the core clock at 2.850 ns mean and 3.062 ns largest at ss. The
runs are recorded in `runs/eco.rst`.

## Closed and open

The figures above are from run R12 at commit 202d1c6, on the RTL frozen at
commit 3abac57 (section 6.3 of the Gostyn-BMC Block Specification). Later
commits add the ECO revision's files, documents and records, and change no
input of a base stage. The ECO figures are from run E04 at commit 74ca5db.

Closed: the specification, the interface specification and the design
review table, each finding with its test or run; the bit-accurate reference
model and its cases; the full-size RTL with two pipes; the bench, with
coverage, mutants and the one-pipe workload in CI; the constraints of the
three modes; the flow from synthesis to GDS and the hand-off views of the
base; the clock trees under their insertion caps (runs R11 and R12); the base
revision's sign-off from a clean checkout (R12) with an empty pending list; a
self-test that shows each own check failing on a bad input; the integration
notes.

Open:
- E04 ran in R12's clone brought to a later commit that adds the ECO's
  files (every base stage was up to date by its content stamp), so both
  revisions were not yet signed off by one `make signoff` at a single commit,
  `signoff run --release` was not run, and release 1.0 is not declared;
- mutants 104 and 106 survive the bench, and are listed as misses with their
  reasons in section 7 of the Gostyn-BMC Verification Plan;
- the SRAM macros have a typical view only, so every SRAM path, the hold
  slack at ff and the power figure are estimates;
- the gaps between the snapshot column and the north and south core edges
  are 28.78 and 31.44 µm against the plan's 60 µm, which the frozen outline
  cannot give (section 6.1 of the Gostyn-BMC Block Specification).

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
    make ci                          # what CI runs

For the base revision alone, `make signoff` from a clean checkout took
1 h 35 min on 8 threads (R12), of which routing is 34 min, the routed repair
12 min and the whole `signoff` run 25 min.

Tests: CI runs `make ci` (through `.ci/run`): the model check, the four-state
run, `signoff run signoff/bmc.toml --only lock,design,bench,coverage,mutants`,
the workload run on the one-pipe build, the flow
through global placement with its floorplan check, `signoff run --early`
on the placed database, and the self-test of the checks that need no routed
database. From a clean clone of commit 3c6b019 with an empty HOME it took
16 min 13 s, run at low priority beside a flow run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make
and Python 3 with NumPy. It uses sky130A's sky130_fd_sc_hd cells and
sky130_sram_macros from `$PDK_ROOT`. `build/` may be a link to a cache folder;
every result rebuilds from the committed files.

## Documents

- `doc/spec.rst`: the block specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, protocols and registers, enough to verify from.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the test plan.
- `doc/integration.rst`: integration notes for both revisions.
- `runs/`: the table of runs and a record of each run that decided something.
