# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed design, run r08](runs/r08_route.png)

The design is **not signed off**. The last routed database is run r08: the frozen RTL (commit f532afc) through the flow's stages up to commit 66c0e13, detailed routing with no router violations (4 h 7 min) and a GDS. Sign-off judged it in groups of checks (s04, partial runs, since a whole run takes longer than a working session at this size): placement, grid, macros, LVS, size, structure, equivalence, the RTL comparison, crossings and gate simulation with the memory BIST pass, and its STA gave setup -285.4 ps at SS. Since then the RTL has been retimed for those paths without changing its behaviour at the ports (commits 0ea4dc9 to fa177d5, listed in the specification under RTL freeze), and runs r12 to r15 judged it at global route only: r13 reached setup -131.7 ps and TNS -50.1 ns against r08's -219.5 ps and -105.8 ns there, while r15 fell back to -244.4 ps because one reset copy was placed away from its loads. None of these runs is routed. Each miss stands in `signoff/pending` with its figure, and `runs/` records each run.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.615 with the bank of each request random) | bench `workload` on commit fa177d5 (same as s03) |
| hit latency | at most 8 cycles | 6 | bench `latency` on commit fa177d5 (same as s03) |
| shootdown, write to invalidate | at most 1,100 cycles | 790 | bench `workload` on commit fa177d5 (same as s03) |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.41 | bench `workload` on commit fa177d5 (same as s03) |
| instances | about 50,000 (bar 100,000 logic cells) | 149,685 logic cells on r08's routed database (35,497 of them buffers and inverters); with the retimed RTL 141,932 after scan stitching (r15, not routed): **missed** | layout check, r08, r15 |
| setup at SS, func | WNS within about -50 ps after placement, 0 at sign-off | on the routed r08, -285.4 ps (4,023 endpoints, TNS -194.9 ns), most from the replay queue's `decide_onehot` and the reset; the flow's estimate at global route was -219.5 ps; with the retimed RTL at global route r13 -131.7 ps (TNS -50.1 ns) and r15 -244.4 ps (TNS -206.7 ns), not routed: **missed** | sign-off STA, s04 group; r08, r13, r15 |
| hold | met at sign-off | on r08, -53.5 ps at FF in func (118 endpoints) and -271.4 ps in shift (each `scan_in` against the hclk budget that `constraints/shift.sdc` then carried, now removed); r15 at global route +9.9 ps: **missed** | sign-off STA, s04 group; r15 |
| starting utilization | 48% | 47.68% (die 371.52 x 185.76 um, 69,014 um2) with the current RTL; 47.62% (369.36 x 184.68 um) with the frozen RTL | r15 floorplan, r04 |
| final utilization | at most 75% (cells, taps, SRAMs) | 52.45% on r08's routed database | layout check, r08 |
| SLVT share | at most 35% of logic cells | 6.25% of logic cells (5.35% by area) | layout check, r08 |
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 160 to 843 flops; shift simulation passes on every chain of r08's routed netlist (1,139 shift cycles) | layout check, `make scan-shift`, r08 |
| routing | no overflow, no violation, M1 to M7 only | global route 0 overflow; detailed route 0 violations after 14 passes, 1.41 m of wire, nothing on M1, M8 or M9 | r08 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass, routed wires included | layout check, r08 |
| no control output unknown after reset | four-state simulation | passes on the RTL and on r08's routed netlist, every control output known on every edge up to 1,030 ns (r04's left the `scan_out` of 18 chains unknown; each is now held low outside shift) | `make xcheck`, `make xcheck-netlist`, r08 |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation on r08's routed netlist, 24 of 24 runs | sign-off `gatesim`, s04 |
| static IR drop at the peak workload | at most 2.4% | 2.02% on VDD; VSS not analysed before s03 was stopped | sign-off `ir`, s03 |
| mutants | sign-off's bars: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 18 of 20 on the current RTL; two survivors are proved equivalent (`make prove-clock-gate`, `make prove-done-space`) and two are listed with their reason in `doc/testplan.rst` | sign-off `mutants` on commit fa177d5 |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | not signed off; on r08 the groups of s04 pass placement, grid, macros, LVS, size, structure, equiv, crossings, gatesim and rtl; the rest as in `runs/r08_r11_route.rst` and `signoff/pending` | s04 |

The instance count is 2.8 times the estimate. About a third of the logic is the replay queue's slot states and lists and another third the banks' valid bits, replacement bits and SEC-DED; `runs/r01_trial_placement.rst` has the breakdown and the choice of `REQ_BUFFER_DEPTH` = 2.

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
