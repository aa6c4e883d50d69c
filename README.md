# Tondern-OIT

Tondern-OIT is the order-independent-transparency fragment append unit of one render backend cluster of a
desktop GPU. It takes two quads (eight fragments of pixel address, FP32 depth and RGBA8 color) a cycle from the
shader export, keeps a depth-sorted array of up to three fragments and a list head for every resident pixel,
and writes every full array to L2 as a 32-byte node linked to the pixel's previous head. It is built on ASAP7
at 1.15 GHz as four hardened bank partitions (`oit_bank`) under one L-shaped top level (`oit_top`), with 92
register-file macros.

![Placed top level with its four banks](runs/oit_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full size; clock trees, routing and
the whole sign-off run are the next stage. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

| Target | Limit | Measured | Where it comes from |
|---|---|---|---|
| Clock at SS, 5% OCV, bank | 869 ps, slack >= 0 | +73.8 ps WNS after placement (estimate: placement parasitics, ideal clocks, typical-only register-file views) | run B3 of `runs/placement.rst`, commit 9ec9577 |
| Clock at SS, 5% OCV, top | 869 ps, slack >= 0 | +34.6 ps WNS after placement (estimate, as above, with the placed bank's views) | run T7 of `runs/placement.rst`, commit 9ec9577 |
| Hold at SS and FF | slack >= 0 | not measured (no clock tree yet) | |
| SLVT share | at most 25% of cells | bank 3.0%, top 17.6%, all levels 9.5% (placed and stitched) | `make slvt-check`, commit fdf02c3 |
| Static IR drop | 1.0% bank, 2.0% top | not measured | |
| Fragment to node latency | at most 14 cycles | 11 cycles (bank 2 and 3; 9 at banks 0 and 1) | testbench run `latency`, sign-off bench check, commit 02b8aef |
| Sustained throughput | at least 7,600 fragments per kcycle | 8,000 | testbench run `workload`, commit 02b8aef |
| Lockstep throughput | about 6,000 (node-path bound) | 5,785 | testbench run `lockstep`, commit 02b8aef |
| Synthesized cells | bank 100,000 and top 120,000 planned | bank 41,208, top 90,395 | `runs/first_synthesis.rst` |
| Late kit update by ECO | no banned cell, all targets on the new capacitance | not started | |

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform of the OpenROAD flow scripts at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS`
counts as signed off; items not met yet are listed in `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench sign-off checks, unit testbenches, synthesis and placement of both levels at full size, the floorplan, scan, four-state and SLVT checks, and the early sign-off of both placed levels |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the unit testbenches of the lane, bank, top datapath and control |
| `make synth`, `make place` | synthesis and placement of both levels into `build/` |
| `make checks` | scan shift simulation, four-state reset simulation and SLVT share |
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
| `flow/` | floorplan, pins, macros, power grid, scan, placement scripts and make fragments |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, SLVT) |
| `doc/` | specification, interface, design review |
| `runs/` | run records and layout pictures |
