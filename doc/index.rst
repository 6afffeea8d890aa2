=============
Ashbourne-AEX
=============

Ashbourne-AEX is the atomic-operation contention exerciser of the fabric-validation die, built in
ASAP7 at 1.1 GHz as a top with four agent partitions and one checker partition.

- The specification gives the design, its resets, function, hash, latency, derived sizes, floorplan,
  clocking, power, test, port budgets, ECO readiness and the protocol models' results.
- The interface description gives every port and register of the top and the partitions, the link
  protocol, the register access rules and the outcome wherever requests meet.
- The integration notes give both revisions as chip integration sees them: pins, budgets, clocks,
  power, views and how to rebuild them.
- The design review lists the faults found in the plan, their fixes and the runs that cover them.
