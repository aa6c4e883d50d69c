Flat timing
===========

This run timed the routed top (T6) with its four bank copies (B5) as one flat design, in functional
and shift mode at the slow (SS) and fast (FF) corners. Both final netlists are linked under
``oit_top``, the bank's extracted wires are read once for each of ``u_bank0`` to ``u_bank3`` and the
top's once, and the top's constraints are read on the built tree with propagated clocks and the 5%
derates that they set (10% on the register files, which have a typical view only). Each mode and
corner runs in a session of its own, as in sign-off.

You run it with ``make flat-timing``, which fails on any negative slack. With
``FLAT_ALLOW_NEGATIVE=1`` it records the figures and passes. The reports land in ``build/flat``,
one set per mode and corner (for example ``func_SS``): the worst paths (``.paths.rpt``), the worst
path across each copy's boundary (``.crossings.rpt``), every failing endpoint (``.failing.rpt``) and
the untimed endpoints (``.untimed.rpt``). A session takes about 18 s and 3.2 GB on 2 threads, and
the whole target 78 s.

Results
-------

Slacks are in ps. An endpoint in several path groups counts once.

=====  ======  =========  =========  =======  =========  =========  =======
Mode   Corner  Setup WNS  Setup TNS  Setup    Hold WNS   Hold TNS   Hold
                                     failing                        failing
=====  ======  =========  =========  =======  =========  =========  =======
func   SS      -104.5     -15,753    488      -2.5       -4.0       2
func   FF      +158.9     0          0        -5.8       -57.5      36
shift  SS      +170.8     0          0        -2.5       -4.0       2
shift  FF      +490.5     0          0        -12.9      -70.4      37
=====  ======  =========  =========  =======  =========  =========  =======

Every failing endpoint lies in the top. The four bank copies agree to 0.03 ps, and the paths
across their boundary all meet:

=================================  ==========  ==========  ==========  ==========
Worst slack (ps), func mode         Setup SS    Hold SS     Setup FF    Hold FF
=================================  ==========  ==========  ==========  ==========
Inside each bank copy              +71.7       +32.7       +324.2      +11.1
Into a bank copy                   +165.5      +131.2      +465.8      +67.4
Out of a bank copy                 +2.4        +68.0       +396.3      +8.6
=================================  ==========  ==========  ==========  ==========

Shift mode gives the same hold figures across and inside the banks. Inside the banks, flat timing
matches the bank alone at FF (+11.1 ps in B5) and is 4 ps better at SS (+28.6 ps), so the 4 to 6 ps
loss of hold seen in other flat runs did not appear here. At SS the flat figures equal the router's
own for T6 (-104.5 ps setup, -2.5 ps hold).

Worst paths
-----------

The setup misses are those of T6. The worst runs from the input stage to the port stage next to
``u_bank1``, through a gate driving 33 fF and the 199 ps hold cell that the repair put behind it::

     1   33.3  277.5  158.8 1246.9 ^ _116813_/Y (AND5x2_ASAP7_75t_R)
     1    0.6   37.1  199.0 1445.8 ^ hold141441/Y (HB3xp67_ASAP7_75t_R)
                 37.1    0.0 1445.9 ^ u_port_stage1.bank_lane_data[287]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            -104.5   slack (VIOLATED)

Of the 488 failing endpoints, 445 are port-stage registers (218 in ``u_port_stage2``, 136 in
``u_port_stage1``, 89 in ``u_port_stage3`` and 2 in ``u_port_stage0``), 26 are in the AXI master and
7 are write-data inputs of the queue register files.

Hold fails on three kinds of path:

- Scan inputs (``SI``) of registers in ``u_control.u_axi_master`` and one in
  ``u_control.u_registers`` (24 endpoints at FF, worst -5.8 ps). The scan flop's hold check on
  ``SI`` holds in functional mode too, so these shift paths fail in both modes. The worst has one
  hold buffer while the capture clock arrives 57 ps after the launch clock. One more register of
  the AXI master's write queue misses by 0.3 ps on its data input.
- Input ports at FF, worst -5.0 ps: 9 ``frag_data`` inputs into ``u_input_stage.beat_data`` and 2
  ``m_axi_rdata`` inputs into ``u_control.u_axi_master.tile_rdata``. These port budgets count from
  the mean register clock arrival, and in the flat design that mean includes the 53,040 bank
  registers. It lies 12.9 ps earlier at FF (333.4 against 346.3 ps for the top's registers alone)
  and 13.7 ps earlier at SS, so flat timing reads input hold and output setup about 13 ps worse than
  the top timed against the bank views, and input setup and output hold about 13 ps better. By that
  estimate these eleven endpoints would meet hold against the top's own mean.
- In shift mode at FF, the removal check of ``u_reset_sync.stage1`` from ``rst_n`` (-12.9 ps). Shift
  mode gives ``rst_n`` a minimum input delay of 0 and, unlike functional mode, no hold exception, and
  the pin reaches the synchronizer's clear through two inverters.

The tightest path across a boundary leaves ``u_bank3``. The bank's reset register
``bank_rst_n`` gates ``tile_req_valid`` into ``u_corridor_stage3`` with 2.4 ps to spare at SS,
because the bank's registers are clocked 59 ps after the corridor stage (576.5 against 517.8 ps).

Checks of the script
--------------------

The target was seen to fail on four bad inputs. Each session stopped with the reason:

===========================================================  =============================================
Input                                                         Result
===========================================================  =============================================
Bank SPEF missing                                             ``cannot read .../oit_bank/final.spef``
Bank SPEF without one inner net and one net across the edge   2 loaded nets without parasitics in each copy
A bank cell renamed to one without a timing view              ``INVxp67_ASAP7_75t_X has no timing view``
The real layout, without ``FLAT_ALLOW_NEGATIVE``              negative slack in all four runs
===========================================================  =============================================

Unused outputs of adders and register files drive nets without loads (159 in each copy, 107 in the
top). Extraction leaves them out, and the check skips them. Reading the top's SPEF again after the
constraints, which set the port loads, changed no slack.

Not checked
-----------

- The typical corner and layout mode were not timed.
- Slew, capacitance, fanout and pulse-width limits were not checked. Crosstalk is not modelled.
- The figures come from the timer of the layout tool, not from a sign-off run, and every path through
  a register file rests on its typical view.
- In functional mode 27 inputs are untimed: ``ahb_htrans[0]``, ``m_axi_bresp[0]``, ``m_axi_rresp[0]``
  and 24 ``frag_data`` bits, all listed as unread by the top. Shift mode has none.
- Which register set should define the port budgets in flat timing (all registers, or the top's
  alone as in sign-off of the top) is open. It moves every port path by about 13 ps.
