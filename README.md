# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed design after the ECO stage, run r24](runs/r24_route.png)

The design is **not signed off**. The latest run is r24 (`runs/r24_eco_routing.rst`), from an empty build folder in one clone of the checkout: `make route` (stages unchanged since r23, which it repeats exactly up to the routed database), then `make signoff` at commit 39bc909, on the RTL frozen at bc18bf1. Its ECO stage now works: it moves register clock pins that the tree builder left far from their drivers, repairs on the routed database's extraction, destroys every signal wire and routes the whole block again from the guides (with the wires kept, the router's first pass drew millions of markers in r23 and r24, cause not found). It took setup at SS from -61.2 to -17.7 ps (7 endpoints), hold at FF from -32.8 to -14.2 ps (7 endpoints) and the slew misses from 178 to 23 pins; output setup is met. The final database keeps the ECO stage's guides, so sign-off ran its large steps one after another, and the whole `signoff run` was stopped after 1 h 48 min, before its verdict: 17 checks had passed (DRC, LVS, equivalence, bench, mutants, coverage, crossings, grid, power among them) and slack, electrical and gatesim (one seed, against a bench bound tighter than the plan) were open. Routing, IR, clocks and the constraint audits were then started as separate `signoff run --only` runs on the same database: IR passed (VDD 2.36%, VSS 2.37% against 2.4%), and the others had not ended when this landed, so they are not judged on r24. Synthesis to the routed database took 2 h 11 min and the ECO stage 1 h 45 min. Each miss stands in `signoff/pending` with its figure, and `runs/` records each run.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.626 with the bank of each request random) | bench `workload` on commit bc18bf1 |
| hit latency | at most 8 cycles | 6 | bench `latency` on commit bc18bf1 |
| shootdown, write to invalidate | at most 1,100 cycles | 790 (709 under a miss load) | bench `workload` on commit bc18bf1 |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.415 | bench `workload` on commit bc18bf1 |
| instances | about 50,000 (the limits' bar is 100,000 logic cells, twice the estimate) | 149,082 logic cells on the final database of r24, with the ECO stage's 2,284 cells (146,799 on r23's): **missed**. The specification's Floorplan and sizes section gives the count by unit and corrects the planned size | layout check, r24 |
| setup at SS, func | 0 at sign-off | -17.7 ps in func and BIST (7 endpoints, TNS -0.056 ns), output setup met, with the ECO stage (r23 without it: -61.3 ps): **missed** | sign-off, run r24 |
| hold | met at sign-off | -14.2 ps at FF (7 endpoints, TNS -0.045 ns), -0.6 ps at TT (1), met at SS, in every mode (r23: -29.0 ps at FF): **missed** | sign-off, run r24 |
| starting utilization | 48% | 47.9% (die 369.36 x 184.68 um, 68,213 um2, under the 69,100 um2 ceiling) with the RTL frozen at bc18bf1 | r19 floorplan |
| final utilization | at most 75% (cells, taps, SRAMs) | 52.86% | layout check, r24 |
| SLVT share | at most 35% of logic cells | 7.62% of logic cells (7.79% by area) | layout check, r24 |
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 160 to 943 flops; the shift simulation passes on every chain of the final netlist (1,239 shift cycles) | layout check, `make scan-shift`, r24 |
| routing | no overflow, no violation, M1 to M7 only | global route 0 overflow; detailed route 0 violations after 9 passes (5,488 s, 12 threads, 48.9 GB with swap), and again in the ECO stage after 9 passes (5,621 s, 48.9 GB), 1.36 m of wire; sign-off's routing check: see the record | route and ECO stages, r24 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass on the final database, routed wires included | layout check, r24 |
| no control output unknown after reset | four-state simulation | passes on the RTL of bc18bf1 and on r24's final netlist, every control output known on every edge up to 1,029.5 ns; its failing case fails on `inv_valid` | `make xcheck`, `make xcheck-netlist`, `make xcheck-fails`, r24 |
| memory BIST | passes in simulation on the final netlist | sign-off's gate simulation runs the BIST run with four seeds on r22's final netlist and passes them; `make bist-netlist` through the TAP and its stuck-bit case last ran on r18's routed netlist (8,066 mclk cycles; the planted fault is named alone, BIST_STATUS 0x083) | sign-off `gatesim`, r22; `make bist-netlist`, r18 |
| static IR drop at the peak workload | at most 2.4% | 2.36% on VDD (14.9 mV) and 2.37% on VSS (14.9 mV): met (r23: 2.35% and 2.37%) | `signoff run --only ir` on r24's final database |
| mutants | sign-off's bars: 85% over all modules, 70% in control logic | 28 of 30 and 17 of 20 on bc18bf1; one survivor is proved equivalent (`make prove-clock-gate`) and four are listed with their reason in `doc/testplan.rst` | sign-off `mutants` on commit bc18bf1 |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | no verdict on r24: the whole `signoff run` was stopped after 1 h 48 min, with 17 checks passed (DRC, LVS, equivalence, bench, mutants, coverage, crossings, grid, power among them) and slack, electrical (5, 6 and 22 slew pins at SS, TT and FF) and gatesim (one seed) open; of the checks then started as separate runs, IR passed, and routing, clocks and the constraint audits had not ended when this landed, so they are not judged on r24. On r23 (without the ECO stage) routing, IR and the audits passed and clocks was open (9 pins) | r24, r23 |

## Using it

Tools: the machine's `signoff` command, which is the project's sign-off and the only judge of it; OpenROAD and OpenROAD-flow-scripts; Yosys with `read_slang`; Verilator; Icarus Verilog (for `make xcheck`); SymbiYosys with Yices (for the proofs); KLayout with its Python module (for the GDS); rumur (Debian package, for `make model`); jq.

| command | what it does |
|---|---|
| `make check` | what CI runs: bench, mutants and coverage; the four proofs; the flow through scan stitching; the layout checks on the placed and the stitched design with their failing cases; the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make stitch`, `make cts`, `make grt`, `make route`, `make eco` | the flow up to that stage into `build/flow/`, each stage saving a database and rerun only when its inputs' content changes |
| `make final`, `make views` | the final database, netlist and GDS; the hand-off views in `build/views/` |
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
