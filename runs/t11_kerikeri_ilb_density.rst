=====================================================
T11: the top placed at a target density of 0.65
=====================================================

1 Question
==========

In runs T8 to T10 the top's logic is spread evenly over the strip: the
placement density target of 0.40 lies below the strip's utilization of
52%, so the global placer spreads every cell as far as it can, and the
resequencers' cells stand up to 470 um apart around their SRAMs (run T9,
section 4). Does a higher target, which lets the placer pull connected
cells together, shorten the central nets enough to pay at global route?

2 Run
=====

A scratch copy of the flow at commit 34f6ce4, with only the target density
changed to 0.65, built the top from T9's floorplan database through
placement, the clock stage and the global route (one thread, stopped
before the detailed router). Nothing of it is committed but this record.

3 Results
=========

=================================== ================ ================
Figure                              T9 / T10         T11
=================================== ================ ================
Setup WNS after global placement    -3.1 ps          +47.2 ps
Setup WNS after placement           -48.3 ps         +1.6 ps
Balance buffers, gap to partitions  12, +10.9 ps     14, -7.0 ps
Hold buffers in the clock stage     298              3,090
Setup WNS after the clock stage     -21.3 ps         -77.8 ps
Hold WNS after the clock stage (FF) -31.4 ps         -46.9 ps
core_clk spread at SS (clock stage) 600.6 ps         973.9 ps
Global route overflow               0                74 (66 on M6)
Global route time                   44 min           58 min
Setup WNS on global-route estimates -990.8 ps        -1,998.8 ps
Hold WNS on global-route estimates  -277.0 ps (FF)   -157.1 ps (FF)
=================================== ================ ================

The denser placement wins 50 ps with ideal clocks, and loses it all once
the tree is built: the register tree's spread grows from 601 to 974 ps,
and the global route both overflows (R8 fails) and reads twice the setup
miss. The target density stays at 0.40.

4 What it shows
===============

The top's setup miss is not a matter of placement spread alone. What the
tree and the router add to it (the spread of the register tree, and the
detours of the routed spine, run T10) has to be cured first.
