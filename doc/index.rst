============
Kerikeri-ILB
============

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's
fabric and eight links to its I/O die, built in ASAP7 at 1.0 GHz. Two ingress
and two egress ports carry 256-bit flits under valid/ready. A selector spreads
the flits over eight link partitions, and two resequencers put each ordering
domain back in order on receive.

The documents are listed below.

* `Kerikeri-ILB Specification <spec.rst>`_: the design, link format, round
  trips, resets, floorplan, clocking, budgets and verification plan.
* `Kerikeri-ILB Ports and Registers <interface.rst>`_: every port and register,
  and the outcome wherever requests meet.
* `Kerikeri-ILB Protocol Models <models.rst>`_: the Murphi models, their scope
  and what they found.
* `Kerikeri-ILB Design Review <design_review.rst>`_: the findings against the
  plan, their fixes and the runs that cover them.
* `Kerikeri-ILB Integration Notes <integration.rst>`_: clocks, resets, mode
  pins, reserved tracks, PHY pins, power and the hand-off.
