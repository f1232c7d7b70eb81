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
sign-off fixes A      fill and GDS             -5.5      -0.006    +1.3       2,563**     0    140,875              "Routed layout for the whole sign-off run"
select margin B       fill and GDS             -21.1     -7.80     +6.8       3,581**     0    138,962              "Routed layout for the whole sign-off run"
fixed outline C       fill and GDS             -1.1      -0.001    +6.9       1,725**     0    144,267              "Routed layout for the whole sign-off run"
SLVT SRAM clocks D    fill and GDS             -8.4      -0.43     +3.7       2,101**     0    144,108              "Routed layout for the whole sign-off run"
registered ready E    fill and GDS             +2.3      0         +5.2       n/a         0    145,386              "Closure of the base revision"
port rows F           fill and GDS             +6.3      0         +6.8       2,282**     0    141,252              "Closure of the base revision"
port nets G           fill and GDS             +1.2      0         +6.3       n/a         0    142,426              "Closure of the base revision"
LVT at global route H fill and GDS             -0.6      -0.001    +6.8       2,357**     0    144,145              "Closure of the base revision"
decision margin I     fill and GDS             0.0       0         +5.5       2,419**     0    142,065              "Closure of the base revision"
top straps J          fill and GDS             0.0       0         +6.2       2,443**     0    144,463              "Closure of the base revision"
ECO-1 on run D        fill and GDS             -8.4      -0.45     +3.5       n/a         0    144,307              "Closure of the base revision"
ECO-1 form 1, I       fill and GDS             -32.8     -0.78     +5.5       n/a         0    142,176              "ECO trials on the closed layouts"
ECO-1 form 2, I       fill and GDS             -24.4     -0.73     +5.5       n/a         0    142,437              "ECO trials on the closed layouts"
ECO-1 form 3, J       database edit, stopped   n/a       n/a       n/a        n/a         n/a  n/a                  "ECO trials on the closed layouts"
ECO-1 on J            fill and GDS             0.0       0         +6.2       n/a         0    144,655              "ECO-1 and ECO-2 on layout J"
ECO-2 on ECO-1        fill and GDS             0.0       0         +6.3       n/a         0    144,883              "ECO-1 and ECO-2 on layout J"
SRAM gates, 1 level   fill and GDS             -1.5      -0.04     +5.9       5,315**     0    142,621              "Power recovery"
SRAM ICGx4, 1 level   fill and GDS             0.0       0         +6.4       5,028**     0    141,413              "Power recovery"
SRAM gates, 2 lvl K   fill and GDS             +0.6      0         +6.2       4,928**     0    143,934              "Power recovery"
margin in tree L      fill and GDS             -1.2      -0.02     +6.1       4,898**     0    142,781              "Power recovery"
routed margin M       fill and GDS             +2.8      0         +6.2       4,928**     0    143,934              "Power recovery"
ECO-1 on K, copied    fill and GDS             -55.9     -1.06     +6.2       n/a         0    n/a                  "Power recovery"
ECO-1 on K, rebuilt   fill and GDS             -22.8     -0.16     +6.2       n/a         0    n/a                  "Power recovery"
ECO-1 on M, timed     fill and GDS             +2.0      0         +6.2       n/a         0    144,079              "Power recovery"
ECO-2 on timed ECO-1  fill and GDS             +1.8      0         +6.4       n/a         0    144,352              "Power recovery"
commit fix, N1        fill and GDS             +1.3      0         +5.9       3,696**     0    143,485              "Commit count, feed sites and frozen ECO check"
constraints on wires  fill and GDS             +1.3      0         +6.2       3,696**     0    143,474              "Commit count, feed sites and frozen ECO check"
ECO-1, one path       fill and GDS             -3.0      -0.003    +6.2       n/a         0    143,617              "Commit count, feed sites and frozen ECO check"
ECO-1, sizing rounds  fill and GDS             +1.8      0         +6.2       n/a         0    143,617              "Commit count, feed sites and frozen ECO check"
ECO-2, hold padding   fill and GDS             +1.9      0         +6.2       n/a         0    143,895              "Commit count, feed sites and frozen ECO check"
ECO-2, no padding     fill and GDS             +1.9      0         +6.2       n/a         0    143,883              "Commit count, feed sites and frozen ECO check"
tap from shallowest   fill and GDS             +1.8      0         +7.3       n/a         0    144,054              "Commit count, feed sites and frozen ECO check"
nearest tap N         fill and GDS             +1.9      0         +6.9       3,925**     0    142,776              "Commit count, feed sites and frozen ECO check"
ECO-1 on N            fill and GDS             +1.9      0         +6.9       n/a         0    142,918              "Commit count, feed sites and frozen ECO check"
ECO-2 on ECO-1 of N   fill and GDS             +1.5      0         +6.8       n/a         0    143,181              "Commit count, feed sites and frozen ECO check"
====================  =======================  ========  ========  =========  ==========  ===  ===================  ==============================================

Hold is at FF from the clock tree on, and at SS before it. An edge (*) is a gcell edge over its
derated capacity with tracks still free. From the run "two lanes" on (**) M6 keeps half its
capacity over the macros for the detailed route. That put 2,825 edges of the run "two lanes" over
the adjusted capacity and none over the tracks that exist, and the later rows give their count of
edges over the adjusted capacity, which the detailed route closed each time with no violation. Run
D is the layout of the whole sign-off run, whose own figures are in its record, and J the base
revision's layout after closure; the row "ECO-1 on run D" starts from run D's routed database, and the
ECO-1 forms from layouts I and J. A placed run gives
the area of its cells, taps and macros, and a routed run its number of cells. The rows from "ECO-1,
one path" to "ECO-2, no padding" start from the run "constraints on wires", and layout N is the base
of the release 1.2 candidate.
