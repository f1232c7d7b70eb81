Runs
====

One row per run of the layout flow that decided something, newest last. Slacks are at SS in the func
mode; overflow is the global routing estimate's share of the die over 100% of routing capacity. Area
is the core for a floorplan run and cells, taps and macros for a placed one.

====================  =======================  ========  ========  =========  ==========  ===  ===================  ==============================================
Run                   Stage reached            WNS (ps)  TNS (ns)  Hold (ps)  Overflow    DRC  Area (um2) or cells  Record
====================  =======================  ========  ========  =========  ==========  ===  ===================  ==============================================
grid on floorplan     power grid, static drop  n/a       n/a       n/a        n/a         n/a  79,798               "Grid static drop on the floorplan"
first placement       detailed placement       -251.2    -698.3    -17.1      0%          n/a  46,173               "First placement of the full netlist"
trial netlist         detailed placement       -20.0     -0.9      -1.5       0%          n/a  47,950               "Trial netlist placed within 3% of the period"
trial netlist routed  fill and GDS             -13.8     -2.1      +6.0       242 edges*  0    216,816              "First routed layout of the trial netlist"
two lanes, first      detailed route           n/a       n/a       n/a        336 edges*  4    n/a                  "First routed layout at two lanes"
two lanes             fill and GDS             -11.9     -0.54     +5.0       0 edges**   0    144,107              "First routed layout at two lanes"
====================  =======================  ========  ========  =========  ==========  ===  ===================  ==============================================

Hold is at FF from the clock tree on, and at SS before it. An edge (*) is a gcell edge over its
derated capacity with tracks still free. In the last run (**) M6 keeps half its capacity over
the macros for the detailed route, which puts 2,825 edges over that adjusted capacity and none
over the tracks that exist. A placed run gives the area of its cells, taps and macros, and a
routed run its number of cells.
