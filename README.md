# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Final design, run r33](runs/r33_route.png)

The design is **not signed off**. The latest layout and sign-off run is r33 (`runs/r33_whole_run.rst`): the RTL of commit 4700d3a built by the flow of commit 3e33b0b from an empty build folder, through the ECO stage, in 3 h 43 min to GDS, and signed off. The die is 371.52 x 185.76 um (69,014 um2, within the specification's area goal). No pin breaks the slew or capacitance limits, the static IR drop passes, output setup and hold at TT and SS are met, and DRC, LVS, equivalence and routing pass. Setup misses by 20.9 ps at SS at 2 endpoints of the replay queue's write stage, and hold by 8.3 ps at FF at 9 endpoints, scan inputs of the replay queue among them. Every clock item passes (33 of 33), port skew and clock pin slew included. Sign-off ended **SIGNOFF FAIL: 25 checks passed; clocks failed only on its pending row, which this run made stale (removed), and slack and gatesim are open**. Each miss stands in `signoff/pending` with its figure and cause, and `runs/` records each run.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.626 with the bank of each request random) | bench `workload` on commit 84e1453 |
| hit latency | at most 8 cycles | 6 | bench `latency` on commit 84e1453 |
| shootdown, write to invalidate | at most 1,100 cycles | 790 (709 under a miss load), 708 with half of the engines sending requests of the space | bench `workload`, `sweep_blocked` on commit 84e1453 |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.415; 2.520 with half of the engines sending requests of the space being shot down until `inv_valid` (2.554 with those engines idle) | bench `workload`, `sweep_blocked` on commit 84e1453 |
| instances | about 50,000 (the limits' bar is 100,000 logic cells, twice the estimate) | 157,453 logic cells on the final database of r33: **missed**. The specification's Floorplan and sizes section gives the count by unit and corrects the planned size | layout check, r33 |
| setup at SS, func | 0 at sign-off | -20.9 ps in func and BIST (2 endpoints, the replay queue's write stage): **missed**; output setup met | sign-off, run r33 |
| hold | met at sign-off | -8.3 ps at FF (9 endpoints in func and shift, 8 in BIST; scan inputs of the replay queue among them): **missed** at FF; met at TT and SS | sign-off, run r33 |
| starting utilization | 48% | 48.19% (die 371.52 x 185.76 um, 69,014 um2, within the 69,100 um2 goal) with the RTL of 4700d3a | floorplan, r33 |
| final utilization | at most 75% (cells, taps, SRAMs) | 53.81% | layout check, r33 |
| SLVT share | at most 35% of logic cells | 8.31% of logic cells (13,089 cells) | layout check, r33 |
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 160 to 970 flops; the shift simulation passes on every chain of the final netlist (1,266 shift cycles) | layout check, `make scan-shift`, r33 |
| routing | no overflow, no violation, M1 to M7 only | global route 0 overflow; the ECO stage's routing run 0 violations after 9 passes (7,088 s, 12 threads, 46.7 GB), 1.42 m of wire; sign-off's routing check passes (6 of 6) | ECO stage and sign-off, r33 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass on the final database, routed wires included | layout check, r33 |
| no control output unknown after reset | four-state simulation | passes on the RTL of 4700d3a and on r33's final netlist, every control output known on every edge up to 1,029.5 ns; its failing case fails on `inv_valid` | `make xcheck`, `make xcheck-netlist`, `make xcheck-fails`, r33 |
| memory BIST | passes in simulation on the final netlist | sign-off's gate simulation runs the BIST run with four seeds on r33's final netlist and passes them; `make bist-netlist` through the TAP and its stuck-bit case last ran on r18's routed netlist (8,066 mclk cycles; the planted fault is named alone, BIST_STATUS 0x083) | sign-off `gatesim`, r33; `make bist-netlist`, r18 |
| static IR drop at the peak workload | at most 2.4% | 1.62% on VDD (10.2 mV) and 1.53% on VSS (9.6 mV) at 117.4 mW: met | sign-off, run r33 |
| mutants | sign-off's bars: 85% over all modules, 70% in control logic | 28 of 30 and 17 of 20 on fb54e25, the same survivors as on 84e1453; one survivor is proved equivalent (`make prove-clock-gate`) and four are listed with their reason in `doc/testplan.rst` | sign-off `mutants` on commit fb54e25 |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | **SIGNOFF FAIL** on r33 (7,257 s): 25 checks passed (DRC, LVS, equivalence, bench with 17 of 17 runs, mutants, coverage, crossings, routing, electrical, ir, the constraint audits, grid and power among them); failed: clocks, only on its pending row, which the run made stale (removed; 33 of 33 clock items pass); open: slack (setup -20.9 ps at SS, hold -8.3 ps at FF) and gatesim (one seed, against a bench bound tighter than the plan) | r33 |

## Using it

Tools: the machine's `signoff` command, which is the project's sign-off and the only judge of it; OpenROAD and OpenROAD-flow-scripts; Yosys with `read_slang`; Verilator; Icarus Verilog (for `make xcheck`); SymbiYosys with Yices (for the proofs); KLayout with its Python module (for the GDS); rumur (Debian package, for `make model`); jq.

| command | what it does |
|---|---|
| `make check` | what CI runs: bench, mutants and coverage; the four proofs; the flow through scan stitching; the layout checks on the placed and the stitched design with their failing cases; the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make stitch`, `make cts`, `make grt`, `make route`, `make eco` | the flow up to that stage into `build/flow/`, each stage saving a database and rerun only when its inputs' content changes |
| `make final`, `make views` | the final database, netlist and GDS; the hand-off views in `build/views/`. The final stage takes the ECO stage's database, or another routed one with `FINAL_INPUT=` |
| `make views-check`, `make views-check-fails` | each corner's Liberty model against flat timing of the final layout, port by port; the failing case with one arc shifted |
| `make signoff` | the flow to GDS, the views, the whole `signoff run` in every mode and corner, then the project's own scripts (`own-checks`) |
| `make pdn-rail-check-fails` | the grid stage's rail check (every point of a rail within 5.4 um of a via to the straps) on a rail with its vias cut out, which must fail |
| `make layout-check`, `make scan-shift`, `make xcheck`, `make xcheck-netlist` | the own scripts: layout targets, the scan shift simulation of every chain, the four-state simulation after reset; each has a `-fails` target that must see it fail |
| `make prove-clock-gate`, `make prove-done-space`, `make prove-block-space`, `make prove-sweep-frame` | the formal proofs: an engine port's clock gate held open changes no output, and neither does the shootdown sequencer's done space loaded in every cycle of the acknowledgment wait (two surviving mutants); the shootdown space reaches the replay queue and fault buffer only through their scans, never at the edge after a load (the two-cycle path in `constraints/multicycle.sdc`); a bank's sweep frame on its gated clock stays in step with the miss unit's copy on the free clock; each has a `-fails` target on a broken copy |
| `make model` | the Murphi models of the protocol and of the pipeline, with their failing variants (outside CI) |
| `make unit-count` | synthesis with the hierarchy kept, and the cells of each unit |
| `make clock-report` | clock arrival at every register and SRAM of each clock, by branch and clock gate, on a tree stage's database; `clock-report-fails` must see it fail |
| `make bump-map`, `make bump-map-check` | the bump-to-grid map and its picture in `doc/`, from the grid stage, and the check that the committed map matches the built grid |
| `make bist-netlist NETLIST=...`, `make bist-netlist-fails` | memory BIST through the TAP in simulation on a gate netlist, and the same run with a stuck bit planted in one SRAM's model, which must fail and name that SRAM |

The own scripts stand in for what `signoff` does not measure. A target that misses stands in `signoff/pending` under a key without a colon, such as `layout_instances`.

`build/` is a scratch folder and can be a link to a larger disk.

`flow/retired/` holds ECO steps that the current layout no longer uses, outside the build and CI: `eco_refeed_port_groups.tcl` (a port group far off the clock's mean fed afresh after the repair) ran in the ECO stage at commit ff9fde1, in run r29.

## Documents

- `doc/spec.rst`: the specification, with clocking, pipeline and memories
- `doc/interface.rst`: ports, fields and registers, enough to verify from
- `doc/floorplan.rst`: floorplan, pins and power grid
- `doc/integration.rst`: integration notes
- `doc/bump_map.rst`: every bump, its net and the grid points it feeds (generated)
- `doc/design_review.rst`: review findings and what covers them
- `doc/model.rst`: the protocol models and their findings
- `doc/testplan.rst`: the bench's runs
- `runs/index.rst`: every deciding flow run
