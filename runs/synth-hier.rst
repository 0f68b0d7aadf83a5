Run synth-hier: units kept as modules
=====================================

This trial kept the eight units (ports, issue, lookup, victim, MSHRs, fill,
registers and pass-through) as modules, each built in place, with the same
constraints and the 2 ns victim-loop margin of synth-02.

The table below compares it with the flat build of the same RTL.

========== ======== ============ ============================
Build      Cells    Area (um2)   Worst slack, estimate
========== ======== ============ ============================
flat       35,504   386,164      0.05 ns
kept       37,491   400,062      0.01 ns
========== ======== ============ ============================

The kept build was 3.6% larger and no faster, and the borders cost the names
of the kept victim nets::

    Warning: [OUT-014] the constraints name the net u_victim/at_quota[0], which
    is a constant or has another name in the netlist

Synthesis therefore stays flat. The netlist is written flat with each cell
named by its unit (u_victim.count[7][8]...), which the floorplan scripts can
query. The trial was not placed.
