# Tondern-OIT

Tondern-OIT is the order-independent-transparency fragment append unit of one render backend cluster of a
desktop GPU. It takes two quads (eight fragments of pixel address, FP32 depth and RGBA8 color) a cycle from the
shader export, keeps a depth-sorted array of up to three fragments and a list head for every resident pixel,
and writes every full array to L2 as a 32-byte node linked to the pixel's previous head. It is built on ASAP7
at 1.15 GHz as four hardened bank partitions (`oit_bank`) under one L-shaped top level (`oit_top`), with 92
register-file macros.

![Routed top level with its four banks](runs/oit_top_route.png)

The bank is signed off: its whole sign-off run S-B8 gave `SIGNOFF PASS` (layout B8, commit 0e3eb65; the GDS merge now writes no date, so a rebuild gives the same file). The top is **not signed off**. Its whole run S-T4 on route run T15 (commit fe9c348) gave `SIGNOFF OPEN oit_top (not signed off): 28 passed; open: ir` in 202 minutes: timing met in every mode and corner, and equivalence, the RTL comparison, mutants, LVS, DRC, electrical rules and the levels check passed. The static drop check still reads 4.83% on VDD and 4.71% on VSS (limit 2%) at the node of a bank, where the check hangs each bank's whole 180.6 mW; a denser grid over the banks met it in a study (1.31% and 1.60%) but its layout T14 could not be closed, and it is listed in `signoff/pending`. The results are in [runs/signoff.rst](runs/signoff.rst) and
[runs/closure.rst](runs/closure.rst), and open items are listed in `signoff/pending`. Both levels are
synthesized, placed, clock-tree built, routed and mended by an ECO stage at full size to GDS with no router
violation. The late kit update is applied by a script and an ECO stage at both levels
([runs/kit_eco.rst](runs/kit_eco.rst)): every check of the bank's ECO but the frozen check passes (partial run
P-BE1), and the top's ECO sign-off has not run. The RTL is frozen at commit 130332e (see
"RTL freeze" in the specification). The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), chip integration is described in
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). Every run is listed in [runs/README.rst](runs/README.rst).

## Targets and results

Figures after routing are the flow's own, on extracted wires, unless a sign-off run is named. Every figure
that touches a register file rests on its typical-only timing view and is an estimate. The bank's layout
is B8 and the top's T15 (T13's placement and routing with the ECO stage of commit 0c7f987, which gives back
hold padding and aims the corridor and write-out paths at the kit margin); the whole runs are S-B8 and S-T4.

| Target | Limit | Measured | Where it comes from |
|---|---|---|---|
| Clock at SS, 5% OCV, bank | 869 ps, slack >= 0 | +83.7 ps setup | whole sign-off run S-B8 on B8 |
| Hold at SS and FF, bank | slack >= 0 | +12.9 ps (FF) | whole sign-off run S-B8 |
| Clock at SS, 5% OCV, top | 869 ps, slack >= 0 | +11.7 ps setup (func, SS); every mode and corner met | whole sign-off run S-T4 on T15 |
| Hold at SS and FF, top | slack >= 0 | +5.9 ps at FF, both modes | whole sign-off run S-T4 |
| Flat timing, top with four banks | slack >= 0 | setup +10.2 ps (func, SS), hold +8.1 ps (FF), counted from the top's own reference register | flat timing run F6 on T15 and B8 |
| Port registers from the mean clock arrival | 30 ps | bank 7.9 ps, top 20.4 ps (SS) | route runs B8 and T12 |
| Router DRC, overflow | none | 0 markers at both levels; the global route of T13 and T15 reports 275 congested edges at the crossbar's corner below bank 1, which detailed routing clears | B8, T15 (`make final-timing`) |
| Slew limit | 320 ps | no pin over at any corner | electrical check of S-T4 |
| SLVT share | at most 25% of cells | bank 3.2%, top 13.3%, all levels 7.0% | `make checks` on B8 and T15 (CI's build of commit cab70c6) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.64% (S-B8); **top 4.83% VDD, 4.71% VSS, at the banks' nodes: not met** (the check hangs each bank's current on one node at its middle; a denser grid over the banks read 1.31% and 1.60% in study G2, but its layout T14 could not be closed) | S-B8, S-T4, study G2 |
| Power | | bank 180.6 mW at TT on the workload (113.9 mW in its 18 register files); top 960.8 mW: each bank at 180.6 mW and the hub 238.4 mW | S-B8, S-T4 |
| Fragment to node latency | at most 14 cycles | 11 cycles (bank 2 and 3; 9 at banks 0 and 1) | testbench run `latency`, sign-off bench check |
| Sustained throughput | at least 7,600 fragments per kcycle | 8,000 | testbench run `workload` |
| Lockstep throughput | about 6,000 (node-path bound) | 5,800 | testbench run `lockstep` |
| Mutants caught | 85% of 30, 70% of 20 | bank 28 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | S-B8, S-T4 |
| Synthesized cells | 110,000 a level at most | bank 41,826, top 84,911 | S-B6, synthesis of commit b990e98 |
| Placed instances | about 260,000 and 92 macros | 324,198 (four banks of 50,207 and the top's 123,370, fill and taps aside) and 92 register files | B8, T12 |
| Hold cells at the top | under 10% of its cells | 6,501 cells named hold (5.3% of 122,662), 11,850 HB delay cells (9.7%); T9 had 19,215 and 25,344 | T15 (count in runs/closure.rst), study C1 |
| Kit-update margin (corridor, write-out) | 43 ps kept | crossbar to bank 94.8 ps, corridor 60.0 ps, write-out 67.4 ps (85.2, 48.8 and 60.0 ps on the flow's extraction) | `make kit-margin` on T15 with the extraction of S-T4 |
| Late kit update by ECO | no banned cell, all targets on the new capacitance | no banned cell at either level; the bank needs no change (+65.3 ps), the top's ECO adds 465 cells, resizes 416 and moves 5 (from -22.3 to +5.3 ps setup at SS, +7.9 ps hold at FF); the bank ECO's checks pass but for the frozen check (P-BE1 on B8: +76.2 ps, +13.2 ps, 0.64% drop); the top ECO's sign-off has not run | `make kit-eco-ci` on B8 and T15 (run K3), partial run P-BE1 |
| CI time from a clean clone | under 60 minutes | 32 min 12 s, beside the top's whole sign-off run S-T4 | `.ci/run` on commit cab70c6 |

Open, each with its figure in `signoff/pending` or above: the top's static drop at the banks, and the ECO's
sign-off, whose bank run the frozen check cannot judge (a `tool:` row) and whose top run was not made;
release 1.0 has not been made.

`LANES_PER_BANK` stays at 4: no level comes near 110,000 synthesized cells, and at 4 the design holds its 92
register-file macros.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform of the OpenROAD flow scripts at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS`
counts as signed off; items not met yet are listed in `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks of sign-off, the unit testbenches, synthesis, placement, clock trees and routing of both levels at full size to GDS, the floorplan, scan, four-state and SLVT checks, equivalence of the netlists with the RTL, the early sign-off of both placed levels, the bank's routed checks, the final timing and layout gate of both levels in every mode and corner, and the kit update with its ECO of both levels, their banned-cell count, final timing and equivalence; about 36 minutes from a clean clone |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches of the lane, bank, top datapath and control |
| `make synth`, `make place`, `make route` | synthesis, placement, and clock tree through GDS of both levels into `build/` |
| `make checks` | scan shift simulation through every chain, four-state reset simulation and SLVT share |
| `make equiv` | equivalence of the synthesized and routed netlists with the RTL |
| `make final-timing` | timing of both routed levels in every mode and corner, with their routing, supply and macro checks |
| `make flat-timing` | flat timing of the routed top with its four bank copies, in both modes at SS and FF |
| `make kit-eco`, `make handoff` | the late kit update and its ECO of both levels; the views of the frozen levels and of their ECO |
| `make signoff` | every level rebuilt to GDS, the project's checks, final and flat timing, the kit-update margin, and the whole sign-off run of the bank and then of the top (outside CI; about three hours, and about 20 GB of memory for the top's run alone) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |

CI runs `.ci/run`, which installs the system packages it uses and calls `make ci`. Make `build/` a link to a
folder outside the checkout if you want results to survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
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
