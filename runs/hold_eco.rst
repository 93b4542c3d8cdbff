Hold ECO on the routed top
==========================

Sign-off of the top D34 (SO43) missed hold at FF at five input registers
of the core receive credits, by 11.0 ps at ``rx_credit[2]_reg`` from
``core2_rx_credit`` and by 6.2 to 7.5 ps from core 3's credit queue
inputs. The flow's final stage had read +4.9 ps. Every stage after the
tree times SS and FF in one session, and there the constraints pick the
register that the port budgets count from at SS. Sign-off times one
corner a run and picks it at FF, where it stands 64 ps before the leaf
that clocks the five registers. The paths already held only RVT cells, so
the timing ECO had nothing left to slow.

The new stage ``make hold`` (``5_6_hold``, between the clock reroute and
the final stage) reads the routed block at FF alone with the functional
constraints, so that the budgets count from the same register as in
sign-off. It read -11.0 ps on D34's database, the figure that sign-off
read. Every input port path under the level's margin of 10 ps gets a
delay cell (HB4xp67 at RVT, about 40 ps at FF), where a session at SS
alone shows at least 150 ps of setup at the load pin. The new nets are
routed by the B0 rounds' router with every other net held as special
wiring. The top keeps its units as modules, which a DEF does not carry,
so the routed wires are copied back into the edited database by the
stage's own wire copy. Only the top has hold settings, and every other
level passes its reroute database on unchanged.

The first form (H1)
-------------------

H1 put the delay cell in front of the first gate after the port's own
buffers, at the registers. It inserted 43 cells, and the router routed
their 69 nets and took up and routed again 211 more whose wires crossed
the new cells, with no violation after four passes (341, 33, 19, 0). Sign-off of its
final database D35 (SO44) passed hold (+1.6 ps at FF) and failed three
other checks::

  fail slew/func/SS: 1 pins over; worst rx_credit_queue[11]_reg/SI 0.3505 ns (at most 0.32)
  fail rules/Lef58EolKeepOut/M4: 9 in .../routing/violations.txt: _4349_ and net8446 at 140.809 215.616 um, ...
  fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (6.15, 96.49) in niu_top, ...

The slew miss is a 95 um scan hop along the north strip. Its route was
taken up and routed again along the same M2 track, but the new nets to
the credit registers now ran beside it, and its wire capacitance rose from
15.4 to 22.2 fF (231 to 351 ps of slew at SS). The 23 routing markers
and 6 DRC markers lie between rerouted nets and held ones, which the
router does not check against held wiring. The stage's own check had read
the router's DEF, where the held nets are special wiring too, and so
found none.

The second form (H2)
--------------------

Two changes followed:

- The delay cell goes on the port's own net, in front of the first cell
  that the port drives, at the north and west pins. The long wires from
  the port buffers to the registers then keep their routes, and one cell
  serves every register behind a port (26 cells for the same 43 paths).
- The routed nets are spliced back into the edited DEF, so every net
  carries its own wiring, and checked there against their neighbours.
  A marker that names a routed net and another net sends both back to
  the router in the next round, up to four rounds, as in the clock
  reroute.

H2 on D34's database inserted 26 cells and routed their 52 nets and 80
more beside them, with no violation after four passes (74, 3, 2, 0). The check found 8 markers on M4 between two pairs of nets, at
(5.5, 102.5) um and (236.7, 217.8) um, which the second round routed again
(no violation after six passes) with no marker left. A timing of the result in one session a corner read
+0.6 ps of setup at SS and +1.5 ps of hold at FF at 1000 ps, with no slew
miss. The final stage gives D36.

============================= ============ ============ ============
Top at 1000 ps, flow          D34          D35 (H1)     D36 (H2)
============================= ============ ============ ============
Delay cells                   0            43           26
Nets routed again             0            280          134
Routing rounds                             1            2
Setup at SS (ps)              +1.8         -5.9         +0.6
Hold, SS and FF at once (ps)  +4.9         +10.1        +10.6
Hold at FF alone (ps)         -11.0                     +1.5
Cells                         24,276       24,319       24,302
============================= ============ ============ ============

Sign-off
--------

SO45 on D36 was stopped after its first 17 checks, which all passed but
slack. Slack failed only on the pending row of the hold miss, which
sign-off rejects once nothing fails under it. The row was removed and
the run repeated as SO46.

SO46 gives SIGNOFF PASS at 1041.6 ps. Hold at FF is +1.5 ps, now at a
scan path inside the ejection buffer (``u_eject.entry_data[0][0]_reg/SI``),
and the five credit inputs pass. The ECO cost 1.2 ps of setup against
SO43, and the port registers stand within 39.4 ps of their mean at SS.

================================= ============ ============ ============
Top sign-off at 1041.6 ps         SO43 (D34)   SO44 (D35)   SO46 (D36)
================================= ============ ============ ============
Setup at SS (ps)                  +43.4        +35.7        +42.2
Hold at FF (ps)                   -11.0        +1.6         +1.5
Port register skew at SS (ps)     50.0         passed       39.4
Slew misses                       0            1            0
Routing and DRC markers           0            23 and 6     0
Static IR drop, VDD and VSS       1.17%, 1.00% passed       1.39%, 1.17%
Verdict                           FAIL         FAIL         PASS
================================= ============ ============ ============

Scan shift passes 25 of 25 chains (35,779 flops) and DR12 finds no
failing endpoint on D36.

The B0 round B21 on D36 swaps 23 thresholds (0.09% of the cells, against
3%) for +20.1 ps of setup at 1000 ps, with +1.5 ps of hold at FF on the
round's own timing. Its sign-off SB22 passed every check but levels, which
rejected the partitions' B0 runs SB18 and SB21, since both predate the RTL
with the three-bank reader. Both were repeated (SB23 and SB24, PASS with
their earlier figures), and SB25 gives SIGNOFF PASS at 1000 ps: setup
+20.2 ps, hold +1.5 ps, port registers within 39.4 ps of their mean,
static drop 1.43% and 1.20%. Scan shift passes 25 of 25 chains and DR12
finds no failing endpoint on B21.

Flat timing of D36 with D30 and D33 at 1000 ps reads -32.8 ps of setup at
SS at core 3's and core 0's transmit entry gates (-31.2 ps on D34), +18.9
ps of hold, 533.0 ps of latest arrival and a spread of 128.4 ps. At FF
everything passes (hold +1.5 ps, spread 96.1 ps). On the B0 revisions
(B21 with B17 and B19) setup at SS reads -12.5 ps. These stay in the
pending rows flat_timing and clock_insertion.
