# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Placed design, run r03](runs/r03_place.png)

The design is **not signed off**. It has reached placement; the clock tree, routing, GDS and the whole sign-off run are still to come, so every layout, timing and deck check of `signoff` stands open in `signoff/pending`. Figures below are from commit dc9f79b (bench) and run r03 (flow) unless stated.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.62 with the bank of each request random) | bench `workload` |
| hit latency | at most 8 cycles | 6 | bench `latency` |
| shootdown, write to invalidate | at most 1,100 cycles | 790 | bench `workload` |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.415 | bench `workload` |
| instances | about 50,000 (sign-off bar 100,000 logic cells, 150,000 at synthesis) | 137,209 (123,512 logic cells) | r03 synthesis |
| setup at SS after placement, func | WNS within about -50 ps | -37.5 ps, TNS -0.08 ns | r03 |
| starting utilization | 48% | 47.65% (die 365.04 x 182.52 um) | r03 |
| SLVT share | at most 35% of cells | 10.7% | r03 synthesis |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass | `make floorplan-check`, r03 |
| memory BIST | passes in simulation on the final netlist | passes on RTL, done and no fail within 2,700 mclk cycles | bench `bist`; not yet run on a netlist |
| static IR drop at the peak workload | at most 2.4% | not run | |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | not run | |

The bench passes `signoff run --only lock,design,bench` (17 of 17 items). Mutants: 24 of 30 over all modules (bar 26) and the control draw passes, listed in `signoff/pending`.

The instance count is 2.7 times the estimate. About a third of the logic is the replay queue's slot states and lists and another third the banks' valid bits, replacement bits and SEC-DED; `runs/r01_trial_placement.rst` has the breakdown and the choice of `REQ_BUFFER_DEPTH` = 2.

## Using it

Tools: the machine's `signoff` command, which is the project's sign-off and the only judge of it; OpenROAD and OpenROAD-flow-scripts; Yosys with `read_slang`; Verilator; rumur (Debian package, for `make model`); jq.

| command | what it does |
|---|---|
| `make check` | what CI runs: bench, mutants, the flow through placement, the floorplan check and its failing case, and the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/flow/` |
| `make model` | the two Murphi models of the protocol (outside CI) |

`build/` is a scratch folder and can be a link to a larger disk.

## Documents

- `doc/spec.rst`: the specification, with clocking, pipeline and memories
- `doc/interface.rst`: ports, fields and registers, enough to verify from
- `doc/floorplan.rst`: floorplan, pins and power grid
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and what covers them
- `doc/model.rst`: the protocol models and their findings
- `doc/testplan.rst`: the bench's runs
- `runs/index.rst`: every deciding flow run
