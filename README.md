# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Placed design, run r04](runs/r04_place.png)

The design is **not signed off**. Run r04 took the frozen RTL (commit f532afc) through synthesis, floorplan, power grid, scan, placement, scan stitching, clock trees and global routing; `runs/r04_first_full_pass.rst` records it and what it left open. Every check of `signoff` that needs a routed database stands open in `signoff/pending` with its reason. Figures below are from run r04 unless stated.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.615 with the bank of each request random) | bench `workload`, commit f532afc |
| hit latency | at most 8 cycles | 6 | bench `latency` |
| shootdown, write to invalidate | at most 1,100 cycles | 790 | bench `workload` |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.41 | bench `workload` |
| instances | about 50,000 (bar 100,000 logic cells) | 145,548 after stitching, 137,451 logic cells: **missed** | `make stitch-check`, r04 |
| setup at SS, func | WNS within about -50 ps after placement, 0 at sign-off | -44.5 ps placed (ideal clocks); -736 ps at global route, with the tree's skew: **missed** | r04 |
| hold at FF | met at sign-off | -393.5 ps at global route, not repaired: **missed** | r04 |
| starting utilization | 48% | 47.62% (die 369.36 x 184.68 um, 68,213 um2) | r04 floorplan |
| final utilization | at most 75% (cells, taps, SRAMs) | 50.62% after stitching | `make stitch-check`, r04 |
| SLVT share | at most 35% of logic cells | 6.50% | `make stitch-check`, r04 |
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 162 to 844 flops; shift simulation passes on every chain | `make stitch-check`, `make scan-shift` |
| global routing overflow | none | 0 on M2 to M7 | r04 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass | `make stitch-check`, r04 |
| no control output unknown after reset | four-state simulation | passes on RTL and on the synthesized netlist | `make xcheck`, `make xcheck-netlist` |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation on the stitched netlist (4 starts each) | `signoff --only gatesim` on 6_stitch.odb |
| static IR drop at the peak workload | at most 2.4% | not run | |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | not run: no routed database yet | |

The bench passes `signoff run --only lock,design,bench` (17 of 17 items), coverage passes (lines 98.8%, branches 96.4%), and mutants catch 24 of 30 over all modules (bar 26), which stands in `signoff/pending`.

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
