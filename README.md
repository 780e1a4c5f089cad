# Gostyn-BMC

Gostyn-BMC is the background band-mismatch estimator of a four-band digitizer.
It captures snapshots of four overlapping 100 MHz complex bands, transforms
them with a windowed 256-point FFT, correlates the 96 bin pairs in which
neighbouring bands overlap, and at each epoch end steps one complex
coefficient per pair by NLMS, fits a delay per overlap region, and streams the
results to the band combiner. It is one flat sky130hd block, `bmc`, with ten
SRAM macros and about 36,000 standard cells, clocked at 75 MHz (core) and
100 MHz (band).

![Routed block](runs/route.png)

The picture is the routed block of run R10: the four snapshot buffers on the
west edge, the two pipes' work banks north and south of the central logic,
the accumulator in the south-east and the coefficient table in the north-east
corner. The vertical band between the north and south work banks is the
channel that carries most nets between the centre and the north edge.

## Targets and results

Each figure names the run that made it; the runs are recorded under `runs/`.
Run R10's whole `signoff` run ended in SIGNOFF PASS (see Closed and open for
the commit). Figures that involve the SRAMs are estimates, because the
macros have a typical timing and power view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core and band clocks | 13.333 ns and 10.0 ns at ss_100C_1v60 | +0.835 ns worst setup slack in func at ss, +3.548 ns at tt, +4.606 ns at ff | R10 |
| Hold | met at every corner | +0.042 ns at ff, +0.057 ns at tt, +0.126 ns at ss, in every mode | R10 |
| Scan modes | 25 MHz shift and capture | +7.532 ns setup at ss; recovery and removal met | R10 |
| Insertion delay | at most 3.5 ns core, 3.0 ns band at ss | clk_core 3.565 ns at ss (missed by 0.065 ns), 2.003 ns at tt; clk_band 2.699 ns at ss | R10, own check |
| Port-register skew | reported | 0.269 ns | R10 |
| Throughput | at most 2,200 core cycles per set | 2,084 cycles per set, RTL bench | bench `workload` |
| Cells | about 37,000 | 35,666 after synthesis, 39,634 and 2,084 diodes routed | R02, R10 |
| Outline | 1.6:1 at 45% starting utilization | 3,103.16 x 1,947.52 µm die (6.044 mm²), 45.02% starting, 47.86% final | R10 |
| Layers | signals on met1 to met4 | routed on met1 to met4, 2.10 m of wire, 0 router violations | R10 |
| DRC, LVS, antennas | clean | pass | R10 |
| Slew and capacitance | 0.75 ns, and the cells' and macros' limits | pass at every corner and mode | R10 |
| Clock-pin slew | 150 ps at tt | pass | R10 |
| Static IR drop | at most 3% per rail | 0.36% (6.46 mV) | R10 |
| Power | reported with the workload's activity | 125.8 mW, of which 88.0 mW is the SRAMs' typical view (estimate) | R10 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | R10 |
| Mutants | the specification's bars | 93.3% of 30 over all modules, 85% of 20 in control | R10 |
| Scan chains | full scan | 8 chains: 118 band flops, and 4,214 core flops in 7 chains of 601 to 605, each shifted in simulation | R10, own check |

## ECO revision

Both revisions ship. The ECO revision `bmc_eco` is made by `make eco` from
the routed database of R10: the coefficient stream moves from the north edge
to the east edge (0.54 to 0.69 of its height), the coefficient outputs get
7.3 ns of the period outside and the band inputs 5.0 ns, and the logic, clock
tree, macros and every other pin stay. Run E03 added 393 cells (238 of them
antenna diodes) and moved 154, 247 by the sign-off count against a bound of
1,000, in about 21 min on 4 threads. Its whole `signoff` run of
`signoff/bmc_eco.toml` ended in SIGNOFF PASS with 29 checks, the final
netlist proved equal to the base's, and every own check passed but the same
core insertion delay as the base (3.565 ns at ss). The runs are recorded in
`runs/eco.rst`.

## Closed and open

The design figures above are from run R10, built in the working tree from
the flow of commit 55f24d9 on the RTL frozen at commit 3abac57, on the routed
database that the same scripts gave before the repair stage; later commits
change only documents, records and checks. The RTL is frozen at commit
3abac57 (section 6.3 of the Gostyn-BMC Block Specification).

Closed: the specification, the interface specification and the design
review table; the bit-accurate reference model and its cases; the full-size
RTL with two pipes; the bench, with coverage and mutants in CI; the
constraints of the three modes; the flow from synthesis to GDS and the
hand-off views; the whole sign-off run (R10) with no pending item; a
self-test that shows each own check failing on a bad input; `make signoff`
from a clean checkout (R08, commit cd40864), which ran to the end in 1 h 35
min with every check judged.

Open:
- the core clock's insertion delay, 3.565 ns at ss against the 3.5 ns cap,
  measured by the own check on run R10; `signoff` does not judge it, and the
  mean over the registers is already 3.28 ns, so the tree itself has to get
  shorter;
- R08 at commit cd40864 predates the last two repair rules, so its sign-off
  run left one slew pin (0.779 ns at a clock gate) that R10 cleared; no
  clean-checkout run was made at the final commit;
- mutants 104 and 106 survive the bench, and are listed as misses with their
  reasons in section 7 of the Gostyn-BMC Verification Plan;
- the SRAM macros have a typical view only, so every SRAM path and the power
  figure are estimates;
- the ECO revision shares the base's core insertion delay, and its stage
  places its own antenna diodes, since `repair_antennas` stops with signal
  11 on the ECO's routes; it has run only on the R10 database.

## Use

The flow is driven by make, one stage a target, each saving a database under
`build/bmc/` (the ECO revision's under `build/bmc_eco/`) and redone only when
the content of its inputs changes.

    make synth floorplan pdn place   # flow through detailed placement
    make model                       # reference model check and test cases
    make bench                       # the testbench through signoff
    make bench-long                  # the 256-set full-scale epoch
    make eco                         # the ECO revision from the routed base
    make views                       # hand-off views of both revisions
    make signoff                     # both revisions' sign-off and own checks
    make ci                          # what CI runs

`make signoff` from a clean checkout takes about 1 h 35 min on 8 threads
(R08), of which routing is 31 min, the routed repair 18 min and the whole
`signoff` run 26 min.

Tests: CI runs `make ci` (through `.ci/run`): the model check, the four-state
run, `signoff run signoff/bmc.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its floorplan check, `signoff run --early`
on the placed database, and the self-test of the checks that need no routed
database. From a clean clone with an empty HOME it took 13 min 19 s.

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
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/eco.rst` records the ECO revision's runs.
