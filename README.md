# Tondern-OIT

Tondern-OIT is the order-independent-transparency fragment append unit of one render backend cluster of a
desktop GPU. It takes two quads (eight fragments of pixel address, FP32 depth and RGBA8 color) a cycle from the
shader export, keeps a depth-sorted array of up to three fragments and a list head for every resident pixel,
and writes every full array to L2 as a 32-byte node linked to the pixel's previous head. It is built on ASAP7
at 1.15 GHz as four hardened bank partitions (`oit_bank`) under one L-shaped top level (`oit_top`), with 92
register-file macros.

![Routed top level with its four banks](runs/oit_top_route.png)

The bank is signed off: its whole sign-off run gave `SIGNOFF PASS`. The top is **not signed off**: its whole
sign-off run gave `SIGNOFF FAIL`, with timing met in every mode and corner; its results are in
[runs/signoff.rst](runs/signoff.rst) and its open items are listed in `signoff/pending`. Both levels
are synthesized, placed, clock-tree built, routed and mended by an ECO stage at full size to GDS with no router
violation. The RTL is frozen at commit 130332e (see "RTL freeze" in the specification). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst). Every run is listed in
[runs/README.rst](runs/README.rst).

## Targets and results

Figures after routing are the router's own, on extracted wires in layout mode, unless a sign-off run is named.
Every figure that touches a register file rests on its typical-only timing view and is an estimate. The bank's
layout is route run B5; the top's is T9, the ECO stage on route run T8, both built by commit d1578a8.

| Target | Limit | Measured | Where it comes from |
|---|---|---|---|
| Clock at SS, 5% OCV, bank | 869 ps, slack >= 0 | +83.9 ps setup | whole sign-off run S-B2 on B5, commit 130332e |
| Hold at SS and FF, bank | slack >= 0 | +4.7 ps (FF) | whole sign-off run S-B2 on B5, commit 130332e |
| Clock at SS, 5% OCV, top | 869 ps, slack >= 0 | +7.7 ps setup in sign-off (+10.3 ps by the router) | whole sign-off run S-T1 on T9, commit d1578a8 |
| Hold at SS and FF, top | slack >= 0 | +6.6 ps at FF in sign-off (+8.0 ps by the router) | whole sign-off run S-T1 on T9, commit d1578a8 |
| Flat timing, top with four banks | slack >= 0 | setup +26.7 ps; **hold -6.6 ps** at FF on 28 input port paths, whose budget counts from a mean that takes in the banks' registers | flat timing run F3 on T9 and B5, commit d1578a8 |
| Port registers from the mean clock arrival | 30 ps | bank 8.4 ps, top 28.1 ps | whole sign-off runs S-B2 and S-T1 |
| Router DRC, overflow | none | 0 markers at both levels; every global-route edge has free tracks | route runs B5, T8 and ECO run T9 |
| SLVT share | at most 25% of cells | bank 2.6%, top 11.8%, all levels 6.3% | `make slvt-check` on the final netlists of B5 and T9, commit d1578a8 |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.64% (VDD), 0.62% (VSS); **top 2.98% (VDD), 2.91% (VSS)** at a register file in the hub | whole sign-off runs S-B2 and S-T1 |
| Power | | bank 180.7 mW, top 238.3 mW (an estimate: its banks and register files count only as their views state) at TT on the testbench workload | whole sign-off runs S-B2 and S-T1 |
| Fragment to node latency | at most 14 cycles | 11 cycles (bank 2 and 3; 9 at banks 0 and 1) | testbench run `latency`, sign-off bench check, commit f0b6dcd |
| Sustained throughput | at least 7,600 fragments per kcycle | 8,000 | testbench run `workload`, commit f0b6dcd |
| Lockstep throughput | about 6,000 (node-path bound) | 5,800 | testbench run `lockstep`, commit f0b6dcd |
| Mutants caught | 85% of 30, 70% of 20 | bank 28 of 30 and 19 of 20; **top 24 of 30** and 18 of 20 | `runs/mutants.rst`, commit b742868 |
| Synthesized cells | bank 100,000 and top 120,000 planned | bank 41,826, top 84,887 | whole sign-off runs S-B2 and S-T1 |
| Late kit update by ECO | no banned cell, all targets on the new capacitance | not started | |

The top's whole sign-off run S-T1 left these items open, each listed with its figure in `signoff/pending`:
the levels check, which wants the bank's own whole run on the same build as the top's (`make signoff` does
that), static IR drop in the hub, the slew of one register-file clock buffer and four input ports without a buffer,
16 bank scan inputs that the scan stitch drives from the top's flops (equivalence with the synthesized
netlist), 24 of 30 mutants caught, and the RTL comparison, which the sign-off command cannot read for the
clock-gated queue storage (a `tool:` row; `make equiv` proves the netlists equal to the RTL in its stead).
Flat timing leaves 28 input port paths 6.6 ps short of hold at FF against a mean that takes in the banks'
registers. The late kit update has not been started.

`LANES_PER_BANK` stays at 4: no level comes near 110,000 synthesized cells, and at 4 the design holds its 92
register-file macros.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform of the OpenROAD flow scripts at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS`
counts as signed off; items not met yet are listed in `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks of sign-off, the unit testbenches, synthesis, placement, clock trees and routing of both levels at full size to GDS, the floorplan, scan, four-state and SLVT checks, equivalence of the netlists with the RTL, the early sign-off of both placed levels, and the macro, grid, routing and slack checks on both routed levels; after the layout, the routed top's checks (over an hour) run beside the rest, and the whole target takes about two hours |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches of the lane, bank, top datapath and control |
| `make synth`, `make place`, `make route` | synthesis, placement, and clock tree through GDS of both levels into `build/` |
| `make checks` | scan shift simulation through every chain, four-state reset simulation and SLVT share |
| `make equiv` | equivalence of the synthesized and routed netlists with the RTL |
| `make flat-timing` | flat timing of the routed top with its four bank copies, in both modes at SS and FF |
| `make signoff` | every level rebuilt to GDS, the project's checks, flat timing, and the whole sign-off run of the bank and then of the top (outside CI; about three hours) |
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, SLVT) |
| `doc/` | specification, interface, design review |
| `runs/` | run records and layout pictures |
