# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed design, run r18](runs/r18_route.png)

The design is **not signed off**. The replay queue, a quarter of the logic and the start of most setup misses, was restructured in read, decide and write stages with doubly linked lists (commit bdbab49, reviewed as RQ-1 to RQ-6 and model-checked), and the RTL is frozen again at commit bc18bf1. At global route r18 reached -95.1 ps and TNS -9.4 ns there, against -131.7 ps and -50.1 ns for the best run of the earlier queue (r13), and r19, with the clock tree of run r16, reached -14.7 ps and TNS -0.11 ns after the tree but stopped in global route's hold repair, on input registers clocked about 100 ps after the mean that the port budgets count from. r18's database was also routed in detail, with the fill now placed after routing: no violation after 8 passes in 1 h 29 min, against 4 h 7 min for r08 of the first frozen RTL, and sign-off's physical checks on it (group s05) give setup -122.6 ps and hold -8.5 ps, against -285.4 ps and -53.5 ps on r08, with DRC and LVS passing. No whole `make signoff` has run from a clean checkout, because the flow and sign-off together have taken longer than a working session here. Each miss stands in `signoff/pending` with its figure, and `runs/` records each run.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.626 with the bank of each request random) | bench `workload` on commit bc18bf1 |
| hit latency | at most 8 cycles | 6 | bench `latency` on commit bc18bf1 |
| shootdown, write to invalidate | at most 1,100 cycles | 790 (709 under a miss load) | bench `workload` on commit bc18bf1 |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.415 | bench `workload` on commit bc18bf1 |
| instances | about 50,000 (the limits' bar is 100,000 logic cells, twice the estimate) | 149,785 logic cells on r18's routed database, 135,480 after its scan stitching and 135,311 after r19's: **missed**. The specification's Floorplan and sizes section gives the count by unit and corrects the planned size | layout check, r18, r08 |
| setup at SS, func | 0 at sign-off | -122.6 ps (400 endpoints, TNS -16.1 ns) by sign-off's STA on the routed r18 (RTL bdbab49; its worst path is gone in bc18bf1), output setup -31.7 ps; the frozen RTL at global route in r19 -88.2 ps before repair (-14.7 ps after the tree); r08 of the first frozen RTL gave -285.4 ps: **missed** | sign-off group s05 on r18; r19 |
| hold | met at sign-off | -8.5 ps at FF in func, shift and BIST (26 endpoints, engine inputs) on the routed r18; in r19 global route's repair stalled on west-edge input registers: **missed** | sign-off group s05 on r18; r19 |
| starting utilization | 48% | 47.9% (die 369.36 x 184.68 um, 68,213 um2, under the 69,100 um2 ceiling) with the RTL frozen at bc18bf1 | r19 floorplan |
| final utilization | at most 75% (cells, taps, SRAMs) | 53.03% on r18's routed database | layout check, r18 |
| SLVT share | at most 35% of logic cells | 6.16% of logic cells (5.26% by area) on r18's routed database | layout check, r18 |
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 160 to 939 flops; the shift simulation passes on every chain of r18's routed netlist (1,235 shift cycles) | layout check, `make scan-shift`, r18 |
| routing | no overflow, no violation, M1 to M7 only | global route 0 overflow in r18 and r19; detailed route of r18 0 violations after 8 passes (1 h 29 min, 12 threads), 1.35 m of wire, nothing on M1, M8 or M9 | r18, r19 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass on r18's routed database, routed wires included | layout check, r18 |
| no control output unknown after reset | four-state simulation | passes on the RTL of bc18bf1 and on r18's routed netlist, every control output known on every edge up to 1,030 ns | `make xcheck`, r18 |
| memory BIST | passes in simulation on the final netlist | passes through the TAP on r18's routed netlist (8,066 mclk cycles), and the same run with a stuck bit planted in one SRAM's model fails and names only that SRAM (BIST_STATUS 0x083) | `make bist-netlist`, `make bist-netlist-fails`, r18 |
| static IR drop at the peak workload | at most 2.4% | 2.11% on VDD (13.3 mV) and 3.38% on VSS (21.3 mV, under the south edge of the SRAM row) on the routed r18: **missed** on VSS | sign-off `ir`, s05 |
| mutants | sign-off's bars: 85% over all modules, 70% in control logic | 28 of 30 and 17 of 20 on bc18bf1; one survivor is proved equivalent (`make prove-clock-gate`) and four are listed with their reason in `doc/testplan.rst` | sign-off `mutants` on commit bc18bf1 |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | not signed off; on the routed r18, group s05 passes placement, grid, macros, LVS, DRC, power, parasitics and corners, passes the constraint audits (sdc, constrained, exceptions) for the first time, and misses slack, electrical (113 slew pins over at SS), clocks (port registers up to 119 ps from the mean) and IR on VSS; the routing check had not reported when this work ended | s05 |

## Using it

Tools: the machine's `signoff` command, which is the project's sign-off and the only judge of it; OpenROAD and OpenROAD-flow-scripts; Yosys with `read_slang`; Verilator; Icarus Verilog (for `make xcheck`); SymbiYosys with Yices (for the proofs); KLayout with its Python module (for the GDS); rumur (Debian package, for `make model`); jq.

| command | what it does |
|---|---|
| `make check` | what CI runs: bench, mutants and coverage; the four proofs; the flow through scan stitching; the layout checks on the placed and the stitched design with their failing cases; the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make stitch`, `make cts`, `make grt`, `make route` | the flow up to that stage into `build/flow/`, each stage saving a database and rerun only when its inputs' content changes |
| `make final`, `make views` | the final database, netlist and GDS; the hand-off views in `build/views/` |
| `make signoff` | the flow to GDS, the views, the whole `signoff run` in every mode and corner, then the project's own scripts (`own-checks`) |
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
