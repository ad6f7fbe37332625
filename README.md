# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Placed design, run r04](runs/r04_place.png)

The design is **not signed off**. Run r04 took the frozen RTL (commit f532afc) through synthesis, floorplan, power grid, scan, placement, scan stitching, clock trees and global routing; detailed routing did not finish (72,357 violations after its first pass, with the router at the machine's 48 GB). The whole sign-off run s01 on the globally routed database gives SIGNOFF OPEN: every check that does not need routed wires passes except mutants (24 of 30) and `rtl` (the AHB slave's data phase, which synthesis recoded, is not matched to the RTL), and every miss stands in `signoff/pending` with its figure. `runs/r04_first_full_pass.rst` records the run and what it left open. Figures below are from r04 and s01 unless stated.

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
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 162 to 844 flops; shift simulation passes on every chain of the final netlist | `make stitch-check`, `make scan-shift`, r04 |
| global routing overflow | none | 0 on M2 to M7 | r04 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass | `make stitch-check`, r04 |
| no control output unknown after reset | four-state simulation | passes on RTL and on the synthesized netlist; on the final netlist 20 outputs are unknown (18 `scan_out` bits, and the AHB ready and response on the first hclk edge): **missed**, listed | `make xcheck`, `make xcheck-netlist`, r04 |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation on the netlist of the globally routed database, from 4 starts | sign-off `gatesim`, s01 |
| static IR drop at the peak workload | at most 2.4% | not run: needs extracted parasitics | sign-off `ir`, s01 |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | SIGNOFF OPEN: no detailed routing, so routing, LVS, extraction, timing, power and IR stay open; DRC passes on 141 of 703 windows without signal wires | s01 |

In s01 the bench passes (17 of 17 items), coverage, gate simulation, equivalence with the synthesized netlist, structure, crossings, placement, macros and the grid pass, and mutants catch 24 of 30 over all modules (bar 26), which stands in `signoff/pending`.

The instance count is 2.7 times the estimate. About a third of the logic is the replay queue's slot states and lists and another third the banks' valid bits, replacement bits and SEC-DED; `runs/r01_trial_placement.rst` has the breakdown and the choice of `REQ_BUFFER_DEPTH` = 2.

## Using it

Tools: the machine's `signoff` command, which is the project's sign-off and the only judge of it; OpenROAD and OpenROAD-flow-scripts; Yosys with `read_slang`; Verilator; Icarus Verilog (for `make xcheck`); KLayout with its Python module (for the GDS); rumur (Debian package, for `make model`); jq.

| command | what it does |
|---|---|
| `make check` | what CI runs: bench, mutants and coverage; the flow through scan stitching; the layout checks on the placed and the stitched design with their failing cases; the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make stitch`, `make cts`, `make grt`, `make route` | the flow up to that stage into `build/flow/`, each stage saving a database and rerun only when its inputs' content changes |
| `make final`, `make views` | the final database, netlist and GDS; the hand-off views in `build/views/` |
| `make signoff` | the flow to GDS, the views, the whole `signoff run` in every mode and corner, then the project's own scripts (`own-checks`) |
| `make layout-check`, `make scan-shift`, `make xcheck`, `make xcheck-netlist` | the own scripts: layout targets, the scan shift simulation of every chain, the four-state simulation after reset; each has a `-fails` target that must see it fail |
| `make model` | the two Murphi models of the protocol (outside CI) |

The own scripts stand in for what `signoff` does not measure. A target that misses stands in `signoff/pending` under a key without a colon, such as `layout_instances`.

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
