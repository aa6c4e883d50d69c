Flat timing
===========

These runs timed the routed top with its four bank copies (B5) as one flat design: T6 in run F1,
T7, the top after the ECO stage, in run F2, and T9, the top after the ECO stage of commit d1578a8,
in run F3. Each ran in functional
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

Run F3 timed the top after the ECO stage of commit d1578a8 (T9) with the four bank copies of B5, on
commit d1578a8. Slacks are in ps. An endpoint in several path groups counts once.

=====  ======  =========  =========  =======  =========  =========  =======
Mode   Corner  Setup WNS  Setup TNS  Setup    Hold WNS   Hold TNS   Hold
                                     failing                        failing
=====  ======  =========  =========  =======  =========  =========  =======
func   SS      +26.7      0          0        +15.2      0          0
func   FF      +186.3     0          0        -6.6       -58.7      28
shift  SS      +157.1     0          0        +15.2      0          0
shift  FF      +487.8     0          0        -6.6       -58.7      28
=====  ======  =========  =========  =======  =========  =========  =======

The four bank copies agree to 0.01 ps, and every path across their boundary meets:

=================================  ==========  ==========  ==========  ==========
Worst slack (ps), func mode         Setup SS    Hold SS     Setup FF    Hold FF
=================================  ==========  ==========  ==========  ==========
Inside each bank copy              +71.7       +32.7       +324.2      +11.1
Into a bank copy                   +124.4      +131.9      +428.1      +70.5
Out of a bank copy                 +71.4       +79.7       +359.6      +12.9
=================================  ==========  ==========  ==========  ==========

The 28 failing endpoints are input port paths, ``frag_data`` bits into
``u_input_stage.beat_data``, in both modes at FF::

                      288.6  288.6   clock network delay (propagated)
                        0.0  288.6 v input external delay
     1   12.2   35.0   14.7  303.2 v frag_data[263] (in)
                      342.6  342.6   clock network delay (propagated)
                              -6.6   slack (VIOLATED)

The input budget counts from the mean register clock arrival. In the flat design that mean takes in
the 53,040 bank registers as well as the top's, and its reference register arrives early at FF
(288.6 ps early arrival); the top's own timing and sign-off use the mean of the top's registers
alone (327.5 ps at FF in the ECO stage). The ECO stage read these paths as met, with hold at least
8.0 ps at FF anywhere.

Run F2 timed T7 with B5, on commit 0b4eaac with the constraints of commit 2d62fe1: setup -3.6 ps at
SS in functional mode on one input port path (``m_axi_rdata[75]``), against a flat mean of 556.8 ps
where the top's own is 535.0 ps, and hold +1.3 ps at FF. Both runs show the same effect: the choice
of register set for the port budgets moves every port path by about 20 ps.

Run F1 timed T6 (before the ECO stage) and found setup -104.5 ps at SS (488 endpoints), hold -5.8 ps at
FF in functional mode and -12.9 ps at FF in shift mode, where the removal check of
``u_reset_sync.stage1`` from ``rst_n`` had no exception. The ECO stage mended the first two; the third
is taken up below.

Core reset synchronizer in shift mode
-------------------------------------

In shift mode ``test_mode`` selects ``rst_n`` past the core reset synchronizer, so the constraints
leave out the removal check of its stages from ``rst_n`` (commit 2d62fe1). The script holds that
reason to the netlist: in shift mode it sets ``rst_n`` to 0 and then to 1, and fails if a timed path
then runs from either stage to anything outside the synchronizer. Both values are needed. Synthesis
built the bypass as ``AO222x2`` with a consensus term, (``test_mode`` and ``rst_n``) or (not
``test_mode`` and stage 2) or (``rst_n`` and stage 2), so with ``rst_n`` left free 562 paths stay
open to timing through the third term, although with ``test_mode`` high that term can never decide
the output. With ``rst_n`` held at either value no path leaves the synchronizer.

Checks of the script
--------------------

The target was seen to fail on four bad inputs. Each session stopped with the reason:

===========================================================  =============================================
Input                                                         Result
===========================================================  =============================================
Bank SPEF missing                                             ``cannot read .../oit_bank/final.spef``
Bank SPEF without one inner net and one net across the edge   2 loaded nets without parasitics in each copy
A bank cell renamed to one without a timing view              ``INVxp67_ASAP7_75t_X has no timing view``
The real layout, without ``FLAT_ALLOW_NEGATIVE``              negative slack in all four runs (F1)
Shift mode with ``test_mode`` held at 0 in a copy of the      1,124 timed paths leave the core reset
constraints (``make flat-timing-bad``)                        synchronizer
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
  alone as in sign-off of the top) is open. In F2 it moves every port path by about 22 ps at SS, and
  in F3 it leaves 28 input paths short of hold at FF by up to 6.6 ps.
