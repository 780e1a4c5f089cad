# Gostyn-BMC

Gostyn-BMC is the background band-mismatch estimator of a four-band digitizer.
It captures snapshots of four overlapping 100 MHz complex bands, transforms
them with a windowed 256-point FFT, correlates the 96 bin pairs in which
neighbouring bands overlap, and at each epoch end steps one complex
coefficient per pair by NLMS, fits a delay per overlap region, and streams the
results to the band combiner. It is one flat sky130hd block, `bmc`, with ten
SRAM macros and about 36,000 standard cells, clocked at 75 MHz (core) and
100 MHz (band).

![Placed block](runs/place.png)

The picture is the placed block of run R03 (commit 779406a): the four
snapshot buffers on the west edge, the two pipes' work banks north and south of
the central logic, the accumulator in the south-east and the coefficient table
in the north-east corner.

## Targets and results

The figures below come from commit 779406a unless a row names another run.
The block is **not signed off**: no routed database exists yet, and no full
`signoff` run has been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 13.333 ns at ss_100C_1v60 | +1.74 ns setup slack, placed, ideal clock | R03 |
| Band clock | 10.0 ns | +3.30 ns setup slack, placed, ideal clock | R03 |
| Hold | met at ss and ff | +0.31 ns at ss, placed, ideal clock; ff not run | R03 |
| Throughput | at most 2,200 core cycles per set | 2,084 cycles per set, RTL simulation | bench workload |
| Cells | about 37,000 | 35,656 after synthesis | R02 |
| Outline | 1.6:1 at 45% starting utilization | 3,103.16 x 1,947.52 µm die, 45.01% | R03 |
| Insertion delay | 3.5 ns core, 3.0 ns band | not measured (no clock tree yet) | none |
| Port budgets | band 4.0 ns in, ring 6.0 ns, coef 5.3 ns out | in the SDC; not timed after the tree | none |
| Layers | signals on met1 to met4 | trial global route on met1 to met4, no overflow | R03 |
| Static IR drop | at most 3% per rail | not run | none |
| Scan shift | 25 MHz, full scan | 4,323 scan flops placed; chains not stitched | R03 |

## Closed and open

Closed: the specification, the interface specification and the design review
table; the bit-accurate reference model and its cases; the full-size RTL with
two pipes (one pipe elaborates, synthesizes and matches the model); the
constraints of the three modes; the flow through placement on the designed
floorplan, with placed timing met at the slow corner.

Open: scan stitching, clock trees, routing, GDS and the full sign-off run;
the own sign-off scripts (scan shift, insertion delay, utilization); coverage
and mutants; the port-retargeting ECO. Known misses stand in `signoff/pending`.

## Use

The flow is driven by make, one stage a target, each saving a database under
`build/bmc/` and redone only when the content of its inputs changes.

    make synth floorplan pdn place   # flow through detailed placement
    make model                       # reference model check and test cases
    make bench                       # the testbench through signoff
    make ci                          # what CI runs

Tests: CI runs `make ci` (through `.ci/run`): the model check, the four-state
run, `signoff run signoff/bmc.toml --only lock,design,bench`, the flow
through global placement with its floorplan check, and `signoff run --early`
on the placed database.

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
- `runs/`: the table of runs and a record of each run that decided something.
