rebuild-17: both levels from an empty build folder
==================================================

A fresh clone of commit b285759, with build/ linked to an empty cache folder, ran ``make
signoff`` at the committed thread counts (8 for the bank and the top). The run was stopped by
hand after the top's first detailed route and its GDS, to free the cores for run top-route-18, so
it checks the first half of the top's flow only.

Result
------

Every result file that the run wrote was compared with the build that sign-off passed on (runs
bank-signoff-3, top-route-11 for the bank and top-route-15 for the top). ODB, DEF, Verilog and SDC
files were compared whole, SPEF files without their ``*DATE`` line, and GDS files record by
record without the dates in their library and structure headers.

=========================================================  =====  =========
results                                                    files  identical
=========================================================  =====  =========
bank, synthesis to merged GDS                              37     37
bank views for the top (LEF, Liberty at SS, TT and FF)     4      4
top, synthesis to the first route's GDS and SPEF           37     37
=========================================================  =====  =========

The top's global route keeps its 22 overflow, as in run top-route-14. The final report logs of
both levels differ from the reference only in their elapsed times and peak memory, with the
folder names left out.

===========================================  ==========================
stage                                        elapsed
===========================================  ==========================
bank, synthesis to merged GDS                44 min 43 s (route 34.0 min)
bank views                                   under 1 min
top, synthesis to the first route's GDS      68 min 23 s (global route 8.5 min, detailed route 50.5 min)
===========================================  ==========================

Not run
-------

The top's three closure rounds, its repair, trunk and swap stages, sign-off at both levels, the
project's own checks and the ECO revision were not run from the empty folder, and their results
were not compared. A whole ``make signoff`` from an empty folder therefore still has not run in
one go.
