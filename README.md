# Tondern-OIT

Tondern-OIT is the order-independent-transparency fragment append unit of one render backend cluster of a
desktop GPU. It takes two quads (eight fragments of pixel address, FP32 depth and RGBA8 color) a cycle from the
shader export, keeps a depth-sorted array of up to three fragments and a list head for every resident pixel,
and writes every full array to L2 as a 32-byte node linked to the pixel's previous head. It is built on ASAP7
at 1.15 GHz as four hardened bank partitions (`oit_bank`) under one L-shaped top level (`oit_top`), with 92
register-file macros.

![Routed top level with its four banks](runs/oit_top_route.png)

The design is **not signed off**. Both levels are synthesized, placed, clock-tree built and routed at full size
to GDS with no router violation. The bank meets setup and hold; the top still misses setup, so the whole
sign-off run and RTL freeze are the next stage. The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). Every run is listed in [runs/README.rst](runs/README.rst).

## Targets and results

Figures after routing are the router's own, on extracted wires in layout mode, unless a sign-off check is
named. Every figure that touches a register file rests on its typical-only timing view and is an estimate.

| Target | Limit | Measured | Where it comes from |
|---|---|---|---|
| Clock at SS, 5% OCV, bank | 869 ps, slack >= 0 | +71.7 ps setup after routing; sign-off slack check passes | route run B5 in `runs/route.rst` and `signoff --only slack`, commit 637e192 |
| Hold at SS and FF, bank | slack >= 0 | +28.6 ps at SS, +11.1 ps at FF | route run B5, commit 637e192 |
| Clock at SS, 5% OCV, top | 869 ps, slack >= 0 | **-104.5 ps** setup after routing (TNS -15.5 ns); -8.0 ps in run T5 before the register-file write clocks were joined | route runs T5 (commit 643efb3) and T6 (commit 637e192) |
| Hold at SS and FF, top | slack >= 0 | **-2.5 ps** at SS, **-6.9 ps** at FF | route run T6, commit 637e192 |
| Router DRC, overflow | none | 0 markers and no edge short of tracks at both levels | route runs B5 and T6, commit 637e192 |
| SLVT share | at most 25% of cells | bank 2.6%, top 12.7%, all levels 6.7% (routed netlists) | `make slvt-check` on the routed netlists, commit 637e192 |
| Static IR drop | 1.0% bank, 2.0% top | not measured yet | |
| Fragment to node latency | at most 14 cycles | 11 cycles (bank 2 and 3; 9 at banks 0 and 1) | testbench run `latency`, sign-off bench check, commit 637e192 |
| Sustained throughput | at least 7,600 fragments per kcycle | 8,000 | testbench run `workload`, commit 637e192 |
| Lockstep throughput | about 6,000 (node-path bound) | 5,800 | testbench run `lockstep`, commit 637e192 |
| Mutants caught | 85% of 30, 70% of 20 | bank 28 of 30 and 19 of 20; **top 24 of 30** and 18 of 20 | `runs/mutants.rst`, commit b742868 |
| Synthesized cells | bank 100,000 and top 120,000 planned | bank 41,844, top 84,879 (four banks and the top: 252,255) | `make synth`, commit 643efb3 |
| Late kit update by ECO | no banned cell, all targets on the new capacitance | not started | |

`LANES_PER_BANK` stays at 4: no level comes near 110,000 synthesized cells, and at 4 the design holds its 92
register-file macros.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform of the OpenROAD flow scripts at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS`
counts as signed off; items not met yet are listed in `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks of sign-off, the unit testbenches, synthesis, placement, clock trees and routing of both levels at full size to GDS, the floorplan, scan, four-state and SLVT checks, equivalence of the netlists with the RTL, the early sign-off of both placed levels, and the macro, grid, routing and slack checks on both routed levels |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches of the lane, bank, top datapath and control |
| `make synth`, `make place`, `make route` | synthesis, placement, and clock tree through GDS of both levels into `build/` |
| `make checks` | scan shift simulation through every chain, four-state reset simulation and SLVT share |
| `make equiv` | equivalence of the synthesized and routed netlists with the RTL |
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
