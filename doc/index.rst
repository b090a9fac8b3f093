============
Dietikon-OHP
============

Dietikon-OHP is the OTUk section overhead processor with FEC-coupled error
counting for one port of a 400G multirate OTN regenerator, in ASAP7 at
1.125 GHz. Its documents are these:

* Dietikon-OHP Specification: frame format, units, row rotation, correction
  pipeline, memories, clocking, resets, crossings, floorplan, power grid,
  scan, budgets, verification and sizing.
* Dietikon-OHP Interface: ports, protocols, register map and the outcome
  wherever requests meet.
* Dietikon-OHP Integration Notes: insertion delay and clock balancing, port
  budgets, pins, power and IR drop, modes, scan chains, resets, neighbour
  contracts, views and deliverables.
* Dietikon-OHP Design Review: findings of the plan review and of the runs,
  their fixes, the bench or flow run that covers each, and the surviving
  mutants.
