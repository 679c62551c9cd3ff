====================
Kerikeri-ILB Runs
====================

1 Run table
===========

Each implementation run that decided something is listed below with the
stage it reached. Slacks are at the SS corner in ``func`` with the clocks as
they stood at that stage (ideal before the clock tree). A dash marks a figure
that the stage does not give.

===== ================ ============ ========== ========== ========= ======== ===== =========== =====================
Run   Level            Stage        WNS (ps)   TNS (ps)   Hold (ps) Overflow DRC   Area (um2)  Record
===== ================ ============ ========== ========== ========= ======== ===== =========== =====================
P1    ``ilb_link``     placement    +63.0      0          --        --       --    4,386       `P1 <p1_ilb_link_place.rst>`_
T1    ``kerikeri_ilb`` global place -3,429.6   -3.13e6    --        --       --    --          `T1 <t1_kerikeri_ilb_place.rst>`_
===== ================ ============ ========== ========== ========= ======== ===== =========== =====================
