==========================================================================
T38 and S21: the top's full re-route judged by sign-off; T39 and P15
==========================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
T38 A full detailed route of T37's last repair round (run record T37,
    section 4), from its guides, with every signal wire destroyed; then the
    final stage and the merged GDS on it. The route became the chain's
    stage ``flow/lib/reroute.tcl`` (commit 132a7c9) between the top's last
    round and its final stage.
S21 The whole sign-off of the top on T38's final database
    (``signoff run signoff/kerikeri_ilb.toml --record -j 12``), recorded in
    ``runs/signoff.csv``.
T39 One ``func`` round on T38's routed database with the flow of commit
    19fb98d (the central region's root split, ``ECO_ROUTE=guides``), then
    the full route of its result. The machine was replaced while the route
    ran; its build folder, T38's and S21's output were lost with it.
P15 A ``shift`` budget for the partition's ``rx_data`` inputs on their
    pin, tried in a separate work tree on P12's databases and not taken.
    The message of commit e270f60 calls it P13, a name that run record T34
    had already given to a rerun of the partition's rounds.
=== ============================================================================

T38 ran at 6 threads beside S20 (1 h 38 min, seven passes, 0 violations,
run record T37). Its final stage read, by the flow's own figures: setup
-55.0 ps at SS, hold -2.8 ps at SS and -7.2 ps at FF in ``func``.

2 S21
=====

SIGNOFF FAIL, 21 checks pass. Against S20 on T37 (the same rounds with
the rounds' own routing):

============ =============================================== ==========================
Check        S21 on T38                                      S20 on T37
============ =============================================== ==========================
routing      clean; fails only on its stale pending row      1,514 violations
lvs          clean; fails only on its stale pending row      open
drc          77 in 415 windows (M2.S.6 28, M3.S.6 47,        1,155
             M4.S.2 2)
slack        setup -69.1 ps (``func``, SS, 77 endpoints),    -70.5 ps, -5.2 ps,
             hold -7.2 ps (``func``, FF), -118.0 ps          -118.5 ps
             (``shift``, SS)
electrical   36 slews at SS, 4 at TT and FF; port_buffers    23 slews at SS
             1,064
ir           1.80% VDD, 1.91% VSS                            1.80%, 1.92%
levels       fails: no partition run in the build folder     same
============ =============================================== ==========================

The check reports "nothing fails under the pending row: remove the row"
for routing and lvs, so both rows are removed from ``signoff/pending``.

Slack in ``func`` at SS, by group of endpoints:

- ``scan_in[2]`` into the register port's first scan flop, -69.1 ps: the
  chain starts in a ``reg_clk`` register, and the port's input delay on
  ``core_clk`` was counted into the 1 ns bound of the crossing. The
  constraints now time a scan input on the clock of its chain's first
  register (commit 84d88d6); on the same database this path then reads
  +9,725 ps in a trial of the new constraints (the worst of the other
  misses then leads).
- ``out0_ready`` into the egress counters, -42 ps; ``out1_ready``, -30 ps.
- ``u_core_reset.stage2_q`` into ``crc_errors_q``, -38.7 ps (24
  endpoints).
- SRAM write data, -12 ps; ``in1_flit``, -11 ps.

Output setup -7.0 ps (``out0_flit[110]``). Hold in ``func`` at FF -7.2 ps
(``u_link_5/rsq_last`` into ``xfer_last[5]``).

Hold in ``shift``: -118.0 ps at SS, -95.7 ps at TT, -87.5 ps at FF on 512
``rx_data`` endpoints (the partitions' pins), and -29.6 ps at SS from
``scan_in[4]`` into ``address_q[11]``. The top's ``scan_clk`` reaches its
registers, on average, 218 ps (SS), 153 ps (TT) and 117 ps (FF) after the
latest partition ``scan_clk`` pin, and the partition's view asks 330 ps of
hold at SS on ``rx_data``: the lane port runs straight to the pin, with no
row for a delay cell between them.

Electrical: the worst slew, 365 ps at SS, is on a signal pin
(``_51446_/A2``); among the 36 are the loads of
``clkbuf_5_*__f_core_clock_region_4`` (328 ps), behind the central
region's first clock buffer, which drives 32 tree buffers.

Clocks: port skew on ``core_clk`` 51.1 ps at TT and 61.6 ps at FF; the
ingress entries spread -54 to +27 ps around the mean at FF.

IR drop: 15 of 17 nodes over the limit lie in a local hotspot of the M1
rails at the central clock roots (x about 605 um, y 117.7 um:
``clkbuf_0_core_clock_region_4``, ``core_clk_region_root_4`` and the
balance buffers) and around x = 697 um (region 5). The rest of the die
lies at 5 to 6 mV. Spreading or splitting the root buffers is the means
that this points to.

3 T39
=====

T39 took the commit 19fb98d flow: each ``func`` round splits a central
region's first clock buffer with more than 16 loads (a twin
``BUFx12f`` beside it takes the eastern half of the loads) before the
region balance, and the top's last round leaves its changed nets to the
full route after it. Its ``func`` round on T38's database ran in about
6 minutes at 12 threads. The full route of its result was running when the
machine was replaced; no figure of T39 survives, so none is quoted.

4 P15: a ``shift`` budget on the partition's ``rx_data`` pins
==============================================================

The attempt moved the ``shift`` hold at ``rx_data`` from the top into the
partition: the pins lost their ordinary ``shift`` input budget and got an
input delay of 0 to 2,000 ps on ``scan_clk`` against the pin, in the
partition's ``shift`` constraints, its view constraints and a
``[[timing.port]]`` entry of its sign-off configuration. Sign-off refused
a minimum of 0.1 ns there (the configuration's catch-all port entry binds
the minimum at 0) and took 0.

With that budget the partition's ``shift`` hold read -367.6 ps at SS and
-222 ps at FF on its 64 ``rx_data`` pins. Its hold round took them to
+34.7 ps and +10.7 ps, but ``func`` setup then read -326.8 ps at SS on
the same inputs: in ``func`` ``rx_data_q`` captures on ``rx_clk`` about
89 ps after its pin, in ``shift`` about 484 ps after the ``scan_clk`` pin
(the scan clock gate, ten delay buffers of the lane's scan leg and the
lane clock mux), and each hold buffer (``BUFx2``, about 40 ps) sat on
both. The following ``func`` round then stopped with a segmentation fault
inside the resizer's unbuffer move during setup repair. The budget at the
pin, with a minimum of 0, asks more delay than ``func`` setup can give
while the lane's scan leg is that long; it is not taken, and the work tree
was lost with the machine. A row band between the die's south edge and
the partition row, where the top can place the delay and the port buffers,
remains the next means.

5 Not run
=========

T39's figures, and any sign-off on it. A partition sign-off in the top's
build folder, which the ``levels`` check asks for.
