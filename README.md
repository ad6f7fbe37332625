# tonlesap-mmu

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. It takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks of two 256x128 SRAM ways, sends misses to the page walker, parks faulted requests for replay and runs address-space shootdowns. It is written in SystemVerilog and built in ASAP7 at 1.0 GHz as one flat level with ten SRAMs, through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed design, run r04](runs/r04_route.png)

The design is **not signed off**. Run r04 took the frozen RTL (commit f532afc) through every stage of the flow to a routed database with no router violations and a GDS. The whole sign-off run s03 judged it for about 5 h 40 min: DRC, LVS, power, crossings, gate simulation with the memory BIST, mutants, coverage and equivalence pass; timing (`slack`, `electrical`) and `rtl` miss; the routing check, the VSS half of the IR analysis and the constraint audits had not reported when it was stopped. Every miss stands in `signoff/pending` with its figure. r04 has no timing repair after the clock tree (setup -460 ps at SS, hold -397 ps). Runs r06 to r08 carry the fixes that r04 and s03 called for up to the clock tree or global route: synthesis that keeps every flop's RTL name, bounded timing repair after the tree, a proved two-cycle path from the shootdown space, port buffers beside their pins and earlier SRAM clocks (r08 after the tree: setup -98 ps, TNS -23 ns, hold met). None of them has been routed in detail yet. `runs/` records each run. Figures below are from r04 and s03 unless stated.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| lookups per cycle, 16 ports to 4 banks | at least 3.95 | 4.000 (3.615 with the bank of each request random) | bench `workload`, s03 |
| hit latency | at most 8 cycles | 6 | bench `latency`, s03 |
| shootdown, write to invalidate | at most 1,100 cycles | 790 | bench `workload`, s03 |
| lookups to other spaces during a sweep | at least 2.0 a cycle | 2.41 | bench `workload`, s03 |
| instances | about 50,000 (bar 100,000 logic cells) | 140,707 logic cells on the routed database; 138,138 on r07's stitched one: **missed** | layout check, r04, r07 |
| setup at SS, func | WNS within about -50 ps after placement, 0 at sign-off | on the routed r04, -460 ps (5,176 endpoints, TNS -575 ns), since r04 has no timing repair after the tree; -47 ps at TT; placed -11 ps in r07 (ideal clocks); after the tree's repair -98 ps, TNS -23 ns in r08: **missed** | sign-off `slack`, s03; r07, r08 |
| hold | met at sign-off | on r04, -397 ps at SS and -336 ps at FF (4,870 endpoints), the worst on scan paths into `u_miss_unit.fill_flip`; r06 to r08 repair hold to +2 to +4 ps after the tree: **missed** | sign-off `slack`, s03; r06 to r08 |
| starting utilization | 48% | 47.62% (die 369.36 x 184.68 um, 68,213 um2) | r04 floorplan |
| final utilization | at most 75% (cells, taps, SRAMs) | 51.55% on the routed database | layout check, r04 |
| SLVT share | at most 35% of logic cells | 6.36% | layout check, r04 |
| scan | at most 24 chains, none mixing clocks | 24 chains (23 mclk, 1 hclk), 162 to 844 flops; shift simulation passes on every chain of the routed netlist | layout check, `make scan-shift`, r04 |
| routing | no overflow, no violation, M1 to M7 only | global route 0 overflow; detailed route 0 violations, 1.43 m of wire; sign-off's own routing check has no verdict yet | r04, s03 |
| keep-out, pin sides, SRAM orientation, routing layers | as planned | pass, routed wires included | layout check, r04 |
| no control output unknown after reset | four-state simulation | passes on RTL and the synthesized netlist; on the routed netlist the `scan_out` of 18 chains is unknown with `scan_en` low: **missed**, listed (from r05 each `scan_out` is held low outside shift) | `make xcheck`, `make xcheck-netlist`, r04 |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation on the routed netlist, from 4 starts | sign-off `gatesim`, s03 |
| static IR drop at the peak workload | at most 2.4% | 2.02% on VDD; VSS not analysed before s03 was stopped | sign-off `ir`, s03 |
| mutants | sign-off's bars: 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30, 18 of 20; the one survivor over all modules is proved equivalent (`make prove-clock-gate`) | sign-off `mutants`, s03 |
| sign-off in every mode and corner, DRC, LVS | SIGNOFF PASS | not signed off; DRC 3 of 3 and LVS pass on r04, the rest as above and in `runs/r04_first_full_pass.rst` | s03 |

The instance count is 2.8 times the estimate. About a third of the logic is the replay queue's slot states and lists and another third the banks' valid bits, replacement bits and SEC-DED; `runs/r01_trial_placement.rst` has the breakdown and the choice of `REQ_BUFFER_DEPTH` = 2.

## Using it

Tools: the machine's `signoff` command, which is the project's sign-off and the only judge of it; OpenROAD and OpenROAD-flow-scripts; Yosys with `read_slang`; Verilator; Icarus Verilog (for `make xcheck`); SymbiYosys with Yices (for the proofs); KLayout with its Python module (for the GDS); rumur (Debian package, for `make model`); jq.

| command | what it does |
|---|---|
| `make check` | what CI runs: bench, mutants and coverage; the two proofs; the flow through scan stitching; the layout checks on the placed and the stitched design with their failing cases; the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make stitch`, `make cts`, `make grt`, `make route` | the flow up to that stage into `build/flow/`, each stage saving a database and rerun only when its inputs' content changes |
| `make final`, `make views` | the final database, netlist and GDS; the hand-off views in `build/views/` |
| `make signoff` | the flow to GDS, the views, the whole `signoff run` in every mode and corner, then the project's own scripts (`own-checks`) |
| `make layout-check`, `make scan-shift`, `make xcheck`, `make xcheck-netlist` | the own scripts: layout targets, the scan shift simulation of every chain, the four-state simulation after reset; each has a `-fails` target that must see it fail |
| `make prove-clock-gate`, `make prove-block-space` | the formal proofs: an engine port's clock gate held open changes no output (the one surviving mutant), and the shootdown space reaches the replay queue and fault buffer only through their scans, never at the edge after a load (the two-cycle path in `constraints/multicycle.sdc`); each has a `-fails` target on a broken copy |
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
