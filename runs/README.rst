Runs
====

One row per run of the layout flow that decided something, newest last. Slacks are at SS in the func
mode; overflow is the global routing estimate's share of the die over 100% of routing capacity. Area
is the core for a floorplan run and cells, taps and macros for a placed one.

===================  =========================  ============  ==========  =========  ==========  =====  ============  ===========================
Run                  Stage reached              WNS (ps)      TNS (ns)    Hold (ps)  Overflow    DRC    Area (um2)    Record
===================  =========================  ============  ==========  =========  ==========  =====  ============  ===========================
grid on floorplan    power grid, static drop    n/a           n/a         n/a        n/a         n/a    79,798        "Grid static drop on the floorplan"
first placement      detailed placement         -251.2        -698.3      -17.1      0%          n/a    46,173        "First placement of the full netlist"
trial netlist        detailed placement         -20.0         -0.9        -1.5       0%          n/a    47,950        "Trial netlist placed within 3% of the period"
===================  =========================  ============  ==========  =========  ==========  =====  ============  ===========================
