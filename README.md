# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed design, run r22](runs/r22_route.png)

The design is **not signed off**. Run r22 was the first `make signoff` from a clean checkout with an empty build folder, on the RTL frozen at commit bc18bf1 (`runs/r22_whole_run.rst`). Global route stopped three times on an internal assertion of the timer after repair, so the clone was brought forward to commit 3c0cf0d (branch `run-r22`, global route without hold repair) and `make signoff` was run again, each time redoing global route and what follows. One pass through every stage, sign-off and the own scripts took 3 h 38 min on this machine (4 h 25 min on the clock with the stopped global routes), against the 6 h 30 min of the closure plan. Sign-off gave SIGNOFF FAIL. It passes the bench, coverage, mutants, equivalence (RTL against the netlist), structure, crossings, placement, grid, macros, DRC, LVS, power, parasitics, corners, the constraint audits and every item of the routing check, and the registers on port paths now meet the clock check's 50 ps bound. It misses setup (-117.9 ps at SS, 394 endpoints), hold (-120.9 ps at FF, 693 endpoints), slew (230 pins at SS), clock pin slew (6 pins at TT), IR on VDD (2.64% against 2.4%, VSS now 2.28%) and one gate-simulation seed of the workload run against a bench bound tighter than the plan. The record check failed because that run did not write `runs/signoff.csv`, which `make signoff` now does. Most of the timing misses come from one cause: a tree net of 388 um that clocks the west end of the die, whose global route varies from run to run. The flow since r22 swaps the clock gates to SLVT, repairs setup at global route and adds an ECO stage on the routed design, whose routing step has not yet run to its end. Each miss stands in `signoff/pending` with its figure, and `runs/` records each run.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.626 with the bank of each request random) | bench `workload` on commit bc18bf1 |
| hit latency | at most 8 cycles | 6 | bench `latency` on commit bc18bf1 |
| shootdown, write to invalidate | at most 1,100 cycles | 790 (709 under a miss load) | bench `workload` on commit bc18bf1 |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.415 | bench `workload` on commit bc18bf1 |
| instances | about 50,000 (the limits' bar is 100,000 logic cells, twice the estimate) | 148,128 logic cells on the final database of r22 (149,785 on r18's): **missed**. The specification's Floorplan and sizes section gives the count by unit and corrects the planned size | layout check, r22 |
| setup at SS, func | 0 at sign-off | -117.9 ps in func and BIST (394 endpoints, TNS -9.55 ns), output setup -31.8 ps (32 endpoints), on the frozen RTL routed without the ECO stage; the ECO stage's repair on that database estimates -21.7 ps before its routing step: **missed** | sign-off, whole run r22 |
| hold | met at sign-off | -120.9 ps at FF (693 endpoints, TNS -29.2 ns), -79.6 ps at TT and -30.8 ps at SS, in every mode; global route no longer repairs hold, and the ECO stage's repair estimates -83.4 ps at FF (138 endpoints) on r22: **missed** | sign-off, r22 |
| starting utilization | 48% | 47.9% (die 369.36 x 184.68 um, 68,213 um2, under the 69,100 um2 ceiling) with the RTL frozen at bc18bf1 | r19 floorplan |
| final utilization | at most 75% (cells, taps, SRAMs) | 52.74% | layout check, r22 |
| SLVT share | at most 35% of logic cells | 7.95% of logic cells (8.04% by area) | layout check, r22 |
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 160 to 943 flops; the shift simulation passes on every chain of the final netlist (1,239 shift cycles) | layout check, `make scan-shift`, r22 |
| routing | no overflow, no violation, M1 to M7 only | global route 0 overflow; detailed route 0 violations after 8 passes (5,213 s, 12 threads, 48.9 GB with swap), 1.36 m of wire, nothing on M1, M8 or M9; sign-off's routing check passes every item | r22 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass on the final database, routed wires included | layout check, r22 |
| no control output unknown after reset | four-state simulation | passes on the RTL of bc18bf1 and on r22's final netlist, every control output known on every edge up to 1,030 ns | `make xcheck`, `make xcheck-netlist`, r22 |
| memory BIST | passes in simulation on the final netlist | sign-off's gate simulation runs the BIST run with four seeds on r22's final netlist and passes them; `make bist-netlist` through the TAP and its stuck-bit case last ran on r18's routed netlist (8,066 mclk cycles; the planted fault is named alone, BIST_STATUS 0x083) | sign-off `gatesim`, r22; `make bist-netlist`, r18 |
| static IR drop at the peak workload | at most 2.4% | 2.64% on VDD (16.6 mV at two tree buffers at a rail end beside the replay queue's SRAM) and 2.28% on VSS (3.38% on r18 before the grid's halo fix): **missed** on VDD | sign-off `ir`, r22 |
| mutants | sign-off's bars: 85% over all modules, 70% in control logic | 28 of 30 and 17 of 20 on bc18bf1; one survivor is proved equivalent (`make prove-clock-gate`) and four are listed with their reason in `doc/testplan.rst` | sign-off `mutants` on commit bc18bf1 |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (DRC, LVS, equivalence and the constraint audits among them), and the routing check passes every item but fails on its pending row, which had nothing left under it; slack, clocks (6 clock pins over 60 ps of slew at TT), electrical (230 slew pins at SS) and IR (VDD) are open with their figures in `signoff/pending`; gatesim fails one seed of the workload run; record fails for want of `--record` | r22 |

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
