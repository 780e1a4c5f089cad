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

Each figure names the run that made it; the runs are recorded under `runs/`.
The block is **not signed off**: the first whole `signoff` run (R04, on a
trial route) passed 13 checks and missed the others listed under Open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 13.333 ns at ss_100C_1v60 | +0.682 ns setup slack in func, routed | R04 |
| Band clock | 10.0 ns | +2.99 ns setup slack in func, routed | R04 |
| Hold | met at ss and ff | +0.254 ns at ss, +0.031 ns at ff in func, routed | R04 |
| Scan modes | 25 MHz shift and capture | −8.41 ns recovery from `rst_core_n` at ss (open) | R04 |
| Insertion delay | at most 3.5 ns core, 3.0 ns band | 2.40 ns core, 2.34 ns band at ss | R04 |
| Throughput | at most 2,200 core cycles per set | 2,084 cycles per set, RTL bench | bench `workload` |
| Cells | about 37,000 | 35,656 after synthesis, 39,532 routed | R02, R04 |
| Outline | 1.6:1 at 45% starting utilization | 3,103.16 x 1,947.52 µm die, 45.01% | R03 |
| Layers | signals on met1 to met4 | routed on met1 to met4, no overflow, 0 router violations | R04 |
| LVS, antennas, routing | clean | pass | R04 |
| DRC | clean | one `npc.2` marker (open) | R04 |
| Static IR drop | at most 3% per rail | not run | none |
| Scan chains | full scan | 8 chains: 118 band flops, and 4,205 core flops in 7 chains of 600 to 603 | R04 |

## Closed and open

Figures are from commit 3b4abac and the runs that it records.

Closed: the specification, the interface specification and the design review
table; the bit-accurate reference model and its cases; the full-size RTL with
two pipes; the constraints of the three modes; the flow through placement on
the designed floorplan; scan stitching, clock trees within their caps, routing
and GDS in a trial run; ten of the bench's eleven runs.

Open, each in `signoff/pending` or in the record of run R04:
- the bench's `reset_core` run, which finds that after a core reset the core
  and the band side can take the snapshot halves out of step (design review
  L4), and with it coverage and mutants, which need every run to pass;
- recovery from `rst_core_n` in the scan modes, slew at the reset nets'
  antenna diodes, SRAM read-data loads, clock-pin slew of the capture flops,
  the clock trunk's parasitics, and a final netlist with a cell and a net of
  one name;
- the DRC marker;
- power, IR drop and the own scan-shift, insertion-delay and utilization
  scripts on a committed route;
- the port-retargeting ECO.

## Use

The flow is driven by make, one stage a target, each saving a database under
`build/bmc/` and redone only when the content of its inputs changes.

    make synth floorplan pdn place   # flow through detailed placement
    make model                       # reference model check and test cases
    make bench                       # the testbench through signoff
    make bench-long                  # the 256-set full-scale epoch
    make signoff                     # the whole sign-off and the own checks
    make ci                          # what CI runs

Tests: CI runs `make ci` (through `.ci/run`): the model check, the four-state
run, `signoff run signoff/bmc.toml --only lock,design,bench,coverage,mutants`, the flow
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
