# Tondern-OIT

Tondern-OIT is the order-independent-transparency fragment append unit of one render backend cluster of a
desktop GPU. It takes two quads (eight fragments of pixel address, FP32 depth and RGBA8 color) a cycle from the
shader export, keeps a depth-sorted array of up to three fragments and a list head for every resident pixel,
and writes every full array to L2 as a 32-byte node linked to the pixel's previous head. It is built on ASAP7
at 1.15 GHz as four hardened bank partitions (`oit_bank`) under one L-shaped top level (`oit_top`), with 92
register-file macros.

![Routed top level with its four banks](runs/oit_top_route.png)

The bank is signed off: its whole sign-off run S-B8 gave `SIGNOFF PASS` (layout B8, commit 0e3eb65; the GDS merge writes no date, so a rebuild gives the same file), and S-B9 and S-B10 gave it again on this machine's builds (commits f87ab41 and 41fd44d). The top is **not signed off**. Its whole run S-T7 on route run T17 (commit f87ab41) passed every item of every check in 244 minutes (timing in every mode and corner, port registers within 22.4 ps of the mean at SS against 43.45 ps, static drop 1.31% VDD and 1.60% VSS against 2%, equivalence, mutants, LVS, DRC, routing, electrical rules), but its verdict was `SIGNOFF FAIL` on the stale pending row `oit_top:clocks`, since removed. The top's layout is now T20, T17 with the restart patch below. Its whole run S-T8 was ended by the machine running out of memory (a second sign-off run and CI ran beside it) after 12 checks, all passed: bench with the restart run, coverage, mutants, equivalence, the RTL comparison, gate-level simulation, crossings, placement, design, size, structure and lock; the partial run P-T20 on T20 adds slack (+15.6 ps setup at SS, +5.6 ps hold at FF), corners, electrical, parasitics, LVS, grid, power and macros, all passed, and antenna not applicable; its routing and drop checks were stopped unfinished at the end of the session, and DRC and the constraint checks did not run on T20. No whole run of T20 has given a verdict. The RTL clears `FRAGMENTS` as a restart starts, a change after the freeze that the testbench's restart run checks (a frame started by writing ENABLE and RESTART together while a beat is offered). The top is not laid out again for it: it is placed and routed from its layout base (the RTL with the restart sequencer as frozen, in `rtl/base/`, whose netlist is T17's byte for byte), and the flow's patch stage builds the new fan-in of the one changed register from the synthesized RTL into the routed database (4 cells, 11 nets routed again, no other cell moved) before fill and GDS. The result is layout T20; the proofs show its netlist equal to the RTL, and the layout base alone unequal. The results are in [runs/signoff.rst](runs/signoff.rst) and
[runs/closure.rst](runs/closure.rst), and open items are listed in `signoff/pending`. Both levels are
synthesized, placed, clock-tree built, routed and mended by an ECO stage at full size to GDS with no router
violation. The late kit update is applied by a script and an ECO stage at both levels
([runs/kit_eco.rst](runs/kit_eco.rst)): every check of the bank's ECO but the frozen check passes (partial run
P-BE1), the top's ECO of T17 meets every mode and corner on the updated kit (run K5), and the top ECO's
sign-off has not run. The RTL is frozen at commit 130332e (see
"RTL freeze" in the specification). The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), chip integration is described in
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). Every run is listed in [runs/README.rst](runs/README.rst).

## Targets and results

Figures after routing are the flow's own, on extracted wires, unless a sign-off run is named. Every figure
that touches a register file rests on its typical-only timing view and is an estimate. The bank's layout
is B8 and the top's T20, which is T17 with the restart patch (4 cells; figures named after T17 or S-T7 are T17's) (T13's placement and tree, the bank feed built before global routing, clock nets
routed first within a length bound, and the ECO stage that gives back hold padding and aims the corridor
and write-out paths at the kit margin); the whole runs are S-B9 and S-T7.

| Target | Limit | Measured | Where it comes from |
|---|---|---|---|
| Clock at SS, 5% OCV, bank | 869 ps, slack >= 0 | +83.7 ps setup | whole sign-off runs S-B8 and S-B9 on B8 |
| Hold at SS and FF, bank | slack >= 0 | +12.9 ps (FF) | whole sign-off runs S-B8 and S-B9 |
| Clock at SS, 5% OCV, top | 869 ps, slack >= 0 | +14.6 ps setup (func, SS), +108.2 ps (TT), +155.8 ps (FF), shift +161.2 ps (SS); every mode and corner met | whole sign-off run S-T7 on T17 (S-T6 read the same) |
| Hold at SS and FF, top | slack >= 0 | +7.7 ps at FF, both modes | whole sign-off run S-T7 |
| Flat timing, top with four banks | slack >= 0 | setup +13.1 ps (func, SS), hold +8.3 ps (FF), counted from the top's own reference register; bank copies +38.6 ps setup at worst | flat timing run F8 on T17 and B8 |
| Port registers from the mean clock arrival | 30 ps in the plan; 43.45 ps (5%) in sign-off | bank 7.9 ps (B8); top 22.4 ps at SS, 16.5 ps at TT and 13.0 ps at FF, 0 of 2,686 port registers over (the flow reads 23.8 ps); T16 read 61.3 ps in S-T5 | route run B8, clocks check of S-T7 on T17 |
| Router DRC, overflow | none | 0 markers at both levels; the global route of T17, as of T16, reports 361 congested edges (T13: 275), most at the crossbar's corner below bank 1, which detailed routing clears | B8, T17 (`make final-timing`), routing check of S-T7 |
| Slew limit | 320 ps | no pin over at any corner | electrical check of S-T7 |
| SLVT share | at most 25% of cells | bank 3.2%, top 15.0%, all levels 7.8% | `make checks` on B8 and T17 (CI's clone of commit ec2b008) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.64% (S-B8); top 1.31% VDD (at `u_bank1`), 1.60% VSS (at `u_bank0`), with each bank's whole current on one node at its middle (S-T4 on T15's grid: 4.83% and 4.71%) | S-B8, S-T7 (S-T5 read the same on T16's grid), studies G2 and G3 |
| Power | | bank 180.6 mW at TT on the workload in S-B9 (113.9 mW in its 18 register files), 180.1 mW in S-B10 after the workload run gained the held-port eviction; top 961.5 mW: each bank at the 180.6 mW of S-B9 and the hub 239.1 mW | S-B9, S-B10, S-T7 |
| Fragment to node latency | at most 14 cycles | 11 cycles (bank 2 and 3; 9 at banks 0 and 1) | testbench run `latency`, sign-off bench check |
| Sustained throughput | at least 7,600 fragments per kcycle | 8,000 | testbench run `workload` |
| Lockstep throughput | about 6,000 (node-path bound) | 5,800 | testbench run `lockstep` |
| Mutants caught | 85% of 30, 70% of 20 | bank 28 of 30 and 20 of 20 (S-B10); top 27 of 30 and 19 of 20 with the restart run in the bench | S-B10, S-T8 (stopped later, out of memory) |
| Synthesized cells | 110,000 a level at most | bank 41,826, top 84,911 | S-B6, synthesis of commit b990e98 |
| Placed instances | about 260,000 and 92 macros | 324,198 (four banks of 50,207 and the top's 123,370, fill and taps aside) and 92 register files | B8, T12 |
| Hold cells at the top | under 10% of its cells | 9,235 cells named hold (7.2% of 127,518 in the final netlist, fill, tap and decap cells aside); 14,815 HB cells (11.6%), 9,061 of them hold cells and most of the rest buffers of timing repair; T16 had 9,620 and 15,393, T9 19,215 and 25,344 | T17 (count in runs/closure.rst), study C1 |
| Kit-update margin (corridor, write-out) | 43 ps kept | crossbar to bank 95.0 ps, corridor 59.2 ps, write-out 57.0 ps on sign-off's extraction; on the flow's own, write-out reads 40.7 ps on two endpoints (79.7 and 51.0 ps for the others) | `make kit-margin` on T17 with the extraction of S-T6 (S-T7 judged the same layout) |
| Late kit update by ECO | no banned cell, all targets on the new capacitance | no banned cell at either level; the bank needs no change (+65.3 ps); the top's ECO of T20 adds 219 cells and resizes 410 in three rounds, from -1.9 ps to +10.0 ps setup at SS and +8.1 ps hold at FF in the flow, every mode and corner met; sign-off reads +12.3 ps and +7.9 ps (P-TE7), with frozen, equivalence, electrical, parasitics, routing, drop (1.60%) and power passed (P-TE7, P-TE7b); the bank ECO's checks pass but for the frozen check (P-BE1 on B8); no whole run of the top's ECO | `make kit-eco-ci kit-eco-kept` on B8 and T20 (run K7), partial runs P-BE1, P-TE7, P-TE7b |
| CI time from a clean clone | under 60 minutes | 36 min 3 s on commit 31961b4, beside a whole sign-off run of the top at 8 threads (29 min 46 s on 973f106, alone); it rebuilt T20 and K7 exactly | `.ci/run` on a clean clone |

Open, each with its figure in `signoff/pending` or above: the top is not signed off (S-T7 on T17 passed every item but failed on a stale row; S-T8 on T20 stopped out of memory with every finished check passed, and the partial run P-T20 covers part of the rest; DRC and the constraint checks have not run on T20); the ECO's sign-off, whose bank run the frozen check cannot judge (a `tool:` row) and whose top run has only the partial runs P-TE7 and P-TE7b on K7 (every check that ran passed); decap cells in the fill (trial D1 passed, not adopted, because it changes the bank's timing views and so the top's layout); one `make signoff` from a clean checkout, and release 1.0, have not been made.

`LANES_PER_BANK` stays at 4: no level comes near 110,000 synthesized cells, and at 4 the design holds its 92
register-file macros.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform of the OpenROAD flow scripts at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS`
counts as signed off; items not met yet are listed in `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks of sign-off, the unit testbenches, synthesis, placement, clock trees and routing of both levels at full size to GDS, the floorplan, scan, four-state and SLVT checks, equivalence of the netlists with the RTL, the early sign-off of both placed levels, the bank's routed checks, the final timing and layout gate of both levels in every mode and corner, the kit update with its ECO of both levels, their banned-cell count, final timing and equivalence, and two checks that must fail on bad inputs: the patch generator on a missing register and on a cone into a bank, and the proof of the top's unpatched layout base against the RTL; about 36 minutes from a clean clone |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches of the lane, bank, top datapath and control |
| `make synth`, `make place`, `make route` | synthesis, placement, and clock tree through GDS of both levels into `build/`; the top is placed from its layout base (`make synth-top-base`) and takes the functional patch on its routed database (`make patch-top`) |
| `make checks` | scan shift simulation through every chain, four-state reset simulation and SLVT share |
| `make equiv` | equivalence of the synthesized and routed netlists with the RTL |
| `make final-timing` | timing of both routed levels in every mode and corner, with their routing, supply and macro checks |
| `make flat-timing` | flat timing of the routed top with its four bank copies, in both modes at SS and FF |
| `make kit-eco`, `make handoff` | the late kit update and its ECO of both levels; the views of the frozen levels and of their ECO |
| `make signoff` | every level rebuilt to GDS, frozen and after the kit update's ECO; the project's checks, final and flat timing and the ECO's own checks; the whole sign-off runs of the bank, the top and their two ECO levels, one at a time with `--record`; the kit-update margin on the top's sign-off extraction; and, only if all of that passed, the four release runs (`--release`). Outside CI; the top's whole run alone took about four hours and 18 GB (S-T5). The target has not yet run whole, end to end |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |

CI runs `.ci/run`, which installs the system packages it uses and calls `make ci`. Make `build/` a link to a
folder outside the checkout if you want results to survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/base/` holds the top's layout base of the restart sequencer, which only the top's layout synthesis reads |
| `models/` | behavioural models of the register-file macros |
| `tb/`, `tests/` | top-level testbench and reference model, unit testbenches, test inputs |
| `model/` | protocol models of the tile residency and the lane pipeline |
| `constraints/` | SDC by level, in functional and scan-shift mode |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing and finishing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the frozen levels and their ECO, the locked limits and the pending list |
| `eco/` | the late kit update, its ECO stage, the ECO's checks and the hand-off views |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, SLVT, final timing gate, flat timing, kit-update margin, banned cells) and the drop map picture |
| `doc/` | specification, interface, integration guide, design review |
| `runs/` | run records and layout pictures |
