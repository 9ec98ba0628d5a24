Port hold of release 1.0's top at FF
====================================

The project's flat timing misses port hold at FF on release 1.0's top by
0.04 ps, from ``rec_data[142]`` into ``u_rec_in.u_fifo.g_entry[0].word[142]``,
in both modes, while sign-off's timing of the same layout passes that path
with +1.7 ps (open items at release 1.5). The path stays inside the top: the
port, its port buffer, two hold buffers and the first entry of the record
input FIFO. The two timers agree on every stage of it. They differ only in the
register whose clock arrival the port's input delay counts from.

The FF pieces of ``make check-flat-timing`` were run as ``make -n`` prints
them, with their output in ``build/port_hold_1_0``: the reference session
(``scripts/top_reference.tcl``) and the flat session
(``scripts/flat_timing.tcl``) on sign-off's netlists and FF parasitics of both
levels, three threads, one session at a time. Copies of both scripts in that
folder added the full path report, the mean clock arrival and the arrivals of
the candidate registers. Sign-off's own path comes from its report and facts
in ``build/signoff/ciu_top/timing/func/FF``, and a plain OpenROAD session read
that run's libraries, its database ``layout/final.odb``, its ``FF.spef`` and
the functional constraints, to give the early arrivals that its report lacks.

The two paths
-------------

Times in ps at FF, functional mode. ``count[4]`` stands for
``u_return.g_count[8].u_counts.count[4]`` and ``g_entry[89].word[2]`` for
``u_dispatch.u_order.g_entry[89].word[2]``. Sign-off's report gives four
digits in ns. Each cell's delay includes the wire into it.

=========================================  ========================  ========================  ========================
Component                                  Sign-off                  Own check                 Own check with
                                                                                               sign-off's register
=========================================  ========================  ========================  ========================
register the input delay counts from       ``count[4]``              ``g_entry[89].word[2]``   ``count[4]``
its early clock arrival                    331.8                     330.1                     331.8
input delay, ``-min``                      0                         0                         0
port, driven by ``BUFx4_ASAP7_75t_L``      0.8                       0.7                       0.7
``port_buffer9081`` (BUFx2, RVT)           12.7                      12.8                      12.8
``hold13159`` (HB3xp67, RVT)               29.5                      29.5                      29.5
``hold13160`` (HB2xp67, RVT)               27.1                      27.1                      27.1
wire to the D pin                          0.2                       0.2                       0.2
data arrival                               402.1                     400.3                     402.1
clock at the entry's CLK pin (late)        387.2                     387.3                     387.3
hold uncertainty                           8.0                       8.0                       8.0
clock reconvergence pessimism              0.0                       0.0                       0.0
library hold time                          5.1                       5.1                       5.1
data required                              400.3                     400.4                     400.4
slack                                      +1.7                      -0.04                     +1.69
=========================================  ========================  ========================  ========================

Both timers read the same lines of ``constraints/ciu_top_func.sdc``: the hold
uncertainty of 8 ps (line 8), derates of 0.95 and 1.05 on cells and nets
(lines 25 to 28), ``BUFx4_ASAP7_75t_L`` on every input (line 42) and a
``-min`` input delay of 0 on the record inputs (line 54). Both propagate every
clock after the constraints. Sign-off's ``[[timing.port]]`` entries for
``ciu_top`` (``rec_*`` in the functional mode: 0 and 0.56 ns; every port:
``BUFx4_ASAP7_75t_L`` and 3 fF) are the bounds its constraint check holds the
SDC to. Its timer takes the values from the SDC, which the own check reads
unchanged except for the reference register. Neither report removes
reconvergence pessimism, although launch and capture share the clock path up
to ``clock_htree_west_block`` (194.5 ps early, 222.3 ps late). The nets of the
data path carry the same capacitance in both (0.97, 1.13, 0.39 and 1.73 fF),
and so do the trunk stages (29.77 fF at ``clock_trunk_4/Y``). Sign-off reads
the tiles through their FF Liberty view, and the flat session reads them flat.
The arrival at both candidate registers came out the same to 1 fs in the
reference session, which reads the tiles' view, and in the flat session.

Why the registers differ
------------------------

The constraints count the port budgets from ``at_mean_arrival``. It chooses the
register whose midpoint between early and late clock arrival lies nearest the
mean of the registers' midpoints, and the hold check then starts from that
register's early arrival. The two registers in question lie within 0.03 ps of
each other in midpoint, but ``g_entry[89].word[2]`` sits behind a clock gate
and spreads 51.1 ps between early and late, against 47.6 ps for
``count[4]``. It therefore arrives 1.73 ps earlier, and moves the input's
minimum delay back by as much.

================================================  ========================  ========================
On clk at FF (ps)                                 Sign-off's session        Own reference session
================================================  ========================  ========================
registers in the mean                             6,552, with the three     6,549, rising-edge
                                                  lockup latches            flip-flops only
mean of the midpoints                             355.567                   355.593
``count[4]``: midpoint, off the mean              355.565, -0.002           355.581, -0.013
``g_entry[89].word[2]``: midpoint, off the mean   355.543, -0.024           355.594, +0.001
``count[4]``: early, late                         331.775, 379.354 (a)      331.785, 379.376
``g_entry[89].word[2]``: early, late              330.024, 381.063 (a)      330.055, 381.134
================================================  ========================  ========================

(a) from the OpenROAD session on sign-off's inputs, whose mean (355.567) and
choice equal sign-off's. The other sign-off figures are the ``sink`` lines of
its ``sta.tsv``.

Two things move the choice, and neither one alone reproduces sign-off's.
In the layout tool's timer, ``at_mean_arrival`` counts only rising-edge
flip-flops, and it leaves out ``scan_lockup_8`` to ``scan_lockup_10``, whose
midpoints of 366.3 to 391.6 ps raise sign-off's mean by 0.011 ps.
That timer also puts every register's midpoint -0.009 to +0.081 ps
(+0.038 ps on average) away from sign-off's, from stage delays that differ by
up to 0.03 ps on the clock paths above. Sign-off's midpoints without the
latches would choose ``u_return.g_count[3].u_counts.valid``, and the own
midpoints with the latches ``u_dispatch.u_order.g_entry[89].word[3]``. Neither
sign-off's run-time sequential libraries nor a second read of the SPEF after
the constraints changed the own session's arrivals or choice, and OpenSTA gave
the three registers the same arrivals from the Verilog netlist as from the
database.

The own check therefore times this port against a clock latency that
sign-off's constraints for ``ciu_top`` do not give, 1.73 ps earlier. The
layout itself passes at sign-off's register in both timers. At SS the
development build's own check also chose other registers than sign-off on
both clocks (``u_return.u_output.g_entry[3].word[20]`` against
``u_dispatch.u_order.g_entry[79].word[2]`` on clk). At TT the choices matched.

Excerpts
--------

Sign-off, ``build/signoff/ciu_top/timing/func/FF/hold.rpt``::

                        0.0142    0.0015    0.3318 ^ u_return.g_count[8].u_counts.count[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.3318 v input external delay
                                            0.0017   slack (MET)

Own check as the Makefile runs it, ``build/port_hold_1_0/flat/ff_func.log``::

    flat: ff func port budgets on clk count from u_dispatch.u_order.g_entry[89].word[2]$_DFF_P_/CLK, arrival 330.1 to 381.1 ps
    flat: ff func FAILS: hold slack -0.0 ps from the inputs, from rec_data[142] to u_rec_in.u_fifo.g_entry[0].word[142]$_DFF_P_/D

The same path in full, ``build/port_hold_1_0/flat/ff_func_path.rpt.path``::

                5.010    0.189  330.055 ^ u_dispatch.u_order.g_entry[89].word[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         0.000  330.055 v input external delay
                                 -0.036   slack (VIOLATED)

Own reference session with the extra lines,
``build/port_hold_1_0/flat/ff_func_probe.reference.log``::

    probe: corner default, 6549 sinks on clk, mean 355.5933 ps
    probe: u_return.g_count[8].u_counts.count[4]$_SDFF_PP0_/CLK midpoint 355.5805 gap -0.0128, early 331.7848 late 379.3763
    probe: u_dispatch.u_order.g_entry[89].word[2]$_DFF_P_/CLK midpoint 355.5944 gap 0.0011, early 330.0553 late 381.1335

Flat session with sign-off's register, ``build/port_hold_1_0/flat/ff_func_signoff_ref.log``::

    flat: ff func hold from the inputs 1.7 ps from rec_data[142] to u_rec_in.u_fifo.g_entry[0].word[142]$_DFF_P_/D
    flat: ff func pass, report build/port_hold_1_0/flat/ff_func_signoff_ref.rpt

A copy of the reference session that takes each clock's register from
sign-off's constraints as read (``timing/MODE/CORNER/effective.sdc`` of the
level's run) passed all six sessions of the 1.0 top, with port hold at FF
+1.7 ps in both modes. It failed with the FF register in that file replaced
by ``g_entry[89].word[2]`` (-0.0 ps, as before), without the file and without
a reference register in it, each tried at FF in the functional mode. It was
not applied then. The change was then made to ``scripts/top_reference.tcl``
itself, since the check had timed the port against another clock latency than
the level's constraints give. Every top's own flat timing now reads it, and a
whole run of the own checks on every top comes with the next clean
``make signoff``.

Not checked
-----------

Sign-off's run folder of ``ciu_top`` holds no ``report.json``, so the
Makefile's check that the run read the present DEF fails, and the sessions
were started directly. The released DEF matches ``eco/released_top.sha256``,
and the run's exported DEF has the same 191,235 components in the same places.
Sign-off was not run again. The stage delays of the layout tool's timer were
not traced further than this path, and the trial copy was run on release
1.0's top only: not on the ECO'd top, the grade, either revision or
parasitics estimated from placement.
